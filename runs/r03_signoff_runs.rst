r03: first whole sign-off runs and flat timing
==============================================

Sign-off was run whole on each level, partitions first, on the routed
databases of run r02 (lane and adapt at commit ce18021 with ``--record``,
the top at commit 292d9dd), and the project's flat timing and port budget
report were run on the same layouts.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - passed
     - failed
   * - lane
     - 26 checks, among them slack, clocks, electrical, equiv, rtl, drc,
       lvs, crossings, coverage (99.6% of lines, 98.2% of branches),
       mutants (26 of 30, 17 of 20) and power (52.0 mW)
     - ir
   * - adapt
     - 25 checks, among them coverage (98.9%, 97.0%), ir (0.52%) and power
       (23.1 mW)
     - mutants (23 of 30), structure
   * - slice
     - 26 checks, among them slack, clocks, crossings, equiv, rtl, gatesim,
       drc, lvs, coverage (98.3%, 96.8%), mutants (26 of 30, 14 of 20),
       power (233.2 mW) and the throughput goal (3.2)
     - structure, ir, levels

The lines from the reports that failed:

.. code-block:: text

   lane   ir        fail drop/VDD: 1.3393 % (at most 1), 9.37 mV at g_engine[1].u_engine.g_sram[1].u_sram.u_macro (8.9, 130.128)
   adapt  mutants   fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   adapt  structure fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata_i[14], ...
   slice  structure fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst_i[0], ...
   slice  ir        fail drop/VDD: 5.5664 % (at most 2), 39 mV at u_lane3 (395.496, 82.132)
   slice  levels    fail mlsd_lane: build/signoff/lane/report.json says FAIL

The first lane run also failed bench, coverage, mutants, gatesim, power
and ir, because the slice testbench around the lane holds adapt's SRAM,
whose model the lane's configuration did not name. With the model named
they passed.

The unread inputs are bus bits that no register holds (bits 14 to 31 of
adapt's register write data, and HBURST, HPROT and HTRANS bit 0 at the
AHB slave). They are now listed with their reasons.

Of the adapt mutants, three that could be caught got tests: a COMMIT
written during a write-out, STAT_SEL written on a read, and a coefficient
that wraps at -32. Copies of the RTL with each of them fail the bench.
The draw then still caught 23 of 30, since it drew the saturation mutant
on a lane whose coefficients the test does not saturate; the rest change
the high half of a 32-bit count, carry bits of the sweep's products, and
reset values that no output shows. They stand in ``signoff/pending``.

The static drop exceeds its share at the lane (1.34% against 1.0%) and at
the top (5.57% against 2.0%). The lane draws 52 mW on 0.0123 mm2, about
4.2 W/mm2 against the plan's 2 W/mm2, because the lane is half the planned
cell count on a correspondingly smaller area. The grid has not been
changed yet, and the cause inside each grid is not diagnosed.

Flat timing with every partition instance linked, its parasitics read by
path and the SRAM derate applied passed in both modes at SS and FF: worst
setup +19.9 ps (inside every lane, the backward recursion) and worst hold
+9.4 ps (``ahb_hwdata_i[0]`` at FF). Every lane and adapt port was within
its budget; the tightest was ``st_error_o`` of lane 3, 207 ps of its 238 ps
inside share. ``doc/budgets.rst`` records the figures and the proposed
rebudget, which is not yet applied.
