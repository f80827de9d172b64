r24: release 1.4.2 signed off at commit 318023d
================================================

Run r24 signs off release 1.4.2, release 1.4.1 with the 1.10 GHz top routed
against abstracts that show the partitions' own cuts at their pins (run
r23). It was one ``make -j2 signoff SIGNOFF_ARGS=--release RELEASE=1.4.2``
in a fresh clone of commit 318023d, with an empty folder as HOME and an
environment of ``PATH`` and ``HOME`` only, followed by ``make handoff`` in
the same checkout. The locked limits were placed beside the clone by hand,
as for the earlier release runs.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-tools``
     - every tool is installed
   * - ``make -j2 signoff SIGNOFF_ARGS=--release RELEASE=1.4.2``
     - ``MAKE SIGNOFF PASS``, 03:27 to 05:29, 7,275 s
   * - ``make handoff``
     - 99 files, ``MANIFEST.tsv`` naming 318023d, release 1.4.2 and the
       PASS, 45 s

The clone built every level from the empty checkout. The final DEF and
GDS of the top and the GDS of both partitions equal those of the
development build r23 byte for byte. For its first 30 minutes the run
shared the machine with sign-off's ``drc`` of run r23 and a landing test
that was stopped, so its step times are longer than those of a run alone.

Sign-off
--------

::

   SIGNOFF PASS adapt_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slice_crossing_g110: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

With the release bars the record check passed at every level against the
rows of ``runs/signoff.csv``, and ``signoff/pending`` was empty. The top's
figures are those of release 1.4.1 in run r22: setup +73.8 ps at SS, hold
+8.6 ps at FF, static drop 1.73%, 240.91 mW, 0 DRC violations in the
sample of windows and 173,003 markers of the stock rules, and 93,926.2 um
of wire against 93,925.1 um.

Own checks, from the run's log:

::

   CHECK GAPS lane_g110: PASS, 0 gaps under the rule, 38108 of the stock block's classes
   CHECK GAPS adapt_g110: PASS, 0 gaps under the rule, 26874 of the stock block's classes
   CHECK GAPS slice_crossing_g110: PASS, 0 gaps under the rule, 181853 of the stock block's classes
   equiv slice_crossing_g110_spare: PASS, equivalent in 2 s
   formal: 7 passed, 0 failed in 11 s
   BENCH CROSSING: PASS
   BENCH LOCKSTEP PASS: release 1.4.2's RTL and its top's routed netlist
   flat func SS:  201 s  worst setup 26.1 ps, worst hold 23.9 ps
   flat func FF:  198 s  worst setup 218.1 ps, worst hold 8.4 ps
     func_FF clk_core ... spread of the group means 9.7 ps (u_adapt to u_lane3), bound 12 ps: pass
   CHECK PORT BUDGETS: PASS
   CHECK CASES PASS: 30 cases

The cases are release 1.4.1's 29 with ``gds_gap_under_rule``, which saw
the gap check fail on a V4 gap of 24 nm and an M2 line-end gap of 25 nm
drawn into a copy of release 1.0's adapt GDS.

.. list-table:: Step times (seconds)
   :header-rows: 1

   * - step
     - seconds
   * - ``all``, ``grade``, ``eco``, ``spares``, ``crossing-g110``
     - 275, 317, 167, 156, 136
   * - sign-off of lane_g110 and adapt_g110, side by side
     - 1,522 and 1,179
   * - sign-off of slice_crossing_g110
     - 1,756
   * - own checks, side by side (longest ``flat-timing``; ``check-gaps``)
     - 837; 566
   * - ``check-cases-all``
     - 2,382

Hand-off
--------

``make handoff`` gave the abstracts of the lane, adapt and the top with
their own cuts within 0.1 um of each signal pin as obstructions: 331 in the
lane, 168 in adapt and 387 in the top (71 V3, 314 V4, 2 V5). Everything
else is made as in release 1.4.1.

Further draws of windows
------------------------

After the run, sign-off's ``drc`` read the same top with ``--seed`` 1, 2
and 3 (``signoff run signoff/slice_crossing_g110.toml --only drc --seed N
-j 4``, side by side), besides seed 5 in run r23 and the default draw of
this run. Each read 159 of the die's 792 windows and passed with no
violation beyond the stock rules (2,094, 2,044 and 2,023 s). How many
distinct windows the five draws cover together was not counted.

Not checked
-----------

The gap check leaves M1 and the V1 to V3 cases of 27 and 30 nm to the
deck's sample of windows, and counts the three classes of the stock block
without judging them (run r23). The landing test does not run it.
