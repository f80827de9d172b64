Releases
========

The slice is released as a series of changes on one layout. Release 1.0 is
built from the RTL frozen at commit 0816ade, and releases 1.1 to 1.3 are
each made on the routed layout of the one before, with as little changed as
its purpose allows. Release 1.4 is a second speed grade of release 1.3,
laid out again from synthesis in release 1.3's footprint. Releases 1.3.1
and 1.4.1 mend the register crossing in releases 1.3 and 1.4, with the top
laid out again at each grade, and release 1.4.2 is release 1.4.1 with its
top routed clear of the partitions' own cuts at their pins. You can build
and sign off each release from the same checkout. ``make signoff`` signs
off release 1.4.2 unless you give ``RELEASE=1.3.1``, ``1.4.1``, ``1.4``,
``1.3``, ``1.2``, ``1.1`` or ``1.0``, which select another release for
``make signoff``, ``make handoff`` and the own checks, each as it was.

Every figure here names the run that made it. The `run index
<../runs/index.rst>`__ lists every run that decided something, with its
record, and the `integration notes <integration.rst>`__ say what each
release changes for integration.

Release 1.4.2
-------------

Release 1.4.2 is release 1.4.1 with one fault of the top's layout mended.
The 1.10 GHz top of releases 1.4 and 1.4.1 drops a V4 cut onto lane 0's
pin ``tbl_valid_i`` 24 nm from the lane's own V4 on that pin, where the
kit's rule V4.S.1-2-3 asks for 33 nm. The partitions' abstracts gave their
pins and metal but no cut, so the router could not see the lane's via.
Sign-off's ``drc`` reads a sample of the die's windows, and its default
draw leaves this one out. Function, RTL, constraints, partitions, outline,
pins and pin order are those of release 1.4.1.

It is built with these:

* ``scripts/cut_obstructions.py`` writes a copy of each partition's
  abstract with the partition's cuts within 0.1 um of each signal pin as
  obstructions (``lane_cuts.lef``, ``adapt_cuts.lef``). From this release
  the 1.10 GHz top reads these copies in every stage (``mk/crossing.mk``),
  and the hand-off gives abstracts of the lane, adapt and the top made the
  same way.
* ``make check-gaps`` (``scripts/check_gaps.py``) measures every cut pair
  on V1 to V9, and every M2 and M3 gap against the rule for the lengths of
  its edges, over each level's whole GDS. It counts and does not judge the
  three classes that the platform's stock block breaks too, and fails on
  any other gap. The case ``gds_gap_under_rule`` sees it fail.

The gap check found the V4 gap and nothing else in the current layouts.
Release 1.3.1's top and every partition measure clean, so they are not
laid out again (run r23). Against release 1.4.1's top, the cells,
placement, clock tree and netlist are the same, and the wiring of 8 nets
to lane 0's west pins changed.

**Release 1.4.2 is commit 318023d, and it is signed off.** `Run r24
<../runs/r24_release_1_4_2_signoff.rst>`__ was one ``make -j2 signoff
SIGNOFF_ARGS=--release RELEASE=1.4.2`` in a fresh clone of that commit with
an empty HOME. It gave SIGNOFF PASS with the release bars at release 1.4's
lane and adapt and at the new top, the frozen footprint checks, goals and
record included, and every own check, the gap check on every level and all
30 test cases passed. ``signoff/pending`` is empty, and ``make handoff``
then wrote the release's views. The top's sign-off figures are those of
release 1.4.1 (setup +73.8 ps at SS, hold +8.6 ps at FF, flat timing +26.1
and +8.4 ps). Release 1.4.2 leaves open what release 1.4.1 left open, and
the gap check counts three classes of the platform's stock block without
judging them.

Releases 1.3.1 and 1.4.1
------------------------

Releases 1.3.1 and 1.4.1 are releases 1.3 and 1.4 with two faults of the
register crossing mended. Both faults show at a fabric reset alone, and
releases 1.0 to 1.4 carry them:

* An adapt register access that a fabric reset cut while it waited on an
  update kept the crossing busy until adaptation answered it. Every
  access to a top register after the reset then waited for that update,
  and with the sample input stopped for good the bus hung.
* The fabric side cleared its request and its link on one fabric edge, and
  the core synchronizes the two bits apart. Where the request's fall
  arrived a core cycle before the link's, the core performed the last
  completed access again, for example a second ``COMMIT`` write-out or a
  ``STATUS`` write that cleared lockstep bits set since.

The `specification <specification.rst>`__ (section Clocks, resets and
modes) and the `interface <interface.rst>`__ (section Resets) give the
crossing as it is now. The fabric side drops its link a whole fabric cycle
before it clears its request, and the core serves top registers beside an
abandoned adapt access, which holds only the bus to adaptation. Nothing
else changes at the ports or in the registers.

They are built with these:

* The patch ``eco/crossing/01_rtl_register_crossing.patch`` changes
  ``mlsd_ahb`` and ``mlsd_reg``, and ``02_bench_abandoned_access.patch``
  adds the testbench's run of the first fault. ``make crossing-sources``
  applies the patches of releases 1.1 and 1.3 and then these to a copy in
  ``build/eco_crossing/``.
* ``make crossing`` (``mk/crossing.mk``) runs the top's flow from
  synthesis of that copy at 1.05 GHz beside release 1.3's partitions
  (``build/slice_crossing/``) and at 1.10 GHz beside release 1.4's
  (``build/slice_crossing_g110/``), then release 1.2's spare stage in
  ``build/slice_crossing_spare/`` and ``build/slice_crossing_g110_spare/``.
  The partitions are not laid out again.
* ``signoff/slice_crossing.toml`` and ``slice_crossing_g110.toml`` include
  the locked limits of each grade's slice and freeze the ports, pins, pin
  order and outline of the top they replace. Release 1.3's top changed
  only its metal, so the 1.05 GHz top keeps release 1.2's footprint, which
  is release 1.3's.
* The first fault is a run of the slice testbench: from these releases on,
  ``test=fabric_reset`` ends with a ``CTRL`` read in the first fabric
  cycle after a fabric reset that cut an adapt access held by an update.
  The second is ``make bench-crossing``, a testbench of ``mlsd_ahb`` and
  ``mlsd_reg`` whose synchronizer model lets each bit arrive a core cycle
  early or late on its own and which fails on any access performed twice.
  The cases ``bench_abandoned_access_release_rtl`` and
  ``bench_crossing_release_rtl`` see both fail on release 1.4's RTL.

The mended tops first failed the spare check, as release 1.4's had: global
placement left the merge's lockstep registers, the reset registers and the
register file's lockstep bits in the channels, up to 61 um from a spare
group. Their place stage now moves each register outside the column and
the strips that lies out of the spare plan's reach to a point within 30 um
of a group target (``flow/slice/spare_reach.tcl``), and the other releases'
layouts are built as before (run r21).

Release 1.3's metal ECO (``flow/slice/eco_lockstep.tcl`` and its plan) is
not needed by any current release, so neither ``make signoff`` of releases
1.3.1 and 1.4.1 nor the landing test builds it. It stays in the tree and
runs with ``RELEASE=1.3`` and at commit a812e8b.

**Releases 1.3.1 and 1.4.1 are commit 8e1c665, and both are signed off.**
Release 1.4.1's top carries the V4 gap that release 1.4.2 mends.
`Run r22 <../runs/r22_release_1_3_1_and_1_4_1_signoff.rst>`__ was one
``make -j2 signoff SIGNOFF_ARGS=--release`` for each release, side by side
in two fresh clones of that commit with an empty HOME. Each gave SIGNOFF
PASS with the release bars at its lane, adapt and mended top, the frozen
footprint checks, goals and record included, and every own check and all
29 test cases passed. ``signoff/pending`` is empty, and ``make
handoff`` then wrote each release's views. Run r21 is the development
build, whose layouts r22 rebuilt byte for byte, with the figures of both
tops against those they replace. A trial of the landing test passed at
commit c4a75c7, the same code, in 43 minutes, over its aim of 30. The mended tops close with +148.2 ps
(1.05 GHz) and +73.8 ps (1.10 GHz) of setup slack at SS, and flat timing
with +10.6 and +8.4 ps of hold at FF. The releases leave open what releases
1.3 and 1.4 left open, and that the crossing testbench's synchronizer
model moves changes in time only.

Release 1.4
-----------

Release 1.4 is release 1.3's function as a 1.10 GHz speed grade: the core
clock runs at 909 ps, so that sixteen slices carry up to 56.25 GBd per
lane. The `specification <specification.rst>`__ (section Speed grade 1.10
GHz) gives what stays and what follows the period. Every level is laid out
again from synthesis of release 1.3's patched RTL (``rtl/`` with the
patches of releases 1.1 and 1.3), in release 1.3's outlines, pins, pin
order and SRAM places, so that the chip's floorplan takes either grade, and
gets release 1.2's spare plan from its own spare stage. Nothing changes at
the ports or in the function, and release 1.3 stays buildable and signed
off as it is.

It is built with these:

* ``constraints/grades.tcl`` holds the core period of each grade, and
  ``GRADE=g110`` selects the grade's in every constraint file. The
  partitions' outside budgets (three quarters of the period), the bound on
  the crossings between the clocks, the bound on ``rst_core_ni`` and the
  top's core scan ports follow the period, and hold shares and absolute
  port delays stay in ps (`port budgets <budgets.rst>`__, section Speed
  grade 1.10 GHz).
* ``make grade`` (``mk/grade.mk``) runs each level's flow in
  ``build/<level>_g110/`` and the spare stage in
  ``build/<level>_g110_spare/``. A synthesis trial kept the lane at
  release 1.3's synthesis period, since its netlist at 909 ps starts over
  the outline's 63%, and adapt and the top are synthesized at 909 ps
  (implementation notes, section Speed grade 1.10 GHz).
* ``signoff/lane_g110.toml``, ``adapt_g110.toml`` and ``slice_g110.toml``
  include the locked grade limits and freeze ports, pins, pin order and
  outline against release 1.3's layout of each level.
* The testbench is release 1.3's, locked as signed off, and runs at the
  period of the design description (``designs/*_g110.json``, 0.909 ns), as
  the project's own testbench scripts do.

Three changes of the flow apply to the grade alone, each found by a check
on the grade's first layouts (run r19): the partitions keep the tracks
behind their south and north pins clear for 1.2 um, so that a pin's net
turns off the pin's layer at the pin (router violations at the top); the
top asks its tree for 6 ps more at its own registers (clock skew across the
levels at FF); and the top's lockstep registers are moved back to the north
strip after global placement (spare distance). Release 1.3's layouts
rebuild byte for byte with the same flow.

You check release 1.4 with the checks of release 1.3 run on the grade, and
with ``make formal``, which adds two proofs of the lockstep bits on the
patched RTL (a set in the cycle of a clear leaves the bit set, and
``LOCKSTEP_ERR`` is 1 exactly when a bit of ``LOCKSTEP_LANE`` is 1), each
seen failing in a test case.

**Release 1.4 is commit a439fb6, and it is signed off.** `Run r20
<../runs/r20_release_1_4_signoff.rst>`__, one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an empty
HOME, gave SIGNOFF PASS with the release bars at the grade's lane, adapt
and slice, their frozen footprint checks and goals included, and every own
check and all 29 test cases passed in the same run. ``signoff/pending`` is
empty, and ``make handoff`` then wrote the grade's views. A trial of the
landing test passed in 23 minutes at the same commit. Run r19 is the
development build, whose layouts r20 rebuilt byte for byte: it records what
failed on the grade's first layouts and gives one table of both grades
with the plan's estimates. The lane closes at 909 ps with 14.7 ps of setup
slack at SS and 9.4% SLVT cells, and the recursions with about 29 ps on the
final layout. Release 1.4 leaves open that the grade's flat hold at FF is
+6.0 ps and its clock skew across the levels passes with 3.8 ps to spare,
and that its power rests on the SRAMs' fixed estimates.

Release 1.3
-----------

Release 1.3 tells you which lane's strobes differed from lane 0's. In the
earlier releases ``STATUS.LOCKSTEP_ERR`` says that some lane differed, but
not which, so software cannot tell a fault in one lane's control from a
fault in lane 0. Release 1.3 adds the read-only field ``STATUS[6:4]``
(``LOCKSTEP_LANE``), in which bit ``3 + l`` is set when lane ``l`` differed
from lane 0. The `interface <interface.rst>`__ (section LLR output) gives
how the bits are set and cleared. The merge already compares each of lanes
1 to 3 with lane 0 in a register of its own, one cycle before it forms
``LOCKSTEP_ERR``, so each lane's result is delayed by one register to line
up with ``LOCKSTEP_ERR`` and held in a bit of its own in the core
registers. Nothing else changes. The ports, the other registers and every
datapath are those of release 1.2.

Release 1.3 is the first change made with release 1.2's spare cells. It is
a metal-only ECO on release 1.2's routed top:

* ``rtl/``, the reference model and the testbench stay as they are. The
  patches in ``eco/lockstep/`` change ``mlsd_llr_merge``, ``mlsd_reg``,
  ``mlsd_slice`` and the testbench. ``make metal-sources`` applies release
  1.1's patches and then these to a copy of its own in
  ``build/eco_metal/``.
* Spare cells of release 1.2's routed top are connected to the function,
  and only their nets are routed. No cell is added, removed, resized or
  moved, so the base layers stay as they are and only the metal and via
  layers change. The lanes and adapt are release 1.2's.

The `specification <specification.rst>`__ (section Release 1.3: lockstep
lane) gives the reason for the change and how it is made.

The stage ``flow/slice/eco_lockstep.tcl`` (``make metal-eco``) connects 41
of the top's 432 spares as ``flow/slice/lockstep_eco.tsv`` lists them: the
lane errors at group 13 beside the merge, a repeater for each lane in each
of six groups along the north strip and down the register column, and the
lane bits, the clear and the read select at groups 18 and 1 beside the
register file. The implementation notes (section Lockstep lane ECO) derive
the gates, the spares, the nets and the slack of each new path. Run r17
(``runs/r17_lockstep_lane_eco.rst``) compares them with the stage and
sign-off: no cell added, removed, resized or moved, 69 nets routed again
as derived, the worst new path (lane 3's error through six inverters) with
125.5 ps of setup slack at SS, and every new net with at least 21.2 ps of
hold at FF.

You check release 1.3 with these, besides the checks of release 1.2:

* ``signoff/slice_metal.toml``, with a frozen table on release 1.2's top
  that keeps ports, pins, pin order, outline, base layers and clock tree,
  and goals of 0 cells added, removed, resized or moved and at most 69
  nets routed.
* ``make equiv-slice_metal``, which proves the ECO'd top equal to the
  patched RTL, and the case ``metal_netlist_against_release_rtl``, which
  shows it unequal to release 1.2's RTL.
* ``make check-spares``, which holds the top's used spares to the plan and
  every other spare to its ties, and ``make check-gds-layers``, which shows
  that only the top's metal and vias above M1 change and writes the list of
  changed layers for the hand-off.
* ``make bench-lockstep``, the lockstep test on the RTL and on the ECO'd
  top's netlist, with the cases ``bench_lockstep_release_rtl`` and
  ``bench_lockstep_release_netlist``, and the check on every ``STATUS``
  read in every sign-off bench run.

Run r18 (``runs/r18_release_1_3_signoff.rst``) is release 1.3's sign-off:
one ``make -j2 signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
a812e8b, with an empty HOME, that ended with ``MAKE SIGNOFF PASS``, and
``make handoff`` in the same build. A trial of the landing test
(``.ci/run``) passed in 25 minutes at commit 044f188, whose code is
a812e8b's. The commits after a812e8b change documents, ``runs/``,
``tools/README.rst`` and, in ``mk/checks.mk``, the test cases that
``RELEASE=1.0``, ``1.1`` and ``1.2`` run, which leaves release 1.3's steps
as they were. Release 1.4 then changed the constraints, the flow scripts
and the project's testbench scripts in ways that keep every earlier setting
(the constraints' period, budgets and bounds come out as before for the
1.05 GHz grade, and the grade's flow settings are off), and release 1.3's
layouts rebuild byte for byte with them (run r19). Release 1.3 leaves open that no
sign-off bench run sets ``LOCKSTEP_LANE``, since sign-off's bench may not
reach inside the slice, so the lockstep logic is covered by the project's
lockstep runs alone, and that the top's M1 keeps its mask while 40 more M1
pads of V1 vias make its shapes differ one for one.

Release 1.2
-----------

Release 1.2 adds groups of spare cells to every level, so that a later
functional fix can be made in the metal layers alone. Nothing else
changes. The RTL, ports, constraints, budgets, clock trees and every
placed cell of release 1.1 stay as they are.

It is made on release 1.1's routed layouts:

* The `implementation notes <implementation.rst>`__ (section Spare cells)
  derive the plan in ``flow/spares/``. A group holds 24 RVT cells
  (inverters, buffers, NAND, NOR, AOI, OAI, XOR and XNOR gates, AO22s for
  a 2:1 selection, three scan flip-flops and a tie-low and a tie-high
  cell). Each level has a grid of groups such that every register lies
  within 37 um of one, the distance at which a fix's detour takes a tenth
  of the core period at SS, and further groups at the engines' LLR output
  registers, the dispatcher, the register file and adapt's statistic
  inputs.
* ``make spares`` (``flow/common/spares.tcl``) places the groups on
  release 1.1's routed lane, adapt and top. They go on free sites found by
  query, clear of cells, halos, the top's channels and other nets' M2, and
  fill is taken out only under the spares. The stage ties every input to
  its group's tie cells, leaves the outputs open, routes only the tie
  nets, refills, extracts, and writes ``build/<level>_spare/``. No net of
  release 1.1 is routed again, and nothing is repaired.
* ``signoff/lane_spare.toml``, ``adapt_spare.toml`` and
  ``slice_spare.toml`` include the levels' locked limits, with a
  ``[frozen]`` table on release 1.1's routed layout of each level and
  goals at the derived figures.
* ``make check-spares`` checks the groups from each final layout. It is
  seen to fail on a spare in a scan chain and on a group in a channel.
  ``make handoff`` adds a spare map of each level.

**Release 1.2 is commit b919c5a, and it is signed off.** `Run r16
<../runs/r16_release_1_2_signoff.rst>`__, one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an empty
HOME, gave SIGNOFF PASS with the release bars at the spare lane, adapt and
slice, their frozen checks and goals included, and every own check and all
22 test cases passed in the same run. The spare levels proved equal to
their RTL. ``signoff/pending`` is empty. ``make handoff`` then built
release 1.2's views with the spare maps, and ``MANIFEST.tsv`` names the
commit and the verdict of that run. The `README <../README.rst>`__ gives
the figures of r16 in its table of targets and results.

The spare stage's own record is `run r15 <../runs/r15_spare_cells.rst>`__,
which compares the derived figures with the stage, finds them met, and
gives the timing, drop and power of every level before and after. A trial
of the landing test (``.ci/run``) passed at the same commit in 17 minutes,
and the commits after it change only documents and ``runs/`` until the
work on release 1.3 begins. The integration notes (section Changes in
release 1.2) say what changed for integration.

Release 1.2 leaves two items open, which the README lists under Open
items. The top's spares are 7.4% of its cells, not about 1%, and the
distance of 37 um has not been checked against a routed detour, because
no fix has been made with a spare.

Release 1.1
-----------

Release 1.1 saturates both LLRs of every symbol to -31 to +31, in place of
release 1.0's -32 to +31, so that an LLR has a sign and a 5-bit magnitude
(specification, section Release 1.1: LLR range). Nothing else changes at
the ports. It is made as an ECO on release 1.0's layout:

* ``rtl/``, ``model/`` and the flow of release 1.0 are unchanged, and
  ``make`` still builds release 1.0's databases from them. The RTL, model
  and testbench changes of the ECO stand as patches in ``eco/``, which
  ``make eco-sources`` applies to a copy in ``build/eco/``. The testbench
  in ``tb/`` has since gained the runs that close its listed misses, and
  the ECO's patch applies on top of it.
* ``flow/lane/eco_llr.tcl`` (``make eco``) finds each engine's LLR output
  registers by name on release 1.0's routed lane, adds three cells in
  front of bit 0 of each LLR in free sites with every other cell locked,
  routes the touched nets again, refills, extracts and writes
  ``build/lane_eco/``. The top keeps release 1.0's layout, and
  ``build/slice_eco/final.gds`` merges the ECO'd lane into it.
* ``signoff/lane_eco.toml`` includes the lane's locked limits, with a
  ``[frozen]`` table on release 1.0's routed lane and goals at the figures
  derived in the implementation notes (section LLR saturation ECO).
  ``signoff/slice_eco.toml`` includes the slice's and freezes nothing,
  since the top's layout is release 1.0's.
* ``make check-top-unchanged`` checks that the top's own shapes on all 16
  layers and its 708,421 instances are the same in both releases' GDS, and
  that only ``mlsd_lane`` and the two cells that the ECO brings in differ
  below it.

Release 1.1 also closes the testbench misses listed in run r06, each with
a run or proof that was seen to fail on a bad input (implementation notes,
sections Long testbench runs and Proofs of the counts):

* ``STAT_COUNT``'s high half and the epoch clamp at 2\ :sup:`20`, by four
  long testbench runs beside the twelve (``make bench-long``)
* the wrap modulo 2\ :sup:`32` of every 32-bit count and sum of the
  registers, by proofs (``make formal``)
* a sync before ``smp_ready_o`` rises, an input stop of 12,000 cycles and
  the beat-1 sync, by two new checks in the sign-off bench

**Release 1.1 is commit c57a08f, and it is signed off.** `Run r14
<../runs/r14_release_1_1_signoff.rst>`__, one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an empty
HOME, gave SIGNOFF PASS with the release bars at the ECO'd lane (its
frozen check and goals included), adapt and the ECO'd slice (its levels
check and outline goals included), and every own check and all 19 test
cases passed in the same run. The ECO'd lane proved equal to the patched
RTL and was shown unequal to release 1.0's RTL. ``signoff/pending`` is
empty. ``make handoff`` then built release 1.1's views, and
``MANIFEST.tsv`` names the commit and the verdict of that run.

The ECO's own record is `run r09 <../runs/r09_llr_saturation_eco.rst>`__,
which compares the derived cost with the run and finds it met. The lane's
worst setup path, the sample input's, reads 0.95 ps less than in release
1.0 without any change on it, because sign-off took another register as
the reference of the port budgets (`run r13
<../runs/r13_lane_input_path.rst>`__). A trial of the landing test
(``.ci/run``) passed at commit 2574a01 with release 1.1's checks in 19
minutes, and at the same commit as r14 with the long runs and the proofs
in 23 minutes. The commits after c57a08f change only ``README.rst`` and
``runs/`` until the work on release 1.2 begins. The integration notes
(section Changes in release 1.1) say what changed for integration.

Commit dd06be0 (`run r12 <../runs/r12_release_1_1.rst>`__) was the
previous candidate. Every step passed there, but its slice configuration
held a frozen table on the top, whose DEF is release 1.0's, and sign-off
refused to compare a layout with itself, so the slice was left OPEN.
Release 1.1 removes that table, because the top did not change and the
lane's configuration checks the change.

Release 1.1 leaves open what its runs and proofs do not reach, and the
README lists each item under Open items. Two mutants of ``STAT_COUNT``'s
carry survive sign-off's mutant check and are caught only by a long run.
The proofs leave out the path from the statistics memories to the
registers, the crossing to the fabric and the strobes that step each
count. Run r14 (section What was not checked) names a fault near a core
reset that was not caught.

Release 1.0
-----------

Release 1.0 is the first release of the slice. It contains:

* the specification, the interface and the design review table, with the
  run named for each reset requirement
* the RTL of all three levels, frozen at commit 0816ade (specification,
  section RTL freeze), and a bit-exact reference model with a
  self-checking testbench of twelve runs, also run from a random start
  state
* constraints by mode and level, with partition budgets derived from the
  floorplan, rebudgeted once after the first flat run (run r04) and frozen
  (`port budgets <budgets.rst>`__)
* the flow at full size through routing, fill and GDS at every level, with
  no router or antenna violation
* the power grids of the partitions and the top, within their static drop
  shares
* flat timing across the levels, the per-port budget report and the clock
  skew across the levels
* own checks of scan shift through every chain of every level, a
  four-state run from X, the exchange latency, the SLVT share, the IR
  split, the floorplan targets and the equivalence of each level's routed
  netlist, each seen to fail on its bad input under ``tests/cases/``
* the hand-off views (``make handoff``), which the integration notes
  describe for the chip integrator

**Release 1.0 is commit 5f9351d, and it is signed off.** `Run r08
<../runs/r08_release.rst>`__, one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an empty
HOME, gave SIGNOFF PASS at lane, adapt and slice with the release bars and
the outline goals. Every own check passed in the same run, namely flat
timing in every lane position and both modes, the clock skew across the
levels, the port budgets, the IR split, scan shift, reset from X, exchange
latency, SLVT share, equivalence, the floorplan targets, the random-start
bench and all twelve test cases. ``make handoff`` then built the hand-off
views from that build in 27 s. ``signoff/pending`` was empty at that
commit. Runs r01 to r07 led up to it, and the layout of r08 is the same
as that of runs r04 to r07.

A trial of the landing test (``.ci/run``) passed at the same commit, in 26
minutes beside a ``make signoff``. The landing test took 23 minutes with
nothing else running at commit 8ecf124, before the release, and 27 minutes
at commit 72d0e52, which records the release. The commits after 5f9351d
change only documents and ``runs/``, until the ECO of release 1.1, which
leaves release 1.0's RTL and flow as they were. The testbench runs added
with release 1.1 are in release 1.0's sign-off bench too, and ``make
bench-long RELEASE=1.0`` and ``make formal`` run on its RTL.

Release 1.0 leaves open the items of the README's Open items that concern
its layout and estimates. The clock skew across the levels passes at FF
with 1.2 ps to spare, the lane draws about 4.2 W/mm2, and the design has
about 177,000 placed cells against the plan's 300,000. Every power
figure, and every timing figure through an SRAM, is an estimate, since the
SRAMs have a typical-only timing view and each partition's power comes
from its own workload.
