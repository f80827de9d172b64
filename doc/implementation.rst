Implementation
==============

The slice is built in three levels. The lane partition (``mlsd_lane``) is
hardened once and placed four times, the adaptation partition
(``mlsd_adapt``) once, and the top (``mlsd_slice``) takes both as blocks,
through an abstract and a timing view written from their placed databases.
Each level goes through the same stages: synthesis, floorplan, power grid,
scan swap, placement, clock tree, routing and the final database, from which
its GDS is streamed. The sizes below are derived from the first
full-size synthesis of every level at 62% utilization, where utilization
is the standard-cell area over the core less the macros and their halos.

Running the flow
----------------

The Makefile drives every stage, and each stage restarts from the database
that the previous one saved under ``build/<level>/``. A stage is redone
when the content of one of its inputs changes (sources, constraints,
scripts, the previous database, tool settings), not when a file is only
touched: each stage keeps a hash of its inputs in ``<stage>.stamp``.

.. list-table::
   :header-rows: 1

   * - target
     - result in ``build/<level>/``
   * - ``make <level>-synth``
     - ``synth.v``, ``reports/synth/``
   * - ``make <level>-floorplan``
     - ``floorplan.odb`` and ``.def``: die, rows, SRAMs, pins, taps
   * - ``make <level>-grid``
     - ``grid.odb``: power grid
   * - ``make <level>-scan``
     - ``scan.odb``: scan flops, chains stitched by name
   * - ``make <level>-place``
     - ``place.odb`` and ``place.def``, ``reports/place.*``
   * - ``make <level>-clock``
     - ``clock.odb`` and ``clock.def``: clock tree, setup and hold repair
   * - ``make <level>-route``
     - ``route.odb``, ``route.def`` and ``route.spef``: global route, repair,
       antenna check, detailed route, fill
   * - ``make <level>-final``
     - ``final.odb``, ``final.def``, ``final.v`` (without fill and taps) and
       ``final.spef``
   * - ``make <level>-gds``
     - ``final.gds``
   * - ``make lane-views``, ``make adapt-views``
     - ``<level>.lef`` and ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``make bump-map``
     - the ``[power]`` table of ``signoff/slice.toml``
   * - ``make <level>-picture``
     - ``build/<level>_place.png``
   * - ``make``
     - all of the above for every level, the partitions first
   * - ``make clean``
     - removes the levels' build folders

``<level>`` is ``lane``, ``adapt`` or ``slice``; the slice floorplan first
builds the partitions' views, so the top is laid out again from its
floorplan whenever a partition changes. The views are written from each
partition's final database with extracted parasitics, one corner per
session and from its constraints without the driving cell, so that the top
sees the partition's routed insertion delay and the input of its root
buffer, and the fast view keeps its own clock-to-output times.
``VIEW_STAGE=clock`` or ``place`` writes them from an earlier stage, for a
first look at the top before the partitions are routed. Each level reads its sources from
``flow/<level>/rtl.f`` and its constraints from
``constraints/<level>/func.sdc``; you can point a run elsewhere with
``make lane-place lane_SDC=... lane_FILES=...``. Every stage prints its
summary lines and its run time; the full log is in ``build/<level>/logs/``.
From a clean build, all three levels take about eight minutes to GDS on 8
threads. Every run is repeatable: the thread count is pinned in the tool
settings and the router's seed in each level's ``setup.tcl``.
Each stage leaves in ``build/<level>/reports/`` a summary of cells,
threshold mix and utilization (``<stage>.summary``), its worst slacks
(``<stage>.timing``) and its worst paths (``<stage>.paths``, and
``clock.hold_paths``).

The flow library lives in ``flow/``: ``flow/common/`` holds the stage
scripts, common procedures (``procs.tcl``) and the slice-wide plan
(``plan.tcl``), and each level has its settings (``setup.tcl``), its
floorplan (``floorplan.tcl``), its clock tree (``clock.tcl``) and its repair
behind the tree (``eco.tcl``). ``scripts/scan.tcl`` swaps and stitches the
scan flops.

First synthesis
---------------

.. list-table:: Cell counts, slow corner, all three threshold flavors
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - cell area (um2)
     - after scan swap (um2)
     - SLVT
   * - lane
     - 32,192
     - 7,002
     - 150
     - 4,764
     - 5,274
     - 10.1%
   * - adapt
     - 16,583
     - 3,054
     - 12
     - 2,330
     - 2,552
     - 6.9%
   * - slice top
     - 2,369
     - 664
     - 20
     - 334
     - 382
     - 1.2%

The counts are without macros, from ``make <level>-synth`` on the first
lint-clean RTL of each level. Areas are the cells' LEF outlines, as they
take up rows. The scan swap adds 0.073 um2 per register. The lane came out
at about half of the early estimate of 62,000 cells, so the die is smaller
than the first sketch of 500 x 200 um. Later RTL of the lane gives 32,645
cells and 7,038 registers, 5,335 um2 after the swap, which fills its rows
to 62.9%.

Partition sizes
---------------

Lane and adapt share one height, so that the M6 bands line up and the
exchange wires and buses cross the channels straight. The height follows
from the 5:2 outline of the slice. With ``x`` the core height in um, the
lane core needs ``5,274 / 0.62 = 8,507`` um2 of rows plus 3,534 um2 of
SRAMs and halos, and adapt ``2,552 / 0.62 = 4,117`` plus 3,220. Then

    die width = 21.6 + 5 x 1.08 + 4 x 8.64 + 2.0 + 55,501 / x

    die height = x + 1.08 + 12.96 + 13.5

and a width of 2.5 times the height gives ``x = 147.94`` um. The partition
die height is rounded to 552 rows, 149.04 um, with a core margin of
0.54 um.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - rows (um2)
     - cell area at floorplan (um2)
     - utilization
   * - lane
     - 82.512 x 149.04
     - 81.432 x 147.96
     - 8,487
     - 5,274
     - 62.1%
   * - adapt
     - 50.544 x 149.04
     - 49.464 x 147.96
     - 4,091
     - 2,552
     - 62.4%

The floorplan check holds each partition to 62% within one point. It
counts the starting area on the netlist that the scan stage writes
(``scan.def``), before placement repair adds buffers and resizes cells,
and divides it by the core less the macros and their halos. On the frozen
RTL this reads 62.8% for the lane (5,335 of 8,493 um2) and 62.4% for adapt
(2,552 of 4,089 um2); the check prints the placed figure beside it. The
stage summaries divide by the rows left after cutting round the halos
(8,467 and 4,081 um2) and so read a few tenths higher.

Partition widths are multiples of 0.432 um, the placement grid of the top
(next section). If a level's cell area moves by more than a few percent,
rederive its width from this table before the outline is frozen.

Slice outline
-------------

The die is 438.75 x 175.5 um, exactly 5:2. From west to east it holds the
register column (21.6 um wide: AHB-Lite slave, registers, synchronizers),
``u_adapt``, and ``u_lane0`` to ``u_lane3``, all in orientation R0, with
channels of 8.64 um between the partitions and 2.0 um east of lane 3. The
south strip (12.96 um) holds the sample input registers and the
dispatcher, and the north strip (13.5 um) the LLR merge registers.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
   * - ``u_adapt``
     - 21.600
     - 12.960
   * - ``u_lane0``
     - 80.784
     - 12.960
   * - ``u_lane1``
     - 171.936
     - 12.960
   * - ``u_lane2``
     - 263.088
     - 12.960
   * - ``u_lane3``
     - 354.240
     - 12.960

Partition origins lie on a grid of 0.432 um in x (sites of 0.054 um and M5
tracks of 0.048 um) and 2.16 um in y (rows of 0.27 um and M4 tracks of
0.048 um), so the partitions' rows and pins sit on the top's grid. A
channel of 8.64 um leaves rows of 7.56 um for repeaters beside the halos,
and room for the 48 straight exchange wires and the drops from the bands.
The floorplan script derives the register column from the die and checks
the strips and the grid.

M6 bands
--------

Partitions route M1 to M6, and M6 is the only east-west layer over them
that the top can use. Each partition keeps three horizontal M6 bands free,
of 16.64 um each (260 tracks of 0.064 um), 780 of its 2,328 M6 tracks:

.. list-table::
   :header-rows: 1

   * - band
     - bottom (um)
     - top (um)
   * - 1
     - 24.784
     - 41.424
   * - 2
     - 81.232
     - 97.872
   * - 3
     - 122.064
     - 138.704

The coordinates are in the partition, from its lower edge, on M6 tracks.
Band 1 lies below the lane's SRAM columns and band 2 between its two SRAM
pairs, where the west edge is free, so that the lane's table, setting and
statistic pins sit inside the bands that carry those buses over the other
lanes. No partition strap is drawn in a band, the partition's global
router has no M6 capacity there, and the grid stage stops if any M6 shape
of the partition falls inside one. At the top the router has no capacity
over a partition below M6, nor on M6 outside the bands.

SRAM placement
--------------

The fakeram pins are all on the macro's west edge, on M4.

In the lane, the eight 128x64 SRAMs stand in two columns of four, flush
with the core's west and east edges. The west column is mirrored (MY) so
that its pins face east, towards the middle; the east column is R0. Each
engine's pair is stacked in its quadrant of the area above the 30 um south
band, which keeps the engine's logic next to its pins. The two SRAMs of a
pair, and of an adapt column, stand 0.288 um apart: the lowest read-data
pin (``rd_out[0]``) lies 0.048 um above the macro's edge, and a wire to it
is too close to the M4 obstruction of a macro that abuts below (0.072 um is
needed beside wide metal). Abutted, the pairs left two router violations
that no iteration removed.

.. list-table::
   :header-rows: 1

   * - engine
     - column
     - orientation
     - y of the pair (um)
   * - 0
     - west
     - MY
     - 38.448 to 81.936
   * - 1
     - west
     - MY
     - 97.440 to 140.928
   * - 2
     - east
     - R0
     - 38.448 to 81.936
   * - 3
     - east
     - R0
     - 97.440 to 140.928

In adapt, the four 256x64 SRAMs form a two-by-two block against the north
edge (y 64.224 to 148.512 um). Lanes 0 and 1 are in the west column (MY)
and lanes 2 and 3 in the east column (R0), so both columns face the
accumulators in the 16 um between them. The edges below the block stay
free for pins.

Every macro has a halo of 2 um, inside which no rows are left.

Pins
----

Side pins are on M4 and north and south pins on M5, on tracks, and reach
0.288 um in from the edge at every level. With the shortest pins that the
layers allow (0.084 um), the top's router could not land on one LLR pin of
each lane without touching the abstract's obstruction, which runs up to the
pins.

.. list-table:: Lane
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west, east
     - ``xt_west_i/o``, ``xt_east_i/o``
     - from y 3.0 um, every 0.192 um; ``xt_east_o[b]`` at the height of
       ``xt_west_i[b]`` and ``xt_west_o[b]`` at that of ``xt_east_i[b]``
   * - west
     - ``rst_core_ni``, ``scan_en_i``, ``scan_*``
     - from y 16.0 um, every 0.384 um, below band 1
   * - west
     - ``tbl_*``, ``cfg_*``
     - inside band 1, every 0.384 um, below the SRAM column
   * - west
     - ``st_*``
     - inside band 2, between the two west SRAM pairs
   * - south
     - ``clk_core``; ``smp_*``, ``eng_free_o``
     - clock in the middle, the rest either side every 0.864 um
   * - north
     - ``llr_*``
     - engine by engine, every 0.864 um

.. list-table:: Adapt
   :header-rows: 1

   * - edge
     - pins
     - place
   * - east
     - ``st_*``, ``tbl_*``
     - from y 8.0 um, every 0.384 um, below the SRAMs
   * - west
     - ``reg_*``, ``cfg_*``, status, ``rst_core_ni``, ``scan_*``
     - from y 8.0 um, every 0.384 um
   * - south
     - ``clk_core``
     - middle

.. list-table:: Slice
   :header-rows: 1

   * - edge
     - pins
     - place
   * - south
     - ``smp_data_i``
     - each lane's 32 bits under its lane, every 0.864 um
   * - south
     - ``clk_core``, ``smp_valid_i``, ``smp_ready_o``
     - clock in the middle of the edge; handshake at the channel between
       lanes 1 and 2
   * - north
     - ``llr_data_o``; strobes
     - each lane's 48 bits above its lane; strobes at the middle channel
   * - west
     - ``clk_fabric``, resets, ``win_sync_i``, scan controls, ``ahb_*``,
       ``scan_in_i``, ``scan_out_o``
     - from y 4.0 um, every 0.768 um

Power grid
----------

In the partitions, M1 and M2 rails follow the rows. M5 straps (0.12 um,
VDD and VSS 0.192 um apart) repeat every 2.7 um over the whole core, the
SRAMs included, whose M4 supply bars they join; their offset keeps every
strap clear of an SRAM edge, where it would meet the bars only in part.
M6 straps (0.288 um) repeat every 5.4 um between the bands and are the
supply pins. Inside a band the current runs on M5 alone to the nearest M6
strap, which is why M5 has twice the M6 density: with M5 every 5.4 um the
SRAMs under the top band dropped 9.4 mV (1.34%), and with 2.7 um 5.5 mV
(0.79%, see Power grid and drop in ``runs/r04_grid_and_rebudget.rst``).

The top has rails, M5 straps and M6 straps in its own rows (the M6 straps
also avoid the bands in the channels), M7 straps of 0.544 um every 10.8 um
over the whole die, which join the partitions' M6 pins, and an M8 and M9
mesh of 1.8 um straps with each rail every 8 um. Sign-off reads M7 to M9
at 0.4 ohm a square, so the mesh is nearly as wide and dense as the rules
allow (at most 2 um a strap), and every bump sits on a strap of its net.
The vias from M6 to M7 and from M8 to M9 are spread (cut pitches 0.078 and
0.114 um) to meet the via spacing rules. M9 carries the supply pins.

The partitions are fed at their M6 pins. The top is fed at a bump array
over the slice that lies on the crossings of its M8 and M9 rails:

.. list-table::
   :header-rows: 1

   * - net
     - M9 strap x (um)
     - bump rows y (um)
     - bumps
   * - VDD
     - 10.54 + 40 k, k = 0 to 10
     - 10.54, 50.54, 90.54, 130.54
     - 44
   * - VSS
     - 30.54 + 40 k, k = 0 to 10
     - 30.54, 70.54, 110.54, 150.54
     - 44

Each rail thus has a bump every 40 um in both directions, and the two
nets' bumps sit half a pitch apart. A bump whose 16 um pad would overhang
the die is left out (the VDD row at 170.54 um). Each pad is fed at 8
points, every 2 um along the M9 strap under it, since M9 is thin and a
single point per bump gives a drop that the top's 2.0% share does not
allow. ``scripts/bump_map.tcl`` writes these points from the plan's mesh
numbers (``flow/common/plan.tcl``), which the top's grid script also draws
from, into the ``[power]`` table of ``signoff/slice.toml``; run
``make bump-map`` after a change of the mesh or the outline.
Static IR drop is left to sign-off.

Scan
----

After the power grid, each ``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to
``x3`` of the same flavor, with its scan enable on ``scan_en_i``. Both have
only a QN output, so the chains pass inverted data. The first stage of each
synchronizer stays a plain flop and off the chains. The chains are first
stitched by name, and again by place after global placement: each chain
starts at the flop nearest its ``scan_in_i`` pin and ends at the one
nearest its ``scan_out_o`` pin. The partitions' chains then run in
serpentine rows in one column of the die each; the top's run out and back
in slices round the west edge, since its flops are spread thinly along
the strips.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops per chain
   * - lane
     - 8
     - ``clk_core``
     - 878 to 880
   * - adapt
     - 4
     - ``clk_core``
     - 762 to 764
   * - slice top
     - 3 and 1
     - ``clk_core`` and ``clk_fabric``
     - 191 to 192, and 84

Clock gates are the ones that the RTL instantiates through
``mlsd_clock_gate``, and every one is kept.

Placement
---------

Global placement is timing- and routability-driven, at a target density of
0.70 in the partitions and 0.50 at the top. It is followed by the scan
restitch, a buffer on every port that switches (sign-off wants no port to
meet logic directly, and the settings inputs ``cfg_*`` did), repair of
slew, load and fan-out (the scan enable included), a
setup repair that wins back what the repair buffers cost on long nets,
detailed placement and a placement improvement pass. Timing is the
functional mode at the slow corner with ideal clocks, placement
parasitics, 5% derates and the SRAMs' 10%, as the constraints set them;
the top reads the partitions' slow views. The figures rest on the SRAMs'
typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack (ps)
     - total negative slack (ps)
     - cells
     - utilization
     - SLVT
     - run time (s)
   * - lane
     - +31.7
     - 0
     - 34,645
     - 65.0%
     - 8.9%
     - 17
   * - adapt
     - +40.6
     - 0
     - 17,651
     - 64.5%
     - 6.3%
     - 10
   * - slice top
     - -15.8
     - -15.8
     - 4,691
     -
     - 6.3%
     - 7

The lane's cells spread evenly over the south band and the engines'
quadrants, as the placement report of regions shows:

.. list-table::
   :header-rows: 1

   * - region of the lane
     - rows (um2)
     - utilization as placed
   * - south band, 30 um
     - 2,443
     - 66.5%
   * - engine 0, lower west quadrant
     - 1,506
     - 67.2%
   * - engine 1, upper west quadrant
     - 1,506
     - 63.8%
   * - engine 2, lower east quadrant
     - 1,506
     - 63.0%
   * - engine 3, upper east quadrant
     - 1,506
     - 63.5%

In the lane, the worst path is the ACS step of a forward unit, from its
branch-metric register through the add and the four-way modulo compare
into its metric register. In adapt it is one step of the divider, from
its dividend into the partial remainder. At the top it runs from lane 3
to a scan output on the west edge, some 400 um away. The top reads the
partitions' routed views, whose arcs count from their clock pins, so with
ideal clocks the paths out of the partitions carry their insertion delay
until the top's tree delays its own registers to match (next section).

The three placed designs pass the early sign-off run (constraints and
taps).

Clock tree
----------

Each level builds its tree from LVT buffers (``BUFx4`` to ``BUFx12f``)
with clock wires estimated on M5, at most 24 sinks a leaf and a skew limit
of 25 ps for the tree itself. The repair behind the tree then reads the
constraints again, so that port delays count from the mean clock arrival,
and repairs setup at the slow corner and hold at the slow and fast corners
with a margin of 15 ps in the partitions (10 ps at the top). The fakeram
inputs ask for about 50 ps of hold, which takes most of the lane's hold
buffers.

.. list-table::
   :header-rows: 1

   * - level
     - latency (ps)
     - skew of the tree (ps)
     - registers apart by the timer (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
     - utilization
   * - lane
     - 234 to 248
     - 14.2
     - 48.1
     - +9.0
     - +15.0
     - 68.2%
   * - adapt
     - 185 to 195
     - 9.8
     - 42.4
     - +26.7
     - +15.0
     - 66.1%
   * - slice top
     - 140 to 356, partitions' trees included
     - 7.7
     - 67.1
     - +75.5
     - +10.3
     -

At the top, the tree reaches the partitions' clock pins about 140 ps
after the root and the top's own registers about 326 ps after it, level
within 11 ps with the partitions' registers behind their own routed trees
(about 190 ps in a lane at the slow corner), as the plan asks. The section
Clock skew across the levels gives the measured spread and its bound.

The timer's figure includes derates and the skew that the tree builder
spends on purpose on late paths. Sign-off holds the registers on port paths
to a window round their mean arrival, so the skew limit is still to be
tuned against that check.

Clock skew across the levels
----------------------------

Every level counts its port delays from the mean clock arrival at its own
registers, and its own timing covers the spread of its registers round that
mean. How far the levels' means lie apart is set by the top's tree, and no
single level sees it. ``make flat-timing`` measures it in every mode and
corner, for ``clk_core`` and ``clk_fabric`` (both carry the scan clock in
``shift``). The arrival of each register clock pin is taken midway between
its early and late arrival, as the port budgets take it, with the
corner's parasitics of every level loaded. The pins are grouped by level
(the top and each partition instance), with flops and SRAM clock pins in
separate groups. Clock gates are part of the tree and are not counted.

.. list-table::
   :header-rows: 1

   * - file in the flat folder
     - contents
   * - ``<session>/clock_arrivals.tsv``
     - per clock and group: registers, pins without arrival, least, mean
       and greatest arrival, earliest and latest pin
   * - ``clock_skew.tsv``
     - per session and clock: skew over every register, spread of the flop
       groups' means, bound
   * - ``summary.tsv``
     - the margin to the bound, as check ``skew``

Two figures are given for each clock. The skew over every register
(greatest less least arrival, SRAMs included) is reported only, because
each level's own timing already checks its share of it. The spread of the
flop groups' means is checked against the bound below. Every partition port
is registered next to its pin, so no path across the levels starts or ends
at an SRAM, and the SRAM groups only have to be present and reached.
``clk_fabric`` reaches the top alone. The check fails when the spread is
over the bound, when a group is missing or has no register, when a clock
pin has no arrival, or when a table cannot be read or written. You can
judge the tables of the last run again with ``scripts/check_clock_skew``,
or give it other tables as ``func_FF=<file>`` and so on.

The bound follows from the hold shares. A path between two levels is
shortest at the nearest positions, where its outside part is the launching
register's clock to output and about 1 ps of channel wire (*Port budgets*,
section Partition ports). The capturing level has repaired hold only for
data that arrives its minimum budget h after its own mean arrival. If that
mean lies s later than the launching level's, hold across the levels is
safe while t\ :sub:`co` + 1 - s >= h. The largest minimum budget is 20 ps
(the lane's ``cfg_*`` and ``rst_core_ni``, adapt's ``st_*`` and
``tbl_busy_i``) in both modes, since the shift constraints keep the
functional shares. The hold uncertainty of 8 ps is part of both the
capturing level's check and the flat one, so it is not spent again here.
The launching level's pin buffer (22 ps at the fast corner) is left out of
the outside part, which covers a port register that sits early in its own
group. Setup does not bind: a spread takes as much from the outside share
of a setup path, whose least margin in the budgets is 261 ps in ``func``
and over 3 ns in ``shift``.

.. list-table:: Bound on the spread of the group means (ps)
   :header-rows: 1

   * - session
     - clock to output
     - hold bound (t\ :sub:`co` + 1 - 20)
     - least setup margin
     - bound
   * - ``func_SS``
     - 77
     - 58
     - 261
     - 58
   * - ``func_FF``
     - 31
     - 12
     - over 261
     - 12
   * - ``shift_SS``
     - 77
     - 58
     - over 3000
     - 58
   * - ``shift_FF``
     - 31
     - 12
     - over 3000
     - 12

The bound protects the minimum budgets and the hold repair that each
partition made against them. While the spread stays under it, a partition
that meets hold against its frozen budgets also meets hold in the slice. A
spread over it means that the budgets no longer describe the slice, even
where the flat hold check still passes on the current layouts.

In run r06 (commit 18f02dd), on the layouts of *Results after routing*,
both modes give the same figures, since the scan clock takes the
functional tree. The top's own
flops are the earliest group at both corners, and lanes 0 and 1 the latest.

.. list-table:: ``clk_core`` across the levels (ps)
   :header-rows: 1

   * - corner
     - mean of the top's flops
     - means of the partitions' flops
     - spread of the means
     - skew over every register
     - bound
   * - SS
     - 325.7
     - 330.7 to 336.5
     - 10.8
     - 26.9
     - 58
   * - FF
     - 193.6
     - 201.1 to 204.4
     - 10.8
     - 24.4
     - 12

The fast corner passes by 1.2 ps. The partitions' means alone lie within
3.3 ps of each other there, so any later change of the top's tree should be
checked against this bound first. ``clk_fabric`` reaches 86 flops of the
top, 1.9 ps apart at FF.

Routing
-------

Each level is routed in one session from its clock tree, timed at the slow
and fast corners behind the tree:

1. Global routing on M2 to M6 in the partitions and M2 to M7 at the top,
   with 25% of every layer's capacity held back for the detailed router
   and the band adjustments of the placement (no partition capacity on M6
   in the bands; at the top none over a partition below M6, nor on M6
   outside the bands).
2. Repair of slew and load with a margin of 10% of the limits, then setup
   with a margin of 10 ps and hold with 15 ps in adapt and 10 ps in the
   lane and at the top, on global-route parasitics, followed by
   legalization and an incremental global route. The slew repair runs with
   the scan enable freed from its case analysis: the timer gives a
   constant net no slew, while sign-off holds the scan-enable pins to
   their limit (adapt had 72 of them at 0.33 ns against 0.32). The lane's
   hold buffers took its setup slack to zero at a hold margin of 15 ps.
3. Antenna check. The kit's technology LEF has no antenna rules, so it
   finds none and no diode is ever inserted.
4. Detailed routing. The bands are also drawn as M6 routing blockages while
   it runs, since the detailed router does not read the global router's
   adjustments: over the partitions' bands in a partition, and over each
   partition outside its bands at the top. The blockages are removed
   before the database is saved, so neither the DEF nor the abstract
   carries them, and a partition's stage stops if any M6 wire lies in a
   band.
5. Repair on extracted parasitics of the routed design, with the
   blockages still in place: setup with a margin of 5 ps and hold with
   10 ps in the partitions (8 ps at the top), routing again where cells
   change, and taking back a round that ends worse.
6. Fill of every gap in the rows with ``FILLER`` and ``FILLERxp5`` of the
   row's flavor, and the supply connection of the new cells. Decap cells
   are left out, because their M1 could break spacing to the routed wires.

The stage saves ``route.odb`` and ``route.def`` before extraction, which
would drop the router's patches, and then times the design on extracted
parasitics. The final stage checks placement, antennas and the router's
rules again on the saved database, writes the hand-off database, DEF,
netlist and SPEF, and reports timing once more.

The adjustment of 25% on every layer, the same as in placement, is judged
from the global routes. The lane is the only level with overflow on three
gcells of M5 in the middle of the lane at y 75 um, between the
engines' lower quadrants (tightest area 109% of what detailed routing can
fill, 0.7% of the die over 100%), and one after repair, with M3 at 40%,
M5 at 30% and M6 at 21% of their capacity overall. The detailed router
clears them in its first iterations, so no layer gets more room. Adapt
peaks at 99% and the top at 69%, with no overflow.

Hand-off views and GDS
----------------------

A partition's abstract is written from its final database with the slow
view. Its obstructions are the partition's metal with a small bloat, not
whole layers, so the M6 bands stay free for the top; the views stage stops
if any M6 obstruction of the abstract falls inside a band. The partition's
clock net leaves its pin by a via at the pin's inner end, whose landing
reaches 0.012 um beyond the pin, and the abstract repeats it as an
obstruction. Sign-off's rule check at the top takes that metal as foreign
and flags the end-of-line keepout of the pin, so obstructions that lie
within 0.05 um of a signal pin and cover nothing else are dropped from the
abstract. Each timing view is written in a session of its own with one
corner loaded.

``scripts/merge_gds.py`` streams ``final.def`` through KLayout with the
platform's layer map (pins on datatype 251, labels on datatype 2, as the
kit's sign-off reads them) and every LEF by its full path, empties the
cells that the LEFs drew, and fills them from the kit's GDS files and, at
the top, from the partitions' ``final.gds``, so that every cell stays an
instance. The fakeram macros have no layout in the kit and stay black
boxes; any other cell without a layout stops the script.

Results after routing
---------------------

The figures are from ``make`` on a clean build, after routing and fill,
timed on extracted parasitics at the slow corner for setup and at the slow
and fast corners for hold, with the SRAMs' 10% derate.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack (ps)
     - total negative slack (ps)
     - worst hold slack (ps)
     - overflow after global route (gcells)
     - router violations
     - antenna violations
     - cells
     - utilization
     - SLVT
     - route stage (s)
   * - lane
     - +11.7
     - 0
     - +5.8
     - 3
     - 0
     - 0
     - 37,940
     - 68.6%
     - 5.6%
     - 29
   * - adapt
     - +21.1
     - 0
     - +13.0
     - 0
     - 0
     - 0
     - 18,597
     - 66.7%
     - 5.0%
     - 17
   * - slice top
     - +99.3
     - 0
     - +9.5
     - 0
     - 0
     - 0
     - 5,620
     -
     - 8.1%
     - 13

Cells exclude fill and taps, and utilization is the cell area over the
rows, as in placement. The figures are from the final stage, which times
the saved database with the router's patches. The lane's worst setup
paths after routing end in an engine's window buffer and in the sample
input registers, whose port buffers spend part of the 238 ps inside
budget. In adapt the worst path runs from a statistic input pin
(``st_context_i``) into its input register. The top's cells grow from
4,691 at placement to 5,620: 648 of them are hold buffers, 237 added
behind the clock tree and the rest on the global routes and the routed
metal.

Sign-off's layout checks (placement, macros, grid, routing; the kit has no
antenna rules) pass at every level on these layouts. Its timing and
electrical checks, on its own extraction, give:

.. list-table::
   :header-rows: 1

   * - level
     - setup slack (ns)
     - hold slack (ns)
     - electrical
   * - lane
     - +0.011
     - +0.011
     - pass
   * - adapt
     - +0.019
     - +0.014
     - pass
   * - slice top
     - +0.105
     - -0.043
     - pass

The lane's hold reads 11.2 ps there against 5.8 ps in the flow. The top's
one miss in that run was in ``shift``: ``rst_core_ni`` into the first stage
of the reset synchronizer, whose functional constraints carry no hold
check, while the shift constraints then did. The shift constraints now drop
that check with a written reason (section Still open), and sign-off's shift
hold at the top passes.

Long testbench runs
-------------------

Four runs of the slice testbench are too long for sign-off's bench, whose
runs stay under 40 s together, and run in ``make bench-long`` instead, side
by side from one build (``tb/long_runs.txt``, about 4 minutes). ``make
signoff`` and the landing test run them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it checks
   * - ``+test=stat_count``
     - A constant channel at ``D`` = 4 with ``ADAPT_EN`` at 0 sends about
       70,000 statistics to one context of every lane (about 280,000 core
       cycles). ``STAT_COUNT`` and ``STAT_SUM`` of every touched context and
       two others per lane are read at 65,000 statistics and again past the
       16-bit carry of the count, and compared with the reference model.
   * - ``+test=epoch_clamp +epoch=20``, ``21``, ``31``
     - With no input, ``ADAPT_EN`` starts an epoch, and ``STATUS.ADAPT_BUSY``
       is polled around 2\ :sup:`20` core cycles later, for the first epoch
       and for the second one, counted from the landing of the first
       commit. ``EPOCHS`` must step once per epoch.

The epoch runs see the epoch end only through bus transfers, so each
bounds it between the issue of the last read of ``ADAPT_BUSY`` = 0 and the
end of the first read of 1, less and plus the transfer that started the
epoch. Four more core cycles are allowed on each side for the registers at
the adaptation partition's pins and at ``STATUS``. That allowance is the
testbench's: the interface gives no cycle count for it. The runs measured
the first epoch end at 1,048,559 to 1,048,612 cycles and the second at
1,048,549 to 1,048,615, each commit landing 591 cycles after its epoch end.

``tests/cases/stat_count_carry_mutant`` keeps the count's high half from
stepping on the carry, the change of the two surviving mutants of the
statistics count, and expects the statistics run to fail past the carry in
every lane and to match below it. ``tests/cases/epoch_clamp_off`` lets
values above 20 act as 21 and expects the runs at 21 and 31 to fail while
the run at 20 passes.

The sign-off bench itself gained two checks. ``+test=input_stop`` holds
``smp_valid_i`` low for 12,000 cycles at beat 10 of a window while a
``COMMIT`` needs that window's bank and an ``EPOCHS`` read waits behind the
write-out (9,204 core cycles). The read must end only after the stalled
window has left its bank, the window must decode with its own tables, and
the next windows with the new ones. ``+test=core_reset`` ends with a
``win_sync_i`` pulse in every cycle from the release of a core reset to
the first cycle with ``smp_ready_o`` at 1 (5 cycles). Each must leave
``DROPS`` at 0 and the first window on engine 0 with the restart mark.
``+test=sync`` now also compares the latency of each window after a drop at
beat 1, and of the window before it on that engine, with the fixed latency
of uninterrupted input (88 cycles), and the statistics of every drop with
the model. Only one of its four drops at beat 1 follows a beat 0 that the
statistic tap takes, so the tap at such a drop is checked once per run.

Proofs of the counts
--------------------

No simulation reaches a count of 2\ :sup:`32`, so the wrap of every 32-bit
count and sum is proved with SymbiYosys, by k-induction on smtbmc with Z3
(``make formal``, work in ``build/checks/formal/``). Each proof binds a
property module from ``formal/`` to an unchanged RTL module and starts from
an arbitrary value of every register and memory word, so a wrong step at
0xFFFFFFFF is found within a few cycles. Every proof closes by induction at
a depth of 2 to 4, and the five take about 6 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - proof
     - module
     - proved
   * - ``reg_counts``
     - core registers (top)
     - ``WINDOWS`` and ``DROPS`` step by their strobe modulo 2\ :sup:`32`,
       return to 0 on reset, and are read back whole.
   * - ``adapt_counts``
     - adaptation registers
     - ``EPOCHS`` steps by each commit and ``STAT_DROPS`` by the number of
       lanes that dropped a statistic two cycles earlier, modulo
       2\ :sup:`32`. Both are 0 after reset. Reads return them, and both
       halves of the fetched statistics word, whole.
   * - ``stats_words``
     - statistics memory of one lane, with its SRAM model
     - Every SRAM write is either the write-back of an accepted statistic
       at its context or a write of 0 by the sequencer. A write-back holds
       the old sum plus the sign-extended error and the old count plus 1,
       each modulo 2\ :sup:`32`. A word that is not written keeps its
       value.
   * - ``stats_port``
     - update sequencer
     - After a reset the sequencer takes the port only after a cycle in
       which statistics were dropped, and writes only in the clear and the
       sweep.
   * - ``adapt_stats``
     - adaptation partition
     - The statistics words of all four lanes, with the partition's own
       sequencer, drop and reset wiring. This proves the assumption of
       ``stats_words`` about the sequencer.

The proofs do not show that the strobes rise exactly for complete windows,
landed commits or dropped statistics, which the testbench checks. The
first cycle after an arbitrary start is not checked, because its increment
comes from before it, and for the statistics the first two cycles are not
checked. The proofs of the sequencer and of the whole partition hold from
the first reset on. The capture register of the fetched word runs on a
gated clock and is left out, so the path from the memory to ``STAT_SUM``
and ``STAT_COUNT`` is not proved. The long run ``+test=stat_count`` reads
it across the carry of the count. The partition proof leaves the derivation, the tables, the
write-out and the register bus free. Read data is proved up to each
module's output: the crossing to the fabric, the top's pass-through of the
adaptation read data and the sweep's 36-bit sums are not covered. The
property modules connect to internal names (``windows_q``, the SRAM
model's array) and copy the RTL's own read decode, so a renamed signal
makes the proof end in an error, which fails, and a decode fault that the
property module shares would not be found.

``tests/cases/formal_count_31_bits`` cuts ``WINDOWS`` to 31 bits in a copy of
the RTL and ``tests/cases/formal_stat_count_carry_lost`` drops the carry
into the high half of the count (the change of the two surviving mutants
of the statistics count); each expects its proof to fail on the named
assertion.

Proofs of the lockstep bits
---------------------------

Under ``RELEASE=1.4``, ``1.3.1`` and ``1.4.1`` (the default), ``make
formal`` also runs two proofs of release 1.3's ``LOCKSTEP_ERR`` and
``LOCKSTEP_LANE`` (*Interface*, section LLR output). Under ``RELEASE=1.4``
they read the patched sources in ``build/eco_metal/``, and under releases
1.3.1 and 1.4.1 those in ``build/eco_crossing/``, through a copy of the
proofs in ``build/checks/formal_sources/``. ``make formal`` builds the
sources first, and you can run either proof alone with ``make formal
FORMAL_PROOFS=slice_lockstep``. Earlier releases run the five proofs of the
counts.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - proof
     - module
     - proved
   * - ``reg_lockstep``
     - core registers (top) of release 1.3
     - Each of the four bits is 0 after reset. A bit whose input is
       asserted in the cycle of a write of 1 to ``STATUS[0]`` is 1 after
       it (``lockstep_err_set_wins``, ``lockstep_lane_set_wins``). The
       write clears every other bit, and without it each bit is set by its
       input or holds.
   * - ``slice_lockstep``
     - top of release 1.3, with the lanes, adapt, the core reset and the
       register crossing free
     - In every cycle after a reset, ``LOCKSTEP_ERR`` is 1 exactly when some
       bit of ``LOCKSTEP_LANE`` is 1, and every read of ``STATUS`` returns
       them so. The merge asserts ``lockstep_error_o`` exactly when it
       asserts some bit of ``lockstep_lanes_o``.

``reg_lockstep`` starts from an arbitrary state, as the proofs of the
counts do, and closes at depth 2. The invariant of ``slice_lockstep`` holds
only from reset, so that proof assumes a reset in its first cycle. The
register file keeps the invariant only while its two lockstep inputs agree,
and these come from the merge, so the proof reads the whole slice and
proves the merge's relation and the top's wiring between the two modules
rather than assuming them. With the merge's relation asserted, the
induction closes at depth 1, and without it at depth 2, because a one-step
induction can start from merge registers that disagree. The depth is 8, so
that a fault reaches a read of ``STATUS`` in the base case (six cycles
after the reset cycle) and ends in a trace rather than in an undecided
proof. The merge's LLR registers run on gated clocks and are cut, as in the
proofs of the statistics words, and the dispatcher's own assertion is
left out.

The proofs do not show that the merge finds exactly the lanes whose strobes
differ, which the lockstep runs check (``make bench-lockstep``), nor that a
fabric reset leaves the bits. The clear is taken from the register file's
own decode of a local write, so a decode fault would not be found.
``tests/cases/formal_lockstep_clear_wins`` lets the clear win over a set in
a copy of the patched register file and expects ``reg_lockstep`` to fail on
the two set-wins assertions alone. ``tests/cases/formal_lockstep_lane_early``
drives the merge's lane outputs without ``lane_error_q``, one cycle ahead of
the error, and expects ``slice_lockstep`` to fail on
``merge_error_with_lane``. Both are listed with release 1.4's cases, so
``make check-cases`` does not run them under ``RELEASE=1.0`` to ``1.3``.

LLR saturation ECO (release 1.1)
--------------------------------

Release 1.1 saturates both LLRs of every symbol to -31 to +31. It is made
as an ECO on release 1.0's routed lane, which is built unchanged by ``make``
from the committed RTL and scripts. ``make eco-sources`` copies the RTL, the
reference model and the testbench to ``build/eco/`` and applies the patches
in ``eco/``. The lane of release 1.1 is ``build/lane_eco/``, written by the
stage ``flow/lane/eco_llr.tcl`` from ``build/lane/final.odb``. The top's
layout is not touched, and the slice's GDS of release 1.1
(``build/slice_eco/final.gds``) is release 1.0's top with the ECO'd lane
merged in.

The change in gates
~~~~~~~~~~~~~~~~~~~

Synthesis folds the hold and the reset of each LLR output register
(``u_llr.llr_o``, six bits per LLR, two LLRs per engine) into the logic in
front of its data input, so the data inputs ``D5`` to ``D0`` of one LLR
carry the next value, in true polarity. Release 1.1 differs from release
1.0 only where release 1.0 writes ``100000`` (-32), which it does for a
difference of exactly -32 and for every difference below. Setting bit 0 in
that case gives ``100001`` (-31). The stage therefore gives bit 0 the data

``D0' = D0 | (D5 & ~D4 & ~D3 & ~D2 & ~D1 & valid)``

where ``valid`` is the engine's LLR enable register
(``u_llr.minimum_valid_q``). Its scan flop drives only ``QN``, which is
``~valid``. The enable term keeps a held value as it is, so the new
function equals the patched RTL's next state for every register state, not
only the reachable ones, and the equivalence holds register by register.
Three cells build it without the weak ``xp`` cells that the flow bars:

.. list-table::
   :header-rows: 1

   * - cell
     - inputs
     - output
   * - ``NOR3x1_ASAP7_75t_R``
     - ``QN`` of the enable, ``D1``, ``D2``
     - low while the engine writes and bits 1 and 2 are 0
   * - ``NOR2x1_ASAP7_75t_R``
     - ``D3``, ``D4``
     - bits 3 and 4 are 0
   * - ``AO31x2_ASAP7_75t_R``
     - ``D5`` and both outputs above, or ``D0``
     - the new data input of bit 0

The stage finds the registers by name (``*.u_llr.llr_o[*]`` and
``*.u_llr.minimum_valid_q*`` under each engine), stops unless it finds four
engines of twelve bits, and stops if an enable register drives ``Q`` in
place of ``QN``.

Derived cost
~~~~~~~~~~~~

This is what the change should cost, derived before the ECO's sign-off run
from release 1.0's routed lane (run r08).

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - cells added
     - 3 cells x 2 LLRs x 4 engines
     - 24
   * - cells removed, resized or moved
     - no release 1.0 cell changes; the new cells go into sites that only
       fill held
     - 0
   * - nets routed again
     - per LLR the six data nets (bit 0's old net now ends at the AO31,
       bits 1 to 5 gain a load) and three new nets, 9 x 2 LLRs, and the
       enable net of each engine, x 4 engines
     - 76
   * - setup slack of the LLR registers
     - bits 0 and 6 had 120 to 233 ps at SS; a NOR and the AO31 add about
       50 to 60 ps there, and a few microns of wire 10 to 20 ps more. The
       other bits gain one gate input each, 5 to 15 ps.
     - 30 to 60 ps at worst, positive
   * - lane setup and hold
     - the lane's worst paths (sample inputs and window buffers) do not
       pass through the change
     - unchanged
   * - power and IR drop
     - 24 small cells against about 38,000, toggling with the LLRs
     - well under 0.1% more

Fill is taken out only within 3 um and one row of each field's bit-0
register, the other cells are locked while the new ones are legalized, and
the stage stops if any placed cell moves. The touched nets lose their wires
and are routed again within an incremental global route, with the bands
kept as in the route stage. The stage then fills the gaps again, extracts,
and repairs only if setup or hold went negative. It writes the slack of
every LLR register before and after to ``reports/eco_llr_slack.tsv``.

The lane's pins, outline, grid and clock tree stay, so its abstract keeps
its pins, and the LLR output pins are driven by the lane's own output
registers one stage behind the changed ones, whose clock-to-output arcs the
change does not reach. The port budgets and constraints are release 1.0's.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds groups of spare cells to every level, so that a
functional fix found later can be made in the metal layers alone. The
stage ``flow/common/spares.tcl`` (``make spares``) starts from the routed
database that release 1.1 signs off: the ECO'd lane in ``build/lane_eco/``,
and adapt and the top of release 1.0, which release 1.1 keeps. It writes
``build/lane_spare/``, ``build/adapt_spare/`` and ``build/slice_spare/``.
The RTL, ports, constraints, budgets, clock trees and every placed cell of
release 1.1 stay as they are. The lane gets its spares once, so all four
instances carry them. The plan of the spares is in ``flow/spares/``:
``mix.tsv`` gives one group and ``levels.tsv`` the groups of each level.

Mix of one group
~~~~~~~~~~~~~~~~

The mix follows the fixes that this design is likely to need. Release
1.1's saturation took three gates per LLR field (a NOR3, a NOR2 and an
AO31). A changed compare, such as a threshold or a count limit, takes an
XOR or XNOR per bit and a small NAND or NOR tree. An added register stage
takes flip-flops and a 2:1 selection in front of them, which is an AO22
with an inverter on the select, since the library has no mux cell. Every
cell is RVT at the drive of a short net, and the weak ``xp`` cells that
the flow bars are left out.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
     - use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 3
     - low
     - polarity, a select's complement
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - low
     - a longer detour, a hold delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - high, low
     - gating terms
   * - ``nand3``, ``nor3``
     - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - high, low
     - a saturation or compare term
   * - ``aoi21``, ``aoi22``
     - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - high
     - AND-OR terms, an AO31 with an inverter
   * - ``oai21``, ``oai22``
     - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - low
     - OR-AND terms
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - low
     - a compare bit
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - low
     - a 2:1 selection
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - low
     - a register stage, of the scan flop that every functional register
       uses
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -
     - the group's own constants

A group holds 24 cells on 11.8 um of row (3.2 um2). Every input of a gate
is tied to its group's tie cell of the column above, and every output is
left open. A spare flip-flop has ``D``, ``SI``, ``SE`` and ``CLK`` on the
group's ``TIELO``, so it never toggles, is on no clock net and on no scan
chain. A fix takes a tie cell's net off the pins it uses, and the tie
cells themselves can give a fix its constants.

Distance and pitch
~~~~~~~~~~~~~~~~~~

A metal fix leads a signal from a register, or the logic next to it, to a
spare and back, a detour of about twice the distance ``L`` from the
register to the group. The detour may take a tenth of the core period,
95.2 ps at the slow corner, because most register paths have that much
left: the spare stage counts the register data pins with at least 95.2 ps
of setup slack at SS on release 1.1's layouts, and these are most of each
level's pins (the counts are in run r15). A fix on a path with less slack
has to be made in the logic that the path already has.

With the register and the spare gate each driving one half of the detour,
its delay at the slow corner is about

``t = (R_reg + R_gate) c L + r c L^2``

with ``R_reg`` = 6.61 kohm (the rising output of ``SDFHx1``, from the slope
of its delay table between 5.8 and 11.5 fF at SS), ``R_gate`` = 6.40 kohm
(the rising output of ``NAND2x1``), and ``c`` = 0.176 fF/um and ``r`` =
34.3 ohm/um, the means of M2, M3 and M4 in the kit's RC table, which a fix
uses first. The detour reaches 95.2 ps at ``L`` = 37.8 um, and the plan
takes 37 um as the distance from every register to its nearest group.

Groups stand on a grid of columns and rows over each region of a level,
one at the centre of each cell of the grid, so the farthest point of a
region of width ``W`` and height ``H`` lies ``W/2c + H/2r`` from its group.
The least grid within 37 um is taken. At the top the groups stay in the
top's own rows: the register column west of adapt, and the strips under
and over the lanes, which hold the sample registers, the dispatcher and
the LLR merge registers. None goes into the channels between the
partitions.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - W x H (um)
     - grid
     - farthest (um)
     - next smaller grid
   * - lane
     - core
     - 81.4 x 148.0
     - 3 x 4
     - 32.1
     - 3 x 3: 38.2
   * - adapt
     - core
     - 49.5 x 148.0
     - 2 x 4
     - 30.9
     - 2 x 3: 37.0
   * - top
     - register column
     - 20.5 x 174.4
     - 1 x 4
     - 32.1
     - 1 x 3: 39.3
   * - top
     - south strip
     - 357.4 x 11.9
     - 6 x 1
     - 35.7
     - 5 x 1: 41.7
   * - top
     - north strip
     - 357.4 x 12.4
     - 6 x 1
     - 36.0
     - 5 x 1: 42.0

Count
~~~~~

The count is about 1% of each level's cells, as the final stage of
release 1.1 counts them without fill, taps and macros, in whole groups of
24, or the grid's count where that is larger. Groups beyond the grid go where a fix is
most likely: one at the LLR output registers of each engine in the lane,
one at the statistic input registers in adapt, and one each at the
dispatcher and at the register file at the top. Each of these stands at
the centroid of its registers. The top's registers lie along two 357 um
strips and a 174 um column, so its grid alone takes 16 groups, 6.6% of its
cells. In the whole slice the spares are 1.2% of the cells.

.. list-table::
   :header-rows: 1

   * - level
     - cells of release 1.1 (final stage)
     - 1% in groups
     - grid groups
     - hot-spot groups
     - groups
     - spare cells
     - share
   * - lane
     - 38,197
     - 16
     - 12
     - 4
     - 16
     - 384
     - 1.0%
   * - adapt
     - 18,236
     - 8
     - 8
     - 1
     - 9
     - 216
     - 1.2%
   * - top
     - 5,861
     - 3
     - 16
     - 2
     - 18
     - 432
     - 7.4%
   * - slice
     - 176,885
     -
     -
     -
     -
     - 2,184
     - 1.2%

The README counts the spares apart from the function's cells.

The spare stage
~~~~~~~~~~~~~~~

The stage loads the level's routed database and extracted parasitics at
the slow and fast corners and finds the free sites by query: the rows,
which the floorplan cut around the macros and their halos, less every
placed cell but fill (taps and endcaps included), and less every site under
another net's M2 wire or via. A spare on such a site would force the router
to move that wire to reach the spare's pins, and the stage routes the tie
nets alone. Each cell of a group, widest first, goes on the free site
nearest the group's target inside the group's region, and the search
widens from 4 um to 64 um until it finds one. The stage takes out only
the fill under the new cells, names each spare ``spare_gNN_KIND_K`` (for
example ``spare_g07_nand2_1``) and its tie nets ``spare_gNN_tie_lo`` and
``spare_gNN_tie_hi``, places the spares ``FIRM``, and stops if any cell of
the start moved. It routes the tie nets in an incremental global and
detailed route with the bands kept as in the route stage, fills the gaps
again, joins the supply pins, and marks the spares and their tie nets
dont-touch, so that no later repair sizes, moves or buffers them. It then
extracts the level again and stops if setup or hold went negative, since
it repairs nothing. ``reports/spare_groups.tsv`` gives each group's target
and centre, and ``reports/spare_timing.tsv`` the slack and leakage before
and after.

Derived figures
~~~~~~~~~~~~~~~

These are the figures of sign-off's frozen check and goals, derived from
the plan before the stage's sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - lane
     - adapt
     - top
   * - cells added
     - 24 cells, ties included, a group
     - 384
     - 216
     - 432
   * - cells removed, resized or moved
     - the spares take sites that only fill held
     - 0
     - 0
     - 0
   * - nets routed again
     - two tie nets a group; no other net has M2 over a spare
     - 32
     - 18
     - 36
   * - setup, hold and IR drop
     - the spares load no net of the function and draw no switching
       current
     - unchanged within extraction noise
     -
     -
   * - leakage added
     - 24 cells a group, from the spare stage's report
     - about 0.6 uW at SS
     - about 0.3 uW at SS
     - about 0.6 uW at SS

Sign-off's frozen check keeps ports, pins, pin order, outline, clock tree
and placement. Its clock-tree item counts every added flip-flop as a new
sink, so the spare flip-flops are left out of it by name
(``spare_g*_dff_*``, with the reason in each configuration). ``make
check-spares`` checks from each level's final layout that their clock pins
are tied low and on no clock net. The project's scan checks
(``scripts/scan_chains.tcl``, ``scripts/check_floorplan.tcl``) leave the
spare flip-flops out of the count of scan flops that must be on a chain,
for the same reason. Flat timing now fails on any register clock pin that
no clock reaches, and it leaves out the spare flip-flops by name
(``spare_gNN_dff_K/CLK``), which the timer lists as unclocked, 273 pins in
the slice. The case ``flat_unclocked_register`` ties one lane register's
clock pin low and sees the check fail. The equivalence checks need no
exclusion, since the spares drive nothing.

The spare check
~~~~~~~~~~~~~~~

``make check-spares`` (``scripts/check_spares``) reads each level's final
DEF and checks the count and mix of every group against the plan, every
spare input on a tie cell of its own group, every output open, no spare in
a scan chain or on a clock net, none in a macro's halo or, at the top, in a
channel, and every register of the level within 37 um of a group's centre.
The cases ``spare_in_scan_chain`` and ``spare_group_in_channel`` show it
failing. ``make handoff`` adds each level's spare map (instance, cell,
group, x, y), written by ``scripts/spare_map.py`` from the final layout.

Lockstep lane ECO (release 1.3)
--------------------------------

Release 1.3 adds ``STATUS[6:4]`` (``LOCKSTEP_LANE``, specification,
section Release 1.3: lockstep lane) as a metal-only change of release
1.2's routed top. The stage ``flow/slice/eco_lockstep.tcl`` (``make
metal-eco``) starts from ``build/slice_spare/``, connects spare cells of
the top to the function as the plan ``flow/slice/lockstep_eco.tsv`` lists
them, routes only the nets that it touches, and writes
``build/slice_metal/``. No cell is added, removed, resized or moved, fill
included, so the base layers stay as release 1.2 has them. The lanes and
adapt are release 1.2's.

Logic
~~~~~

The merge compares each of lanes 1 to 3 with lane 0 in ``mismatch_q[l]``,
and ``lockstep_error_q`` is their OR one cycle later, which sets
``LOCKSTEP_ERR`` one cycle after that. Each lane's bit therefore takes two
registers: ``lane_error_q[l]``, a copy of ``mismatch_q[l]`` beside
``lockstep_error_q``, and the bit itself beside ``lockstep_q``:

* ``error[l] <= !reset & mismatch[l]``
* ``lane[l] <= !reset & (error[l] | lane[l] & !clear)``
* ``rdata[3 + l] <= rdata_old[3 + l] | status_read & lane[l]``

where ``clear`` is the write of 1 to ``STATUS[0]`` and ``status_read`` a
local read of ``STATUS``. The flip-flop ``SDFHx1`` has only ``QN``, so the
gates take the complements that the registers give:

* ``error[l]``: ``NOR2(reset, QN(mismatch_q[l]))``, whose ``QN`` is
  ``!error[l]``
* ``lane[l]``: ``AOI21(!error[l], NAND2(lane[l], !clear), reset)``, with
  ``lane[l]`` from an inverter on its own ``QN``
* ``!clear``: ``NAND3(local_write, is_status, wdata0)``
* ``status_read``: an ``AO22`` with one pair tied low, an AND of
  ``local_access`` and ``is_status``
* ``rdata``: an ``AO22`` whose second input of the first pair is the
  group's tie-high net

Each read-data register's old input feeds the ``AO22``, and the register
takes the ``AO22``'s output. A core read of ``STATUS`` already gives 0 in
bits 6:4 of the old input, so the OR changes nothing else.

Nets of the start
~~~~~~~~~~~~~~~~~

The stage finds every net that it taps by function, from registers named
as in the RTL, and stops where the structure differs from the one below.

.. list-table::
   :header-rows: 1

   * - net
     - found at
     - in release 1.2
   * - ``QN(mismatch_q[l])``
     - ``u_llr_merge.mismatch_q[l]``
     - ``_0619_``, ``_0620_``, ``_0621_``
   * - ``reset``
     - the buffer tree from ``QN(u_reset.retime_n_q)``, the net whose
       driver is nearest the spare
     - ``net402`` at the merge, ``net3672`` at the registers
   * - ``local_write``, ``is_status``, ``wdata0``
     - the inputs of the ``AO32`` in the data cone of
       ``u_reg.lockstep_q``, told apart by the registers behind them
     - ``_1801_``, ``_1647_``, ``net3090``
   * - ``local_access``
     - the other input of the ``AND2`` that forms ``local_write`` from
       ``u_ahb.write_q``
     - ``_1638_``
   * - ``rdata_old[4]`` to ``[6]``
     - the data pins of ``u_reg.rdata_q[4]`` to ``[6]``
     - ``_1686_``, ``_1693_``, ``_1699_``

Spares
~~~~~~

The lane errors are formed at group 13, 20 um from ``mismatch_q`` in the
north strip, and the bits at groups 18 and 1, 10 to 20 um from
``lockstep_q`` and the read-data registers in the register column. The
two ends are 360 um apart, so each lane's error crosses the north strip
and runs down the register column through one repeater in each group on
the way: groups 13, 12, 11, 4, 3 and 2. A group has two buffers, so lanes
1 and 2 take buffers and lane 3 an inverter in each of the six groups,
which leaves its polarity as it was.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - count
   * - lane errors
     - ``g13``: ``nor2_1``, ``nor2_2``, ``nor3_1`` (``C`` stays tied low),
       ``dff_1`` to ``dff_3``
     - 6
   * - repeaters
     - ``buf_1``, ``buf_2`` and ``inv_1`` of ``g13``, ``g12``, ``g11``,
       ``g04``, ``g03`` and ``g02``
     - 18
   * - clear and read select
     - ``g18_nand3_1``, ``g01_ao22_2``
     - 2
   * - lane bits
     - ``g18``: ``dff_1`` to ``dff_3``, ``inv_1`` to ``inv_3``,
       ``nand2_1``, ``nand2_2``, ``aoi21_1``, ``aoi22_1`` (``B2`` stays
       tied high); ``g01``: ``nand2_1``, ``aoi21_1``
     - 12
   * - read data
     - ``g18_ao22_1``, ``g18_ao22_2``, ``g01_ao22_1``
     - 3
   * - total
     - 8 of the top's 18 groups
     - 41

Each used flip-flop takes the core clock from the leaf net of the register
nearest its group (``clknet_leaf_28_clk_core`` at group 13,
``clknet_leaf_21_clk_core`` at group 18), and goes into the scan chain
behind the nearest chain flop on that leaf net, the group's three flops one
after another: behind ``u_llr_merge.strobe_q[15]`` and
``u_reg.drops_q[4]``. Its ``SE`` takes that flop's scan enable. The two
chains grow by three flops each. Every other pin of the 432 spares stays
on its tie net, and the 391 unused spares stay tied, off the chains and
off the clock.

Nets broken and added
~~~~~~~~~~~~~~~~~~~~~

The ECO adds 41 nets: 13 a lane (the error's input, seven error nets
through the repeaters, the bit's output and its complement, the keep term,
the bit's input and the read-data input) and two shared (``!clear`` and
``status_read``). It breaks three: each read-data register's input net
loses the register and gains the ``AO22``. It adds pins to 25 more: the
three mismatch nets, two reset nets, the four STATUS terms, two clock leaf
nets, two scan enable nets, the two chain nets at which the groups enter,
and ten tie nets (the tie-low nets of the eight groups, and the tie-high
nets of groups 18 and 1). Only these 69 nets should be routed again.

Timing
~~~~~~

Each new path is estimated with the spare plan's wire
model and the slow corner's rising delay of each cell at 20 ps of input
slew (``R`` from the slope of its delay table, ``t0`` its delay at no
load: ``BUFx2`` 3.24 kohm and 25 ps, ``INVx1`` 6.38 kohm and 11 ps). A
hop of length ``L`` takes ``t0 + R (c L + 0.6 fF) + r c L^2 / 2``. The
hops along the north strip and down the column are 60, 60, 115, 44, 44
and 30 um, which gives 440 ps through the buffers and 558 ps through the
inverters. With 83 ps from the clock to ``QN`` and 25 ps in the ``AOI21``,
the core period less 30 ps of uncertainty and 32 ps of setup leaves the
slack in the table. The other paths are set by the paths that the tapped
nets carry already.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS, estimate
     - hold at FF, estimate
   * - ``mismatch_q`` to ``error[l]``
     - about 370 ps, the reset's path into ``lockstep_error_q``
     - about 30 ps, clock to ``QN`` and one gate
   * - ``error[l]`` to ``lane[l]``, lanes 1 and 2
     - 337 ps
     - over 100 ps
   * - ``error[l]`` to ``lane[l]``, lane 3
     - 218 ps
     - over 100 ps
   * - clear to ``lane[l]``
     - about 300 ps, the clear's path into ``lockstep_q`` with two more
       gates
     - over 50 ps
   * - ``lane[l]`` to ``rdata``
     - about 220 ps, the read data's worst path (276 ps) less an ``AO22``
     - about 60 ps
   * - scan shift into and out of the group
     - not binding at 200 MHz
     - about 20 ps

Derived figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - top
   * - cells added, removed, resized or moved
     - the ECO connects spares in place
     - 0
   * - nets routed again
     - 41 new nets and 28 nets of the start
     - 69
   * - spares used
     - the table above
     - 41 of 432
   * - clock tree
     - six new sinks, the used flip-flops
     - six

The configuration ``signoff/slice_metal.toml`` keeps ports, pins, pin
order, outline, base layers and clock tree against release 1.2's top, and
leaves the six used flip-flops out of the clock tree's item by name, since
they are its only new sinks. ``make check-spares`` checks the ECO'd top
against the plan with ``--used``: the spares in use are exactly the plan's,
each planned pin is on a net that is not a tie net (or on the group's tie
net where the plan says so), and every other spare pin is still tied. The
case ``spare_used_off_plan`` leaves one spare out of a copy of the plan and
sees the check fail. The scan checks count a spare flip-flop whose clock
pin is on a tie net as unused and leave it out, and count the used ones as
the scan flops that they are.

Still open
----------

This is what stays open at release 1.3, read against its sign-off run
(r18). The flow repairs setup and hold at SS and FF in the functional mode
only: the typical corner and the shift mode are first timed by sign-off,
which passes both at every level. The top's hold path from ``rst_core_ni``
into the first stage of the reset synchronizer in ``shift``, a miss of 43
ps in run r02, is not a miss of the flow: the shift constraints drop that
hold check with a written reason, since the first stage samples the pin
asynchronously and scan mode bypasses it, and the pin's path through the
bypass keeps its check. The top's clock tree is built by the tree builder
alone and balances the partitions' registers through the insertion delays
of their routed views. Top synthesis takes the partitions as black boxes
without timing. Static IR drop, DRC and LVS are left to sign-off.

Release 1.3's lockstep logic is set only by the project's lockstep runs
(``make bench-lockstep``), which force the lanes' output ports from a file
bound into the testbench. Sign-off's bench may not reach inside the slice,
and no port makes the lanes differ, so sign-off's coverage and mutants do
not reach the two set branches in ``mlsd_reg``. The ECO repairs nothing,
so a later ECO on this top that misses timing has to take more spares, as
the plan says, and lane 3's error path, at 125.5 ps of setup slack at SS,
has the least room of the new paths.

Speed grade 1.10 GHz (release 1.4)
----------------------------------

Release 1.4 is a second speed grade of release 1.3: the same function, at a
core period of 909 ps (specification, section Speed grade 1.10 GHz). Every
level is laid out again from synthesis of release 1.3's patched RTL, in
release 1.3's outlines, pins, pin order and macro places, and gets release
1.2's spare plan from the grade's own spare stage. ``make grade``
(``mk/grade.mk``) runs the flow of each level in ``build/<level>_g110/``
and the spare stage in ``build/<level>_g110_spare/``, whose final layout,
views and GDS are the release's. The flow scripts are the release 1.0
flow's, and ``GRADE=g110`` selects the period in the constraints
(``constraints/grades.tcl``). Every figure below is from the development
build of run r19.

Synthesis trial
~~~~~~~~~~~~~~~

The floorplan check allows 63.0% of starting utilization in the frozen
outline, so each level was first synthesized at 909 ps and its netlist
taken through the scan stage.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized at
     - cells
     - area after the scan swap (um2)
     - starting utilization
   * - lane
     - 952 ps (release 1.3's setting)
     - 32,129
     - 5,309
     - 62.7%
   * - lane
     - 909 ps
     - 33,806
     - 5,416
     - 64.0%
   * - adapt
     - 952 ps
     - 16,583
     - 2,552
     - 62.5%
   * - adapt
     - 909 ps
     - 16,525
     - 2,557
     - 62.7%

The lane's netlist at 909 ps does not fit, so the lane is synthesized at
952 ps with release 1.3's settings and gains its time after placement.
Adapt and the top fit at 909 ps and are synthesized at the grade's period.
The top's starting utilization is 2.1% at both periods, since its rows are
mostly channel.

Path classes at placement
~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-paths`` (``scripts/path_classes.tcl``) reports the worst setup
path of each class on the placed database at SS, with scan flops, clock
gates, the OCV and SRAM derates and the uncertainty in, before the clock
tree. The 952 ps column is release 1.0's placement, from which release
1.3's layouts descend.

.. list-table:: Worst setup slack of each class at placement (ps)
   :header-rows: 1

   * - level
     - class
     - 952 ps
     - 909 ps
   * - lane
     - forward add-compare-select (``alpha_q``)
     - 39.8
     - 15.8
   * - lane
     - backward add-compare-select (``beta_q``)
     - 43.9
     - 14.3
   * - lane
     - branch-metric fan-out (``branch_q``)
     - 29.1
     - 17.0
   * - lane
     - SRAM read data
     - 552.0
     - 508.8
   * - lane
     - LLR adders (``u_llr``)
     - 116.9
     - 127.3
   * - lane
     - exchange inputs, outputs
     - 143.9, 75.5
     - 129.8, 55.3
   * - lane
     - table bus in, statistics out
     - 110.1, 40.7
     - 95.2, 63.0
   * - adapt
     - divider step
     - 27.1
     - 46.7
   * - adapt
     - statistics in, table bus out
     - 107.1, 64.0
     - 98.5, 74.9
   * - adapt
     - SRAM read-modify-write
     - 45.9
     - 80.6
   * - slice
     - window sync into the dispatcher's count
     - 100.5
     - 63.8
   * - slice
     - into the lanes' pins, into adapt's (``st_`` in the bands)
     - 32.4, 307.5
     - 10.4, 259.6
   * - slice
     - from the partitions' pins
     - 1.5
     - 86.5
   * - slice
     - fabric to core, core to fabric (one period)
     - 224.6, 653.0
     - 299.1, 615.9

Release 1.0's lane lost 14 ps between placement (29.1 ps) and sign-off
(14.9 ps), to the clock tree and the routed metal. Taken the same way, the
grade's recursions at 14.3 and 15.8 ps would end near 0 ps, so they must
gain about 10 ps after placement to leave sign-off a margin, and every
other class has at least 40 ps more than that. Adapt's divider, synthesized
at the grade's period, gained 20 ps, and the top's classes keep at least
10 ps at placement and 60 ps after its repair.

The means are those of the flow, in this order:

* Sizing and threshold swaps on the failing cones only, by the repairs at
  global route (10 ps of setup margin) and after detailed routing (5 ps).
  The recursions' cones are the four-way compare of ``alpha_q`` and
  ``beta_q`` and the branch metrics that feed them. The flow stops on an
  SLVT share over 32%. The estimate is about 10% in the lane, against 8.0%
  in release 1.3.
* Placement of each engine's recursion beside its SRAM pins, which the
  lane's floorplan already gives each engine's quadrant.
* Repeaters on the band buses, which the top's repair places. The
  ``st_`` bus into adapt keeps 260 ps at placement.
* No useful skew, since no class needs it and the hold budgets of the
  exchange and table bus (15 ps) leave little room.

If the recursions still missed after routing, the next means would be a
threshold swap of the ``alpha_q`` and ``beta_q`` cones by script before
routing, within the cap.
