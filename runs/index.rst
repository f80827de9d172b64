Runs
====

One row per run that decided something. Slack is the worst at SS with
the constraints' OCV and SRAM derates, in ps; hold is at the same corner
after the clock tree. Area is standard-cell area. Each run has its record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 132f593
     - lane
     - clock tree
     - +6.4
     - 0
     - +15.0
     - not routed
     - not routed
     - 5,752
     - :doc:`r01_first_placement`
   * - r01
     - 132f593
     - adapt
     - clock tree
     - +27.4
     - 0
     - +14.9
     - not routed
     - not routed
     - 2,691
     - :doc:`r01_first_placement`
   * - r01
     - 132f593
     - slice
     - clock tree
     - +72.4
     - 0
     - +10.2
     - not routed
     - not routed
     - 593
     - :doc:`r01_first_placement`
   * - r02
     - b431d15
     - lane
     - routed, GDS
     - +11.7
     - 0
     - +5.8
     - 3 gcells on M5, 1 after repair
     - 0
     - 5,807
     - :doc:`r02_first_route`
   * - r02
     - b431d15
     - adapt
     - routed, GDS
     - +21.1
     - 0
     - +13.0
     - 0
     - 0
     - 2,722
     - :doc:`r02_first_route`
   * - r02
     - b431d15
     - slice
     - routed, GDS
     - +99.3
     - 0
     - +9.5
     - 0
     - 0
     - 690
     - :doc:`r02_first_route`
   * - r03
     - 292d9dd
     - all
     - sign-off and flat timing
     - +19.9 (flat)
     - 0
     - +9.4 (flat, FF)
     -
     - 0 (sign-off)
     -
     - :doc:`r03_signoff_runs`
   * - r04
     - f8a07d0
     - lane
     - routed, GDS
     - +12.5
     - 0
     - +11.8
     - 19 gcells, 1 after repair
     - 0
     - 5,831
     - :doc:`r04_grid_and_rebudget`
   * - r04
     - f8a07d0
     - adapt
     - routed, GDS
     - +25.5
     - 0
     - +12.0
     - 0
     - 0
     - 2,697
     - :doc:`r04_grid_and_rebudget`
   * - r04
     - f8a07d0
     - slice
     - routed, GDS
     - +85.8
     - 0
     - +9.2
     - 0
     - 0
     - 714
     - :doc:`r04_grid_and_rebudget`
   * - r04
     - 66d7bc1
     - all
     - flat timing and port budgets
     - +29.4 (flat)
     - 0
     - +9.1 (flat, FF)
     -
     -
     -
     - :doc:`r04_grid_and_rebudget`
   * - r05
     - 8b90a64, c93bd8d, 5cffb19
     - all
     - whole sign-off: PASS at every level
     - +14.9 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     -
     - :doc:`r05_whole_signoff`
   * - r06
     - 18f02dd
     - all
     - ``make signoff``: PASS at every level; floorplan checks of lane and
       top stopped by a stamp race, passed at 8ecf124
     - +14.9 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,831 / 2,697 / 714
     - :doc:`r06_closure_signoff`
   * - r07
     - a0e3b44
     - all
     - ``make signoff``: every step passed, PASS at every level
     - +14.9 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,831 / 2,697 / 714
     - :doc:`r07_one_commit_signoff`
   * - r08
     - 5f9351d
     - all
     - release 1.0: ``make signoff`` with the release bars, every step
       passed, PASS at every level; ``make handoff``
     - +14.9 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,831 / 2,697 / 714
     - :doc:`r08_release`
   * - r09
     - d9b945e
     - lane (ECO)
     - LLR saturation ECO on r08's routed lane, sign-off of ``lane_eco``
     - +13.9 (lane, sign-off)
     - 0
     - +12.0 (lane, sign-off, FF)
     - 0 new
     - 0
     - 5,835
     - :doc:`r09_llr_saturation_eco`
   * - r10
     - 5d5ff6c
     - all
     - release 1.1: ``make signoff``; lane_eco and adapt PASS, slice_eco
       OPEN (frozen, tool rows); one test case failed on a stale folder
     - +13.95 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,835 / 2,697 / 714
     - :doc:`r10_release_trial`
   * - r11
     - 462bf6d
     - all
     - release 1.1: ``make signoff``, every step passed; lane_eco and
       adapt PASS, slice_eco OPEN (frozen, tool rows); ``make handoff``
     - +13.95 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,835 / 2,697 / 714
     - :doc:`r11_release_1_1`
   * - r12
     - dd06be0
     - all
     - release 1.1 candidate: as r11, with 15 test cases; ``make
       handoff``
     - +13.95 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,835 / 2,697 / 714
     - :doc:`r12_release_1_1`
   * - r13
     - dd06be0
     - lane, slice
     - sign-off slack of both lanes and the slice's frozen check, on
       r12's databases
     - +14.91 / +13.95 (lane, release 1.0 / 1.1)
     - 0
     - +12.0 (lane, FF)
     -
     -
     -
     - :doc:`r13_lane_input_path`
   * - r14
     - c57a08f
     - all
     - release 1.1 signed off: ``make signoff`` with the release bars,
       every step passed, lane_eco, adapt and slice_eco PASS, 19 test
       cases; ``make handoff``
     - +13.95 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,835 / 2,697 / 714
     - :doc:`r14_release_1_1_signoff`
   * - r15
     - 4f05eb8
     - all (spares)
     - spare cells on r14's routed levels, sign-off of ``lane_spare``,
       ``adapt_spare`` and ``slice_spare`` with ``--record``: PASS
     - +14.02 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0 new
     - 0
     - 5,887 / 2,727 / 772
     - :doc:`r15_spare_cells`
   * - r16
     - b919c5a
     - all
     - release 1.2 signed off: ``make signoff`` with the release bars,
       every step passed, lane_spare, adapt_spare and slice_spare PASS, 22
       test cases; ``make handoff``
     - +14.02 (lane, sign-off)
     - 0
     - +5.7 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,887 / 2,727 / 772
     - :doc:`r16_release_1_2_signoff`
   * - r17
     - a955169
     - slice (metal ECO)
     - lockstep lane ECO on r16's top with 41 spares, sign-off of
       ``slice_metal`` with ``--record``: PASS
     - +92.7 (top, sign-off)
     - 0
     - +5.8 (top, sign-off)
     - 0
     - 0
     - 772 (top, unchanged)
     - :doc:`r17_lockstep_lane_eco`
   * - r18
     - a812e8b
     - all
     - release 1.3 signed off: ``make signoff`` with the release bars,
       every step passed, lane_spare, adapt_spare and slice_metal PASS, 27
       test cases; ``make handoff``
     - +14.02 (lane, sign-off)
     - 0
     - +5.8 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,887 / 2,727 / 772
     - :doc:`r18_release_1_3_signoff`
   * - r19
     - 470e452
     - all
     - release 1.4, the 1.10 GHz grade, in the development build: every
       level laid out again in release 1.3's footprint, lane_g110,
       adapt_g110 and slice_g110 PASS, every own check passed
     - +6.4 (adapt, sign-off)
     - 0
     - +10.3 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,820 / 2,728 / 841
     - :doc:`r19_grade_1_10_ghz`
   * - r20
     - a439fb6
     - all
     - release 1.4 signed off: ``make signoff`` with the release bars,
       every step passed, lane_g110, adapt_g110 and slice_g110 PASS, 29
       test cases; ``make handoff``
     - +6.4 (adapt, sign-off)
     - 0
     - +10.3 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 5,820 / 2,728 / 841
     - :doc:`r20_release_1_4_signoff`
   * - r21
     - 59cac34
     - slice_crossing
     - routed, GDS, signed off (development)
     - +148.2 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 819
     - :doc:`r21_register_crossing`
   * - r21
     - 59cac34
     - slice_crossing_g110
     - routed, GDS, signed off (development)
     - +73.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 817
     - :doc:`r21_register_crossing`
   * - r22
     - 8e1c665
     - all
     - releases 1.3.1 and 1.4.1 signed off: ``make signoff`` with the
       release bars for each, every step passed, every level PASS, 29 test
       cases each; ``make handoff``
     - +6.4 (adapt of 1.4.1, sign-off)
     - 0
     - +8.6 (top of 1.4.1, sign-off)
     - 0
     - 0 (sign-off)
     - 819 / 817 (tops)
     - :doc:`r22_release_1_3_1_and_1_4_1_signoff`
   * - r23
     - 318023d
     - slice_crossing_g110
     - release 1.4.2's top routed again against abstracts with the
       partitions' cuts; gap check over every whole GDS (one V4 gap in
       releases 1.4 and 1.4.1, none in 1.4.2); sign-off slack, clocks,
       electrical, routing, LVS, frozen and record PASS (development)
     - +73.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (router)
     - 817
     - :doc:`r23_cut_gaps`
   * - r24
     - 318023d
     - all
     - release 1.4.2 signed off: ``make signoff`` with the release bars,
       every step passed, lane_g110, adapt_g110 and slice_crossing_g110
       PASS, gap check clean on every level, 30 test cases; ``make
       handoff``
     - +6.4 (adapt, sign-off)
     - 0
     - +8.6 (top, sign-off)
     - 0
     - 0 (sign-off)
     - 817 (top)
     - :doc:`r24_release_1_4_2_signoff`

Landing test time
-----------------

A trial of ``.ci/run`` in a fresh clone of commit 8ecf124 with an empty
HOME and an empty environment passed (CI PASS) in 1,404 s on the
15-core development machine, with nothing else running. The slice's
function checks run beside the other track.

.. list-table::
   :header-rows: 1

   * - part
     - track
     - seconds
   * - function checks of the slice (lock, design, bench, coverage, mutants)
     - 1
     - 702
   * - flow of every level to GDS, views and pictures
     - 2
     - 516
   * - function checks of lane and adapt, side by side
     - 2
     - 153
   * - gates (slack, early sign-off, floorplan, equivalence, own checks,
       test cases, random-start bench), three at a time
     - 2
     - 735
   * - whole landing test
     -
     - 1,404

The landing test took 37 to 42 minutes in one track before (commits
c93bd8d and earlier).

A trial at commit 5f9351d, in the same way, passed in 1,531 s while run
r07 shared the machine: slice function checks 771 s, flow 619 s, lane and
adapt function checks 178 s, gates 734 s.

A trial at commit 72d0e52, the release's records, passed in 1,592 s with
nothing else running: slice function checks 730 s, flow 556 s, lane and
adapt function checks 185 s, gates 851 s.

Release 1.1 adds the function checks of the ECO'd lane and slice, the ECO
stage and its equivalence. A trial at commit 2574a01, in the same way,
passed in 1,156 s with nothing else running: slice function checks 545 s
beside the flow (436 s), then the ECO'd slice's function checks 611 s
beside those of lane, adapt and the ECO'd lane (137 s) and the gates
(460 s). A trial at commit d9b945e had passed in 2,120 s while other
runs shared the machine.

Release 1.1's sign-off adds the long testbench runs (``make bench-long``)
and the proofs of the counts (``make formal``) to the gates. A trial at
commit c57a08f, release 1.1's commit of record, in a fresh clone with an
empty HOME and an environment of ``PATH``, ``HOME`` and ``CI`` only,
passed in 1,356 s with nothing else running: slice function checks 539 s
beside the flow (438 s), then the ECO'd slice's function checks 644 s
beside those of lane, adapt and the ECO'd lane (173 s) and the gates
(745 s). The commits after it change only ``README.rst`` and ``runs/``.

Release 1.2 adds the spare stages, their views and GDS to the flow, and
the spare levels' slack, floorplan and equivalence checks, ``make
check-spares`` and the two spare cases to the gates. A trial at commit
b919c5a, release 1.2's commit of record, in a fresh clone with an empty
HOME and an environment of ``PATH``, ``HOME`` and ``CI`` only, passed in
1,041 s with nothing else running: slice function checks 503 s beside the
flow (419 s), then the ECO'd slice's function checks 538 s beside those of
lane, adapt and the ECO'd lane (105 s) and the gates (511 s).

Release 1.3 adds its ECO stage to the flow, and its equivalence, the GDS
comparison, the lockstep runs (``make bench-lockstep``) and its five test
cases to the gates. The function checks of the landing test are now those
of release 1.0's slice, lane and adapt, release 1.1's ECO'd lane, and
release 1.3's slice, in place of release 1.1's ECO'd slice, whose RTL and
testbench release 1.3's copy holds with its own patches on top. The slice
checks are sign-off's lock, design, bench, coverage and mutants, and the
partitions' lock, design, bench and coverage. Release 1.1's and 1.2's
slice function checks run in ``make signoff RELEASE=1.1`` and
``RELEASE=1.2``. A trial at commit 044f188, release 1.3's records, in a
fresh clone with an empty HOME and an environment of ``PATH``, ``HOME``
and ``CI`` only, passed in 1,493 s with nothing else running: slice
function checks 503 s beside the flow (507 s), then release 1.3's slice
function checks 564 s beside those of lane, adapt and the ECO'd lane (115
s) and the gates (871 s). Its code is release 1.3's commit a812e8b.

Release 1.4 adds the grade's flow at full size, beside release 1.0's and
its ECOs (``make -j 2 ci-flow``), and the grade's gates: flow slack, early
sign-off, floorplan and equivalence of its three levels, with the spares,
own checks, formal proofs, long runs and lockstep test on the grade. The
landing test now runs the flows of releases 1.0 to 1.4 (1.1 to 1.3 as
their ECO and spare stages), the slice's function checks of release 1.0
and of release 1.4 (release 1.3's sources at 909 ps, in place of release
1.3's slice), and the lane's and adapt's function checks of releases 1.0
and 1.4. Release 1.1's to 1.3's own function checks run in ``make signoff
RELEASE=1.1`` to ``1.3``. A trial at commit a439fb6, release 1.4's, in a
fresh clone with an empty HOME and an environment of ``PATH``, ``HOME``
and ``CI`` only, passed in 1,389 s with nothing else running: slice
function checks 511 s beside the flow (387 s) and the partitions'
function checks (110 s), then release 1.4's slice function checks 542 s
beside the gates (892 s).

Releases 1.3.1 and 1.4.1 build the mended tops of both grades in place of
release 1.3's metal ECO (``make -j 2 ci-flow`` is now ``all eco spares
grade crossing``), run the slice's function checks of release 1.4.1 in
place of release 1.4's, and add to the gates the mended tops' flow slack,
early sign-off, floorplan and equivalence, the route gate on every routed
folder (``make check-route``), the crossing testbench (``make
bench-crossing``) and the case of the abandoned adapt access beside the
lockstep cases. Release 1.3's metal ECO gates (its slack, floorplan,
equivalence and GDS comparison) and its two metal cases leave the landing
test. A trial at commit c4a75c7, whose code is release 1.3.1's and
1.4.1's with util-linux added to the packages that ``.ci/run`` installs,
in a fresh clone with an empty HOME and an environment of ``PATH``,
``HOME`` and ``CI`` only, passed (CI PASS) in 2,605 s with nothing else
running: slice function checks 594 s beside the flow (726 s), then release
1.4.1's slice function checks 680 s beside the partitions' function checks
(202 s) and the gates (1,677 s). That is over the landing test's aim of 30
minutes, and stays an open item.

Release 1.4.2 changes the landing test only in the name of the slice's
function checks, and its mended top reads the abstracts with the
partitions' cuts. The gap check and its case are not part of it. A trial
at commit 5a6a1a1, release 1.4.2's code, in a fresh clone with an empty
HOME and an environment of ``PATH``, ``HOME`` and ``CI`` only, passed (CI
PASS) in 2,868 s: slice function checks 615 s beside the flow (756 s),
then release 1.4.2's slice function checks 704 s beside the partitions'
function checks (245 s) and the gates (1,866 s). The last three minutes of
the gates shared the machine with three of sign-off's ``drc`` runs of the
new top.
