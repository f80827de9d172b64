r12: release 1.1 at commit dd06be0
==================================

Run r12 is the sign-off of release 1.1 at commit dd06be0, the first commit
with the slow case ``bench_llr_range_release_rtl`` (commit 2574a01) and its
records. It was run as r11 was: one ``make -j2 signoff`` in a fresh clone
with an empty folder as HOME and an environment of ``PATH`` and ``HOME``
only, without the release bars, then ``make handoff`` in the same
checkout. The locked limits were placed beside the clone by hand, as
before, and nothing else was needed.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff``
     - ``MAKE SIGNOFF FAIL: slice_eco:OPEN``, 06:08 to 06:59
     - 3,042 s
   * - ``make handoff``
     - 96 files in ``build/handoff/``, ``MANIFEST.tsv``
     - 9 s

Every step passed, and ``check-cases-all`` ran 15 cases::

   bench_llr_range_release_rtl: PASS, the testbench failed on an LLR below -31
   CHECK CASES PASS: 15 cases
   MAKE SIGNOFF FAIL: slice_eco:OPEN

The verdicts are r11's: the ECO'd lane and adapt give SIGNOFF PASS, and
the ECO'd slice SIGNOFF OPEN on the frozen check and its goals, which stand
in ``signoff/pending`` as ``tool:`` rows. Every figure of the three
sign-off reports equals r11's but the simulation times, and so does every
line of the own checks but the count of cases. The record of r11 gives the
figures, the report lines, the slice's frozen check and what was not run.

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all``, ``eco``
     - pass, pass
     - 139, 92
   * - ``signoff-lane_eco`` + ``signoff-adapt``
     - pass, pass
     - 679, 450
   * - ``signoff-slice_eco``
     - pass (verdict OPEN)
     - 1218
   * - own checks, equivalence, flat timing, random-start bench, top
       unchanged, floorplans
     - pass
     - 482 (flat timing, the longest)
   * - ``port-budgets`` + ``check-ir-split``
     - pass
     - 0, 0
   * - ``check-cases-all``
     - pass (15 cases)
     - 432

The run took 3,042 s against r11's 3,623 s for the same steps; the
cause was not looked into. ``MANIFEST.tsv`` names commit dd06be0 and this
run::

   # Hand-off of Primrose-MLSD written by scripts/handoff.py (make handoff) at commit dd06be0
   # sign-off run in this build: make signoff at dd06be0, started 2026-12-25T06:08:53Z, FAIL: slice_eco:OPEN
