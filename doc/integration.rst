Integration notes
=================

The slice is delivered as a hardened block with its GDS, LEF abstract,
Liberty timing views, netlist, SPEF and SDC, and with the same views of its
partitions (``make handoff``, see Hand-off views). It contains two kinds of hardened
partition, which are part of its GDS and need no separate handling at the
chip level.

Clocks and resets
-----------------

Drive ``clk_core`` at up to 1.05 GHz (952 ps) into the pin at the middle
of the south edge, and ``clk_fabric`` at up to 400 MHz on the west edge.
The two clocks are asynchronous, and all crossings between them are inside
the slice.

``rst_core_ni`` may be asserted and released at any time, but must stay
low for at least 32 ns. ``rst_fabric_ni`` is the AHB bus's HRESETn: release
it on a ``clk_fabric`` edge and hold it low for at least eight
``clk_fabric`` cycles. After ``rst_core_ni`` rises, the slice raises
``smp_ready_o`` once its pipelines are out of reset, and the AHB register
``DOMAIN.CORE_RESET`` falls once the register crossing is usable. Until
then core-domain registers answer with ERROR.

Port timing
-----------

The budgets that the slice meets at its ports, counted from the mean clock
arrival at the registers behind them, are:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget
     - driver or load assumed
   * - ``smp_*``
     - core
     - 380 ps in and out
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``win_sync_i``
     - core
     - 475 ps in
     - ``BUFx4_ASAP7_75t_R``
   * - ``llr_*``
     - core
     - 430 ps out
     - 10 fF
   * - ``ahb_*``, ``rst_fabric_ni``
     - fabric
     - 1.25 ns in and out
     - ``BUFx4_ASAP7_75t_R``, 4 fF

Sample and LLR streams
----------------------

Send samples as beats of four consecutive samples per lane, and pulse
``win_sync_i`` with the first beat of a window whenever the alignment is
set or changes. Scale the samples so that the PAM4 levels lie near -96,
-32, 32 and 96.

The LLR stream has no backpressure. Take each engine's windows from its
``llr_valid_o`` bit, with ``llr_first_o`` at symbol 71 and ``llr_last_o``
at symbol 8, and write each LLR by its address. Restart the window
numbering at a window whose ``llr_restart_o`` is set: it is the first after
a reset or after a sync, and any window that was partly received when the
sync came has been dropped.

Adaptation
----------

After reset the lanes use nominal tables with no crosstalk cancellation.
To load other tables, write ``LEVEL`` and ``COEF`` and then ``COMMIT``. To
let the slice track the channel, set ``DECIM``, ``EPOCH`` and then
``CTRL.STAT_EN`` and ``CTRL.ADAPT_EN``. ``EPOCHS`` counts the updates that
have reached the lanes.

Scan
----

The slice has 40 scan chains, all on the west edge. In shift, hold
``scan_en_i`` and ``scan_mode_i`` at 1 and drive both clock ports with the
scan clock (200 MHz at most). ``scan_mode_i`` bypasses the core reset
synchronizer so that the reset follows its pin during test.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff/`` once the flow
and the flat timing run have finished. It fails if any view is missing or
if the flat timing is older than the parasitics of a level. ``MANIFEST``
lists the SHA-256 of every file.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``slice/mlsd_slice.gds``
     - layout of the slice, partitions included
   * - ``<level>/<module>.v``
     - routed netlist of each level (``slice``, ``lane``, ``adapt``), the
       slice's with instances of ``mlsd_lane`` and ``mlsd_adapt``
   * - ``<level>/<module>_SS.spef``, ``_TT``, ``_FF``
     - parasitics of each level per corner
   * - ``<level>/<module>_func.sdc``, ``_shift.sdc``
     - constraints of the functional mode and of scan shift
   * - ``lane/mlsd_lane.gds``, ``adapt/mlsd_adapt.gds``
     - layouts of the partitions
   * - ``<level>/<module>.lef``
     - abstract of each level
   * - ``<level>/<module>_SS.lib``, ``_TT``, ``_FF``
     - timing view of each level per corner, written in a session of its
       own
   * - ``budgets.rst``
     - port budgets of the three levels and the record of their rebudget
   * - ``timing/<mode>_<corner>/``, ``timing/summary.tsv``
     - flat timing reports of ``func`` and ``shift`` at SS and FF, and the
       worst slack of each

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics, which are also those that the flat timing reads. The constraints source the port budget
procedures of the sign-off kit (``/opt/signoff/sdc.tcl``).
