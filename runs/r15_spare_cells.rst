r15: spare cells on release 1.1's routed levels
===============================================

Release 1.2 adds groups of spare cells to every level (implementation
notes, section Spare cells). The stage ``flow/common/spares.tcl`` (``make
spares``) places them on release 1.1's routed lane, adapt and top, and its
cost was derived in the implementation notes before the stage's sign-off
runs. This record compares the two, from the stage's own reports and from
sign-off's runs of ``signoff/lane_spare.toml``, ``adapt_spare.toml`` and
``slice_spare.toml`` (with ``--record``) on the development build of commit
4f05eb8, against release 1.1 as run r14 signed it off. Run r16 measured
them again from an empty checkout.

The stage took 5 to 8 s per level. It found the hot-spot registers by name
(12 LLR output registers in each engine, 76 statistic input registers in
adapt, 149 dispatcher and 164 register file registers at the top), placed
every group on free sites near its target, routed only the tie nets and
repaired nothing:

::

   spare lane: spare: placed 384 cells in 16 groups, took out 1907 fill cells
   spare lane: flow: spare global_route overflow on 1 gcells
   spare lane: flow: final antenna violations 0, router violations 0
   spare lane: spare: after, worst setup 12.5 ps, hold 11.8 ps over the level
   spare adapt: spare: placed 216 cells in 9 groups, took out 1078 fill cells
   spare slice: spare: placed 432 cells in 18 groups, took out 2100 fill cells

The one overflowing gcell of the lane is a marker of release 1.0's global
route that the incremental route reports again, as in r09.

What failed first
-----------------

Three faults were found on the way, each by a check:

* ``make check-spares`` failed on all three levels with 48, 27 and 54
  findings, ``spare_gNN_dff_K/CLK is on no net, not tied low``. The stage
  tied only the inputs whose signal type is ``SIGNAL``, and a flip-flop's
  clock pin has the type ``CLOCK``. It now ties every input that is not a
  supply pin, and the check passes.
* Sign-off's frozen check failed its clock-tree item on the lane with "48
  changes: spare_g01_dff_1 (added), ...": the item counts every added
  flip-flop as a new sink, although the spares' clock pins are tied low.
  Each spare configuration now leaves ``spare_g*_dff_*`` out of the frozen
  check with the reason written beside it, and the check notes "frozen.except
  allows 48 changes".
* The goal on routed nets failed: 94 against 32 in the lane, 55 against 18
  in adapt. A comparison of the two DEFs showed 62 and 37 nets of release
  1.1 with new wiring and the same pins. Their M2 wires had crossed the new
  cells' input pins, and the router moved them to reach the pins, for
  example ``_00516_``, whose M2 run at y 92.997 um now steps to M3 around
  x 41.1 to 42.0 um. The stage now counts a site under another net's M2
  wire or via as taken (430,219 such shapes in the lane), and after that
  no net of release 1.1 changed: the DEFs differ only in the 32, 18 and 36
  tie nets.

Derived and measured
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - derived (lane / adapt / top)
     - measured (lane / adapt / top)
   * - cells added (sign-off ``frozen``)
     - 384 / 216 / 432
     - 384 / 216 / 432
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0 at every level
   * - nets routed again
     - 32 / 18 / 36
     - 32 / 18 / 36
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - 0 changes each (48, 27 and 54 spare flip-flops left out of the clock
       tree by name)
   * - farthest register from a group (``make check-spares``)
     - at most 37 um; the grid alone 32.1 / 30.9 / 36.0 um
     - 30.9 / 29.7 / 35.7 um
   * - register data pins with 95.2 ps of setup slack at SS (stage)
     - most of each level
     - 6,219 of 7,038 / 2,830 of 3,054 / 658 of 664
   * - spare leakage at SS (stage)
     - about 0.6 / 0.3 / 0.6 uW
     - 0.594 / 0.334 / 0.669 uW

Before and after
----------------

Sign-off's figures of release 1.1 (r14) and of the spare levels (this
run). Slack is the worst over the modes and corners, the drop is the worst
rail, and the power is at the typical corner on the testbench's workload.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - IR drop
     - power (mW)
     - leakage (mW)
   * - lane, r14
     - +13.950
     - +12.024
     - 0.798%
     - 52.3935
     - 1.073894
   * - lane, r15
     - +14.022
     - +12.036
     - 0.798%
     - 52.3946
     - 1.073940
   * - adapt, r14
     - +26.359
     - +11.852
     - 0.278%
     - 23.0648
     - 0.531674
   * - adapt, r15
     - +26.330
     - +11.853
     - 0.278%
     - 23.0650
     - 0.531700
   * - top, r14
     - +92.856
     - +5.683
     - 1.683%
     - 234.924
     - 0.007799
   * - top, r15
     - +92.854
     - +5.683
     - 1.683%
     - 234.929
     - 0.007851

Setup and hold moved by at most 0.07 ps and the drop not at all, which is
the noise of extracting the levels again. The top's setup in ``shift``,
with 264 ps to spare, moved by 0.33 ps. At the typical corner of the power
check the spares add 0.05 uW of leakage in a lane, 0.03 uW in adapt and
0.05 uW at the top; at SS, where the stage times, 0.59, 0.33 and 0.67 uW.
The top's power figure includes the partitions': four lanes at 1.1 uW
more each and adapt at 0.1 uW more.

Own checks on the same build: flat timing passed with setup +29.4 ps (SS)
and hold +9.1 ps (FF) in every lane position, as in r14, the clock skew
spread read 10.9 ps at SS (10.8 in r14) and 10.8 ps at FF, the port budget
report and the IR split passed (2.16% and 2.48%), scan shift passed
through every chain with 48, 27 and 54 spare flip-flops left out of the
count of chained flops, the floorplan checks of the three spare levels
passed, and the three spare levels were proved equal to their RTL in 12,
6 and 1 s.

Not checked
-----------

No fix was made with a spare, so the distance of 37 um rests on the
derivation alone, and no detour was routed or timed. The spare map was
compared with the layout only through the check, which reads the same DEF.
