Design review
=============

The plan was reviewed before design work by reading the requirements and
the plan alone, working concrete cases through it, and recomputing its
budgets. A second round of cases came later from another reading of the
same two documents. Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``) in the slice testbench.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Squared-distance branch metrics (smaller is better) paired with
       LLRs taken from the largest ``alpha+beta``. A noiseless window gave
       LLRs of 0 or of the wrong sign on every symbol, and a model written
       from the same text agreed with the RTL.
     - high
     - Min-cost recursions. The LLR is the least ``alpha+beta`` over the
       bit-1 states minus the least over the bit-0 states, so a positive
       LLR favours 0. Branch metrics saturate at 127, so 10-bit modulo
       metrics resolve every comparison.
     - ``test=signs``: noiseless windows built from transmitted bits, LLR
       signs checked against those bits without the model.
   * - O2
     - The previous decision of a window's first sample belongs to
       another slice's window, so its statistic is scored in the wrong
       context (one in five statistics when ``D`` is a multiple of 4).
     - medium
     - The tap never takes a window's first sample.
     - ``test=adaptation``: strong inter-symbol interference, tables derived
       by the slice compared with the model's over the registers.
   * - O3
     - Back-to-back statistics on one context lose updates on a single
       read-modify-write port.
     - low
     - ``D`` is at least 4, the add is in the read-data cycle, and the
       sweep and accumulation never share a cycle.
     - ``test=statistics``: ``D`` = 4 with a constant context, sum and count
       read back over the registers.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A two-stage synchronizer on HRESETn kept the slave in reset two
       cycles after the master, so a write in the first cycle after reset
       was lost.
     - high
     - HRESETn, released on a fabric clock edge, is the fabric domain's
       synchronous reset directly. The core reset keeps its synchronizer,
       and ``smp_ready_o`` stays low and ``win_sync_i`` is ignored until
       every core stage is out of reset.
     - ``test=fabric_reset`` and ``test=core_reset``: an AHB write and
       read, and a sample beat, in the first cycle after each reset ends.
       ``test=core_reset`` also pulses ``win_sync_i`` in each cycle from
       a core reset's release until ``smp_ready_o`` rises.
   * - L2
     - With each reset confined to its domain, a write to core state
       during a core reset stalled the bus, and a fabric reset could tear
       a setting or replay a handshake.
     - high
     - Each domain's reset state is synchronized into the other.
       Core-domain accesses get ERROR while the core is in reset. Settings
       live in core registers written only by a completed handshake, and
       either reset clears both ends of it. From releases 1.3.1 and 1.4.1
       the fabric side drops its link a fabric cycle before it clears its
       request, since the core synchronizes the two bits apart, and top
       registers are served beside an adapt access that a fabric reset
       cut.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``:
       each reset alone in mid-traffic at its minimum length, and a core
       reset started in each cycle of a register transfer. ``make
       bench-crossing``: the AHB slave and the core register block with
       each synchronized bit arriving a core cycle early or late on its
       own, and no access performed twice. ``test=fabric_reset`` of
       releases 1.3.1 and 1.4.1: a ``CTRL`` read in the first cycle after
       a fabric reset that cut an adapt access held by an update.
   * - L3
     - The forward recursion could not wait for a late sample, and a sync
       that sent the next window to engine 0 stalled the input for up to
       80 cycles.
     - medium
     - The forward unit advances only when its next sample is buffered.
       After a sync the next window goes to the engine whose partial
       window was dropped.
     - ``test=gaps`` and ``test=sync``, with the throughput after a sync;
       ``test=input_stop``: 12,000 cycles without input in mid-window.
   * - L4
     - The statistics memory was never cleared, so the first tables came
       from arbitrary words (X in four-state simulation).
     - medium
     - Every word is cleared after a core reset, and read and cleared at
       each epoch end. Statistics are dropped and counted until the
       commit lands.
     - ``make check-reset-x``: a four-state run from X in which every word
       of the statistics memories is known after the clear; a copy with
       the clear's writes dropped fails it. ``test=adaptation`` runs two
       epochs from a random start state.
   * - L5
     - Registers behind a gate whose enable resets to 0 got no edge during
       a synchronous reset and stayed X.
     - medium
     - The partition's reset is ORed into every gate's enable, and the
       minimum reset length counts it.
     - ``make check-reset-x``: no control output or partition control pin
       is unknown after the minimum resets.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Engines confined to pockets between their SRAMs and the center
       line: about 4,800 um2 for some 42,000 cells, over 100% local
       utilization, while the south third sat at 35%.
     - high
     - Each engine takes a quadrant of the region above a 30 um south
       band, which holds the front end and the window buffers.
     - Run r01: 63 to 66% placed density in the south band and in each
       engine quadrant, and the floorplan check's utilization figure.
   * - B2
     - Adaptation bus budgets set for lane 3 cover setup only. Lane 0 is
       about 125 ps nearer at FF, and adapt's shorter insertion delay
       clocks its registers early.
     - medium
     - Maximum budgets from lane 3, minimum budgets from lane 0, and the
       top's tree balances arrival at the registers of every partition.
     - ``make flat-timing`` at FF in every lane position and ``make
       port-budgets``: both pass in runs r03 and r04.
   * - B3
     - With one feed point per bump at a 50 um pitch, the top grid of this
       kit dropped 2.7% at 1.6 W/mm2, above the top's 2.0%, and M6 bands
       remove partition straps.
     - medium
     - The 2.0% and 1.0% split is kept, with a 40 um bump array per rail,
       feed points spread over each pad, and bands of at most 20 um
       between partition M6 straps.
     - Sign-off's static IR drop at each level with the bump map as power
       sources, and ``make check-ir-split``: lane 0.79%, top 1.37% and
       1.68% in run r04, after the lane's M5 and the top's M7 to M9 were
       strengthened (r03 missed both shares).
   * - B4
     - M7 is vertical in the technology LEF, so the east-west buses have
       only the M6 bands over a partition.
     - low
     - The bands are sized on M6 alone.
     - The top's global-route congestion map.
   * - B5
     - Four 256x64 in one column take 168 um and would set every
       partition's height.
     - low
     - A two-by-two block, with the width of adapt set for 62%.
     - The floorplan check.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An unscaled squared distance saturated at 127 scores every
       transition of a sample 12 or more away from every level alike. With
       levels 60 apart, a sample at 45 sent at 30 adds nothing, and so do
       37 of the 60 codes between adjacent levels.
     - high
     - The distance is divided by 4 with rounding before it is squared,
       so the metric saturates at a distance of 46, beyond half the level
       spacing of 64. The limit of 127 and the 10-bit metrics stay.
     - ``test=signs``: windows with noise bounded at 20, below half the
       level spacing, must give LLRs of the transmitted signs and of
       magnitude 16 or more. A copy of the RTL with the unscaled metric
       gave LLRs of 0 there and failed.
   * - R2
     - The plan never said which bits a state stands for. A binary map
       reports 10 for level 2, where a Gray-coded link sends 11, so half
       of all symbols carry a confident wrong LSB.
     - high
     - Levels 0 to 3 carry the Gray bits 00, 01, 11 and 10, and the LLR
       minima use them. The bench starts from transmitted bits.
     - ``test=signs``.
   * - R3
     - ``win_sync_i`` was not tied to a beat, so the equalizer and the
       dispatcher could disagree by one beat and shift every later
       window.
     - medium
     - The beat that transfers with the pulse is beat 0; with no transfer
       in that cycle, the next beat that transfers is.
     - ``test=sync``: pulses at beats 0 and 19, mid-window and in a gap.
   * - R4
     - After a sync the FEC cannot tell which window begins the new
       alignment, or that a window was dropped.
     - medium
     - Each window carries a restart mark (first window after a reset or
       a sync), output as ``llr_restart_o`` with ``llr_first_o``.
     - ``test=sync`` checks the mark on every window.
   * - R5
     - A core reset of two cycles falls between fabric edges, the fabric
       never sees it, and a write in the second phase of a toggle
       handshake completes OKAY although the core dropped it.
     - high
     - Minimum lengths for both resets that cover the synchronizer into
       the other domain, the clearing there and the return of the cleared
       handshake (32 ns for ``rst_core_ni``, 8 fabric cycles for
       ``rst_fabric_ni``).
     - ``test=core_reset``: a reset of the minimum length started in each
       cycle of a register transfer.

Reset coverage
--------------

Each reset requirement is met by these runs of the slice testbench.
Every reset in them has its minimum length, except the three resets of
``test=core_reset`` that measure the release latency, which end at the
next falling core edge after 32 ns. Every LLR, strobe and register value
that the runs see is checked against the model and the register map.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - requirement
     - run
     - what it checks
   * - core reset alone in mid-traffic
     - ``test=core_reset``, seed 4
     - The reset starts at a random point between beats 5 and 14 of a
       window. ``smp_ready_o`` and every LLR strobe fall within 12 cycles,
       no LLR of a lost window appears, the tables read nominal, ``CTRL``
       reads 0, the statistics are cleared again and the windows after
       the release decode with the restart mark.
   * - fabric reset alone in mid-traffic
     - ``test=fabric_reset``, seed 5
     - Decoding goes on through the reset with every LLR checked, and
       ``DECIM`` keeps its value.
   * - both resets together in mid-traffic
     - ``test=both_resets``, seed 6
     - ``ID`` and ``DOMAIN`` answer while the core is held, a core-domain
       write gets ERROR, and decoding restarts after the release.
   * - access in the first cycle after the fabric reset
     - ``test=fabric_reset``, seed 5
     - A write and a read of ``STAT_SEL`` and a read of ``ID`` start in
       the first three fabric cycles after the release and complete with
       OKAY, the read returning the value just written.
   * - access in the first cycle after the core reset
     - ``test=core_reset``, seed 4
     - A ``DECIM`` read in the first fabric cycle after the release gets
       ERROR, and reads get OKAY with the reset value once
       ``DOMAIN.CORE_RESET`` reads 0. A beat is offered in the first core
       cycle after the release, and ``smp_ready_o`` stays 0 for at least
       three cycles.
   * - access in the first cycle after both resets
     - ``test=both_resets``, seed 6
     - Reads of ``ID`` and ``DOMAIN`` and a write of ``DECIM`` start in the
       first fabric cycle after the fabric release, while the core is
       still in reset. A ``DECIM`` read issued as soon as the core is
       released and these transfers are over gets ERROR.
   * - minimum lengths, alone and together
     - every run, and the three reset runs
     - Each run starts from a core reset of 32 ns and a fabric reset of 8
       fabric cycles. The reset runs use only these lengths, alone and
       together.
   * - random start state
     - every run, in ``make bench-random-start`` (part of ``make ci`` and
       ``make signoff``)
     - All registers and memories start random before the first minimum
       resets. Sign-off's bench check does not start from a random state;
       its gate-level check does, on the netlists.
   * - each cycle of a transfer between the clocks
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets``
     - A core reset starts in each core cycle of a core-domain write and
       of a read (at a random point within the cycle), a fabric reset and
       both resets in each fabric cycle of a write and of a read. The
       transfer either completes or ends with ERROR or by the fabric
       reset, a completed write is kept, and no register holds a value
       that was never written.
   * - phase of the two clocks at a core reset
     - ``test=core_reset``, seed 4
     - The first ``STAT_SUM`` read of every lane after the clear is timed
       with the reset starting at four phases of the two clocks, and
       every lane must answer after the same time at each phase.
