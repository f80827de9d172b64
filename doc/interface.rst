Interface
=========

This document gives what is seen at the ports and registers of the slice
(``mlsd_slice``) and of its two partitions (``mlsd_lane`` and
``mlsd_adapt``). The arithmetic behind the values is in the specification
(the plan), sections *Arithmetic* and *Adaptation*. ``ENGINES`` is the
number of window engines per lane (4 in this implementation).

Conventions
-----------

* Every port is synchronous to ``clk_core`` unless the table names
  ``clk_fabric``. Inputs are sampled on the rising edge.
* A sample is an 8-bit two's-complement value. A beat carries four
  consecutive samples of each lane, sample 0 the oldest.
* A window is 20 beats (80 symbols). Symbol ``k`` of a window is sample
  ``k mod 4`` of beat ``k div 4``. Symbols 8 to 71 are decoded, and the
  decoded symbol ``j = k - 8`` is the FEC address.
* The bits of a PAM4 symbol are Gray coded. Level 0 (the most negative)
  carries MSB, LSB = 00, level 1 carries 01, level 2 carries 11 and
  level 3 carries 10.
* An LLR is a 6-bit two's-complement value from -31 to 31, so that its
  sign and 5-bit magnitude carry it. A positive LLR favours a 0 bit. The
  value -32 never appears (release 1.0 gave -32 where release 1.1 gives
  -31).

Slice ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - Core clock, 1.05 GHz.
   * - ``clk_fabric``
     - in
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_ni``
     - in
     - async
     - Core reset, active low. Minimum low time 32 ns.
   * - ``rst_fabric_ni``
     - in
     - fabric
     - AHB-Lite HRESETn, released on a ``clk_fabric`` edge. Minimum low
       time 8 ``clk_fabric`` cycles.
   * - ``smp_data_i[127:0]``
     - in
     - core
     - Beat. Lane ``l`` sample ``j`` is ``[32*l + 8*j +: 8]``.
   * - ``smp_valid_i``
     - in
     - core
     - A beat is offered.
   * - ``smp_ready_o``
     - out
     - core
     - The slice takes the beat. A beat transfers in a cycle where both
       are high.
   * - ``win_sync_i``
     - in
     - core
     - Window boundary. See *Window sync*.
   * - ``llr_data_o[48*ENGINES-1:0]``
     - out
     - core
     - LLRs. Engine ``e``, lane ``l`` is ``[48*e + 12*l +: 12]``, with the
       MSB LLR in bits ``[11:6]`` and the LSB LLR in ``[5:0]``.
   * - ``llr_valid_o[ENGINES-1:0]``
     - out
     - core
     - Engine ``e`` drives the LLRs of one symbol of each lane.
   * - ``llr_first_o[ENGINES-1:0]``
     - out
     - core
     - With ``llr_valid_o[e]``: the first LLRs of a window (symbol 71).
   * - ``llr_last_o[ENGINES-1:0]``
     - out
     - core
     - With ``llr_valid_o[e]``: the last LLRs of a window (symbol 8).
   * - ``llr_restart_o[ENGINES-1:0]``
     - out
     - core
     - With ``llr_first_o[e]``: this window is the first after a core
       reset or after a ``win_sync_i`` pulse. The FEC restarts its window
       numbering here.
   * - ``ahb_hsel_i``
     - in
     - fabric
     - HSEL.
   * - ``ahb_haddr_i[11:0]``
     - in
     - fabric
     - HADDR, byte address.
   * - ``ahb_htrans_i[1:0]``
     - in
     - fabric
     - HTRANS.
   * - ``ahb_hwrite_i``
     - in
     - fabric
     - HWRITE.
   * - ``ahb_hsize_i[2:0]``
     - in
     - fabric
     - HSIZE. Only 32-bit transfers (2) are accepted.
   * - ``ahb_hburst_i[2:0]``
     - in
     - fabric
     - HBURST. Not used; every beat of a burst is a separate transfer.
   * - ``ahb_hprot_i[3:0]``
     - in
     - fabric
     - HPROT. Not used.
   * - ``ahb_hwdata_i[31:0]``
     - in
     - fabric
     - HWDATA.
   * - ``ahb_hready_i``
     - in
     - fabric
     - HREADY of the bus.
   * - ``ahb_hrdata_o[31:0]``
     - out
     - fabric
     - HRDATA.
   * - ``ahb_hreadyout_o``
     - out
     - fabric
     - HREADYOUT.
   * - ``ahb_hresp_o``
     - out
     - fabric
     - HRESP (1 is ERROR).
   * - ``scan_en_i``
     - in
     - both
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode_i``
     - in
     - both
     - Scan mode. Bypasses the core reset synchronizer.
   * - ``scan_in_i[39:0]``
     - in
     - both
     - Scan chain inputs (see *Scan chains*).
   * - ``scan_out_o[39:0]``
     - out
     - both
     - Scan chain outputs.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - ``[8*l+7 : 8*l]``
     - ``u_lane<l>``
     - ``clk_core``
   * - ``[35:32]``
     - ``u_adapt``
     - ``clk_core``
   * - ``[38:36]``
     - top
     - ``clk_core``
   * - ``[39]``
     - top
     - ``clk_fabric``

In the functional mode ``scan_en_i`` and ``scan_mode_i`` are 0. In the
shift mode both are 1 and both clock ports carry the 200 MHz scan clock.

Sample input and dispatch
-------------------------

A beat transfers on a rising edge of ``clk_core`` at which ``smp_valid_i``
and ``smp_ready_o`` are both 1. The slice counts transferred beats into
windows of 20. The windows go to the engines in turn: the first window
after a reset goes to engine 0, and each complete window moves the turn
to the next engine, modulo ``ENGINES``. The four lanes are decoded in
lockstep.

``llr_data_o`` of an engine is 0 after a core reset until the engine's
first LLRs, and holds the engine's last LLRs whenever its
``llr_valid_o`` bit is 0.

``smp_ready_o`` is a register. It is 0 while the core is in reset and
until every core stage has left reset. After that it is 0 only ahead of
the first beat of a window whose engine cannot yet take a window. It never
falls between beat 0 and beat 19 of a window. With ``smp_valid_i`` held
at 1 the slice takes a beat in every cycle, so a lane decodes 3.2 symbols
per cycle.

Gaps in ``smp_valid_i`` are allowed anywhere. They delay the LLRs of the
windows concerned and change no value.

Window sync
~~~~~~~~~~~

A ``win_sync_i`` pulse is a one-cycle 1. It is ignored while
``smp_ready_o`` has not yet risen after a core reset.

* The beat that transfers in the cycle of the pulse is beat 0 of a new
  window. If no beat transfers in that cycle, the next beat that transfers
  is beat 0.
* If the pulse comes while a window is partly received (beats 1 to 19
  of it have been counted), that partial window is dropped. It produces
  no LLRs, and the new window goes to the engine that held it. The
  statistics of its beats that arrived before the pulse are still sent.
* If the pulse comes on a window boundary, nothing is dropped and the
  turn is unchanged.
* The new window carries the restart mark, and so does the first window
  after a core reset.

Sync against a window in flight: windows that were complete before the
pulse are decoded and output normally, before or after the new window's
LLRs, each on its own engine.

LLR output
----------

Each engine outputs one window as 64 consecutive cycles of
``llr_valid_o[e]``, from symbol 71 (``llr_first_o[e]``) down to symbol 8
(``llr_last_o[e]``), with the LLRs of all four lanes side by side. There
is no backpressure. ``llr_first_o[e]``, ``llr_last_o[e]`` and
``llr_restart_o[e]`` are 1 only in their own cycle of the window, and 0
whenever ``llr_valid_o[e]`` is 0. The windows of one engine leave in the
order in which they arrived. Windows of different engines overlap in time, and their
order is free: the FEC tells them apart by ``llr_valid_o``. The latency
from a window's last beat to its first LLRs is fixed for uninterrupted
input, and is not part of the interface.

The top compares the strobes (valid, first, last and restart) of the four
lanes in every cycle. A difference sets ``STATUS.LOCKSTEP_ERR``; the
output strobes are those of lane 0.

From release 1.3, ``STATUS.LOCKSTEP_LANE`` also tells which lanes differed.
Each of lanes 1 to 3 is compared with lane 0, and the comparison that finds
lane ``l`` different sets bit ``3 + l`` in the same core cycle as it sets
``LOCKSTEP_ERR``. A fault in lane 0 alone makes all three lanes differ from
it, and so sets all three bits. A bit stays set until it is cleared:

* Writing 1 to ``STATUS[0]`` clears ``LOCKSTEP_ERR`` and the three bits
  together. A difference found in the same cycle as the clear sets its bits
  and ``LOCKSTEP_ERR`` again, so the set wins.
* Writes to bits 6:4 are ignored.
* A core reset clears the bits, and a fabric reset leaves them.

In every read of ``STATUS``, ``LOCKSTEP_ERR`` is 1 exactly when at least one
bit of ``LOCKSTEP_LANE`` is 1. Releases 1.0 to 1.2 read bits 6:4 as 0.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr_i[11:0]`` in a 4 KB space with 32-bit
registers at word addresses. A transfer starts in a cycle with
``ahb_hsel_i``, ``ahb_hready_i`` and ``ahb_htrans_i`` NONSEQ or SEQ.
IDLE and BUSY get a zero-wait OKAY.

.. list-table:: Responses
   :header-rows: 1

   * - transfer
     - response
   * - ``ahb_hsize_i`` other than 2, or address not in the map
     - ERROR
   * - write to a read-only register
     - ERROR
   * - register in the fabric domain
     - OKAY with no wait state
   * - register in the core domain, core running
     - wait states (``ahb_hreadyout_o`` low) while the access crosses
       to the core and back, then OKAY
   * - register in the core domain, core in reset
     - ERROR

ERROR takes the usual two cycles: first ``ahb_hreadyout_o`` = 0 with
``ahb_hresp_o`` = 1, then both 1. A core-domain transfer that is waiting
when the core enters reset ends with ERROR. The core counts as in reset
from when ``DOMAIN.CORE_RESET`` reads 1 until it reads 0 again; after
``rst_core_ni`` rises, poll that bit before the first core-domain access.

Register map
~~~~~~~~~~~~

Offsets are byte addresses. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 12 46

   * - offset
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x4D4C5344
     - Identification.
   * - 0x004
     - ``DOMAIN``
     - RO
     - fabric
     - 0x1
     - [0] ``CORE_RESET``: the core domain is in reset, or has not yet
       left it as seen from the fabric domain.
   * - 0x010
     - ``CTRL``
     - RW
     - core
     - 0x0
     - [0] ``ADAPT_EN``: epochs run. Clearing it lets an update in
       progress finish and commit, and no further epoch ends.
       [1] ``STAT_EN``: the lanes send statistics.
   * - 0x014
     - ``DECIM``
     - RW
     - core
     - 0x8
     - [7:0] ``D``: one statistic per lane every ``D`` beats. Values
       below 4 act as 4, and read back as written. A write to ``DECIM`` or
       to ``CTRL.STAT_EN`` takes effect in all four lanes from the same
       beat. That beat is the first one that transfers after the write
       completes, or an earlier one.
   * - 0x018
     - ``EPOCH``
     - RW
     - core
     - 0xC
     - [4:0] ``E``: an epoch is ``2**E`` core cycles. Values below 10 act
       as 10, above 20 as 20, and read back as written. A new ``E`` applies
       to the epoch in progress, which ends at once if ``2**E`` cycles have
       already passed.
   * - 0x01C
     - ``COMMIT``
     - WO
     - core
     -
     - [0] write 1: send the register copy of the tables to the lanes.
       Reads as 0.
   * - 0x020
     - ``STATUS``
     - RO, W1C
     - core
     - 0x0
     - [0] ``LOCKSTEP_ERR`` (write 1 to clear). [1] ``STAT_READY``: the
       statistics memories are cleared. [2] ``ADAPT_BUSY``: an update is
       in progress (sweep, derivation or write-out). It reads 1 from the
       completion of a write to ``COMMIT`` until ``EPOCHS`` has counted its
       write-out, except for one core cycle between an update and the
       write-out of a ``COMMIT`` request kept during it. [6:4]
       ``LOCKSTEP_LANE``, release 1.3: bit ``3 + l`` is set when lane
       ``l`` differed from lane 0, and is cleared with ``LOCKSTEP_ERR``
       (read-only).
   * - 0x024
     - ``WINDOWS``
     - RO
     - core
     - 0x0
     - [31:0] complete windows dispatched since reset (wraps).
   * - 0x028
     - ``DROPS``
     - RO
     - core
     - 0x0
     - [31:0] partial windows dropped by ``win_sync_i`` (wraps).
   * - 0x030
     - ``EPOCHS``
     - RO
     - core (adapt)
     - 0x0
     - [31:0] updates committed to all four lanes (wraps).
   * - 0x034
     - ``STAT_DROPS``
     - RO
     - core (adapt)
     - 0x0
     - [31:0] statistics dropped, all lanes (wraps).
   * - 0x038
     - ``STAT_SEL``
     - RW
     - core (adapt)
     - 0x0
     - [9:8] lane, [7:0] context of the statistic that ``STAT_SUM`` and
       ``STAT_COUNT`` read.
   * - 0x03C
     - ``STAT_SUM``
     - RO
     - core (adapt)
     -
     - [31:0] error sum of the selected context, two's complement.
   * - 0x040
     - ``STAT_COUNT``
     - RO
     - core (adapt)
     -
     - [31:0] statistic count of the selected context.
   * - 0x100 + 0x40*l + 4*i
     - ``LEVEL[l][i]``
     - RW
     - core (adapt)
     - nominal
     - [9:0] expected level of lane ``l``, entry ``i = 4*p + c``
       (previous level ``p``, current level ``c``), two's complement.
       Reads sign-extend to 32 bits.
   * - 0x200 + 4*l
     - ``COEF[l]``
     - RW
     - core (adapt)
     - 0x0
     - [5:0] ``C_WEST``, [13:8] ``C_EAST``, two's complement.

``LEVEL`` and ``COEF`` are the adaptation partition's copy of the tables.
The lanes use them after the next commit, whether an epoch or a write to
``COMMIT`` makes it. After reset every ``LEVEL[l][i]`` is the nominal
level of ``c = i mod 4`` (-96, -32, 32, 96), in the register copy and in
both banks of every lane, and every coefficient is 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* Register access against an update. While ``STATUS.ADAPT_BUSY`` is 1,
  an access to an adapt register waits (wait states) until the update has
  committed. A write to ``LEVEL`` or ``COEF`` then changes the copy from
  which the next commit is made, and a read returns the committed values.
  An adapt access made after a write to ``COMMIT`` waits until that
  write-out has landed, so a write to ``LEVEL`` or ``COEF`` after it goes
  into the next commit.
* ``COMMIT`` during an update. The request is kept, and a second write-out
  of the register copy follows the one in progress. Further writes to
  ``COMMIT`` during the same update join that request. One write-out
  follows for all of them, and ``EPOCHS`` counts it once.
* ``STAT_SUM`` and ``STAT_COUNT`` against statistics: a statistic in
  progress on that lane's memory finishes first, and the read takes the
  memory in the next free cycle. Both values of one read come from the
  same word only if no statistic of that context arrives between the two
  reads.
* Statistics against the end of an epoch: a statistic that arrives
  after the epoch's last cycle and before its commit has reached all four
  lanes is dropped and counted in ``STAT_DROPS``. So is every statistic
  while the memories are being cleared after reset. With ``ADAPT_EN`` at
  0 statistics still accumulate.
* Table banks against windows: a window uses the bank that is current
  in its lane when its beat 0 enters the lane, for the whole window. An
  update is written only into the bank that no window in flight uses,
  and is committed in one cycle. A beat 0 in the same cycle as a commit
  takes the old bank.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - minimum
     - what it does alone
   * - ``rst_core_ni``
     - 32 ns
     - Every core-domain register returns to its reset value: windows in
       flight are lost and no further LLRs of them appear, the tables
       return to nominal and the statistics memories are cleared again
       after release. Within 12 core cycles after the pin falls,
       ``smp_ready_o`` is 0 and no LLR strobe is 1. The fabric domain keeps
       running: ``ID`` and ``DOMAIN`` answer, core-domain accesses get
       ERROR, and a core-domain transfer that was waiting ends with
       ERROR.
   * - ``rst_fabric_ni``
     - 8 fabric cycles
     - The AHB slave returns to idle, and the core side of the register
       crossing is cleared. Decoding goes on, and core-domain registers
       keep their values. A core-domain write cut by this reset may or
       may not take effect, and no access that completed before it is
       performed again. Every transfer that starts after the release
       completes normally, the first one in the first cycle after it. An
       adapt register access cut while it waits on an update is still
       answered inside the slice, and a later adapt register access waits
       until then. Top and fabric registers do not wait.

While ``scan_mode_i`` is 1 the core reset synchronizer is bypassed, so
``smp_ready_o`` rises two core cycles sooner after the release.

The core minimum covers the reset synchronizer and the partitions' reset
registers, and lets the fabric domain see the reset and clear its end of
the register crossing (eight fabric cycles at most). The fabric minimum
covers the same in the other direction. Both resets together act as each
alone.

Lane partition ports (``mlsd_lane``)
------------------------------------

Every input is registered next to its pin, and every output comes from a
register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk_core``
     - in
     - Core clock.
   * - ``rst_core_ni``
     - in
     - Synchronous reset from the top, active low.
   * - ``smp_valid_i``
     - in
     - A beat of this lane.
   * - ``smp_data_i[31:0]``
     - in
     - Its four samples, sample ``j`` in ``[8*j +: 8]``.
   * - ``smp_engine_i[2:0]``
     - in
     - Engine of the window that the beat belongs to, or that
       ``smp_drop_i`` names.
   * - ``smp_first_i``, ``smp_last_i``
     - in
     - The beat is beat 0 or beat 19 of its window.
   * - ``smp_restart_i``
     - in
     - With ``smp_first_i``: the window carries the restart mark.
   * - ``smp_drop_i``
     - in
     - Drop the partial window on engine ``smp_engine_i``. A beat in the
       same cycle is beat 0 of the next window on that engine. After a
       drop, beat 0 of the next window on that engine may come in the
       same cycle or in any later one, whatever ``eng_free_o`` shows.
   * - ``eng_free_o[ENGINES-1:0]``
     - out
     - Engine ``e`` can take a new window from the next cycle on. The
       top shows beat 0 at the lane's pins two cycles after it sees the
       bit at 1, so with uninterrupted input the bit must be 1 again no
       later than 77 cycles after the lane's pin register took beat 0 of
       the engine's previous window.
   * - ``xt_west_o[23:0]``, ``xt_east_o[23:0]``
     - out
     - Soft estimates of the four samples of a beat (6 bits each, sample
       ``j`` in ``[6*j +: 6]``), to the west and east neighbors.
   * - ``xt_west_i[23:0]``, ``xt_east_i[23:0]``
     - in
     - The neighbors' estimates of the same beat. The top ties the west
       input of lane 0 and the east input of lane 3 to 0.
   * - ``llr_data_o[12*ENGINES-1:0]``
     - out
     - LLRs of engine ``e`` in ``[12*e +: 12]``.
   * - ``llr_valid_o``, ``llr_first_o``, ``llr_last_o``, ``llr_restart_o``
     - out
     - ``[ENGINES-1:0]``: as at the slice.
   * - ``st_valid_o``
     - out
     - A statistic.
   * - ``st_context_o[7:0]``
     - out
     - Its context (see *Statistics*).
   * - ``st_error_o[9:0]``
     - out
     - Its error, two's complement.
   * - ``tbl_valid_i``
     - in
     - Write ``tbl_data_i`` to entry ``tbl_addr_i`` of the bank that is
       not current.
   * - ``tbl_addr_i[4:0]``
     - in
     - 0 to 15: ``LEVEL`` entry (data ``[9:0]``); 16: coefficients
       (``C_WEST`` in ``[5:0]``, ``C_EAST`` in ``[11:6]``).
   * - ``tbl_data_i[11:0]``
     - in
     - Entry data.
   * - ``tbl_commit_i``
     - in
     - Make the written bank current.
   * - ``tbl_busy_o``
     - out
     - A window in flight uses the bank that is not current. The lane
       ignores table writes while it is 1.
   * - ``cfg_stat_en_i``
     - in
     - ``CTRL.STAT_EN``.
   * - ``cfg_decim_i[7:0]``
     - in
     - ``DECIM.D``.
   * - ``scan_en_i``
     - in
     - Scan enable and clock-gate test enable.
   * - ``scan_in_i[7:0]``, ``scan_out_o[7:0]``
     - in, out
     - Scan chains. The RTL ties the outputs to 0; the flow stitches them.

Adaptation partition ports (``mlsd_adapt``)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk_core``, ``rst_core_ni``
     - in
     - As for the lane.
   * - ``st_valid_i[3:0]``
     - in
     - Statistic of lane ``l`` in bit ``l``.
   * - ``st_context_i[31:0]``
     - in
     - Lane ``l`` in ``[8*l +: 8]``.
   * - ``st_error_i[39:0]``
     - in
     - Lane ``l`` in ``[10*l +: 10]``.
   * - ``tbl_valid_o[3:0]``, ``tbl_commit_o[3:0]``
     - out
     - Table write and commit, one bit per lane.
   * - ``tbl_addr_o[4:0]``, ``tbl_data_o[11:0]``
     - out
     - Shared by the four lanes.
   * - ``tbl_busy_i[3:0]``
     - in
     - ``tbl_busy_o`` of each lane.
   * - ``cfg_adapt_en_i``
     - in
     - ``CTRL.ADAPT_EN``.
   * - ``cfg_epoch_i[4:0]``
     - in
     - ``EPOCH.E``.
   * - ``cfg_commit_i``
     - in
     - One-cycle pulse: a write of 1 to ``COMMIT``.
   * - ``reg_req_i``
     - in
     - One-cycle pulse: an access to an adapt register.
   * - ``reg_write_i``, ``reg_addr_i[11:2]``, ``reg_wdata_i[31:0]``
     - in
     - The access. Held from the request until the acknowledge.
   * - ``reg_ack_o``
     - out
     - One-cycle pulse: the access is done, at least one cycle after the
       request.
   * - ``reg_rdata_o[31:0]``
     - out
     - Read data, valid with ``reg_ack_o``.
   * - ``stat_ready_o``, ``adapt_busy_o``
     - out
     - ``STATUS.STAT_READY`` and ``STATUS.ADAPT_BUSY``.
   * - ``scan_en_i``
     - in
     - Scan enable and clock-gate test enable.
   * - ``scan_in_i[3:0]``, ``scan_out_o[3:0]``
     - in, out
     - Scan chains.

The top decodes the adapt registers (``EPOCHS`` to ``COEF``) and passes
each access on the ``reg_`` bus. Only mapped, word-sized accesses that
the top has accepted reach it, so it answers every request.
