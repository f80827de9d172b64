r18: release 1.3 signed off at commit a812e8b
=============================================

Run r18 signs off release 1.3, the lockstep lane ECO on the spares of
release 1.2's top. It was one ``make -j2 signoff SIGNOFF_ARGS=--release``
in a fresh clone of commit a812e8b, with an empty folder as HOME and an
environment of ``PATH`` and ``HOME`` only, followed by ``make handoff`` in
the same checkout. The locked limits were placed beside the clone by hand,
as for r08, r14 and r16, and nothing else was needed. The build took 12 GB.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 17:40 to 18:48
     - about 4,060 s
   * - ``make handoff``
     - 100 files in ``build/handoff/``, ``MANIFEST.tsv`` with the spare
       maps and the list of changed layers
     - about 20 s

Every layout of this run is byte for byte the development build's of run
r17 (the DEFs of the spare lane and adapt and of both tops, and the ECO'd
top's netlist, compared by checksum), so the ECO's figures equal r17's.

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``, ``eco``, ``spares``, ``metal-eco``
     - pass, pass, pass, pass
     - 139, 91, 92, 69
   * - ``signoff-lane_spare`` + ``signoff-adapt_spare``
     - pass, pass
     - 710, 498
   * - ``signoff-slice_metal``
     - pass
     - 1,187
   * - floorplans of the spare lane and adapt and the ECO'd top,
       ``checks``, equivalence of the three, ``flat-timing``,
       ``bench-random-start``, ``check-spares``, ``check-gds-layers``,
       ``formal``, ``bench-long``, ``bench-lockstep``
     - pass
     - 492 (flat timing, the longest); ``check-gds-layers`` 66,
       ``bench-lockstep`` 265, ``bench-long`` 258
   * - ``port-budgets`` + ``check-ir-split``
     - pass, pass
     - 0, 0
   * - ``check-cases-all``
     - pass (27 cases)
     - 1,278

.. list-table:: Verdicts, with the release bars
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane (release 1.2's spare lane)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (``antenna``,
       ``rebuilt``, ``levels``, ``faults``), the frozen check and its goals
       included
     - setup +14.02 ps (SS), hold +12.04 ps (FF); drop 0.79% (VDD), 0.80%
       (VSS); 52.39 mW; mutants 29 of 30 and 18 of 20; coverage 100% of
       lines, 99.4% of branches
   * - adapt (release 1.2's spare adapt)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
     - setup +26.3 ps, hold +11.9 ps; drop 0.28%; 23.06 mW; mutants 27 of
       30 and 19 of 20; coverage 98.9%, 97.6%
   * - slice (the ECO'd top, with the spare partitions)
     - SIGNOFF PASS, 31 checks passed, 3 not applicable (``antenna``,
       ``rebuilt``, ``faults``); frozen check with base layers, levels and
       goals included
     - setup +92.7 ps, hold +5.8 ps; drop 1.38% (VDD), 1.68% (VSS);
       234.9 mW; mutants 27 of 30 and 15 of 20; coverage 98.4%, 97.3%;
       die 77,000.6 um2; no cell added, removed, resized or moved, 69 nets
       routed

Lines from the reports:

.. code-block:: text

   slice_metal  frozen   base_layers: 0 changes
   slice_metal  frozen   clock_tree: 0 changes
   slice_metal  goals    cells_added: 0 (at most 0)
   slice_metal  goals    nets_rerouted: 69 (at most 69)
   slice_metal  levels   mlsd_lane: build/signoff/lane_spare/report.json says PASS
   slice_metal  slack    hold/shift/FF: 0.00582 ns (at least 0), scan_in_i[37] to u_reg.rdata_q[23]$_SDFFE_PP0P_/SI
   slice_metal  ir       drop/VSS: 1.6833 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   SIGNOFF PASS slice_metal: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

The record check compared every main figure with the rows that r16 and
r17 wrote to ``runs/signoff.csv`` and passed at all three levels.

Own checks
----------

.. code-block:: text

   spares slice: ECO: 41 spares in use, 124 of their pins on the nets that the plan gives
   CHECK SPARES slice: PASS
   CHECK GDS LAYERS PASS: 1.2 against 1.3, mlsd_lane and mlsd_adapt unchanged, mlsd_slice's base layers
     and partition placements unchanged as masks (M1 only in via pads), routing layers changed: M2, V1,
     V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   equiv slice_metal: PASS, equivalent in 2 s
   BENCH LOCKSTEP PASS: release 1.3's RTL and the ECO'd top's routed netlist
   flat func SS:  133 s  0 unclocked register pins besides 267 of spare flip-flops
   CHECK FLAT TIMING: PASS
   ir split: VSS top 1.683 % + lane 0.798 % = 2.481 % (at most 3.0 %): pass
   CHECK SCAN slice: PASS (40 chains)
   PASS test=stat_count,seed=13,watchdog_ns=1000000  49.73 s  FIGURE stat_count_least_lane 70050
   CHECK CASES PASS: 27 cases

Flat timing gave setup +29.4 ps at SS and hold +9.1 ps at FF in every
lane position and both modes, as in r16, with the spread of the levels'
mean clock arrival at 10.8 ps at SS and FF. Six fewer spare clock pins are
unclocked than in r16 (267 against 273), the six that the ECO clocks. The
port budget report, reset from X, exchange latency, SLVT share (lane 7.9%,
adapt 4.7%, top 4.1%), the floorplan checks, the three equivalence proofs,
the scan shift through all 40 chains and the lockstep runs passed. The
five new cases (``spare_used_off_plan``, ``metal_netlist_against_release_rtl``,
``gds_cell_moved``, ``bench_lockstep_release_rtl`` and
``bench_lockstep_release_netlist``) each saw their check fail on its bad
input.

The mutant scores and survivors are r16's by number, and none of sign-off's
mutants falls in the new logic. Run r17 lists the six mutants of that logic
that were made by hand, each caught by the lockstep test.

What was not checked
--------------------

* No sign-off bench run sets ``LOCKSTEP_LANE``: the lockstep logic is
  covered by the project's lockstep runs alone.
* The open items of r16 stand: the proofs' gaps, the epoch runs'
  allowance, the beat-1 tap checked once per run, and the fault at a sync
  pulse 0 or 1 cycles after a core reset's release.
