r06: one make signoff at one commit
===================================

``make -j2 signoff`` was run in an empty clone of commit 18f02dd. It
rebuilt every level from its sources to GDS (the final DEF of each level
is byte for byte that of run r04), ran whole sign-off at every level with
the locked outline goals, and then every own check. Steps ran in this
order, those joined by ``+`` side by side, from 11:21 to 12:51 (about
90 minutes):

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``
     - pass
     - 348
   * - ``signoff-lane`` + ``signoff-adapt``
     - pass, pass
     - 1371, 960
   * - ``signoff-slice``
     - pass
     - 1986
   * - ``check-floorplan-lane``, ``-adapt``, ``-slice``
     - **FAIL**, pass, **FAIL**
     - 1, 13, 8
   * - ``checks`` + ``equiv`` + ``flat-timing`` + ``bench-random-start``
     - pass
     - 471, 31, 915, 209
   * - ``port-budgets`` + ``check-ir-split``
     - pass
     - 0, 0
   * - ``check-cases-all``
     - pass (12 cases)
     - 483

Every level gave SIGNOFF PASS. The lane's and the top's floorplan checks
did not run: the six steps of the fourth group each called the stamp
script on the lane's synthesis stamp at the same moment, and those calls
wrote one temporary file between them (``mv: cannot stat
'build/lane/synth.stamp.new'``), so make stopped both checks before they
started. This is a fault of the new side-by-side grouping, not of the
layouts. Commit 8ecf124 gives each stamp call its own temporary file. In
the same checkout at 8ecf124 the three floorplan checks then passed on the
unchanged layouts (lane 15 checks, adapt 13, top 10). The run is therefore
not one uninterrupted pass of every step: the sign-off of every level and
every other own check passed in it, and the two floorplan checks passed
after the fix.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - lane
     - SIGNOFF PASS, 29 checks
     - setup +14.9 ps (SS), hold +12.0 ps (FF); drop 0.79% (VDD),
       0.80% (VSS); 52.3 mW; mutants 28 of 30 and 17 of 20; coverage
       100% of lines, 99.4% of branches; die 12,297.6 um2
   * - adapt
     - SIGNOFF PASS, 29 checks
     - setup +26.4 ps, hold +11.9 ps; drop 0.28%; 23.1 mW; mutants 27 of
       30 and 19 of 20; coverage 98.9%, 97.6%; die 7,533.1 um2
   * - slice
     - SIGNOFF PASS, 30 checks, levels and goals included (this row
       said 31 until run r07)
     - setup +92.9 ps, hold +5.7 ps; drop 1.37% (VDD), 1.68% (VSS);
       234.8 mW; mutants 27 of 30 and 15 of 20; coverage 98.5%, 97.5%;
       die 77,000.6 um2

Lines from the reports:

.. code-block:: text

   lane   goals    die_area_um2: 12298 (at most 12298)
   lane   slack    setup/func/SS: 0.014912 ns, smp_data_i[30] to u_front.sample_q[30]/D
   lane   slack    hold/func/FF: 0.012024 ns, u_front.stage_restart_q[2]/QN to ...u_buffer.g_entry[13].entry_q[18]/SI
   lane   ir       drop/VSS: 0.79814 % (at most 1), 5.59 mV at g_engine[3].u_engine.g_sram[1].u_sram.u_macro
   lane   mutants  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   adapt  goals    die_area_um2: 7533.1 (at most 7534)
   adapt  mutants  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   slice  goals    die_area_um2: 77001 (at most 77001)
   slice  goals    bench_lane_symbols_per_cycle: 3.2 (at least 3.163)
   slice  slack    hold/func/FF: 0.005683 ns, scan_in_i[37] to u_reg.rdata_q[23]/SI
   slice  ir       drop/VSS: 1.6816 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   slice  mutants  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   slice  mutants  control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   slice  levels   mlsd_lane: build/signoff/lane/report.json says PASS
   SIGNOFF PASS slice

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
   CHECK SLVT lane: PASS    (8.03 % of 38,173 cells; adapt 4.73 %, top 4.35 %)
   CHECK SCAN slice: PASS (40 chains)
   CHECK RESET X: PASS
   CHECK EXCHANGE: PASS
   equiv lane: PASS, equivalent in 27 s
   pass  utilization  62.8% at start (32644 cells), 64.7% as placed, of 8493 um2   (lane, at 8ecf124)
   pass  utilization  62.4% at start (16582 cells), 64.6% as placed, of 4089 um2   (adapt)

Keep-going behaviour of make signoff
------------------------------------

Before this run, ``make signoff`` was run once in a scratch clone of
commit ff1793f with a syntax error put into the lane's RTL (not
committed). Synthesis of the lane failed, and every later step still ran
as far as its inputs allowed: adapt was built to GDS and its whole
sign-off ran (1,315 s; it failed bench, coverage, mutants, gatesim,
power, ir and record, since the slice testbench includes the lane), adapt's
floorplan check passed, and the run ended with the list of failed steps
and exit 1:

.. code-block:: text

   MAKE SIGNOFF FAIL: all signoff-lane signoff-adapt signoff-slice flat-timing check-floorplan-lane
   check-floorplan-slice equiv checks port-budgets check-ir-split check-cases-all lane:no report
   adapt:FAIL slice:no report

In that run ``check-cases-all`` still stopped at its first failing case;
it now runs every case and lists the failed ones.

Mutant survivors
----------------

The testbench of commit cf53282 kills two of the slice's former
survivors (17, a lane's bank-0 window count that never counts, by the
second commit of ``test=signs``; 103, adapt's east total that never
accumulates, by the second pass of ``test=statistics``) and adapt's 103
(a LEVEL write that also writes a COEF). The rest were read against the
RTL and, but for one, cannot change an output port. These are arguments
from reading the RTL, not proofs by a tool.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - slice 6, lane 100 (``sram_busy_o`` lost)
     - The busy flag only holds the forward unit's start, and the SRAM
       that a window's backward unit reads until cycle T+75 is not wanted
       again before T+81, since the window between takes 80 cycles.
   * - slice 21 (commit reset value)
     - Lane 2 commits once as reset ends, before any window opens, when
       both banks hold equal reset values; no port shows the bank index.
   * - slice 91, lane 7 (extra SRAM read)
     - A read changes no memory, and the backward unit's data register
       loads only after a real request, from the SRAM it names.
   * - slice 101 (fabric capture in an ERROR transfer)
     - The core reads the captured address only while request and
       acknowledge differ, which cannot happen while the core is in reset.
   * - slice 102, lane 103, slice 104, slice 110 (clock gate enables)
     - The registers behind these gates are either overwritten before
       their first use (``beta_q``, bank 1 entries) or reload the value
       they already hold.
   * - lane 22 (ACS compare bit)
     - Compared metrics differ by at most 254, so bit 5 cannot change
       the compare against 512.
   * - lane 94 (``branch_valid_q`` not reset)
     - It copies a signal that is 0 from the first reset edge on.
   * - adapt 18, 23, 92
     - The extra term cancels over the 256 contexts of a sweep (18); the
       coefficient is written twice and the second, full value lands before
       any read (23); ``drop_q`` is 1 wherever the removed term matters (92).

Miss: slice 2 and adapt 27 change the high half of ``STAT_COUNT``, which
needs 65,536 statistics on one context (at least 262,144 core cycles, 25
to 42 s of simulation, over the mutant check's time per run). No short
run reaches it.

What was not checked
--------------------

* No run reaches the wrap of a 32-bit count or sum, nor the 16-bit carry
  of ``STAT_COUNT``.
* The epoch length is checked at 2\ :sup:`10` and 2\ :sup:`11` cycles
  only, not at the clamp of 2\ :sup:`20`.
* The beat-1 sync check sees the engine still busy with its previous
  window at the ports; the front end's depth inside the lane is not seen.
* No run drives ``win_sync_i`` before ``smp_ready_o`` rises after a core
  reset.
* Input that stops in the middle of a window holds every later table
  write-out, and every adapt register access, until the window is
  completed or dropped by a sync. This is the behaviour that the interface
  specifies; no run stops the input for long.
