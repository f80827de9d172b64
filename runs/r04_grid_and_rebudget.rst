r04: power grid, rebudget and the second flat run
=================================================

Run r03 left the static drop over its share at the lane (1.34% against
1.0%) and at the top (5.57% against 2.0%). This run strengthened both
grids, applied the one rebudget, and repeated the flat timing and the port
budget report on the new layouts. The flow figures are from ``make all``
on 8 threads at the commits named below, the drops from ``signoff run
--only power,ir``.

Power grid and drop
-------------------

In the lane, the two SRAMs under the top M6 band (``g_engine[1]`` and
``g_engine[3]``, ``g_sram[1]``, y 119 to 141 um against a band from 122
to 139 um) dropped 9.4 mV, against 3.7 mV at the other SRAMs. The band
removes the M6 straps over most of them, so their current ran on the M5
straps alone, 0.12 um wide every 5.4 um. The M5 straps now repeat every
2.7 um. A macro grid with dense M5 straps over each SRAM was tried first
and dropped: the grid builder cut its straps short of the nearest M6
straps, left the upper SRAMs' VSS unconnected, and lengthened straps into
the bands.

At the top, the largest currents (9.5 mA) ran on the M8 mesh, 1.6 um
straps every 40 um, which sign-off reads at 0.4 ohm a square. A mesh of
1.8 um straps with each rail every 8 um brought the drop to 2.84%. The
rest then lay on M6 inside each partition pin: sign-off draws a
partition's current at the middle of each supply pin, and 2.3 mA ran over
the 4.2 um of 0.288 um M6 between the nearest M7 strap and the middle of
lane 3 (about 12 mV). Each partition now has M7 straps of its own every
5.4 um, with a VDD and VSS pair astride its middle.

.. list-table:: Static drop (sign-off's ir)
   :header-rows: 1

   * - level
     - r03
     - M8 and M9 mesh
     - r04
     - share
   * - lane
     - 1.34% (VDD), 1.33% (VSS)
     -
     - 0.79%, 0.80%
     - 1.0%
   * - top
     - 5.57%, 5.36%
     - 2.84%, 2.83%
     - 1.37%, 1.68%
     - 2.0%

The top's figures of this run count each partition at the power of its
own last sign-off run (lane 52.3 mW, adapt 23.1 mW), given as
``macro_mw`` in a scratch configuration, because a run with ``--only``
takes no partition power from a run on another GDS. The whole runs (r05)
take it from the partitions' new runs.

Rebudget
--------

The minimum budgets proposed after r03 were applied: 15 ps for the lane's
``xt_*_i`` and ``tbl_*_i``, 20 ps for its ``cfg_*`` and ``rst_core_ni``
and for adapt's ``st_*`` and ``tbl_busy_i``. The first form of the
sign-off entries failed the ``sdc`` check (``min at most 0``), because a
named ``[[timing.port]]`` entry can only tighten the ``*`` entry. The
``*`` entry now allows 2.2% of the period, and the ports that keep no hold
share are named with 0.

The top's constraint on ``rst_core_ni`` (at most 476 ps to the reset
synchronizer) had no arrival to start from and was not timed. The pin now
arrives at the clock edge, and flat timing's ``check_setup`` report is
empty.

Results
-------

.. list-table:: Final stage, extracted parasitics (ps)
   :header-rows: 1

   * - level
     - WNS at SS
     - hold
     - router violations
     - cells
     - SLVT
   * - lane
     - +12.5
     - +11.8
     - 0
     - 38,173
     - 8.0%
   * - adapt
     - +25.5
     - +12.0
     - 0
     - 18,236
     - 4.7%
   * - slice
     - +85.8
     - +9.2
     - 0
     - 5,861
     - 4.4%

Flat timing across the levels, every lane position, with each level's
extraction:

.. code-block:: text

   func   SS  setup  +29.4  u_lane0/u_front.east_in_q[2] -> u_front.u_canceller.g_sample[0].crosstalk_q[8]
   func   FF  hold    +9.1  ahb_hwdata_i[1] -> u_ahb.wdata_q[1]
   shift  SS  setup +255.6  u_ahb.addr_q[7] -> u_reg.rdata_q[24]
   shift  FF  hold    +9.1  ahb_hwdata_i[1] -> u_ahb.wdata_q[1]
   CHECK PORT BUDGETS: PASS

The per-port figures after the rebudget are in the budget document
(section Rebudget). The lane's whole sign-off run on these layouts, made
before the sign-off entries were corrected, failed only ``sdc`` (the entry
above) and ``mutants`` (25 of 30, against 26 in r03, with no RTL change).
One mutant that r03 proved equivalent (a bit of the ACS compare) was not
proved this time on a loaded machine. Another (the reset value of an
engine's LLR bank) was caught in r03 and missed in this run, after the
bench had changed for adapt's mutants. Run r05 records the tests that
catch it and two others.
