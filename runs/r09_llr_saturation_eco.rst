r09: the LLR saturation ECO on release 1.0's lane
=================================================

Release 1.1 saturates both LLRs to -31 to +31 (see the specification,
section Release 1.1: LLR range). The change was made as an ECO on release
1.0's routed lane by ``flow/lane/eco_llr.tcl`` (``make eco``), and its cost
was derived beforehand in the implementation notes (section LLR saturation
ECO). This record compares the two, from the stage's own reports and from
sign-off's runs of ``signoff/lane_eco.toml`` on the development build at
commit d9b945e, against release 1.0's lane as run r08 signed it off. Runs
r10 and r11 measured them again from an empty checkout.

The stage took 15 s. It found the twelve LLR output registers and the
enable register of each of the four engines, added three cells in front of
bit 0 of each LLR, freed 433 fill cells within 3 um and one row of the
eight bit-0 registers, legalized the new cells with every other cell
locked, and routed the 76 touched nets again:

::

   eco: added 24 cells, freed 433 fill cells, 76 nets touched
   flow: eco global_route overflow on 1 gcells
   flow: final antenna violations 0, router violations 0
   eco: worst setup slack at an LLR register 35.0 ps

The one overflowing gcell is a marker of release 1.0's global route that the
incremental route reports again (GRT-1279); the incremental route stored no
new one.

.. list-table:: Derived and measured
   :header-rows: 1

   * - figure
     - derived
     - release 1.0
     - release 1.1
   * - cells added (sign-off ``frozen``)
     - 24
     -
     - 24
   * - cells removed, resized, moved
     - 0
     -
     - 0, 0, 0
   * - nets rerouted
     - 76
     -
     - 76
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     -
     - 0 changes each
   * - setup slack of the LLR registers, worst (flow, SS)
     - 30 to 60 ps
     - +113.0 ps (engine 1, bit 3)
     - +35.0 ps (engine 1, bit 0)
   * - setup slack lost at bits 0 and 6
     - 60 to 80 ps
     -
     - 64 to 94 ps
   * - setup slack lost at the other LLR bits
     - 5 to 15 ps
     -
     - 8 to 23 ps
   * - hold slack of the LLR registers, worst (flow, SS and FF)
     - no less
     - +39.3 ps
     - +44.5 ps
   * - lane setup slack (sign-off, SS)
     - unchanged
     - +14.9 ps
     - +13.95 ps
   * - lane hold slack (sign-off, FF)
     - unchanged
     - +12.0 ps
     - +12.0 ps
   * - placed cells (sign-off)
     - +24
     - 38,173
     - 38,197
   * - wire length (sign-off)
     - a little more
     - 216,441 um
     - 216,614 um
   * - power at the lane's workload (sign-off, TT)
     - under 0.1% more
     - 52.34 mW
     - 52.39 mW (+0.1%)
   * - static IR drop (sign-off)
     - unchanged
     - 0.80%
     - 0.80% (5.59 mV)
   * - mutants of the lane (patched RTL and bench)
     - at the bars
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Every LLR register's slack before and after is in
``build/lane_eco/reports/eco_llr_slack.tsv``. The eight bit-0 registers:

.. list-table::
   :header-rows: 1

   * - register
     - setup before (ps)
     - setup after (ps)
     - hold before (ps)
     - hold after (ps)
   * - engine 0, LSB
     - 163.6
     - 100.0
     - 48.2
     - 57.5
   * - engine 0, MSB
     - 168.1
     - 76.1
     - 50.3
     - 66.7
   * - engine 1, LSB
     - 119.9
     - 35.0
     - 53.2
     - 63.2
   * - engine 1, MSB
     - 170.1
     - 76.3
     - 48.7
     - 62.7
   * - engine 2, LSB
     - 219.0
     - 150.2
     - 44.6
     - 53.8
   * - engine 2, MSB
     - 224.8
     - 138.4
     - 48.3
     - 62.0
   * - engine 3, LSB
     - 191.4
     - 109.2
     - 46.7
     - 59.7
   * - engine 3, MSB
     - 233.0
     - 144.5
     - 43.3
     - 56.4

The counts came out as derived. The bit-0 paths lost up to 14 ps more than
the derivation allowed (94 against 80): the legalizer put some AO31 cells up to 4.6 um from
their register, where fill was free, and the x1 NOR gates drive them over
that wire. The other bits lost up to 23 ps, against 15 derived, where a data net
now runs to a NOR gate a few microns away. No LLR path came near a miss, so the stage
repaired nothing. The lane's worst setup path is release 1.0's (the sample
input ``smp_data_i[30]`` into its input register), which the change does
not reach; it reads 1.0 ps less on the re-extracted layout. Run r13
traced it later: sign-off took another register's clock pin as the
reference of the lane's port budgets, 0.96 ps later than release 1.0's,
and the path itself did not change.

The stage's first trial named each new net after its cell, which a
netlist reader refuses ("a signal with the same name was already
created"), so the nets and cells got distinct names. A second trial freed
fill within two rows and freed 710 fill cells; one row was enough.

What else was run on the ECO'd lane at commit d9b945e: equivalence with
the patched RTL (proved, 27 s) and the case that proves it against
release 1.0's RTL (not equivalent, exit 1, in 89 s, the first difference at
``llr_data_o[0]``); scan shift through the eight chains; the SLVT share; the
floorplan targets on the final layout; flat timing with the ECO'd lane in
every position (setup +29.4 ps at SS, hold +9.1 ps at FF, skew spread
10.8 ps, as in release 1.0) and the port budget report (pass). The lane's
timing views moved by -0.02 to +1.20 ps at the LLR pins and by at most
0.92 ps elsewhere at SS (``make lane-view-changes``).
