Integration notes
=================

The slice (``mlsd_slice``) is a hardened block of 438.75 x 175.5 um that
decodes every sixteenth 80-symbol window of four PAM4 lanes. It takes beats of samples from the equalizer on its
south edge, gives LLRs to the FEC deinterleaver on its north edge, and is set
up over AHB-Lite on its west edge. It contains four lane partitions and one
adaptation partition, which are part of its GDS and need no placement of
their own. It has one supply (``VDD`` and ``VSS``), fed from a bump array
over the die, and two asynchronous clocks, ``clk_core`` at 1.05 GHz and
``clk_fabric`` at 400 MHz. Every crossing between the clocks is inside the
slice. The ports and registers are specified in the interface document.

This is release 1.4.2, release 1.4.1 with its top's cuts kept clear of
the partitions' own at their pins (next section). Release 1.4.1 is release
1.4 with the register crossing mended, and release 1.3.1 is the same change
on release 1.3 (section Changes in releases 1.3.1 and 1.4.1). Release 1.4
is the 1.10 GHz speed grade of release 1.3: the same function, ports, pins
and outline, with ``clk_core`` at 909 ps, laid out again inside release
1.3's footprint (section Changes in release 1.4). Release 1.3 is
release 1.2 (commit b919c5a) with one change
of function, ``STATUS.LOCKSTEP_LANE``, made with spare cells of the top in
the metal layers alone (section Changes in release 1.3). Release 1.2 is release 1.1 (commit
c57a08f) with groups of spare cells in every level, placed on release 1.1's
routed layouts, so that a later functional fix can be made in the metal
layers alone (section Changes in release 1.2). Release 1.1 is release 1.0 (commit 5f9351d) with one change at
the ports, the LLR range, made as an ECO on release 1.0's lane (section
Changes in release 1.1). The next section gives release 1.4's figures from
its runs r19 and r20. Every figure after it comes from release 1.3's
sign-off run r18, and ``make handoff`` in the build of r18 wrote its views.
The figures of release 1.2 in its own section come from its run r16.

Changes in release 1.4.2
------------------------

Release 1.4.2 takes the place of release 1.4.1 unchanged in the chip's
floorplan. Only the top's wiring near some partition pins changed.
Releases 1.4 and 1.4.1 break the kit's rule V4.S.1-2-3 once, at lane 0's
pin ``tbl_valid_i``, where a V4 of the top lies 24 nm from the lane's own
(33 nm are needed).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4.2 against 1.4.1
     - shown by
   * - cut spacing
     - no cut pair under the rule over the whole GDS of every level
     - ``make check-gaps``
   * - abstracts (``<level>/<module>.lef``)
     - each also holds, as obstructions on the cut layers, the level's own
       cuts within 0.1 um of each signal pin, so that a router that lands
       on a pin keeps its cuts clear of them. Pins, sizes and metal
       obstructions are as before
     - ``scripts/cut_obstructions.py``
   * - the top's netlist, timing views, SPEF, GDS, hand-off constraints
       and spare map
     - new, from the top laid out again against those abstracts. Cells,
       placement, clock tree and netlist are those of release 1.4.1, and
       the wiring of 8 nets to lane 0's west pins changed (run r23)
     - ``make handoff``
   * - ports, pins, pin order, outline, partitions, function
     - unchanged
     - sign-off's frozen checks of ``slice_crossing_g110``

Changes in releases 1.3.1 and 1.4.1
-----------------------------------

Releases 1.3.1 and 1.4.1 take the place of releases 1.3 and 1.4 in the
chip's floorplan unchanged. Only the top is laid out again, from synthesis
of the mended RTL, in the outline, pins and pin order of the top that it
replaces. The partitions, their views and GDS, the bump map and the supply
are those of releases 1.3 and 1.4.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.3.1 and 1.4.1 against 1.3 and 1.4
     - shown by
   * - a fabric reset alone
     - no access that completed before it is performed again, and top
       registers answer at once after it, also while an adapt register
       access that it cut waits on an update. Releases 1.0 to 1.4 can
       perform the last access again, and can hold every top register
       access behind such an adapt access until the update lands
     - ``make bench-crossing``, the testbench's ``test=fabric_reset``
   * - ports, pins, pin order, outline of the top
     - unchanged
     - sign-off's frozen checks of ``slice_crossing`` and
       ``slice_crossing_g110``
   * - the top's netlist, timing views, SPEF, GDS, hand-off constraints
       and spare map
     - new, from the mended top's final layout; the slice's GDS holds the
       partitions of releases 1.3 and 1.4 unchanged
     - ``make handoff``
   * - scan chains
     - the same 40 chains and ports. The fabric chain through
       ``scan_in_i[39]`` holds 85 flip-flops, one more than before, and
       now inverts, as chain 38 does. Chains 36 and 37 deliver their data
       true
     - the scan shift check
   * - timing
     - every budget and bound of the grade as before. Run r21 gives the
       figures of both tops
     - sign-off, flat timing and the port budget report

Changes in release 1.4
----------------------

Release 1.4 takes the place of release 1.3 in the chip's floorplan
unchanged: the outline, every pin with its layer, place and order, the bump
map, the supply and the SRAM places at every level are release 1.3's, and
the function and the register map are the same. What differs for
integration is the clock and the timing views.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 against release 1.3
     - shown by
   * - ``clk_core``
     - 909 ps (1.10 GHz) in place of 952 ps. The fabric clock, the scan
       clock and the slice's port delays in ps are the same
     - the constraints, ``GRADE=g110``
   * - ports, pins, pin order, outline of every level
     - unchanged
     - sign-off's frozen checks of ``lane_g110``, ``adapt_g110`` and
       ``slice_g110``
   * - timing views, netlists, SPEF, GDS of every level
     - new: every level is placed and routed again, and its views are
       written from the grade's final layouts
     - ``make handoff``
   * - hand-off constraints and budget set
     - the grade's: the partitions' outside budgets are 682 ps and the
       top's bounds on the clock crossings, ``rst_core_ni`` and the core
       scan ports follow the period; hold shares are unchanged
     - ``budgets/`` in the hand-off, and the port budget report
   * - scan chains
     - the same 40 chains and ports. The top's chains through
       ``scan_in_i[36]`` to ``[38]`` hold 194, 194 and 193 flip-flops, and
       chain 38 inverts, as in releases 1.0 to 1.2. The lanes' chains hold
       878 to 880 and adapt's 762 to 764, as before
     - the scan shift check
   * - spare maps
     - new sites for every group, by the same plan; no spare is used
     - ``<level>/*_spares.tsv`` in the hand-off

Software sees no difference. A window takes as many core cycles as
before, so at 909 ps the decode rate of 3.2 symbols per cycle carries
3.52 Gsym/s per lane.

Changes in release 1.3
----------------------

Nothing changes at the ports, the pins, the outline, the bump map, the
constraints, the port budgets or the lanes and adapt. ``STATUS`` gains the
read-only field ``LOCKSTEP_LANE`` in bits 6:4 (interface document, section
LLR output): bit ``3 + l`` tells that lane ``l`` differed from lane 0, and
it is set and cleared with ``LOCKSTEP_ERR``. Software that reads
``STATUS`` and tests bit 0 alone sees no difference, and software that
compared the whole word with a fixed value must now mask bits 6:4.

The field is made in the top's metal alone, with 41 of the top's 432 spare
cells (implementation notes, section Lockstep lane ECO). Every cell stays
where release 1.2 placed it, and the base layers are release 1.2's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 against release 1.2
     - shown by
   * - ports, pins, pin order, outline, base layers, clock tree of the top
     - unchanged; no cell added, removed, resized or moved, 69 nets routed
       again, six spare flip-flops new sinks of the core clock
     - sign-off's frozen check of ``slice_metal``
   * - layers that change
     - only the top's routing: M2 to M7 and the vias V1 to V6, listed with
       their shape counts in ``slice/mlsd_slice_changed_layers.tsv``. The
       lanes and adapt are the same on every layer, and the top's layers up
       to M1 are the same masks: the M1 pads of the new V1 vias lie inside
       M1 that was there
     - ``make check-gds-layers``
   * - spare map
     - ``slice/mlsd_slice_spares.tsv`` gains the column ``used_by_eco``,
       which gives each used spare's pins and nets; 391 spares of the top
       and every spare of the lanes and adapt stay free
     - ``make handoff``
   * - scan chains
     - the chains through ``scan_in_i[36]`` and ``[38]`` each take three
       more flip-flops (the used spares), and are 195 and 194 long in
       place of 192 and 191. Each spare flip-flop gives ``QN``, so both
       chains change their polarity: 36 now inverts, and 38 no longer does
     - the scan shift check
   * - timing views, netlist, SPEF of the top
     - written again from the ECO'd top
     - ``make handoff``


Nothing changes at the ports. The outline, pins, bump map, constraints,
port budgets, clock trees and every placed cell of release 1.1 stay as they
are, and the function is the same. Each level gains whole groups of 24
spare cells on sites that only fill held before (implementation notes,
section Spare cells): 16 groups in the lane, and so in each of its four
instances, 9 in adapt and 18 in the top's own rows, 2,184 cells in the
slice. Every spare input is tied to a tie cell of its own group, every
output is open, and no spare is on a scan chain or a clock net.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 against release 1.1
     - shown by
   * - ports, pins, pin order, outline, clock tree, placement of every
       level
     - unchanged; 384, 216 and 432 cells added in the lane, adapt and the
       top, none removed, resized or moved, and only the 32, 18 and 36 tie
       nets routed
     - sign-off's frozen check of each spare level
   * - spare map
     - new: ``<level>/<module>_spares.tsv`` gives every spare's instance,
       cell, group and place in um, from the level's final layout
     - ``make handoff``
   * - abstracts and timing views
     - the same pins; obstructions inside the partitions follow the tie
       nets' wires, and none enters an M6 band
     - the views stage's band check, the slice's DRC
   * - setup and hold
     - each level's worst setup and hold within 0.1 ps of release 1.1's;
       flat timing as before, setup +29.4 ps (SS) and hold +9.1 ps (FF)
     - sign-off and flat timing of r16
   * - static drop
     - unchanged at every level
     - sign-off of r16
   * - leakage
     - the spares add about 0.6 uW per lane, 0.3 uW in adapt and 0.7 uW at
       the top at SS, 3.4 uW in the slice; at the typical corner of the
       power table they add 0.05 uW per lane
     - the spare stage's report and sign-off of r16

A fix that uses a spare takes the inputs it needs off the group's tie net
and leaves the rest tied. The spares and their tie nets are marked
dont-touch in each level's database, so that no repair of the flow sizes,
moves or buffers them.

Changes in release 1.1
----------------------

Both LLRs of every symbol now lie in -31 to +31, so that each has a sign
and a 5-bit magnitude. Release 1.0 gave -32 for a difference of -32 or
less, where release 1.1 gives -31, and -32 no longer appears on
``llr_data_o``. The window strobes, the latency of every LLR, the
registers and the adaptation are unchanged.

Nothing else changes for integration:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 against release 1.0
     - shown by
   * - slice outline, pins, bump map, top layout
     - unchanged; the top's DEF is release 1.0's, and its GDS differs only
       inside ``mlsd_lane``
     - ``make check-top-unchanged``: the top's own shapes on every layer
       and all its instances equal
   * - lane pins, pin order, outline, clock tree, placement
     - unchanged; 24 cells added, none removed, resized or moved, 76 nets
       routed again
     - sign-off's frozen check of the lane
   * - lane abstract (``mlsd_lane.lef``)
     - the same pins; some obstructions inside the lane follow the new
       wires, and none enters an M6 band
     - the views stage's band check, the slice's DRC
   * - lane timing views
     - arcs at the LLR pins change by -0.02 to +1.20 ps at SS, -0.03 to
       +0.79 ps at TT and -0.02 to +0.58 ps at FF; every other arc by at
       most 0.92 ps
     - ``make lane-view-changes``
   * - constraints and port budgets
     - the same files; the hand-off constraints are release 1.0's
     - the port budget report of r12
   * - flat timing
     - setup +29.4 ps (SS), hold +9.1 ps (FF), skew spread 10.8 ps
     - flat timing of r12
   * - power and static drop
     - lane +0.05 mW, slice +0.16 mW; every drop within 0.002 points of
       release 1.0's
     - sign-off of r12

Release 1.0's views can still be built from the same checkout with
``make ... RELEASE=1.0`` (see the README).

Outline and pins
----------------

The die is 5:2, with the long edge east-west. From west to east it holds
a register column (AHB-Lite slave, registers, synchronizers), ``u_adapt``
and ``u_lane0`` to ``u_lane3``, all in orientation R0. A strip along the
south edge holds the sample input registers under each lane and the
dispatcher between lanes 1 and 2, and a strip along the north edge holds
the LLR merge registers (see *Implementation*, section Slice outline). The
edges named here are those of the slice in R0.

Signal pins are on M4 on the west edge and on M5 on the south and north
edges. They are 0.024 um wide and reach 0.288 um into the die. Each lane's
32 sample bits lie under that lane and its 48 LLR bits above it. The sample
handshake and the LLR strobes sit at the channel between lanes 1 and 2, and
``clk_core`` in the middle of the south edge. Signals of the slice are
routed up to M7, and M8 and M9 carry its supply mesh over the whole die.

.. include:: slice_pins.rst

Supply
------

The slice has one supply, so ``VDD`` and ``VSS`` carry the same current.
Its supply pins are the M9 straps of its mesh (table above). Sign-off feeds
the slice at a bump array whose bumps lie on the crossings of each net's M8
and M9 straps:

.. list-table:: Bump map
   :header-rows: 1

   * - net
     - bumps
     - bump x (um)
     - bump y (um)
     - feed points
   * - ``VDD``
     - 44
     - 10.54 + 40 k, k = 0 to 10
     - 10.54, 50.54, 90.54, 130.54
     - 352
   * - ``VSS``
     - 44
     - 30.54 + 40 k, k = 0 to 10
     - 30.54, 70.54, 110.54, 150.54
     - 352

Each net has a bump every 40 um in both directions, and the ``VSS`` bumps
sit 20 um from the ``VDD`` bumps in x and in y. A pad is 16 um, and a bump
whose pad would overhang the die is left out (the ``VDD`` row at 170.54 um).
Each bump is fed at 8 points, every 2 um along the M9 strap under it, as an
ideal supply. Place the chip's bumps at these positions, because the drop
figures below hold for this map only (see *Implementation*, section Power
grid).

.. list-table:: Power at the typical corner, on the testbench's workload (estimates)
   :header-rows: 1

   * - level
     - instances
     - power per instance (mW)
     - leakage per instance (mW)
     - SRAMs per instance (mW)
     - in the slice (mW)
   * - lane
     - 4
     - 52.4
     - 1.07
     - 38.1 (8 x 128x64)
     - 209.6
   * - adapt
     - 1
     - 23.1
     - 0.53
     - 21.8 (4 x 256x64)
     - 23.1
   * - top's own cells
     - 1
     - 2.3
     - 0.008
     -
     - 2.3
   * - slice
     -
     -
     -
     -
     - 234.9

Every power figure is an estimate. The workload runs ``clk_core`` at
952 ps and ``clk_fabric`` at 2.5 ns. The slice's power run does not
simulate the partitions' cells itself. It counts each partition with the
power of the partition's own run on the same workload, and every lane with
that of ``u_lane0``. An SRAM counts with the
power of its typical-only Liberty view plus the stated estimate of 1.8 mW
per 128x64 and 2.5 mW per 256x64, which sign-off adds to each instance. The
activity comes from a simulation without cell delays, so glitch power is
left out. The top's own figure is the slice's total less the partitions'.

The static drops of the levels add, so the limit of 3% is split as 2.0% for
the top and 1.0% for each partition (the specification, section Power).
Sign-off takes the bumps as ideal supplies at 0.70 V.

.. list-table:: Static IR drop (share of 0.70 V)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - lane
     - 1.0%
     - 0.79% (5.51 mV)
     - 0.80% (5.59 mV)
   * - adapt
     - 1.0%
     - 0.28% (1.95 mV)
     - 0.28% (1.95 mV)
   * - top
     - 2.0%
     - 1.38% (9.63 mV)
     - 1.68% (11.8 mV)
   * - top and worst partition
     - 3.0%
     - 2.16%
     - 2.48%
   * - left of the 3% as measured
     -
     - 0.84%
     - 0.52%

The split gives the whole 3% to the slice, so by the budget nothing is left
for the drop between the chip's supply and these bumps. As measured, the
slice leaves 0.84% (about 5.9 mV) on ``VDD`` and 0.52% (about 3.6 mV) on
``VSS``. The top's worst points lie over ``u_lane3`` at (395.496, 82.132) um
on ``VDD`` and over ``u_lane1`` at (213.192, 82.516) um on ``VSS``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty (setup, hold)
     - reaches
   * - ``clk_core``
     - south edge, x 219.372 um, M5
     - 952 ps (1.05 GHz)
     - 30 ps, 8 ps
     - every level
   * - ``clk_fabric``
     - west edge, y 4.044 um, M4
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
     - the top only
   * - scan clock
     - both clock pins, in ``shift``
     - 5 ns (200 MHz) at most
     - as the clock it replaces
     - every level

Each clock pin drives one root buffer of its tree (``BUFx12f_ASAP7_75t_L``),
and each tree was built and timed from its pin with a
``BUFx4_ASAP7_75t_R`` driving it. Drive each clock into its pin only,
because the core tree balances the top's registers against the partitions'
registers behind their own routed trees. In ``shift`` the scan clock takes
the same trees, and the flat run gives the same arrivals as in ``func``.

.. list-table:: Clock arrival from the slice's pin at the registers, least, mean and greatest (ps)
   :header-rows: 1

   * - clock and registers
     - SS
     - FF
   * - ``clk_core``, the top's 578 flops
     - 318.4, 325.7, 331.9
     - 186.4, 193.6, 200.2
   * - ``clk_core``, ``u_adapt``'s 3,054 flops
     - 325.7, 330.7, 337.3
     - 196.5, 201.1, 206.1
   * - ``clk_core``, ``u_adapt``'s 4 SRAMs
     - 327.3, 327.9, 328.2
     - 198.4, 199.1, 199.5
   * - ``clk_core``, 7,038 flops in each of ``u_lane0`` to ``u_lane3``
     - 324.4, 332.3 to 336.5, 345.3
     - 197.4, 202.2 to 204.4, 210.8
   * - ``clk_core``, 8 SRAMs in each lane
     - 323.6, 328.2 to 332.3, 338.5
     - 196.9, 201.4 to 203.5, 207.9
   * - ``clk_fabric``, the top's 86 flops
     - 64.9, 66.1, 67.0
     - 36.1, 37.2, 38.0

The figures come from the flat timing of the functional mode
(``timing/<mode>_<corner>/clock_arrivals.tsv`` in the hand-off), and
``shift`` gives the same. A lane row gives the least over the four
instances, the range of their means, and the greatest. The spread of the
levels' means is 10.8 ps at both corners, and the skew over every register
of ``clk_core`` is 26.9 ps at SS and 24.4 ps at FF
(``timing/clock_skew.tsv``). The bound on the spread is derived in
*Implementation*, section Clock skew across the levels.

Port budgets
------------

The budgets that the chip's neighbors must meet are the outside shares of
the paths through the slice's ports. They count from the mean clock arrival
at the slice's registers behind the ports (the rows of the top's own
registers in the table above), setup at SS and hold at FF, with derates of
5%. If the chip's tree clocks a neighbor earlier or later than that, the
difference comes off one side of its budget.

.. list-table::
   :header-rows: 1

   * - neighbor
     - ports
     - edge
     - clock
     - outside budget, max
     - min
     - driver or load assumed
   * - equalizer
     - ``smp_data_i``, ``smp_valid_i``, ``smp_ready_o``
     - south
     - core
     - 380 ps in, 380 ps out
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - window sync source
     - ``win_sync_i``
     - west
     - core
     - 475 ps in
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - FEC deinterleaver
     - ``llr_*``
     - north
     - core
     - 430 ps out
     - 0 ps
     - 10 fF
   * - AHB fabric
     - ``ahb_*``, ``rst_fabric_ni``
     - west
     - fabric
     - 1.25 ns in and out
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - tester, functional mode
     - ``scan_in_i``, ``scan_out_o``
     - west
     - core, fabric for chain 39
     - 238 ps, 625 ps for chain 39
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - tester, ``shift``
     - every port
     - every edge
     - scan clock
     - 2 ns in and out
     - 0 ps
     - as in the functional mode

``rst_core_ni`` is asynchronous and has no budget. Inside the slice it is
bounded to 476 ps from the pin to the reset synchronizer. The budgets are
derived in *Port budgets*, section Slice ports.

Sample and LLR streams
----------------------

Send samples as beats of four consecutive samples per lane, and pulse
``win_sync_i`` with the first beat of a window whenever the alignment is
set or changes. Scale the samples so that the PAM4 levels lie near -96,
-32, 32 and 96.

The LLR stream has no backpressure. Take each engine's windows from its
``llr_valid_o`` bit, with ``llr_first_o`` at symbol 71 and ``llr_last_o``
at symbol 8, and write each LLR by its address. Restart the window
numbering at a window whose ``llr_restart_o`` is set. It is the first after
a reset or after a sync, and any window that was partly received when the
sync came has been dropped.

Adaptation
----------

After reset the lanes use nominal tables with no crosstalk cancellation.
To load other tables, write ``LEVEL`` and ``COEF`` and then ``COMMIT``. To
let the slice track the channel, set ``DECIM``, ``EPOCH`` and then
``CTRL.STAT_EN`` and ``CTRL.ADAPT_EN``. ``EPOCHS`` counts the updates that
have reached the lanes. Input that stops in the middle of a window holds
every table write-out and every access to an adapt register until the
window is completed or dropped by a sync.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
     - what it does alone
   * - ``rst_core_ni``
     - 32 ns
     - at any time, through a two-stage synchronizer and a retiming
       register at the top and a register at each partition's pin
     - Every core-domain register returns to its reset value. Windows in
       flight are lost, the tables return to nominal, and the statistics
       memories are cleared again after release. Within 12 core cycles
       after the pin falls, ``smp_ready_o`` is 0 and no LLR strobe is 1.
       The fabric domain keeps running. ``ID`` and ``DOMAIN`` answer,
       core-domain accesses get ERROR, and a waiting core-domain transfer
       ends with ERROR.
   * - ``rst_fabric_ni``
     - 8 ``clk_fabric`` cycles
     - on a ``clk_fabric`` edge, within the AHB budget
     - The AHB slave returns to idle and the core side of the register
       crossing is cleared. Decoding goes on and core-domain registers keep
       their values. A core-domain write cut by this reset may or may not
       take effect. Every transfer that starts after the release completes
       normally, the first one in the first cycle after it.

After ``rst_core_ni`` rises, ``smp_ready_o`` rises once every core stage
has left reset, and ``win_sync_i`` takes effect only from then on.
``DOMAIN.CORE_RESET`` falls once the register crossing is usable, so poll
it before the first core-domain access. Both resets together act as each
alone. The minimum lengths let each domain see the other's reset before it
ends (the interface, section Resets).

Scan
----

The slice has 40 scan chains with 31,865 flops, all with their ports on the
west edge. The first stages of the synchronizers are off the chains.

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in_i``, ``scan_out_o``
     - level
     - clock
     - flops per chain
   * - ``[8*l+7 : 8*l]``
     - ``u_lane<l>``
     - ``clk_core``
     - 878 to 880
   * - ``[35:32]``
     - ``u_adapt``
     - ``clk_core``
     - 762 to 764
   * - ``[38:36]``
     - top
     - ``clk_core``
     - 192 to 195
   * - ``[39]``
     - top
     - ``clk_fabric``
     - 84, and 85 in releases 1.3.1 and 1.4.1

The scan flops have only an inverting output, so data passes inverted from
flop to flop, and a chain of an odd count delivers its data inverted. In
release 1.3 chain 36 inverts and every other chain delivers its data true.
In releases 1.0 to 1.2 and 1.4, which lack the three spare flip-flops that
release 1.3 adds to each of chains 36 and 38, chain 38 inverts and chain 36
does not. In releases 1.3.1 and 1.4.1 chains 38 and 39 invert.

.. list-table::
   :header-rows: 1

   * - control
     - ``func``
     - ``shift``
     - what it does
   * - ``scan_en_i``
     - 0
     - 1
     - selects the scan input of every scan flop and opens every clock gate
       (it is their test enable)
   * - ``scan_mode_i``
     - 0
     - 1
     - bypasses the core reset synchronizer, so that the core reset follows
       ``rst_core_ni`` directly

To shift, hold ``scan_en_i`` and ``scan_mode_i`` at 1 and drive one scan
clock of at most 200 MHz into both clock ports, so that both trees see the
same edges. The longest chain takes 880 cycles. In ``shift``,
``rst_core_ni`` is timed like any core input. Only ``func`` and ``shift``
are sign-off modes, so capture (``scan_en_i`` at 0 with ``scan_mode_i`` at
1) has no constraints of its own.

Hand-off views
--------------

``make handoff`` collects the views of the three levels into
``build/handoff/``. You need the slice's views to place and time it, and
the partitions' views for a flat timing run of your own.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``slice/mlsd_slice.gds``
     - layout of the slice with the partitions merged
   * - ``lane/mlsd_lane.gds``, ``adapt/mlsd_adapt.gds``
     - layouts of the partitions, with their spare cells
   * - ``<level>/<module>.lef``
     - abstract of the lane, adapt and the slice; from release 1.4.2 with
       the level's own cuts near each signal pin as obstructions
   * - ``<level>/<module>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the lane, adapt and the slice, written from the
       routed database with extracted parasitics, one corner per session
   * - ``<level>/<module>.v``
     - final netlist of each level, the slice's with instances of
       ``mlsd_lane`` and ``mlsd_adapt``
   * - ``<level>/<module>.spef``
     - parasitics of each level. The kit has one set of extraction rules,
       so one file serves every corner.
   * - ``<level>/<module>_func.sdc``, ``_shift.sdc``
     - constraints of each level in each mode, with each port budget's
       reference register and the grade's core period written out
   * - ``budgets/``
     - the frozen budget set of the release's grade: the lane's and adapt's
       constraints by mode as the repository keeps them, with the grade's
       core period written in (``set core_period``), and the budget
       document with the record of each grade's rebudget
   * - ``timing/<mode>_<corner>/``, ``timing/summary.tsv``
     - flat timing reports of ``func`` and ``shift`` at SS and FF, for
       every lane instance and adapt, with the session's clock arrivals
       (``clock_arrivals.tsv``), and the worst slack of each
   * - ``timing/port_budgets.tsv``
     - the use of every budget, per instance and port
   * - ``timing/clock_skew.tsv``
     - clock insertion and skew across the levels
   * - ``<level>/<module>_spares.tsv``
     - spare map of each level: instance, cell, group, and lower-left
       corner in um in the level's own coordinates
   * - ``supply/levels.tsv``
     - power and static drop of each level from its sign-off run, as in
       the section Supply
   * - ``MANIFEST.tsv``
     - every file with its SHA-256, the make step, commit and time that
       made it, and a note where the file is an estimate

The SRAM macros have no layout in the kit and stay empty cells in every
GDS. The repository's constraints place each port budget at the register
nearest the mean clock arrival with a procedure of the sign-off kit. The
hand-off copies name that register instead (``-reference_pin``), as found
on the routed level at SS, so that they read without the kit. Sign-off
finds the register again at each corner and may choose another one with
nearly the same arrival. The copies in ``budgets/`` are kept as written and
need the kit's procedure.

In release 1.1 the lane's GDS, LEF, Liberty, netlist and SPEF come from
the ECO (``build/lane_eco/``), and the slice's GDS holds the ECO'd lane.
The top's netlist, SPEF, LEF and Liberty, and the constraints of every
level, are made as in release 1.0 from layouts that the ECO does not
change. ``MANIFEST.tsv`` names the release and the ECO, and gives each
lane file's step as the ECO.

In release 1.2 the GDS, LEF, Liberty, netlist and SPEF of every level come
from its spare stage (``build/<level>_spare/``), and the constraints are
made as before from layouts whose clock trees and pins the spares leave as
they were. Each session's ``check_setup.rpt`` lists the clock pins of the
273 spare flip-flops of the slice as unclocked, because they are tied low,
and no other pin. ``MANIFEST.tsv`` names the release and gives these files' step
as the level's spare cells.

``MANIFEST.tsv`` begins with the commit at which the hand-off was written,
the ``make signoff`` run of the build and the results of the flat timing
and the port budget report. ``make handoff`` fails if the checkout has
uncommitted changes, if a flat timing session did not finish, or if a file
has no recorded commit.

Estimates and open items
------------------------

* The SRAMs have a typical-only timing view, which every corner uses with
  a derate of 10%. Every slack and every timing arc through an SRAM is
  therefore an estimate.
* Power and static drop are estimates (section Supply). The lane draws
  about 4.2 W/mm2, twice the density of the plan, because it has half the
  planned cells on a correspondingly smaller area.
* The clock skew across the levels passes at FF with 1.2 ps to spare.
* The wrap of the 32-bit counts and sums is proved for the counting
  registers and the statistics memories, not for the path from the
  memories to ``STAT_SUM`` and ``STAT_COUNT``, which a long run reads
  across the 16-bit carry of the count only (implementation notes,
  sections Long testbench runs and Proofs of the counts).
* The hand-off constraints name the register that each port budget counts
  from as it was found at SS. Sign-off finds it again at each corner and
  may take another register with nearly the same arrival.
