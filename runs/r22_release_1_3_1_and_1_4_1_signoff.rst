r22: releases 1.3.1 and 1.4.1 signed off at commit 8e1c665
===========================================================

Run r22 signs off releases 1.3.1 and 1.4.1, releases 1.3 and 1.4 with the
register crossing mended. It was one ``make -j2 signoff
SIGNOFF_ARGS=--release`` for each release, ``RELEASE=1.4.1`` and
``RELEASE=1.3.1``, side by side in two fresh clones of commit 8e1c665,
each with an empty folder as HOME and an environment of ``PATH`` and
``HOME`` only, each followed by ``make handoff`` in the same checkout. The
locked limits were placed beside each clone by hand, as for the earlier
release runs, and nothing else was needed.

.. list-table::
   :header-rows: 1

   * - command
     - release 1.4.1
     - release 1.3.1
   * - ``make check-tools``
     - every tool is installed
     - every tool is installed
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 14:10 to 15:58, 6,437 s
     - ``MAKE SIGNOFF PASS``, 14:10 to 15:54, 6,207 s
   * - ``make handoff``
     - 99 files, ``MANIFEST.tsv`` naming 8e1c665 and the PASS, 21 s
     - 99 files, ``MANIFEST.tsv`` naming 8e1c665 and the PASS, 22 s

Both clones built every level from the empty checkout. The final DEF,
netlist and GDS of the mended tops and of the spare stages of releases 1.2
and 1.4 (``lane_spare``, ``adapt_spare``, ``slice_spare``,
``lane_g110_spare``, ``adapt_g110_spare``, ``slice_g110_spare``) equal
those of the development build r21, whose partitions were built before
any flow change of r21, and so do the final DEFs of release 1.0's levels
and release 1.1's lane. The flow changes of r21 leave the earlier releases
as they were.

Sign-off
--------

::

   SIGNOFF PASS adapt_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slice_crossing_g110: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

   SIGNOFF PASS adapt_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slice_crossing: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

With the release bars the record check passed at every level against the
rows of ``runs/signoff.csv``, and ``signoff/pending`` was empty. The lock
check passed with the testbench, the model and the patches that the lock
holds. The frozen checks kept ports, pins, pin order and outline of the
tops that the mended tops replace, and the slice's goals held the decode
rate at 3.200 symbols per cycle in the workload and after a sync.

Own checks, from the runs' logs:

::

   release 1.4.1
   equiv slice_crossing_g110_spare: PASS, equivalent in 2 s
   formal: 7 passed, 0 failed in 15 s
   BENCH CROSSING: PASS
   flat func SS:  186 s  worst setup 26.1 ps, worst hold 23.9 ps
   flat func FF:  178 s  worst setup 218.1 ps, worst hold 8.4 ps
   flat shift FF:  143 s  worst setup 542.2 ps, worst hold 8.4 ps
     func_FF clk_core ... spread of the group means 9.7 ps (u_adapt to u_lane3), bound 12 ps: pass
   CHECK PORT BUDGETS: PASS
   CHECK CASES PASS: 29 cases

   release 1.3.1
   equiv slice_crossing_spare: PASS, equivalent in 3 s
   formal: 7 passed, 0 failed in 14 s
   BENCH CROSSING: PASS
   flat func SS:  165 s  worst setup 29.4 ps, worst hold 27.9 ps
   flat func FF:  167 s  worst setup 263.3 ps, worst hold 10.6 ps
   flat shift FF:  138 s  worst setup 607.6 ps, worst hold 10.6 ps
     func_FF clk_core ... spread of the group means 9.9 ps (u_adapt to u_lane0), bound 12 ps: pass
   CHECK PORT BUDGETS: PASS
   CHECK CASES PASS: 29 cases

Each release's cases are release 1.4's 29 with the three of this change
(``bench_abandoned_access_release_rtl``, ``bench_crossing_release_rtl``,
``route_gate_violation``) and without the three of release 1.3's metal ECO
checks, which these releases do not run (``spare_used_off_plan``,
``metal_netlist_against_release_rtl``, ``gds_cell_moved``).

Not checked
-----------

The two runs shared the machine, so their step times are those of two
release runs side by side, about 1.6 times the 4,005 s of run r20, which ran alone. A trial of the landing test
(``.ci/run``) followed in a fresh clone of commit c4a75c7, whose code is
8e1c665's with util-linux added to the packages that the landing test
installs, and passed (CI PASS) in 2,605 s (run index, last paragraph).
