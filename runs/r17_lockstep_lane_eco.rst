r17: lockstep lane ECO on release 1.2's top
===========================================

Release 1.3 adds ``STATUS.LOCKSTEP_LANE`` as a metal-only ECO of release
1.2's routed top (implementation notes, section Lockstep lane ECO). This
record compares the derived figures with the stage
``flow/slice/eco_lockstep.tcl`` (``make metal-eco``) and with sign-off's
runs of ``signoff/slice_metal.toml`` on the development build of commit
a955169, whose stage and configuration later commits leave as they are.
Release 1.2's figures are those of run r16. Run r18 measured release 1.3
again from an empty checkout.

The plan (``flow/slice/lockstep_eco.tsv``), its spares and its count of
nets were written before the stage. The slack estimates of the
implementation notes were written after the stage's first trial and before
its sign-off runs, from the cells' Liberty and the spare plan's wire model
alone. The stage ran in 4 s by the build's timer (the GDS merge after it took 59 s). It found every tapped net by function,
connected 41 spares as the plan lists them, routed the touched nets alone
and repaired nothing:

::

   eco slice: eco: wdata0 is net net3090
   eco slice: eco: local_write is net _1801_
   eco slice: eco: local_access is net _1638_
   eco slice: eco: is_status is net _1647_
   eco slice: eco: group g13 takes its clock from clknet_leaf_28_clk_core and enters the scan chain after u_llr_merge.strobe_q\[15\]$_SDFF_PP0_
   eco slice: eco: group g18 takes its clock from clknet_leaf_21_clk_core and enters the scan chain after u_reg.drops_q\[4\]$_SDFFE_PP0P_
   eco slice: eco: 41 spares used, 41 new nets, 69 nets touched
   eco slice: flow: eco global_route overflow on 0 gcells
   eco slice: flow: final antenna violations 0, router violations 0
   eco slice: eco: every one of 612068 cells is where the start has it
   eco slice: eco: after the change, worst setup 84.3 ps and hold 9.2 ps over the top

What failed first
-----------------

* In the stage's first trial each used flip-flop took the clock leaf of
  the register nearest to it, and the three flip-flops of group 18 landed
  on two leaf nets, one of them not the leaf of the chain flop that they
  follow. The list of touched nets showed three clock nets where two were
  expected. The flip-flops of a group now take one leaf net, that of the
  register nearest the group's first flip-flop, and enter the chain behind
  a flop on that leaf.
* Sign-off's design check refused the first testbench patch: "bench/runs:
  13 runs (at most 12)" and "bench/inside: 48 places where the bench
  reaches inside the design", since the lockstep test forced the lanes'
  output ports from the bench and ran as a thirteenth run. Its gate-level
  build failed on the same references. The forcing now stands in a file of
  its own, bound into the bench only by the project's lockstep runs (``make
  bench-lockstep``), and the sign-off bench keeps its twelve runs and the
  check on every ``STATUS`` read.
* The GDS comparison failed the top's M1 on its first real input: 91 M1
  shapes of release 1.2 and 131 of release 1.3 have no match, "the merged
  layer is the same". They are the M1 pads of V1 vias, which the GDS
  writer makes as via cells, and every one lies inside M1 that was there.
  The comparison now judges a base layer of the top as a mask where the
  merged layer is the same and every instance found in one release only is
  a via, says so on a line of its own, and still fails on any other
  instance (the case ``gds_cell_moved`` fails on 16 base layers).

Derived and measured
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - derived
     - measured
   * - cells added, removed, resized, moved
     - 0
     - 0 (sign-off's goals)
   * - nets routed again
     - 69
     - 69 (sign-off's ``nets_rerouted``)
   * - spares used
     - 41
     - 41 (``make check-spares``, against the plan)
   * - new clock sinks
     - 6
     - "frozen.except allows 6 changes"
   * - ``mismatch_q`` to the lane error, setup at SS
     - about 370 ps
     - 404.8 to 405.0 ps
   * - lane error to lane bit, lanes 1 and 2, setup at SS
     - 337 ps
     - 361.4 and 343.5 ps
   * - lane error to lane bit, lane 3, setup at SS
     - 218 ps
     - 125.5 ps
   * - clear to lane bit, setup at SS
     - about 300 ps
     - 302.9 to 309.0 ps
   * - lane bit to read data, setup at SS
     - about 220 ps
     - 185.2, 183.8 and 143.7 ps
   * - hold at FF, lane error
     - about 30 ps
     - 36.6 to 43.5 ps
   * - hold at FF, lane bit and its loop
     - over 50 ps
     - 58.7 to 71.9 ps
   * - hold at FF, scan shift into the next flop
     - about 20 ps
     - 21.2 to 28.8 ps

Lane 3's error path missed its estimate by 93 ps, though still with 125.5
ps of slack. The path report shows why:

::

   350.0  350.0   clock network delay (propagated)
    52.3  107.4  457.4 v spare_g13_dff_3/QN (SDFHx1_ASAP7_75t_R)
   123.4   75.0  532.4 ^ spare_g13_inv_1/Y (INVx1_ASAP7_75t_R)
   107.2   91.8  624.2 v spare_g12_inv_1/Y (INVx1_ASAP7_75t_R)
   206.4  131.7  755.9 ^ spare_g11_inv_1/Y (INVx1_ASAP7_75t_R)
   106.9  107.2  863.1 v spare_g04_inv_1/Y (INVx1_ASAP7_75t_R)
   104.4   83.5  946.6 ^ spare_g03_inv_1/Y (INVx1_ASAP7_75t_R)
    84.1   75.1 1021.7 v spare_g02_inv_1/Y (INVx1_ASAP7_75t_R)
    54.7   45.4 1067.2 ^ spare_g01_aoi21_1/Y (AOI21x1_ASAP7_75t_R)
   306.0 1258.0   clock network delay (propagated)
          125.5   slack (MET)

The six inverters take 565 ps against the 558 ps derived, so the wire
model holds even with slews of 100 to 206 ps. The estimate left out the
clock: the leaf at group 13 in the north strip arrives 44 ps later than
the leaf at group 18 in the register column, which the capture loses. The
flip-flop's clock-to-output (107 ps against 83) and the ``AOI21`` (45 ps
against 25) take the rest. Lanes 1 and 2 lose the same 44 ps, and their
buffers on the upper layers gain more than that back. The read-data paths
lost 30 to 80 ps more than derived, because the ``AO22`` takes 67 ps with
the slow slew of the existing read mux and group 1 is 25 um from
``rdata_q[6]``.

New nets
--------

The 41 new nets are 1,263 um long together (``reports/eco_nets_func.tsv``
and ``eco_nets_shift.tsv`` of the stage). Inside a group or to the
register next to it they are 0.5 to 24.6 um, within the spare plan's
distance of 37 um. The errors run 60, 60, 115, 44, 44 and 30 to 43 um
between repeaters, three to six times that distance, and the repeaters in
each group on the way are what let them meet the period. A detour of the
plan's kind, from a register to a group 37 um away and back, takes 95.2 ps
at SS. The closest such net here, lane 3's last error net (42.5 um into
the ``AOI21``), sits on the path above, which keeps 125.5 ps. Every new
net keeps at least 125.5 ps of setup at SS and 21.2 ps of hold at FF in the
functional mode, and at least 213.3 ps and 21.2 ps in the shift mode.

.. list-table::
   :header-rows: 1

   * - nets
     - length (um)
     - setup SS (ps)
     - hold FF (ps)
   * - lane errors at the merge (3)
     - 0.5 to 1.0
     - 404.8 to 405.0
     - 36.6 to 43.5
   * - error repeater chain, lanes 1 and 2 (14)
     - 1.4 to 116.6
     - 343.5 to 361.4
     - 22.1 to 170.5
   * - error repeater chain, lane 3 (7)
     - 11.8 to 114.5
     - 125.5
     - 28.8 to 239.4
   * - lane bits, their complements, keep terms and inputs (12)
     - 0.7 to 22.6
     - 125.5 to 684.4
     - 21.2 to 71.9
   * - clear and read select (2)
     - 22.7 to 23.7
     - 302.9 to 321.0
     - 128.3 to 145.2
   * - read-data inputs (3)
     - 14.8 to 24.6
     - 143.7 to 185.2
     - 61.8 to 72.8

Every new net, from the stage's two reports (slack of the worst path
through the net, in ps):

.. code-block:: text

   net                  length  func setup   func hold    shift setup  shift hold
                         (um)   SS     FF    SS     FF    SS     FF    SS     FF
   ls_clear_n             23.7   302.9  622.0 315.3  145.2   373.5  673.8 315.3  145.2
   ls_lane1                4.0   683.8  811.7 136.7   58.7  4731.8 4859.7 136.7   58.7
   ls_lane1_d              3.1   309.0  626.4 136.7   58.7   379.6  678.1 136.7   58.7
   ls_lane1_error_d        0.5   405.0  653.4  96.1   36.6  4453.0 4701.4  96.1   36.6
   ls_lane1_error_n0       1.5   361.4  649.9  62.0   22.1  4409.4 4697.9  62.0   22.1
   ls_lane1_error_n1      59.9   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_error_n2      59.9   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_error_n3     116.6   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_error_n4      43.9   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_error_n5      43.6   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_error_n6      29.4   361.4  649.9 380.5  165.1  4409.4 4697.9 380.5  165.1
   ls_lane1_keep_n         2.8   309.0  626.4 136.7   58.7   379.6  678.1 136.7   58.7
   ls_lane1_n              4.4   683.8  811.7  70.2   25.1  4731.8 4859.7  70.2   25.1
   ls_lane2                4.1   684.4  812.0 139.9   60.3  4732.4 4860.0 139.9   60.3
   ls_lane2_d              2.8   302.9  623.1 139.9   60.3   373.5  674.8 139.9   60.3
   ls_lane2_error_d        0.5   405.0  653.4 100.2   38.3  4453.0 4701.4 100.2   38.3
   ls_lane2_error_n0       1.4   343.5  640.5  62.0   22.1  4391.5 4688.5  62.0   22.1
   ls_lane2_error_n1      59.9   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_error_n2      59.8   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_error_n3     114.8   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_error_n4      43.6   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_error_n5      43.9   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_error_n6      31.1   343.5  640.5 393.3  170.5  4391.5 4688.5 393.3  170.5
   ls_lane2_keep_n         2.8   302.9  623.1 139.9   60.3   373.5  674.8 139.9   60.3
   ls_lane2_n              5.6   684.4  812.0  72.9   26.5  4732.4 4860.0  72.9   26.5
   ls_lane3               22.6   654.5  799.9 159.1   71.9  4702.5 4847.9 159.1   71.9
   ls_lane3_d             17.5   125.5  567.0 159.1   71.9   373.9  673.8 159.1   71.9
   ls_lane3_error_d        1.0   404.8  652.9 107.6   43.5  4452.8 4700.9 107.6   43.5
   ls_lane3_error_n0      11.8   125.5  567.0  75.6   28.8  4173.5 4615.0  75.6   28.8
   ls_lane3_error_n2      60.0   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_error_n4      43.8   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_error_n6      42.5   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_error_p1      60.0   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_error_p3     114.5   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_error_p5      43.5   125.5  567.0 555.1  239.4  4173.5 4615.0 555.1  239.4
   ls_lane3_keep_n         0.7   303.1  622.0 159.1   71.9   373.9  673.8 159.1   71.9
   ls_lane3_n              4.4   654.5  799.9  63.1   21.2  4702.5 4847.9  63.1   21.2
   ls_rdata4_d            15.0   185.2  564.9 142.2   62.5   255.1  615.3 142.2   62.5
   ls_rdata5_d            14.8   183.8  569.7 142.4   61.8   253.5  619.7 142.4   61.8
   ls_rdata6_d            24.6   143.7  549.4 163.0   72.8   213.3  599.3 163.0   72.8
   ls_status_read         22.7   321.0  636.6 271.9  128.3   390.5  686.5 271.9  128.3

Before and after
----------------

Sign-off's figures of the top, release 1.2 from run r16 and release 1.3
from the run of ``signoff/slice_metal.toml`` with ``--record`` on this
build (SIGNOFF PASS, 30 checks passed):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - release 1.3
   * - worst setup, SS (``win_sync_i`` to the dispatcher)
     - +92.85 ps
     - +92.71 ps
   * - worst hold
     - +5.68 ps
     - +5.82 ps
   * - the stage's own worst setup and hold over SS and FF
     - +85.8 ps, +9.2 ps
     - +84.3 ps, +9.2 ps
   * - static drop, VDD and VSS
     - 1.38%, 1.68%
     - 1.375%, 1.683%
   * - power on the workload, TT
     - 234.929 mW
     - 234.938 mW
   * - wire length
     - 87,167 um
     - 88,609 um
   * - timed endpoints, excepted endpoints
     - 4,391, 529
     - 4,415, 541
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20, the same survivors by number
   * - line and branch coverage
     - 98.5%, 97.5%
     - 98.4%, 97.3%

The worst paths of the top are release 1.2's, and none of them runs
through the ECO. Flat timing across the levels (``make flat-timing``)
passed in every lane position with the same worst setup (+29.4 ps, SS) and
hold (+9.1 ps, FF) as release 1.2, the clock skew spread of the group means
stayed 10.8 ps, the port budgets and the IR split passed (VSS 1.683% at the
top plus 0.798% in the lane, 2.48% of 3%), and the scan shift check shifted
all 40 chains, 195 and 192 flops in the two that take the spares.

Lines from the reports:

.. code-block:: text

   slice_metal  frozen   ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
   slice_metal  frozen   note: clock_tree: frozen.except allows 6 changes
   slice_metal  goals    cells_added: 0 (at most 0)
   slice_metal  goals    nets_rerouted: 69 (at most 69)
   slice_metal  equiv    6 of 6 items passed
   CHECK SPARES slice: PASS (41 spares in use, 124 of their pins on the nets that the plan gives)
   CHECK GDS LAYERS PASS: 1.2 against 1.3, mlsd_lane and mlsd_adapt unchanged, mlsd_slice's base layers
     and partition placements unchanged as masks (M1 only in via pads), routing layers changed: M2, V1,
     V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   equiv slice_metal: PASS, equivalent in 1 s

Pictures
--------

.. image:: r17_eco_top.png
   :width: 100%

.. image:: r17_eco_registers.png
   :width: 60%

Both are drawn by ``scripts/eco_picture.py`` (``make metal-pictures``)
from the difference of the top's own wires in release 1.2's and 1.3's GDS:
red where release 1.3 adds wire, blue where release 1.2's wire went, over
the top's cell rows and its wiring in grey. The first shows the whole top,
with the three lane errors leaving group 13 above lane 2, running west
along the north strip and down the register column. The second is the
register column from 15 to 50 um, where the lane bits are formed at groups
18 and 1 and joined to the read-data registers, the STATUS terms, the
reset and the scan chain. Vias are not drawn.

Testbench and mutants
---------------------

The lockstep test (``+test=lockstep``) forces one-cycle strobe faults at
the lanes' output ports: each of lanes 1 to 3 alone, two lanes together,
lane 0 alone, lanes 0 and 2 together, the clear, writes to bits 6:4, a
fault swept in steps of one core cycle across a clear, a core reset alone
and a fabric reset alone. Every read of ``STATUS`` in every bench run
checks that ``LOCKSTEP_ERR`` is 1 exactly when a ``LOCKSTEP_LANE`` bit is
1. ``make bench-lockstep`` passed on the RTL (87 faults, 126 ``STATUS``
reads) and on the ECO'd top's routed netlist with the partitions' RTL,
which runs the used spares as gates. The cases ``bench_lockstep_release_rtl``
and ``bench_lockstep_release_netlist`` see the test fail on release 1.2's
RTL and routed top, on reads of ``LOCKSTEP_ERR`` 1 with ``LOCKSTEP_LANE``
000 and no other error.

Sign-off's mutant check drew no mutant in the new logic, so six were made
by hand on scratch copies of the patched RTL and run with the lockstep
test. Each was caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - first error
   * - lanes 2 and 3 swapped into the lane bits
     - lane 2 alone reads ``LOCKSTEP_LANE`` 100
   * - the lane bits not cleared by the core reset
     - after a core reset, ``LOCKSTEP_LANE`` 110 with ``LOCKSTEP_ERR`` 0
   * - the lane bits set one cycle early, from ``mismatch_q``
     - clear sweep step 10, ``LOCKSTEP_ERR`` 1 with ``LOCKSTEP_LANE`` 000
   * - the clear winning over a set
     - clear sweep step 10, ``LOCKSTEP_ERR`` 1 with ``LOCKSTEP_LANE`` 000
   * - any write to ``STATUS`` clearing the bits
     - after a write of 0x70, ``LOCKSTEP_LANE`` 000 with ``LOCKSTEP_ERR`` 1
   * - bit 5 read as 0
     - lane 2 alone reads ``LOCKSTEP_LANE`` 000

The scratch copies and the script that made them were not kept.

What was not checked
--------------------

* No sign-off bench run sets ``LOCKSTEP_LANE``: sign-off's bench may not
  reach inside the slice, and no port makes the lanes differ. Sign-off's
  coverage leaves the two set branches of ``mlsd_reg`` uncovered (lines
  174 and 180 of the patched file), and its mutants cannot reach them.
* The netlist run of the lockstep test is a zero-delay run of the gates. It
  shows their logic, and sign-off's timing shows their timing.
* The testbench cannot see in which cycle a clear lands, so it shows only
  that the two fields agree at every offset of the sweep.
* The top's M1 keeps its mask, but 40 more M1 pads of V1 vias make its
  shapes differ one for one.
