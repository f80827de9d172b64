r05: whole sign-off runs after the grid change and the rebudget
===============================================================

Sign-off was run whole with ``--record`` on each level, partitions first,
on the layouts of run r04, from clean checkouts of the commits named
below. The flow rebuilt every layout identically in a CI run from an empty
checkout (the DEF files of all three levels are byte for byte the same).

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - commit
     - verdict
     - figures
   * - adapt
     - 8b90a64
     - SIGNOFF PASS, 27 checks
     - setup +26.4 ps, hold +11.9 ps; static drop 0.28%; power 23.1 mW;
       mutants 27 of 30 and 18 of 20; coverage 98.9% of lines, 97.6% of
       branches
   * - lane
     - c93bd8d
     - SIGNOFF PASS, 27 checks
     - setup +14.9 ps, hold +12.0 ps; static drop 0.80%; power 52.3 mW;
       mutants 28 of 30 and 17 of 20; coverage 99.6%, 98.2%
   * - slice
     - 5cffb19
     - SIGNOFF PASS, 29 checks, levels included
     - setup +92.9 ps, hold +5.7 ps; static drop 1.37% (VDD) and 1.68%
       (VSS) with the partitions at their own runs' power; power 234.8 mW;
       mutants 26 of 30 and 14 of 20; coverage 98.3%, 97.0%

Lines from the reports:

.. code-block:: text

   adapt  slack    setup/func/SS  +0.026359 ns  reg_req_i to reg_req_q/D
   adapt  slack    hold/func/SS   +0.015916 ns  st_error_i[2] to st_error_q[2]/D
   adapt  ir       drop/VDD 0.278 % (at most 1), 1.95 mV at g_lane[1].u_stats.u_sram.u_macro
   adapt  mutants  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
   lane   slack    setup/func/SS  +0.014912 ns  smp_data_i[30] to u_front.sample_q[30]/D
   lane   ir       drop/VSS 0.79814 % (at most 1), 5.59 mV at g_engine[3].u_engine.g_sram[1].u_sram.u_macro
   lane   mutants  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   lane   drc      deck: ran 258 rules
   slice  ir       drop/VDD 1.374 % (at most 2), 9.62 mV at u_lane3 (395.496, 82.132)
   slice  ir       drop/VSS 1.6816 % (at most 2), 11.8 mV at u_lane1 (213.192, 82.516)
   slice  mutants  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   slice  mutants  control: 70 % (at least 70), 14 of 20 caught
   slice  levels   mlsd_lane: build/signoff/lane/report.json says PASS
   slice  goals    bench_lane_symbols_per_cycle: 3.2 (at least 3.163)
   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's IR split on these reports (``make check-ir-split``) adds the
top's drop to the lane's, the worse partition: 2.16% on VDD and 2.48% on
VSS, against 3%. The slice's mutant scores stand exactly at or one above
their bars (26 of 30 against 26, 14 of 20 against 14), so a weaker draw
or a slower proof on a loaded machine can fail them.

Before these runs, adapt's first whole run on the r04 layout failed hold
in shift mode, at ``st_error_i[2]`` by 4 to 6 ps: the flow repairs hold to
the functional constraints, which after the rebudget leave 20 ps of each
statistic's hold outside, while the shift constraints still assumed none.
The scan clock takes the same tree, so the shift constraints now state the
same hold shares, and the run passed.

The mutant checks of the partitions needed better tests, not a changed
design. Adapt's seven survivors of r03 were met by a statistics run that
starts every lane with its coefficients at their limits, a register run
that commits twice with windows in flight, and a core reset run that times
every lane's first statistics read; three remain, two arithmetic mutants
that no sweep of all 256 words can show and the high half of a 32-bit
count, which a short run cannot reach. The lane's survivors were met by
checking the window marks on every LLR, a commit after windows have run on
bank 0, and a sync at beat 1 on each engine; two remain, an extra SRAM read
whose data no register uses and a compare bit that cannot change the
compare.

Adapt's run was made before the last testbench change (commit c93bd8d),
which only adds checks. The lane and the top ran with it.

Weaknesses of the bench that these runs do not show, and which stand as
misses:

* No run reaches the wrap of a 32-bit count or sum (``STAT_COUNT``,
  ``STAT_SUM``, ``EPOCHS``, ``WINDOWS``, ``DROPS``), and the epoch length
  is not checked against its setting.
* A LEVEL write that also changed a lane's COEF would pass, because the
  register run writes each lane's levels before its coefficients.
* The core reset run catches a fast first read only at one phase of the
  two clocks.
* The kill of the lane's bank mutant rests on the window count not being
  a multiple of 16 at the commit, and the beat-1 syncs on the front end's
  present depth; no check confirms that those states are reached.

``make signoff`` in an empty checkout of commit 5cffb19 rebuilt every
level to the same layouts, gave SIGNOFF PASS at the lane and adapt (28
checks each, ``record`` included), and passed flat timing and the own
checks. The top failed only ``record`` (cell area 713.7 against the
recorded 690.3 um2, wire length 86,889 against 89,291 um), because the
record then still held r03's figures. In the same checkout at commit
46f0c2a, which adds this run's figures to ``runs/signoff.csv``, the top
gave SIGNOFF PASS with 30 checks, and ``make port-budgets``, every case
of ``make check-cases-all`` and ``make check-ir-split`` passed.
