r19: the 1.10 GHz grade laid out and signed off in the development build
=========================================================================

Run r19 is the development build of release 1.4, the 1.10 GHz speed grade
of release 1.3 (implementation notes, section Speed grade 1.10 GHz). Every
level of the grade was built by ``make grade`` from release 1.3's patched
RTL, and sign-off ran on each level with ``--record``. The last layouts
and sign-off runs are of the code of commit 470e452: the lane and adapt
gave SIGNOFF PASS with 29 checks passed, the slice SIGNOFF PASS with 30,
frozen footprint checks, goals and the levels check included. Every own
check passed on the grade in the same build. Release 1.3's layouts were
rebuilt in the same build with every flow change of this run and came out
byte for byte as in run r18 (final DEFs, final and synthesized netlists).
Run r20 signs the release off from an empty checkout.

Synthesis trial
---------------

The lane's netlist at 909 ps has 33,806 cells and starts at 64.0% in the
frozen outline, over the floorplan check's 63.0%, so the lane keeps
release 1.3's synthesis at 952 ps (62.7%). Adapt starts at 62.7% at 909 ps
and the top at 2.1%, and both are synthesized at the grade's period. The
path classes at placement and the plan that followed from them are in the
implementation notes.

What failed first
-----------------

Each of these was found by a check on the grade's first layouts, and each
fix is a setting of the grade alone, so that release 1.3 rebuilds as it
was.

* **Router violations at the top.** The top's first route left four
  spacing violations on M5, one at each lane's ``smp_engine_i[1]``:

  ::

     violation type: Metal Spacing
         srcs: net:net3951 inst:u_lane0
         bbox = (107.3520, 12.9600) - (107.3760, 13.2480) on Layer M5

  The lane's router had run the pin's own net from the pin 1.1 um up M5
  (``( 26604 12 ) ( * 1116 )``). The abstract merged that wire with the
  VSS strap 0.3 um away into one obstruction (23.28 to 26.616 um, from
  0.323 um up), whose end lay 35 nm from the top's wire on the pin. The
  lanes and adapt now block each south and north pin's own M5 track from
  0.05 um past its end to 1.2 um inside before detailed routing. The first
  attempt blocked the side pins' M4 tracks too, and their nets then climbed
  to M5 and M6 beside the pins, which gave five other violations (three
  ``Lef58EolKeepOut`` on M3, two spacing on M4, at the west pins of the
  lanes and adapt). The side pins stay free, and the top routes with no
  violation.
* **Clock skew across the levels at FF.** The first flat timing gave a
  spread of the levels' mean clock arrival of 12.2 ps at FF, over the
  bound of 12 ps: the top's own registers at 182.7 ps, lane 0's at 194.9
  ps, the lanes 9.1 ps apart. A skew limit of 12 ps for the top's tree, in
  place of 25, changed nothing, since the tree builder keeps about 50 ps
  for routing (``CTS-0911``). The grade's top now asks for 6 ps of latency
  at its own register clock pins, built as skew, and the spread fell to
  7.3 ps at FF.
* **Spare distance.** ``make check-spares`` failed on five of the merge's
  lockstep registers, 37.3 to 38.1 um from the nearest spare group against
  the plan's 37 um. The placer had taken them 30 um down the channel
  between lanes 0 and 1, toward the register file. A placement region over
  the north strip was tried first, on all of the merge's registers and then
  on the seven lockstep registers alone. The placer left the seven in the
  channel and pushed other merge registers out of the strip: the worst
  setup path became lane 3's LLR register to ``llr_data_o[136]`` through ten
  buffers at +0.7 ps, and 139 registers lay over 37 um. The region was
  dropped. The place stage now moves the seven to the north strip above the
  channel between lanes 1 and 2, where the strobes that they compare leave
  the slice, after global placement, and legalization places them there.
  Every register then lies within 37 um of a group.
* **Constraints not read.** The constraints' first form sourced the
  grade file by a path that synthesis may not read, and synthesis dropped
  the core clock with warnings only (``worst slack none``). Synthesis now
  reads from the project root and the flow stops on such a warning. The
  port budget report sourced the same file into a local scope and read no
  budget of the grade's partitions, and failed on that.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - worst setup (SS) and hold (FF)
   * - lane_g110
     - SIGNOFF PASS, 29 checks passed
     - +14.7 ps (``smp_data_i[9]`` to ``u_front.sample_q[9]``), +12.3 ps
   * - adapt_g110
     - SIGNOFF PASS, 29 checks passed
     - +6.4 ps (``reg_wdata_i[9]`` to ``reg_wdata_q[9]``), +13.4 ps
   * - slice_g110
     - SIGNOFF PASS, 30 checks passed, levels and goals included
     - +107.3 ps, +10.3 ps

Each frozen check (ports, pins, pin order, outline) passed against release
1.3's layout of its level. The bench gave 3.200 symbols per cycle in the
workload and after a sync at every level. Mutants: slice 27 of 30 and 15
of 20, lane 29 of 30 and 18 of 20, adapt 27 of 30 and 19 of 20. Coverage:
slice 98.4% of lines and 97.3% of branches, lane 100% and 99.4%, adapt
98.9% and 97.6%.

Own checks on the grade, all passed: equivalence of the three final
levels with the patched RTL (11 s, 5 s and under 1 s), scan shift through
all 40 chains, reset from X, exchange latency (5 cycles), SLVT share,
floorplan checks (lane and adapt 62.5% at start), the spares, flow slack,
IR split (top and lane 2.22% on VDD, 2.55% on VSS), the formal proofs (7),
the random-start bench, the long runs, the lockstep test on the RTL and
the grade top's netlist, and flat timing with the port budgets:

::

   flat func SS:  171 s  worst setup 26.1 ps, worst hold 33.3 ps
   flat func FF:  176 s  worst setup 236.4 ps, worst hold 6.6 ps
   flat shift FF:  161 s  worst setup 599.9 ps, worst hold 6.0 ps
     func_SS clk_core ... spread of the group means 8.6 ps (u_lane2 to u_lane1), bound 58 ps: pass
     func_FF clk_core ... spread of the group means 8.2 ps (u_lane2 to top), bound 12 ps: pass
   CHECK PORT BUDGETS: PASS

The first flat run, before the top's tree and placement changes, is the
one that the rebudget reads (port budgets, section Speed grade 1.10 GHz).

Both grades
-----------

Release 1.3's figures are those of run r18, and release 1.4's of this run.
Setup is at SS and hold at FF, both from sign-off; power and leakage are
sign-off's, at the typical corner with each level's workload, and rest on
the SRAMs' typical view and power estimates. The estimate column is the
plan's (implementation notes, section Speed grade 1.10 GHz, and the
specification's plan of the grade), written after the placed runs and
before the sign-off runs. Where the plan gave no figure of its own, it
expected release 1.3's, since outline, RTL and flow are the same.

.. list-table:: Lane
   :header-rows: 1

   * - figure
     - release 1.3 (952 ps)
     - estimate
     - release 1.4 (909 ps)
   * - setup, hold
     - +14.0, +12.0 ps
     - recursions near 0 ps unless they gain 10 ps after placement
     - +14.7, +12.3 ps; recursions +29.8 and +28.8 ps on the final layout
   * - SLVT share
     - 7.9%
     - about 10%
     - 9.4%
   * - cells, cell area
     - 38,581, 5,887 um2
     - as release 1.3
     - 37,493, 5,820 um2
   * - starting utilization
     - 62.8%
     - 62.7%
     - 62.5% (floorplan check)
   * - power, leakage
     - 52.4 mW, 1.07 mW
     - about 5% more power
     - 53.7 mW (+2.5%), 1.08 mW
   * - static drop
     - 0.80%
     - as release 1.3
     - 0.82%
   * - clock insertion, skew
     - 229, 15.7 ps
     - as release 1.3
     - 214, 17.1 ps
   * - wire length
     - 217,171 um
     - as release 1.3
     - 216,107 um

.. list-table:: Adaptation partition
   :header-rows: 1

   * - figure
     - release 1.3 (952 ps)
     - estimate
     - release 1.4 (909 ps)
   * - setup, hold
     - +26.3, +11.9 ps
     - divider about 20 ps less
     - +6.4, +13.4 ps; divider +33.1 ps on the final layout
   * - SLVT share
     - 4.7%
     - as release 1.3
     - 4.9%
   * - cells, cell area
     - 18,452, 2,727 um2
     - as release 1.3
     - 18,367, 2,728 um2
   * - starting utilization
     - 62.4%
     - 62.7%
     - 62.5%
   * - power, leakage
     - 23.1 mW, 0.53 mW
     - about 5% more power
     - 23.6 mW (+2.4%), 0.53 mW
   * - static drop
     - 0.28%
     - as release 1.3
     - 0.32%
   * - clock insertion, skew
     - 178, 11.3 ps
     - as release 1.3
     - 170, 14.9 ps
   * - wire length
     - 114,542 um
     - as release 1.3
     - 113,576 um

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.3 (952 ps)
     - estimate
     - release 1.4 (909 ps)
   * - setup, hold
     - +92.7, +5.8 ps
     - at least 60 ps of setup
     - +107.3, +10.3 ps
   * - SLVT share
     - 4.1%
     - as release 1.3
     - 4.7%
   * - cells, cell area
     - 6,293, 772 um2
     - as release 1.3
     - 6,754, 841 um2
   * - power (slice), leakage (top's cells)
     - 234.9 mW, 0.008 mW
     - about 5% more power
     - 240.9 mW (+2.5%), 0.010 mW
   * - static drop (VSS)
     - 1.68%
     - about 1.76%, nearer the 2.0%
     - 1.73%
   * - clock insertion, skew
     - 328, 14.3 ps
     - as release 1.3
     - 352, 19.3 ps
   * - wire length
     - 88,609 um
     - as release 1.3
     - 92,293 um
   * - spread of the levels' mean clock arrival (SS, FF)
     - 10.8, 10.8 ps
     - within 12 ps at FF
     - 8.6, 8.2 ps

Power rose by about half the estimate, because the SRAMs' power, a fixed
1.8 mW and 2.5 mW a macro, is most of each partition's. The top has 461
more cells than release 1.3's, since its lockstep logic is synthesized in
place of the 41 spares that release 1.3 used, and its registers' longer
paths to the north strip take repair buffers.

Not checked
-----------

The grade's typical corner and shift mode are first timed by sign-off, as
in release 1.3. The plan's estimates of power and leakage rest on the
SRAMs' fixed estimates, and no silicon or gate-level power run stands
behind them.

.. image:: ../doc/slice_layout.png
   :alt: Routed slice of the 1.10 GHz grade

The picture is the grade's routed slice, drawn from
``build/slice_g110_spare/final.gds`` of this build by ``make
slice-layout-picture``.
