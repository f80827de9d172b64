r23: a V4 gap at a lane pin, the whole-die gap check, release 1.4.2's top
========================================================================

Run r23 is the development build of release 1.4.2. The 1.10 GHz top of
release 1.4.1 (commit c078fdb, built again here with the same layout as
runs r21 and r22) breaks rule V4.S.1-2-3 at one place that sign-off's
default draw of windows does not reach. This run measured every cut and
every short-edge gap of every current layout over the whole die, found the
cause of the one fault, and routed the top again against abstracts that
show the partitions' own cuts at their pins.

The fault
---------

Sign-off's ``drc`` reads a large die in windows of 10 um, 159 of the
slice's 792, and ``--seed`` draws others. With the default draw the top of
release 1.4.1 passed. With ``signoff run signoff/slice_crossing_g110.toml
--only drc --seed 5`` it failed::

    FAIL  drc          3 of 4 items passed, 1239 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (80.92, 38.27) in mlsd_slice; stock blocks have none
            note: the deck ran on 159 of the die's 792 windows; --seed draws others

The two cuts are 24 nm apart, side by side on one M4 track at y = 38.256
to 38.280 um. The one at x = 80.880 um is the top's: it drops from an M6
wire over lane 0's edge through a stub of M5 onto lane 0's pin
``tbl_valid_i``, an M4 pin 0.288 um long inside the lane's west edge. The
one at x = 80.928 um is the lane's own V4 on the same pin, which takes the
net up to M5 inside the lane. The lane's abstract gives the pin and the
metal obstructions but no cut, so the router could not see the lane's via.
Release 1.4's top (``slice_g110_spare``) has the same gap at the same place.

The measurement
---------------

``scripts/check_gaps.py`` (``make check-gaps``) measures, over the whole
GDS and not in windows:

* every pair of cuts on V1 to V9 against the design rule manual's spacing
  (33 nm on V4 and V5, 45 nm on V6 and V7, 57 nm on V8 and V9; on V1 to V3
  18 nm where the cuts face each other and 23 nm corner to corner);
* every pair of M2 and M3 edges against the rule for their lengths (18,
  25, 27 and 31 nm as the edges get shorter) and the 20 nm corner rule.

The second part is there because the kit's deck drops each M2 and M3
spacing marker that touches a short edge. The deck was run on a small GDS
of M2 pairs drawn for the purpose: it gave no marker for line ends 20, 28
and 30 nm apart on one track, nor for two long wires 15 nm apart, and
marked only two 20 nm stubs side by side. The deck's V4 rule found every
V4 pair drawn the same way, so that fault is one of the sample of windows
alone.

The platform's stock block, the flow's ``gcd`` design routed by the stock
flow (``make -C $FLOW_HOME DESIGN_CONFIG=.../asap7/gcd/config.mk``), was
measured with the same script. It breaks three classes, which the check
counts and does not judge, as the requirements allow for ASAP7: M2.S.6 (57
corner pairs, 18.2 to 19.8 nm), M3.S.2 (8 pad sides of 34 nm 21 nm from a
wire) and M3.S.6 (71). Every other class fails the check unless
``signoff/pending`` lists ``gds_gaps_<config>``. M1, which holds the cells'
own shapes, and the V1 to V3 cases of 27 and 30 nm, which depend on tracks
and end caps, are left to the deck.

.. list-table:: Gaps under the rule over each whole GDS (stock classes counted, not judged)
   :header-rows: 1

   * - layout
     - release
     - cut gaps
     - other metal gaps
     - M2.S.6 / M3.S.2 / M3.S.6
   * - ``gcd`` (stock flow)
     -
     - 0
     - 0
     - 57 / 8 / 71
   * - ``lane_spare``
     - 1.2 to 1.3.1
     - 0
     - 0
     - 25,808 / 2,701 / 11,288
   * - ``adapt_spare``
     - 1.2 to 1.3.1
     - 0
     - 0
     - 17,831 / 1,341 / 7,657
   * - ``lane_g110_spare``
     - 1.4 to 1.4.2
     - 0
     - 0
     - 24,581 / 2,780 / 10,747
   * - ``adapt_g110_spare``
     - 1.4 to 1.4.2
     - 0
     - 0
     - 17,601 / 1,408 / 7,865
   * - ``slice``
     - 1.0
     - 0
     - 0
     - 122,321 / 12,437 / 53,172
   * - ``slice_eco``
     - 1.1
     - 0
     - 0
     - 122,401 / 12,441 / 53,216
   * - ``slice_spare``
     - 1.2
     - 0
     - 0
     - 122,720 / 12,463 / 53,333
   * - ``slice_crossing_spare``
     - 1.3.1
     - 0
     - 0
     - 122,698 / 12,504 / 53,312
   * - ``slice_g110_spare``
     - 1.4
     - 1 (V4, 24.0 nm)
     - 0
     - 117,731 / 12,809 / 51,388
   * - ``slice_crossing_g110_spare``
     - 1.4.1
     - 1 (V4, 24.0 nm)
     - 0
     - 117,631 / 12,780 / 51,442
   * - ``slice_crossing_g110_spare``
     - 1.4.2
     - 0
     - 0
     - 117,631 / 12,780 / 51,442

The slices' counts hold each partition once per instance. Release 1.3's top
(``slice_metal``) was not built in this run. Release 1.4.1's top was built
from commit c078fdb in a worktree of its own beside this build.

The fix
-------

``scripts/cut_obstructions.py`` writes a copy of a level's abstract with
each of the level's cuts within 0.1 um of a signal pin, on the cut layers
below and above the pin's metal, as obstructions: 331 in the lane (61 V3,
95 V4, 175 V5) and 168 in adapt (101 V3, 66 V4, 1 V5). From release 1.4.2
the 1.10 GHz top reads these copies through ``LANE_LEF`` and ``ADAPT_LEF``
in every stage, and the hand-off gives such abstracts of the lane, adapt
and the top. Nothing else of the flow changed, and release 1.4.1's top
still builds with ``RELEASE=1.4.1``.

The router now comes down in the channel at x = 80.640 um and runs into
``tbl_valid_i`` on M4, 264 nm from the lane's via. Against release 1.4.1's
top built from commit c078fdb, the final DEF has the same components, pins
and supply wiring, and the netlist is the same file. The wiring of 8 of its
7,162 nets changed, each a net to one of lane 0's west pins
(``tbl_valid_i``, ``tbl_commit_i``, ``tbl_addr_i[0]`` to ``[3]``,
``scan_in_i[5]`` and ``[6]``). The gap check passes on the new top, and
``--only drc --seed 5`` passes on the window that failed.

The pictures show 0.8 um around the place, M4 blue, M5 red and the V4
cuts framed black, drawn from each GDS by ``scripts/zoom_picture.py``
(``GDS=... CENTER=80.85,38.268 IMAGE=... klayout -zz -r
scripts/zoom_picture.py``). In release 1.4.1 the top's V4 stands beside the
lane's on the pin's M4 (left picture); in release 1.4.2 it stands in the
channel, and the top's M4 runs east into the pin (right picture).

.. image:: r23_tbl_valid_1_4_1.png
   :width: 45%
   :alt: Release 1.4.1: two V4 cuts 24 nm apart on lane 0's tbl_valid_i pin

.. image:: r23_tbl_valid_1_4_2.png
   :width: 45%
   :alt: Release 1.4.2: the top's V4 in the channel, 264 nm from the lane's

.. list-table:: Top at 1.10 GHz, release 1.4.1 against release 1.4.2 (development build)
   :header-rows: 1

   * - figure
     - 1.4.1
     - 1.4.2
   * - flow, final setup and hold slack
     - +65.0 / +8.3 ps
     - +65.0 / +8.3 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off setup at SS, hold at FF (functional)
     - +73.8 / +8.6 ps
     - +73.8 / +8.6 ps
   * - V4 gaps under 33 nm, whole die
     - 1
     - 0

The window that failed, read again with ``--seed 5`` on the new top::

    PASS  drc          3 of 3 items passed, 2518 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others

The sign-off figures of 1.4.2 come from ``signoff run
signoff/slice_crossing_g110.toml --only
routing,lvs,slack,clocks,electrical,frozen,record`` on this build; the
whole sign-off is run r24.

What was not checked
--------------------

* The gap check is not part of the landing test, which is already over its
  aim of 30 minutes. It runs in ``make signoff`` of release 1.4.2 and takes
  about 8 minutes on the slice.
* Release 1.3.1's top was measured and is clean, so it is not laid out
  again. Its abstracts and hand-off stay as signed off.
* The stock classes are counted and not judged: M2.S.6 and M3.S.6 are wire
  ends on neighbouring tracks whose corners lie 18 nm apart, and M3.S.2 the
  34 nm sides of M3 pads 21 nm from a wire, as in the stock block.
