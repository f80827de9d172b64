Port budgets
============

The slice is timed in three levels: the lane partition (placed four times),
the adaptation partition and the top. Every partition port is registered
next to its pin, so a path between two levels has one register and its wire
at each end and the top's channel or band wire in the middle. The input and
output delays of the constraints (``constraints/<level>/func.sdc`` and
``shift.sdc``) follow from that split, in the functional mode (core clock,
952 ps) and in scan shift (5 ns). Times are in ps, at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, with the 5%
OCV derate applied.

Cell figures
------------

These figures were read from the kit's Liberty with the constraints' driver
and loads, and are the basis of every share below.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clock to output of a scan flop (``SDFHx1``)
     - 77
     - 31
   * - pin buffer (``BUFx4``) into 4 fF
     - 56
     - 22
   * - setup of a flop
     - 30
     -
   * - hold of a flop
     -
     - 5 to 8
   * - clock uncertainty
     - 30 (setup)
     - 8 (hold)

The top's wires over a partition run on M6 in the reserved bands, with
repeaters in the channels, about 97 um apart (one lane and one channel).
With the kit's M6 figures (11.9 ohm/um, 0.176 fF/um) a 100 um segment
costs about 10 ps of wire and 70 ps of repeater at the slow corner, so the
estimate below is 80 ps per 100 um.

Partition ports
---------------

A port's inside share is one register and its wire to the pin, about a
quarter of the period: 238 ps. It holds the setup uncertainty, which is
counted once on a path. The outside share, the rest of the period, is the
register and pin buffer at the far end plus the top's wire.

.. list-table:: Inside share (functional mode)
   :header-rows: 1

   * - direction
     - contents
     - sum
     - share
   * - output
     - uncertainty 30, clock to output 77, pin buffer 56
     - 163
     - 238
   * - input
     - uncertainty 30, pin buffer 56, setup 30
     - 116
     - 238

Maximum (setup) budgets are set for the farthest position of each port
group, which for the statistic and table buses is lane 3, about 390 um from
the adaptation partition. Minimum (hold) budgets are set for the nearest
position, lane 0 beside the adaptation partition, or a neighbor lane across
one channel. There the outside path is the far register's clock to output
at the fast corner (31 ps) and about 1 ps of channel wire, less the skew
that the top's tree may leave between the two registers (30 ps), which
gives about 2 ps. The minimum budget is therefore 0 ps on inputs and on
outputs: an input must meet hold with its own pin buffer and wire, and an
output must not change before its register's clock to output, which is
well above the 8 ps of hold uncertainty.

.. list-table:: Lane and adaptation ports, functional mode
   :header-rows: 1
   :widths: 18 10 26 12 10 10 14

   * - group
     - ports
     - outside path, farthest position
     - estimate
     - max
     - min
     - margin
   * - beat input (lane)
     - ``smp_*``
     - dispatcher register between lanes 1 and 2, 150 um
     - 253
     - 714
     - 0
     - 461
   * - engine status (lane)
     - ``eng_free_o``
     - 150 um to the dispatcher, ready logic, setup
     - 250
     - 714
     - 0
     - 464
   * - exchange (lane)
     - ``xt_*``
     - neighbor's register, one channel
     - 135
     - 714
     - 15 in, 0 out
     - 579
   * - LLRs (lane)
     - ``llr_*``
     - merge register in the north strip, 20 um
     - 76
     - 714
     - 0
     - 638
   * - statistics, table bus
     - ``st_*``, ``tbl_*``
     - lane 3 to the adaptation partition, 390 um
     - 453
     - 714
     - 15 into the lane, 20 into adapt, 0 out
     - 261
   * - settings, reset, scan
     - ``cfg_*``, ``rst_core_ni``, ``scan_*``
     - top register in the west column to lane 3, 400 um
     - 453
     - 714
     - 20 for the lane's ``cfg_*`` and ``rst_core_ni``, else 0
     - 261
   * - register bus (adapt)
     - ``reg_*``, ``stat_ready_o``, ``adapt_busy_o``
     - top register in the west column, one channel
     - 135
     - 714
     - 0
     - 579

The minimum column is the frozen set after the one rebudget (see
Rebudget). The same set serves all four lanes, since each group's maximum
is taken at its farthest position and its minimum at its nearest. Lanes 0 and 3 see
constants on their outer exchange inputs, which only relaxes them.

In scan shift the same split applies to the 5 ns scan clock: 3750 ps
outside, and the minimum shares of the functional set (0, 15 or 20 ps),
since hold does not scale with the period. The signoff
configurations state these budgets as 75% of the period outside, so that
one entry serves both modes, and the functional hold shares of the
rebudget as 1.6% (15 ps) and 2.2% (20 ps) of the period.

Slice ports
-----------

The slice's own budgets are the specification's (section *Timing budgets*
and the locked limits), counted from the mean clock arrival at the
registers behind the ports. The remaining ports are set here.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max in
     - max out
     - min
     - reason
   * - ``smp_*``
     - core
     - 380
     - 380
     - 0
     - the equalizer abuts
   * - ``win_sync_i``
     - core
     - 475
     -
     - 0
     - specification
   * - ``llr_*``
     - core
     -
     - 430
     - 0
     - the FEC sits across a channel
   * - ``ahb_*``, ``rst_fabric_ni``
     - fabric
     - 1250
     - 1250
     - 0
     - HRESETn is released on a fabric edge, so it is timed like the bus
   * - ``scan_in_i``, ``scan_out_o``
     - core, fabric (chain 39)
     - 25%
     - 25%
     - 0
     - functional mode, where the chains carry no data
   * - every port
     - scan clock
     - 2000
     - 2000
     - 0
     - scan shift, two fifths of the scan period for the tester

``rst_core_ni`` is asynchronous and has no input delay. It is bounded to
476 ps (half a core period) from the pin to the reset synchronizer, with no
hold check. The paths between the core and fabric clocks are bounded to one
core period, 952 ps, with no hold check: the held access and read data then
settle before the synchronized toggle that qualifies them.

Drivers and loads
-----------------

Every input is driven by ``BUFx4_ASAP7_75t_R``. Outputs are loaded with
4 fF, and the LLR outputs with 10 fF, at every level.

Rebudget
--------

The budgets above are the first set. They are revised once, after the
first flat timing run with extracted parasitics across the levels, and then
frozen. The revision is recorded here with the per-port figures that caused
it.

The first flat timing run (run r03, ``make flat-timing`` and ``make
port-budgets`` on the routed levels of commit 265e53e) met every budget in
every lane position and in adapt. The tightest figures were:

.. list-table:: Worst use of each budget, functional mode (ps)
   :header-rows: 1

   * - group
     - worst instance and port
     - used at SS
     - budget
     - least outside share at FF
   * - lane ``smp_*`` in
     - u_lane3 ``smp_valid_i``
     - 494
     - 714
     - 17.2
   * - lane ``xt_*_i``
     - u_lane2 ``xt_west_i[11]``
     - 164
     - 714
     - 32.8
   * - lane ``tbl_*_i``
     - u_lane3 ``tbl_data_i[7]``
     - 483
     - 714
     - 32.8
   * - lane ``cfg_*``
     - u_lane3 ``cfg_decim_i[0]``
     - 532
     - 714
     - 61.9
   * - lane ``st_*`` out (inside share)
     - u_lane3 ``st_error_o[7]``
     - 207
     - 238
     -
   * - adapt ``st_*`` in
     - ``st_context_i[23]``
     - 515
     - 714
     - 65.0
   * - adapt ``tbl_*_o`` (inside share)
     - ``tbl_data_o[2]``
     - 200
     - 238
     -

The outside estimates of the first set were low: the dispatcher's paths
used 494 ps against 253 estimated, the settings 532 against 453, and the
exchange 164 against 135. The mean clock arrival at the registers of the
five instances agreed within 6.5 ps at FF and 9.1 ps at SS, against the
30 ps of skew that the minimum budgets allow.

The revision keeps every maximum budget and raises the minimum (hold)
budgets of the inputs whose least outside share was at least twice the new
value: ``xt_*_i`` and ``tbl_*_i`` of the lane to 15 ps, ``cfg_*`` and
``rst_core_ni`` of the lane and ``st_*`` and ``tbl_busy_i`` of adapt to
20 ps. The others stay at 0, since their least share was only 12 to 27 ps.
With the higher minimum a partition's hold repair leaves the first
picoseconds of such a path to the top, which the flat run shows it has.

.. list-table:: Minimum budgets before and after the rebudget (ps)
   :header-rows: 1

   * - partition and ports
     - before
     - after
     - least outside share at FF, after (run r04)
   * - lane ``xt_west_i``, ``xt_east_i``
     - 0
     - 15
     - 33.9 (u_lane3 ``xt_west_i[7]``)
   * - lane ``tbl_valid_i``, ``tbl_addr_i``, ``tbl_data_i``, ``tbl_commit_i``
     - 0
     - 15
     - 33.0 (u_lane0 ``tbl_commit_i``)
   * - lane ``cfg_*``
     - 0
     - 20
     - 62.4 (u_lane0 ``cfg_decim_i[2]``)
   * - lane ``rst_core_ni``
     - 0
     - 20
     - 37.2 (u_lane1)
   * - adapt ``st_*``
     - 0
     - 20
     - 64.8 (``st_context_i[7]``)
   * - adapt ``tbl_busy_i``
     - 0
     - 20
     - 45.8 (``tbl_busy_i[0]``)
   * - every other port
     - 0
     - 0
     - unchanged

The rebudget was applied in the partitions' functional constraints and in
their sign-off configurations (``[[timing.port]]``), the flow was run
again, and the second flat run (run r04) met every budget in every lane
position and in adapt: setup +29.4 ps at SS, hold +9.1 ps at FF, both
modes, and ``make port-budgets`` passes. The budget set is frozen from
this revision on. The tightest maximum use after it is lane 3's
``tbl_data_i[1]`` at 593 of 714 ps, and the tightest inside shares are
``xt_east_o[23]`` of lanes 1 and 2 and adapt's ``tbl_data_o[2]`` at 196 and
202 of 238 ps.

Speed grade 1.10 GHz (release 1.4)
----------------------------------

The grade keeps the split above at its core period of 909 ps. A port's
inside share is a quarter of the period, 227 ps, and the outside share
682 ps (681.75 ps). The inside contents are those of the first set (163 ps
for an output, 116 ps for an input), so an output keeps 64 ps of margin
inside and an input 111 ps. The hold shares are not shares of the period
and stay as frozen: 15 ps for the lane's ``xt_*_i`` and ``tbl_*_i``, 20 ps
for the lane's ``cfg_*`` and ``rst_core_ni`` and adapt's ``st_*`` and
``tbl_busy_i``, 0 elsewhere. The top's bounds that are shares of the
period follow it: 909 ps on the crossings between the core and fabric
clocks in both modes, 454.5 ps on ``rst_core_ni`` and 227 ps on the core
chains' scan ports. The slice's own port delays stay as the specification
gives them.

The constraints take the period from ``constraints/grades.tcl`` by the
grade's name (``GRADE=g110``), so both grades share one set of files. The
grade's sign-off configurations give the partitions' input budgets in ns
(``[0.020, 0.68175]`` and so on), since their hold shares are not shares of
the period, and the output budgets as 75% of the period.

.. list-table:: Outside estimates of the first set against the grade's budget (ps)
   :header-rows: 1

   * - group
     - estimate
     - max
     - margin
   * - beat input, engine status (lane)
     - 253, 250
     - 682
     - 429
   * - exchange (lane)
     - 135
     - 682
     - 547
   * - LLRs (lane)
     - 76
     - 682
     - 606
   * - statistics, table bus, settings, reset, scan
     - 453
     - 682
     - 229
   * - register bus (adapt)
     - 135
     - 682
     - 547

Rebudget of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade's first flat timing with extracted parasitics across the levels
(run r19, ``make flat-timing`` and ``make port-budgets`` with
``RELEASE=1.4`` on the grade's first routed levels) met every budget in
every lane position and in adapt, in both modes.

.. list-table:: Worst use of each budget, functional mode, first flat run of the grade (ps)
   :header-rows: 1

   * - group
     - worst instance and port
     - used at SS
     - budget
     - least outside share at FF
   * - lane ``smp_*`` in
     - u_lane3 ``smp_drop_i``
     - 504
     - 682
     - 14.7
   * - lane ``xt_*_i``
     - u_lane2 ``xt_west_i[7]``
     - 156
     - 682
     - 25.0
   * - lane ``tbl_*_i``
     - u_lane3 ``tbl_data_i[1]``
     - 561
     - 682
     - 32.1
   * - lane ``cfg_*``
     - u_lane3 ``cfg_stat_en_i``
     - 499
     - 682
     - 58.2
   * - lane ``rst_core_ni``
     - u_lane3
     - 397
     - 682
     - 39.3
   * - lane ``st_*`` out (inside share)
     - u_lane0 ``st_error_o[2]``
     - 179
     - 227
     -
   * - lane ``xt_*_o`` out (inside share)
     - u_lane1 ``xt_west_o[11]``
     - 175
     - 227
     -
   * - adapt ``st_*`` in
     - ``st_error_i[36]``
     - 465
     - 682
     - 62.3
   * - adapt ``tbl_*_o`` (inside share)
     - ``tbl_data_o[0]``
     - 182
     - 227
     -

The rebudget keeps every budget of the set as written for 909 ps. The
tightest maximum use, lane 3's ``tbl_data_i[1]``, leaves 120 ps, and the
tightest inside share, adapt's ``tbl_data_o[0]``, 45 ps. No hold share is
raised: by the rule of the first rebudget a minimum budget is raised only
where the least outside share is at least twice the new value, and the
exchange inputs' least share, 25.0 ps at lane 1's ``xt_east_i[3]``, is
below twice 15 ps, while the others already hold their shares with room.
The grade's budget set is frozen from this revision on, and the same set
serves all four lanes.

The grade's layouts then changed at the top (its tree and the place of the
merge's lockstep registers, run r19), and the flat run of the signed-off
layouts (runs r19 and r20) met every frozen budget again in every lane
position and in adapt, in both modes. Its tightest figures are lane 3's
``tbl_data_i[3]`` at 562 of 682 ps, adapt's ``tbl_data_o[0]`` at 184 of
227 ps inside, and lane 1's ``xt_east_i[3]`` with an outside share of
21.3 ps at FF against its 15 ps.
