r02: first routing and GDS at every level
=========================================

The flow was extended from the clock tree through global and detailed
routing, antenna repair, fill, the final netlist and parasitics, and a GDS
merged with the cells as instances. The partitions' abstracts and timing
views are now written from their routed databases, one corner per session,
and the top is built from them. The figures are from ``make all`` at commit
b431d15, on 8 threads, in 5 to 7 minutes.

.. list-table:: Final stage, extracted parasitics, SS (ps)
   :header-rows: 1

   * - level
     - WNS
     - hold
     - router violations
     - cells
     - utilization
     - SLVT
   * - lane
     - +11.7
     - +5.8
     - 0
     - 37,940
     - 68.6%
     - 5.6%
   * - adapt
     - +21.1
     - +13.0
     - 0
     - 18,597
     - 66.7%
     - 5.0%
   * - slice
     - +99.3
     - +9.5
     - 0
     - 5,620
     -
     - 8.1%

Several first attempts failed, and each fix went into this run:

* Abutted SRAMs in adapt left two M4 spacing markers at the upper macro's
  ``rd_out[0]``, 0.048 um above its edge and next to the lower macro's
  obstruction. Stacked SRAMs now stand 0.288 um apart in both partitions.
* The top's router shorted at each lane's ``llr_data_o[0]``, because a
  pin of 0.084 um could not be reached without touching the abstract's
  obstruction. Blocking M2 to M5 over the partitions made it worse (13 and
  9 markers). Every partition pin is now 0.288 um long.
* Sign-off's routing check found 10 end-of-line markers at the
  partitions' ``clk_core`` pins, where the abstract repeated the via
  landing of the partition's own clock net as an obstruction. The views
  stage drops obstructions that only cover a pin's own landing.
* Sign-off's electrical check found ``cfg_`` ports driving logic without
  a buffer, and after ``buffer_ports`` 72 scan-enable pins in adapt at
  0.33 ns against a 0.32 ns limit, hidden from the flow by the case
  analysis on the scan enable. The slew repair at global route now frees
  the scan enable with a 10% margin.
* Hold repair at a 15 ps margin pulled the lane's setup to -0.3 ps after
  routing. The margin is 10 ps, followed by a repair on extracted
  parasitics.

Sign-off's placement, macros, grid and routing checks pass at every level
(antenna is not applicable on this kit). Its slack check passes on the
lane (setup +11 ps, hold +11 ps) and adapt (+19 ps, +14 ps). On the top it
failed hold in shift by 43 ps at SS on ``rst_core_ni`` into the first
reset synchronizer stage, which the shift constraints still checked; that
check was dropped with a written reason in commit 265e53e.

Not run here: DRC, LVS, IR drop and flat timing across the levels.
