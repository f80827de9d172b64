r16: release 1.2 signed off at commit b919c5a
=============================================

Run r16 signs off release 1.2, the spare cells of every level on release
1.1's routed layouts. It was one ``make -j2 signoff SIGNOFF_ARGS=--release``
in a fresh clone of commit b919c5a, with an empty folder as HOME and an
environment of ``PATH`` and ``HOME`` only, followed by ``make handoff`` in
the same checkout. The locked limits were placed beside the clone by hand,
as for r08 and r14, and nothing else was needed. The build took 11 GB.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 13:39 to 14:41
     - 3,689 s
   * - ``make handoff``
     - 99 files in ``build/handoff/``, ``MANIFEST.tsv`` with the three
       spare maps
     - about 15 s

What changed since r15
----------------------

Run r15 measured the spare stage on the development build of commit
4f05eb8. A first release run at commit 2c0ad6c was stopped during its
sign-off steps, because a gap in flat timing had been found: the timer
lists the clock pins of the 273 spare flip-flops of the slice as
unclocked, and flat timing judged no unclocked pin at all, so a
functional register left without a clock would have passed. Commit
b919c5a makes flat timing fail on every unclocked register pin but those
of the spare flip-flops, which it leaves out by name with the reason in
the script, and adds the slow case ``flat_unclocked_register``, which ties
one lane register's clock pin low. Every layout of this run is byte for
byte the development build's (the lane, adapt and slice DEFs of both
releases compared by checksum), so the figures below equal r15's.

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``, ``eco``, ``spares``
     - pass, pass, pass
     - 135, 92, 98
   * - ``signoff-lane_spare`` + ``signoff-adapt_spare``
     - pass, pass
     - 686, 473
   * - ``signoff-slice_spare``
     - pass
     - 1,212
   * - floorplans of the three spare levels, ``checks``, equivalence of
       the three, ``flat-timing``, ``bench-random-start``,
       ``check-spares``, ``formal``, ``bench-long``
     - pass
     - 487 (flat timing, the longest); ``check-spares`` 6, ``formal`` 3,
       ``bench-long`` 209
   * - ``port-budgets`` + ``check-ir-split``
     - pass, pass
     - 0, 0
   * - ``check-cases-all``
     - pass (22 cases)
     - 979

.. list-table:: Verdicts, with the release bars
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane (spares on release 1.1's lane)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (``antenna``,
       ``rebuilt``, ``levels``, ``faults``), the frozen check and its goals
       included
     - setup +14.02 ps (SS), hold +12.04 ps (FF); drop 0.79% (VDD), 0.80%
       (VSS); 52.39 mW; mutants 29 of 30 and 18 of 20; coverage 100% of
       lines, 99.4% of branches; 384 cells added, 0 removed, resized or
       moved, 32 nets routed
   * - adapt (spares on the adapt of releases 1.0 and 1.1)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable, the frozen check
       and its goals included
     - setup +26.3 ps, hold +11.9 ps; drop 0.28%; 23.06 mW; mutants 27 of
       30 and 19 of 20; coverage 98.9%, 97.6%; 216 cells added, 0 removed,
       resized or moved, 18 nets routed
   * - slice (spares on the top, with the spare partitions)
     - SIGNOFF PASS, 31 checks passed, 3 not applicable (``antenna``,
       ``rebuilt``, ``faults``); frozen check, levels and goals included
     - setup +92.9 ps, hold +5.7 ps; drop 1.38% (VDD), 1.68% (VSS);
       234.9 mW; mutants 27 of 30 and 15 of 20; coverage 98.5%, 97.5%;
       die 77,000.6 um2; 432 cells added, 0 removed, resized or moved, 36
       nets routed

Lines from the reports:

.. code-block:: text

   lane_spare  frozen   clock_tree: 0 changes
   lane_spare  frozen   note: clock_tree: frozen.except allows 48 changes
   lane_spare  goals    cells_added/min: 384 (at least 384)
   lane_spare  goals    nets_rerouted: 32 (at most 32)
   lane_spare  slack    setup/func/SS: 0.014022 ns (at least 0), smp_data_i[30] to u_front.sample_q[30]$_DFF_P_/D
   adapt_spare goals    nets_rerouted: 18 (at most 18)
   slice_spare goals    cells_added/max: 432 (at most 432)
   slice_spare goals    nets_rerouted: 36 (at most 36)
   slice_spare levels   mlsd_lane: build/signoff/lane_spare/report.json says PASS
   slice_spare slack    hold/shift/FF: 0.005683 ns (at least 0), scan_in_i[37] to u_reg.rdata_q[23]$_SDFFE_PP0P_/SI
   slice_spare ir       drop/VSS: 1.6833 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   SIGNOFF PASS slice_spare: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

The record check compared every main figure with the rows that r15 wrote
to ``runs/signoff.csv`` and passed at all three levels.

Own checks
----------

.. code-block:: text

   spares lane: summary: 16 groups, 384 spare cells, farthest register 30.940 um from its group
   spares adapt: summary: 9 groups, 216 spare cells, farthest register 29.738 um from its group
   spares slice: summary: 18 groups, 432 spare cells, farthest register 35.708 um from its group
   flat func SS:  132 s  0 unclocked register pins besides 273 of spare flip-flops
   CHECK FLAT TIMING: PASS
     func_FF clk_core skew over all registers 24.4 ps, spread of the group means 10.8 ps (top to u_lane0), bound 12 ps: pass
   ir split: VSS top 1.683 % + lane 0.798 % = 2.481 % (at most 3.0 %): pass
   CHECK SCAN slice: PASS (40 chains)
   PASS test=stat_count,seed=13,watchdog_ns=1000000  53.46 s  FIGURE stat_count_least_lane 70050
   flat_unclocked_register: PASS, the check failed on the unclocked register
   spare_in_scan_chain: PASS, the check found spare_g01_dff_1 in a scan chain
   spare_group_in_channel: PASS, the check found all 24 cells of group 01 in a channel
   CHECK CASES PASS: 22 cases

Flat timing gave setup +29.4 ps at SS and hold +9.1 ps at FF in every
lane position and both modes, as in r14, with the spread of the levels'
mean clock arrival at 10.9 ps at SS and 10.8 ps at FF. The port budget
report, reset from X, exchange latency, SLVT share (lane 7.9%, adapt 4.7%,
top 4.1%), the floorplan checks and the three equivalence proofs passed.

The mutant scores, the survivors and the coverage holes are r14's, since
the RTL and testbench are release 1.1's. The two survivors on
``STAT_COUNT``'s carry stay survivors of sign-off's mutant check and are
caught by the long run, as r14 records.

Top's shift hold on ``rst_core_ni``
-----------------------------------

The implementation notes' section Still open named a hold miss of the top
on ``rst_core_ni`` in ``shift``. It is not a miss at release 1.2: the
shift constraints drop the hold check from that pin to the first stage of
the reset synchronizer, with the reason written beside it, since run r02,
and sign-off's shift hold at the top passes at every corner (+5.7 ps at
FF, on a scan input path). The section now says so.

What was not checked
--------------------

* No fix was made with a spare, so no detour was routed or timed; the
  distance of 37 um rests on the derivation in the implementation notes.
* The spare map and the spare check read the same DEF, so the map was not
  checked against the layout by anything else.
* The open items of r14 stand: the proofs' gaps, the epoch runs'
  allowance, the beat-1 tap checked once per run, and the fault at a sync
  pulse 0 or 1 cycles after a core reset's release.
