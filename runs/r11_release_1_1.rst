r11: release 1.1 at commit 462bf6d
==================================

Run r11 is the sign-off of release 1.1, the LLR saturation ECO on release
1.0's layout. It was one ``make -j2 signoff`` in a fresh clone of commit
462bf6d, run as a new user would from the README's section Signing off and
handing off, followed by ``make handoff`` in the same checkout. It ran
without the release bars, since ``signoff/pending`` holds the tool rows
of the slice's frozen check (below), which the release bars would fail.
Run r10 was the same at commit 5d5ff6c and failed one test case on a stale
folder, which 462bf6d mends. Run r12 repeated this run at commit dd06be0,
with one more test case, and is release 1.1's run of record. Its figures
are the ones below.

New-user trial
--------------

The clone was made into an empty folder, with an empty folder as HOME and
an environment that held only ``PATH`` and ``HOME``. The README's commands
ran one after the other:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff``
     - ``MAKE SIGNOFF FAIL: slice_eco:OPEN``, 04:30 to 05:31
     - 3,623 s
   * - ``make handoff``
     - 96 files in ``build/handoff/`` (295 MB), ``MANIFEST.tsv``
     - 10 s

As for release 1.0, one thing was arranged by hand: the locked limits were
placed beside the clone, so that sign-off's lock check compared them (it
passed at every level). Nothing else was needed. The tools wrote
``.klayout`` and ``.local`` into the empty HOME, and the build took 8.1 GB.

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all`` (release 1.0's build)
     - pass
     - 160
   * - ``eco``
     - pass
     - 117
   * - ``signoff-lane_eco`` + ``signoff-adapt``
     - pass, pass
     - 833, 552
   * - ``signoff-slice_eco``
     - pass (verdict OPEN)
     - 1391
   * - ``check-floorplan-lane_eco``, ``-adapt``, ``-slice``
     - pass, pass, pass
     - 96, 10, 15
   * - ``checks``, ``equiv-lane_eco``, ``equiv-adapt``, ``equiv-slice``
     - pass
     - 319, 17, 10, 2
   * - ``flat-timing``, ``bench-random-start``, ``check-top-unchanged``
     - pass
     - 679, 165, 57
   * - ``port-budgets`` + ``check-ir-split``
     - pass
     - 1, 1
   * - ``check-cases-all``
     - pass (14 cases)
     - 441

Every step passed. ``make signoff`` failed only on the slice's verdict:

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane (ECO)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable, the frozen
       check and its goals included
     - setup +13.95 ps (SS), hold +12.0 ps (FF); drop 0.79% (VDD),
       0.80% (VSS); 52.39 mW; mutants 29 of 30 and 18 of 20; coverage
       100% of lines, 99.4% of branches; 24 cells added, 0 removed,
       resized or moved, 76 nets routed again
   * - adapt (release 1.0's)
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - setup +26.4 ps, hold +11.9 ps; drop 0.28%; 23.1 mW; mutants 27 of
       30 and 19 of 20; coverage 98.9%, 97.6%
   * - slice (ECO'd lane)
     - SIGNOFF OPEN, 29 checks passed, 2 open (``frozen``, ``goals``),
       3 not applicable; levels included
     - setup +92.9 ps, hold +5.7 ps; drop 1.38% (VDD), 1.68% (VSS);
       234.9 mW; mutants 27 of 30 and 15 of 20; coverage 98.5%, 97.5%;
       die 77,000.6 um2

Lines from the reports:

.. code-block:: text

   lane_eco  goals    cells_added/min: 24 (at least 24)
   lane_eco  goals    cells_added/max: 24 (at most 24)
   lane_eco  goals    nets_rerouted: 76 (at most 76)
   lane_eco  frozen   placement: 0 changes
   lane_eco  frozen   clock_tree: 0 changes
   lane_eco  slack    setup/func/SS: 0.01395 ns (at least 0), smp_data_i[30] to u_front.sample_q[30]$_DFF_P_/D
   lane_eco  slack    hold/func/FF: 0.012024 ns (at least 0), u_front.stage_restart_q[2]$_DFF_P_/QN to ...u_buffer.g_entry[13].entry_q[18]$_DFF_P_/SI
   lane_eco  mutants  all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   slice_eco levels   mlsd_lane: build/signoff/lane_eco/report.json says PASS
   slice_eco slack    hold/func/FF: 0.005683 ns (at least 0), scan_in_i[37] to u_reg.rdata_q[23]$_SDFFE_PP0P_/SI
   slice_eco ir       drop/VSS: 1.6833 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   slice_eco frozen   run: frozen.start is the final layout itself
   slice_eco goals    cells_added: this run measured no figure cells_added; ...
   MAKE SIGNOFF FAIL: slice_eco:OPEN

The lane's worst setup path is the sample input's, as in release 1.0
(+14.9 ps there). Its slack is 0.95 ps less after the ECO, and that path
was not traced in this run (run r13 traces it to sign-off's choice of
reference pin for the port budgets). The slice's timing figures equal release 1.0's
(run r08). Its power is 0.16 mW higher and its VSS drop 0.002 points
higher (1.6833% against 1.6816%), from the ECO'd lane's power.

The slice's frozen check
------------------------

``signoff/slice_eco.toml`` holds a ``[frozen]`` table that keeps everything
of release 1.0's top, base layers included. Sign-off stops it before it
compares anything, and so measures none of the five goals on its figures.
The top's DEF of release 1.1 is release 1.0's, byte for byte, because the
ECO does not touch the top. A copy written again by the router from
release 1.0's DEF with the ECO'd lane's abstract was the same, byte for
byte, and release 1.0's database (``final.odb``) cannot be read by the
sign-off's tools (schema 0.139 against 0.129). Both were tried again with
sign-off 1.6d before this run, with the same answers. All six items stand in
``signoff/pending`` as ``tool:`` rows, so the slice's verdict is SIGNOFF
OPEN. ``make check-top-unchanged`` stands in:

.. code-block:: text

   top unchanged: 16 layers of the top's own shapes compared
   top unchanged: 708421 instances of the top compared
   top unchanged: cells below the top that differ: AO31x2_ASAP7_75t_R (new), NOR3x1_ASAP7_75t_R (new), mlsd_lane
   CHECK TOP UNCHANGED: PASS

The slow case ``top_changed`` moves one instance of the top (a via) in a
copy of release 1.1's GDS and sees that check fail.

From run r14 on, the slice's configuration has no frozen table, since the
top's layout did not change and the lane's configuration checks the ECO,
and ``make check-top-unchanged`` is release 1.1's own check of the top, not
a stand-in.

Own checks
----------

.. code-block:: text

     func     SS     total          29.4      28.8
     func     FF     total         245.6       9.1
     shift    SS     total         255.6      28.8
     shift    FF     total         613.8       9.1
   CHECK FLAT TIMING: PASS
     func_FF clk_core skew over all registers 24.4 ps, spread of the group means 10.8 ps (top to u_lane0), bound 12 ps: pass
   CHECK CLOCK SKEW: PASS
   CHECK PORT BUDGETS: PASS
   ir split: VSS top 1.683 % + lane 0.798 % = 2.481 % (at most 3.0 %): pass
   CHECK SCAN lane: PASS (8 chains)
   CHECK SCAN slice: PASS (40 chains)
   CHECK RESET X: PASS
   CHECK EXCHANGE: PASS
   CHECK SLVT lane: PASS
   equiv lane_eco: PASS, equivalent in 15 s
   eco_netlist_against_release_rtl: PASS, the ECO'd lane differs from release 1.0's RTL
   CHECK CASES PASS: 14 cases

Flat timing runs on the ECO'd lane's netlist and parasitics in every lane
position. Its worst figures equal release 1.0's but for the functional
setup at FF (245.6 ps against 245.9 ps), a path that was not traced. The scan
check flushes the ECO'd lane's chains, and the SLVT check counts its final
layout (8.0% SLVT).

Mutants ran on the patched RTL and testbench. The survivors are release
1.0's, by number and change (lane 7, 94 and 103; slice 2, 6, 21, 91, 101,
102, 104 and 110), and run r06 gives the argument for each, slice 2 being
the listed miss of ``STAT_COUNT``'s high half. Sign-off drew no mutant
in the saturation itself (the function ``saturate`` of the patched LLR
unit and the line that applies it), so the mutant scores say nothing of
it. The patched testbench's range check and saturation cover bins test
it, and seven mutants of it made by hand when the patch was written
(commit d9b945e) were each caught; those are not kept as a check.
Release 1.0's RTL is one such mutant. The slow case
``bench_llr_range_release_rtl``, added after this run (commit 2574a01),
runs the patched workload on it and sees the range check fail on the
first window; it passed (the check failed) once on the development build,
and was not part of r11.

The ECO'd lane's timing views differ from release 1.0's by at most
1.20 ps at the LLR pins and 0.92 ps elsewhere (``make lane-view-changes``
in r11's build).

Hand-off
--------

.. code-block:: text

   # Hand-off of Primrose-MLSD written by scripts/handoff.py (make handoff) at commit 462bf6d
   # release 1.1: release 1.0 with the LLR saturation ECO (patches in eco/, stage flow/lane/eco_llr.tcl) on the lane; the top's layout is release 1.0's
   # sign-off run in this build: make signoff at 462bf6d, started 2026-12-25T04:30:24Z, FAIL: slice_eco:OPEN
   # flat timing: passed; port budget report: passed

The lane's GDS, LEF, Liberty, netlist and SPEF come from the ECO stage and
its views, and the supply table takes the ECO'd lane's and the ECO'd
slice's sign-off reports.

What was not run
----------------

The release bars (``--release``) were not used, since the slice's tool
rows would fail them. Release 1.0's sign-off (``RELEASE=1.0``) was not run
again. The hand-off was not read by a tool other than those of the flow.
The testbench misses of run r06 stand for the patched testbench too.
