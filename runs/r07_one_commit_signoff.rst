r07: every step of make signoff passes at one commit
====================================================

``make -j2 signoff`` was run in an empty clone of commit a0e3b44, from
15:29 to 17:05. It is the run that r06 fell short of: the same steps, with
the stamp script of commit 8ecf124, and every one of them passed. The
flow rebuilt every level to the same layouts (each final DEF is byte for
byte that of runs r04 and r06), and the run ended with::

   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

A trial of ``.ci/run`` at commit 5f9351d ran on the same machine from
16:13 to 16:39, so the sign-off of the slice and the fourth group of steps
shared the cores with it. Their times are longer than in r06 for that
reason.

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``
     - pass
     - 299
   * - ``signoff-lane`` + ``signoff-adapt``
     - pass, pass
     - 1486, 1145
   * - ``signoff-slice``
     - pass
     - 2020
   * - ``check-floorplan-lane``, ``-adapt``, ``-slice``
     - pass, pass, pass
     - 23, 11, 21
   * - ``checks`` + ``equiv`` + ``flat-timing`` + ``bench-random-start``
     - pass
     - 529, 25, 1042, 202
   * - ``port-budgets`` + ``check-ir-split``
     - pass
     - 1, 0
   * - ``check-cases-all``
     - pass (12 cases)
     - 900

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - setup +14.9 ps (SS), hold +12.0 ps (FF); drop 0.79% (VDD),
       0.80% (VSS); 52.3 mW; mutants 29 of 30 and 17 of 20; coverage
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

Every figure equals run r06's but one. The lane's mutant score is 29 of 30
with three mutants replaced as proved equivalent, against 28 of 30 with
two in r06. The draw is the same, and the equivalence proof of one
survivor finished within its time in this run but not in r06's. The
r06 record gives the slice 31 checks; the report says 30 passed, and 4 did
not apply (``frozen``, ``antenna``, ``rebuilt``, ``faults``), in both runs.

Lines from the reports:

.. code-block:: text

   lane   slack    setup/func/SS: 0.014912 ns, smp_data_i[30] to u_front.sample_q[30]$_DFF_P_/D
   lane   slack    hold/func/FF: 0.012024 ns, u_front.stage_restart_q[2]$_DFF_P_/QN to ...u_buffer.g_entry[13].entry_q[18]$_DFF_P_/SI
   lane   mutants  all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   adapt  slack    hold/func/FF: 0.011852 ns, g_lane[2].u_update.coef_q[6]$_DFFE_PP_/QN to u_tables.g_lane[0].level_q[4][6]$_SDFFE_PP0P_/SI
   slice  slack    setup/func/SS: 0.092856 ns, win_sync_i to u_dispatch.count_q[2]$_SDFFE_PP0P_/D
   slice  slack    hold/func/FF: 0.005683 ns, scan_in_i[37] to u_reg.rdata_q[23]$_SDFFE_PP0P_/SI
   slice  slack    min_period/func/SS: 0.028976 ns, u_lane0/clk_core
   slice  ir       drop/VSS: 1.6816 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   slice  goals    die_area_um2: 77001 (at most 77001)
   slice  goals    bench_lane_symbols_per_cycle: 3.2 (at least 3.163)
   slice  levels   mlsd_lane: build/signoff/lane/report.json says PASS
   SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks in the same run:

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
   equiv lane: PASS, equivalent in 22 s
   pass  utilization  62.8% at start (32644 cells), 64.7% as placed, of 8493 um2 (lane)
   pass  utilization  62.4% at start (16582 cells), 64.6% as placed, of 4089 um2 (adapt)
   CHECK CASES PASS: 12 cases

What the run does not cover is listed in the record of run r06 (mutant
survivors and testbench misses); nothing in the design or the testbench
changed between the two runs.
