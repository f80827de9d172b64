r01: first placement at every level
===================================

The first full-size run took every level from synthesis through floorplan,
power grid, scan swap and stitch, placement and clock tree at 952 ps, at
commit 132f593, with ``make all`` on 8 threads in about two minutes.

Synthesis gave 32,653 cells for the lane (7,038 registers), 16,587 for
adapt and 2,382 for the top, against estimates of 62,000, 30,000 and
25,000. The floorplan was sized from these counts, so the die is 438.75 x
175.5 um instead of the planned 500 x 200 um. With five engines a lane
would have about 40,000 cells, nearer the estimate, but the fifth engine
adds two SRAMs and area and no decode rate, so ``ENGINES`` stays 4.

.. list-table:: Slack after each stage (ps, SS, ideal clocks before the tree)
   :header-rows: 1

   * - level
     - placement WNS
     - after the tree WNS
     - after the tree hold
     - SLVT share
     - utilization as placed
   * - lane
     - +25.4
     - +6.4
     - +15.0
     - 6.3%
     - 67.8%
   * - adapt
     - +33.4
     - +27.4
     - +14.9
     - 5.1%
     - 65.8%
   * - slice
     - +123.9
     - +72.4
     - +10.2
     - 0.4%
     -

The worst lane path after placement is the forward recursion step, from
the branch-metric register through the modulo add-compare-select to the
metric register. The worst adapt path is one step of the divider, and the
worst top path the 32-bit window counter.

A trial run of the crossing check on the placed top failed on
``reset/rst_core_ni``: synthesis had merged the scan bypass of the core
reset synchronizer into an OA222 gate with a consensus term, so the raw
reset still reached the retiming register with ``scan_mode_i`` held at 0.
The bypass is now one AO22 kit cell in the ``mlsd_reset_sync`` wrapper,
whose side input is the scan mode.

Not run: routing, extraction, the FF corner, the shift mode in the flow,
and every sign-off check but the early one. The SRAM timing is a
typical-only view with a 10% derate, so these figures are estimates.
