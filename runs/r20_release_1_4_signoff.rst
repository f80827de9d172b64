r20: release 1.4 signed off at commit a439fb6
=============================================

Run r20 signs off release 1.4, the 1.10 GHz speed grade of release 1.3. It
was one ``make -j2 signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit a439fb6, with an empty folder as HOME and an environment of
``PATH`` and ``HOME`` only, followed by ``make handoff`` in the same
checkout. The locked limits were placed beside the clone by hand, as for
the earlier release runs, and nothing else was needed.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-tools``
     - every tool is installed
     - 0 s
   * - ``make -j2 signoff SIGNOFF_ARGS=--release``
     - ``MAKE SIGNOFF PASS``, 22:31 to 23:38
     - 4,005 s
   * - ``make handoff``
     - 99 files in ``build/handoff/``, ``MANIFEST.tsv`` naming a439fb6
       and the PASS
     - 13 s

Every layout of the grade in this run is byte for byte the development
build's of run r19 (the final DEF, netlist and GDS of each level), so the
figures of r19 stand for this run, and its table of both grades is release
1.4's. Release 1.3's layouts, which the grade's frozen checks start from,
are byte for byte those of run r18.

Sign-off
--------

.. list-table:: Steps (``build/signoff_steps.tsv``)
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``all`` and ``grade`` side by side, then ``eco``, ``spares``,
       ``metal-eco``
     - pass
     - 152, 156, 86, 92, 68
   * - ``signoff-lane_g110`` + ``signoff-adapt_g110``
     - pass, pass
     - 674, 504
   * - ``signoff-slice_g110``
     - pass
     - 1,201
   * - floorplans of the three levels, ``checks``, equivalence of the
       three, ``flat-timing``, ``bench-random-start``, ``check-spares``,
       ``formal``, ``bench-long``, ``bench-lockstep``
     - pass
     - 489 (flat timing, the longest); ``bench-lockstep`` 271,
       ``checks`` 270, ``bench-long`` 237
   * - ``port-budgets`` + ``check-ir-split``
     - pass, pass
     - 0, 0
   * - ``check-cases-all``
     - pass, 29 cases
     - 1,238

::

   SIGNOFF PASS adapt_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lane_g110: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS slice_g110: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS

With the release bars the record check passed at every level against the
rows that run r19 wrote to ``runs/signoff.csv``, and ``signoff/pending``
was empty. The lock check passed with the testbench, the model and the
bench and model patches locked. The frozen checks kept ports, pins, pin
order and outline of release 1.3's lane, adapt and top, and the slice's
goals held the decode rate at 3.200 symbols per cycle in the workload and
after a sync, against 3.196, and the die at 77,000.6 um2.

Own checks, from the run's log:

::

   equiv lane_g110_spare: PASS, equivalent in 12 s
   equiv adapt_g110_spare: PASS, equivalent in 6 s
   equiv slice_g110_spare: PASS, equivalent in 1 s
   formal: 7 passed, 0 failed in 4 s
   flat func SS:  125 s  worst setup 26.1 ps, worst hold 33.3 ps
   flat func FF:  127 s  worst setup 236.4 ps, worst hold 6.6 ps
   flat shift FF:  110 s  worst setup 599.9 ps, worst hold 6.0 ps
     func_FF clk_core ... spread of the group means 8.2 ps (u_lane2 to top), bound 12 ps: pass
   CHECK PORT BUDGETS: PASS
   CHECK CASES PASS: 29 cases

The cases are release 1.3's 27 and the two of the lockstep proofs,
``formal_lockstep_clear_wins`` and ``formal_lockstep_lane_early``, each of
which saw its proof fail on its changed copy.

Hand-off
--------

``make handoff`` wrote the grade's views: the slice GDS with the
partitions merged, each level's LEF, Liberty at SS, TT and FF, netlist and
SPEF, the hand-off constraints written from the grade's layouts, the
partitions' budget sets with the grade's period written in and the budget
document with the record of both grades' rebudgets, the flat timing
reports and the three spare maps.

Not checked
-----------

A trial of the landing test (``.ci/run``) in a fresh clone of a439fb6
with an empty HOME passed (CI PASS) in 1,389 s (run index, Landing test
time). The typical corner and the shift mode are first timed by sign-off
at every level, as in the earlier releases.
