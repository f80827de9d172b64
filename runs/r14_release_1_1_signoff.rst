r14: release 1.1 signed off at commit c57a08f
=============================================

Run r14 signs off release 1.1. It was one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit c57a08f, with an empty
folder as HOME and an environment of ``PATH`` and ``HOME`` only, followed
by ``make handoff`` in the same checkout. The locked limits were placed
beside the clone by hand, as for r08 and r12, and nothing else was needed.
The tools wrote ``.klayout`` and ``.local`` into the empty HOME, and the
build took 8.9 GB.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 09:50 to 11:02
     - 4,289 s
   * - ``make handoff``
     - 96 files in ``build/handoff/``, ``MANIFEST.tsv``
     - 10 s

What changed since r12
----------------------

In r12 (commit dd06be0) every step passed, but the ECO'd slice gave
SIGNOFF OPEN: its ``[frozen]`` table named release 1.0's top DEF as the
start, and sign-off stops with "frozen.start is the final layout itself",
because the ECO leaves the top's layout as it was. A frozen check compares
the layout of a fix or an ECO with its start. At the slice nothing was
changed, so there is nothing to compare, and the change itself is checked
by the ECO'd lane's configuration, whose frozen table and goals passed in
r11, r12 and again here. Commit 457a77d therefore removes the slice's
frozen table and its five goals on frozen figures, with that reason in
``signoff/slice_eco.toml``, and empties ``signoff/pending``. Sign-off now
reports the slice's frozen check as not applicable ("the configuration
freezes nothing"), as it did for every level of release 1.0 in r08. ``make
check-top-unchanged`` stays in ``make signoff`` as release 1.1's own check
that the top's layout did not change.

The testbench misses listed in r06 got runs and proofs of their own
(implementation notes, sections Long testbench runs and Proofs of the
counts):

.. list-table::
   :header-rows: 1

   * - miss
     - now
     - bad input
   * - high half of ``STAT_COUNT`` (slice mutant 2, adapt mutant 27)
     - ``make bench-long``: ``+test=stat_count``, 70,050 statistics per
       lane on one context, read below and past the carry
     - ``stat_count_carry_mutant``: the mutants' change, ``STAT_COUNT
       4514, expected 70050`` in all four lanes
   * - wrap of the 32-bit counts and sums
     - ``make formal``: five proofs by k-induction on smtbmc with Z3
     - ``formal_count_31_bits``, ``formal_stat_count_carry_lost``
   * - epoch clamp at 2\ :sup:`20`
     - ``make bench-long``: ``+test=epoch_clamp`` at ``EPOCH`` 20, 21
       and 31, two epochs each
     - ``epoch_clamp_off``: values above 20 act as 21
   * - ``win_sync_i`` before ``smp_ready_o`` after a core reset
     - ``+test=core_reset`` ends with a pulse in each of the 5 cycles
       before ``smp_ready_o`` rises and in the first cycle after
     - shown once by hand on a copy of the dispatcher that counts an
       early pulse as a drop (not kept)
   * - input stopped mid-window
     - ``+test=input_stop``: 12,000 cycles without input at beat 10, a
       ``COMMIT`` into that window's bank and an ``EPOCHS`` read waiting
       behind it (9,204 core cycles)
     - shown once by hand on a copy whose write-out does not wait for the
       bank (not kept)
   * - beat-1 sync seen only at the ports
     - ``+test=sync`` also compares the latency of each window after a
       drop at beat 1, and of the one before it on that engine, with the
       88 cycles of uninterrupted input, and the statistics of every drop
       with the model
     - shown once by hand with an expected latency of 89 (not kept)

Sign-off takes at most 12 bench runs, so the pulses before ready run at the
end of ``+test=core_reset`` and not as a run of their own. The sign-off
bench's 12 runs took 9.1 s on the development build (7 s before). The new
figures of the sign-off bench were written to ``runs/signoff.csv`` by
``signoff run --only design,bench --record`` for all five configurations
(commit 0cd2595).

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``, ``eco``
     - pass, pass
     - 144, 100
   * - ``signoff-lane_eco`` + ``signoff-adapt``
     - pass, pass
     - 835, 559
   * - ``signoff-slice_eco``
     - pass
     - 1,483
   * - floorplans, ``checks``, equivalence, ``flat-timing``,
       ``bench-random-start``, ``check-top-unchanged``, ``formal``,
       ``bench-long``
     - pass
     - 727 (flat timing, the longest); ``formal`` 6, ``bench-long`` 341
   * - ``port-budgets`` + ``check-ir-split``
     - pass, pass
     - 0, 0
   * - ``check-cases-all``
     - pass (19 cases)
     - 999

.. list-table:: Verdicts, with the release bars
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
     - setup +26.4 ps, hold +11.9 ps; drop 0.28%; 23.06 mW; mutants 27
       of 30 and 19 of 20; coverage 98.9%, 97.6%
   * - slice (ECO'd lane)
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (``frozen``,
       ``antenna``, ``rebuilt``, ``faults``); levels and goals included
     - setup +92.9 ps, hold +5.7 ps; drop 1.38% (VDD), 1.68% (VSS);
       234.9 mW; mutants 27 of 30 and 15 of 20; coverage 98.5%, 97.5%;
       die 77,000.6 um2

Lines from the reports:

.. code-block:: text

   lane_eco  frozen   placement: 0 changes
   lane_eco  goals    cells_added/min: 24 (at least 24)
   lane_eco  goals    nets_rerouted: 76 (at most 76)
   lane_eco  slack    setup/func/SS: 0.01395 ns (at least 0), smp_data_i[30] to u_front.sample_q[30]$_DFF_P_/D
   lane_eco  mutants  all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   adapt     mutants  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   slice_eco frozen   N/A: the configuration freezes nothing
   slice_eco levels   mlsd_lane: build/signoff/lane_eco/report.json says PASS
   slice_eco goals    die_area_um2: 77001 (at most 77001)
   slice_eco record   bench_input_stop_read_cycles: 9204, recorded as 9204 (within 184)
   slice_eco mutants  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   SIGNOFF PASS slice_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

Every timing, power, drop, area and coverage figure equals r11's and
r12's. The sign-off bench's figures are r12's, with the three new ones
(``sync_before_ready_cycles`` 5, ``input_stop_read_cycles`` 9,204,
``sync_llr_latency_cycles`` 88).

Own checks
----------

.. code-block:: text

   formal: 5 passed, 0 failed in 6 s
   PASS test=stat_count,seed=13,watchdog_ns=1000000  74.45 s  FIGURE stat_count_least_lane 70050
   PASS test=epoch_clamp,epoch=20,watchdog_ns=3000000 135.22 s  FIGURE epoch_20_commit_cycles 591
   PASS test=epoch_clamp,epoch=21,watchdog_ns=3000000 142.10 s  FIGURE epoch_21_commit_cycles 591
   PASS test=epoch_clamp,epoch=31,watchdog_ns=3000000 136.66 s  FIGURE epoch_31_commit_cycles 591
   CHECK FLAT TIMING: PASS
     func_FF clk_core skew over all registers 24.4 ps, spread of the group means 10.8 ps (top to u_lane0), bound 12 ps: pass
   CHECK CLOCK SKEW: PASS
   CHECK TOP UNCHANGED: PASS
   stat_count_carry_mutant: PASS, the run failed past the carry in all 4 lanes and matched below it
   epoch_clamp_off: PASS, the runs at EPOCH 21 and 31 found no epoch end at 2**20 cycles, and the run at 20 passed
   formal_count_31_bits: PASS, the proof of the top's counters failed on the window count
   formal_stat_count_carry_lost: PASS, the proof of the statistics words failed on the count
   CHECK CASES PASS: 19 cases

Flat timing, port budgets, the IR split, scan shift, reset from X,
exchange latency, SLVT share, equivalence and the floorplan checks gave
r11's lines (setup +29.4 ps at SS, hold +9.1 ps at FF in every lane
position and both modes; IR split 2.48%).

Mutants and coverage
--------------------

The mutant scores are r11's and r12's, and so are the survivors, by number
and change: lane 7, 94 and 103; adapt 18, 23, 27 and 92; slice 2, 6, 21,
91, 101, 102, 104 and 110. Run r06 gives the argument for each, and only
slice 2 and adapt 27 have a new one. They change the carry into the high
half of ``STAT_COUNT`` (``rdata[63:48] + 16'd1`` becomes ``+ 16'd0`` in
the statistics memory of lane 2 and of lane 3), which no run within the
mutant check's time per run reaches, so they stay survivors of sign-off's
mutant check. The long run ``+test=stat_count`` catches them: the case
``stat_count_carry_mutant`` applies that change to a copy of the module,
which puts it in all four lanes, and the run reads a count 65,536 low past
the carry in every lane and matches below it.

Each mutant was also applied alone, once, after this run, to a copy of
the patched RTL in the development build: a parameter of the statistics
memory drops the carry in the instance of lane 2 only (slice mutant 2),
and in a second copy in that of lane 3 only (adapt mutant 27). The copies
and the script were not kept. The long run failed on each, in the mutated
lane alone::

   lane 2 past the carry: 3 contexts read, 1 differ from the model: FAIL
   ERROR ... lane 2 context 0xff past the carry: STAT_COUNT 4514, STAT_SUM 34612977, expected 70050 and 34612977
   lane 3 past the carry: 3 contexts read, 1 differ from the model: FAIL
   ERROR ... lane 3 context 0xfe past the carry: STAT_COUNT 4514, STAT_SUM 34610978, expected 70050 and 34610978

Every other lane matched the model below and past the carry in both runs.

The coverage holes are r12's.

What was not checked
--------------------

* The proofs leave out the path from the statistics memories to
  ``STAT_SUM`` and ``STAT_COUNT`` (a gated capture register), the crossing
  to the fabric domain and the top's pass-through of adapt read data, and
  they take the strobes that step each count as given. Their property
  modules copy the RTL's read decode, so a fault in that decode which they
  share would not be found.
* The epoch runs allow four core cycles on each side of the measured epoch
  end for the registers between the counter and ``STATUS``. That
  allowance is the testbench's; the interface gives no figure for it.
* Of the four drops at beat 1 in ``+test=sync``, only one follows a beat 0
  that the statistic tap takes, so the tap at such a drop is checked once
  per run.
* The hand-made fault that counts an early ``win_sync_i`` as a drop was
  caught for pulses 2 to 4 cycles after the release, not for pulses 0 and
  1 cycles after it, when the dispatcher is still held in reset.
* The new checks of the sign-off bench were each seen to fail once by hand
  on a scratch copy; those copies are not kept as test cases.
