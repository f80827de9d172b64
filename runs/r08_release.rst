r08: release 1.0 at commit 5f9351d
==================================

Release 1.0 is commit 5f9351d. It was signed off by one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone, run as a new user would from the
README's section Signing off and handing off, and ``make handoff`` then
built the hand-off views in the same checkout. ``signoff/pending`` was
empty, so every level ran with the release bars, at which an open item
fails.

New-user trial
--------------

The clone was made into an empty folder, with an empty folder as HOME and
an environment that held only ``PATH`` and ``HOME``. The three commands of
the README ran one after the other:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 16:52 to 18:39
     - 6,425 s
   * - ``make handoff``
     - 96 files in ``build/handoff/`` (295 MB), ``MANIFEST.tsv``
     - 27 s

One thing was arranged by hand: the locked limits were placed beside the
clone, so that sign-off's lock check compared them (it passed at every
level). Without them that check reports N/A, as the README says. Nothing
else was needed. The tools wrote ``.klayout`` and ``.local`` into the empty
HOME. The build took 7.3 GB.

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``
     - pass
     - 323
   * - ``signoff-lane`` + ``signoff-adapt``
     - pass, pass
     - 1626, 1024
   * - ``signoff-slice``
     - pass
     - 2332
   * - ``check-floorplan-lane``, ``-adapt``, ``-slice``
     - pass, pass, pass
     - 36, 19, 31
   * - ``checks`` + ``equiv`` + ``flat-timing`` + ``bench-random-start``
     - pass
     - 677, 38, 1353, 257
   * - ``port-budgets`` + ``check-ir-split``
     - pass
     - 1, 1
   * - ``check-cases-all``
     - pass (12 cases)
     - 789

.. list-table:: Verdicts, with the release bars
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - setup +14.9 ps (SS), hold +12.0 ps (FF); drop 0.79% (VDD),
       0.80% (VSS); 52.3 mW; mutants 28 of 30 and 17 of 20; coverage
       100% of lines, 99.4% of branches; die 12,297.6 um2
   * - adapt
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - setup +26.4 ps, hold +11.9 ps; drop 0.28%; 23.1 mW; mutants 27 of
       30 and 19 of 20; coverage 98.9%, 97.6%; die 7,533.1 um2
   * - slice
     - SIGNOFF PASS, 30 checks passed, 4 not applicable, levels and
       goals included
     - setup +92.9 ps, hold +5.7 ps; drop 1.37% (VDD), 1.68% (VSS);
       234.8 mW; mutants 27 of 30 and 15 of 20; coverage 98.5%, 97.5%;
       die 77,000.6 um2

The layouts are those of runs r04 to r07 (each final DEF byte for byte the
same), and every figure equals run r07's but the lane's mutant score, which
is 28 of 30 with two mutants proved equivalent, as in r06. One survivor's
equivalence proof ends within its time in some runs and not in others.
The checks that did not apply, in the reports' words: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is listed), ``faults`` (no fault is listed) and, at
the partitions, ``levels`` (no macro is a hardened block).

Lines from the reports:

.. code-block:: text

   lane   lock     0 of 3 locked files are missing or changed
   lane   slack    setup/func/SS: 0.014912 ns, smp_data_i[30] to u_front.sample_q[30]$_DFF_P_/D
   lane   slack    hold/func/FF: 0.012024 ns, u_front.stage_restart_q[2]$_DFF_P_/QN to ...u_buffer.g_entry[13].entry_q[18]$_DFF_P_/SI
   lane   mutants  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   adapt  slack    hold/func/FF: 0.011852 ns, g_lane[2].u_update.coef_q[6]$_DFFE_PP_/QN to u_tables.g_lane[0].level_q[4][6]$_SDFFE_PP0P_/SI
   slice  slack    setup/func/SS: 0.092856 ns, win_sync_i to u_dispatch.count_q[2]$_SDFFE_PP0P_/D
   slice  slack    hold/func/FF: 0.005683 ns, scan_in_i[37] to u_reg.rdata_q[23]$_SDFFE_PP0P_/SI
   slice  ir       drop/VSS: 1.6816 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   slice  goals    die_area_um2: 77001 (at most 77001)
   slice  goals    bench_lane_symbols_per_cycle: 3.2 (at least 3.163)
   SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

Own checks:

.. code-block:: text

     func     SS     total          29.4      28.8
     func     FF     total         245.9       9.1
     shift    SS     total         255.6      28.8
     shift    FF     total         613.8       9.1
   CHECK FLAT TIMING: PASS
     func_FF clk_core skew over all registers 24.4 ps, spread of the group means 10.8 ps (top to u_lane0), bound 12 ps: pass
   CHECK CLOCK SKEW: PASS
   CHECK PORT BUDGETS: PASS
   ir split: VSS top 1.682 % + lane 0.798 % = 2.480 % (at most 3.0 %): pass
   CHECK SCAN slice: PASS (40 chains)
   CHECK RESET X: PASS
   CHECK EXCHANGE: PASS
   pass  utilization  62.8% at start (32644 cells), 64.7% as placed, of 8493 um2 (lane)
   pass  utilization  62.4% at start (16582 cells), 64.6% as placed, of 4089 um2 (adapt)
   CHECK CASES PASS: 12 cases

Hand-off
--------

``MANIFEST.tsv`` names the run and commit of every file:

.. code-block:: text

   # Hand-off of Primrose-MLSD written by scripts/handoff.py (make handoff) at commit 5f9351d
   # sign-off run in this build: make signoff at 5f9351d, started 2026-12-24T16:52:21Z, PASS
   # flat timing: passed; port budget report: passed

Every built file was made at 5f9351d. The five files taken from the
repository (the frozen lane and adapt constraints and the budget document)
name the commits that last changed them (66d7bc1, 8b90a64, acb82d6). The
Liberty views, the flat timing reports, the port budget report and the
supply table are marked as estimates, since the SRAMs have a typical-only
view and each partition's power comes from its own run. The hand-off
constraints count the slice's core budgets from
``u_dispatch.g_sample[3].data_q[24]`` and its fabric budgets from
``u_ahb.hrdata_q[16]``, the lane's from ``u_front.xt_east_o[18]`` and
adapt's from ``g_lane[2].u_update.u_divider.divisor_q[26]``.

The hand-off was not read by a tool other than those of the flow: the
constraints were read back once each by the router's timer, and the GDS,
LEF and Liberty are those that sign-off and the top's flow read.

What stays open is listed in the README (section Release 1.0) and in the
record of run r06 (mutant survivors and testbench misses). The testbench
and the RTL are unchanged since that run.
