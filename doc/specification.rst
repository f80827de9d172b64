Primrose-MLSD slice specification
=================================

The slice is a four-lane soft-output PAM4 sequence detector for a
four-wavelength 400G direct-detection DSP at 53.125 GBd per lane. The chip
carries sixteen identical slices, and each decodes every sixteenth 80-symbol
window of all four lanes. For every decoded symbol the slice gives two 6-bit
log-likelihood ratios (LLRs) to the soft-decision FEC. The detector runs a
four-state max-log forward-backward recursion per window, after cancelling
the crosstalk of the two neighboring lanes, against per-lane tables of
expected levels that an adaptation loop keeps up to date.

The ports and registers are specified in *Interface*. This document gives
the function, the arithmetic that a reference model must follow bit for bit,
the clocks, resets and modes, and the physical plan.

Sizing
------

The decode rate needed per lane is 53.125 GBd / 16 = 3.3203 Gsym/s, which is
3.163 symbols per cycle at 1.05 GHz. An engine takes 80 cycles for a window
and decodes 64 symbols of it, so it decodes 0.8 symbols per cycle, and a lane
with ``ENGINES`` engines decodes ``0.8 * ENGINES``. Four engines give 3.2,
which meets the rate with 1.2% to spare. A fifth engine adds area and no
rate, because the sample port, at one beat of four samples per cycle, brings
one window every 20 cycles, which is again 3.2 decoded symbols per cycle.
``ENGINES`` is 4. An engine may therefore lose less than one cycle per
window in steady state.

The first synthesis (run r01) gave 32,653 cells per lane, about half the
estimate of 62,000, with 7,700 cells per engine. Five engines would give
about 40,000 cells, nearer the estimate, but would add two SRAMs per lane
and no decode rate, so ``ENGINES`` stays 4 and the lane stays at the size
that its function needs. Adapt came to 16,587 cells (estimate 30,000) and
the top to 2,382 (estimate 25,000).

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - ``lane``
     - ``mlsd_lane``
     - ``u_lane0`` to ``u_lane3``
     - input registers, estimator, crosstalk exchange and canceller,
       statistic tap, table banks, ``ENGINES`` window engines with two
       128x64 SRAMs each, LLR output registers
   * - ``adapt``
     - ``mlsd_adapt``
     - ``u_adapt``
     - four 256x64 SRAMs of statistics, accumulate, clear, epoch sweep,
       table and coefficient update, table bus, its registers
   * - ``slice``
     - ``mlsd_slice``
     - top
     - sample input registers, dispatcher, LLR merge, AHB-Lite slave and
       registers, clock-domain crossings, reset synchronizer

Data flow
---------

Dispatcher
~~~~~~~~~~

The dispatcher registers the sample port, counts beats into windows and
hands the windows to the engines in turn, as *Interface* describes. It sends
each lane its 32 bits of the beat with the window's engine, beat 0 and beat
19 marks, the restart mark and drop commands. The four lanes get the same
control in the same cycle and stay in lockstep. ``smp_ready_o`` for the next
beat 0 is the AND of the four lanes' ``eng_free_o`` bit of the next engine.

Front end
~~~~~~~~~

For each sample ``s`` (8 bits, two's complement) the estimator forms

* the soft estimate ``e = s >>> 2`` (arithmetic shift, -32 to 31, 6 bits);
* the hard decision ``h``: 0 for ``s < -64``, 1 for ``-64 <= s < 0``, 2 for
  ``0 <= s < 64`` and 3 for ``s >= 64``. The same decision follows from an
  estimate alone (thresholds -16, 0 and 16 on ``e``), and that is how the
  neighbors' decisions are formed.

The equalizer scales the samples so that the PAM4 levels lie near -96, -32,
32 and 96, half-way between the decision thresholds.

The estimates of each beat leave the lane on both sides (``xt_west_o`` and
``xt_east_o``, the same value from duplicated registers). The canceller of a
lane takes, for every sample ``s`` of a beat, the estimates ``e_w`` and
``e_e`` of the sample in the same position of the same beat of its west and
east neighbor, and forms the 10-bit cancelled sample

``y = s - ((c_w * e_w + c_e * e_e) >>> 3)``

with the 6-bit signed coefficients ``c_w`` and ``c_e`` of the window's bank.
``y`` lies between -384 and 375, so no saturation is needed. Lanes 0 and 3
get 0 on their outer neighbor input.

The exchange pipeline is five registers from a lane's ``smp_data_i`` pin to
the neighbor's canceller input: the lane input register, the estimator
register, the side output register, the neighbor's side input register and
the product register. The requirement allows six.

Table banks
~~~~~~~~~~~

Each lane holds two banks, each with 16 expected levels ``L[p][c]`` (10 bits,
entry ``4*p + c``, ``p`` the previous symbol's level and ``c`` the current
one's) and the two coefficients. A window takes the bank that is current
when its beat 0 enters the lane, and keeps it for the canceller, the
statistic tap and both recursions. The bank index travels with each beat.
The lane counts the windows in flight on each bank, from beat 0 to the last
LLR, and raises ``tbl_busy_o`` while the bank that is not current has any.

Branch metric
~~~~~~~~~~~~~

For a cancelled sample ``y`` and a transition from level ``p`` to level
``c``:

* ``d = y - L[p][c]`` (11 bits), ``a = |d|``;
* ``q = (a + 2) >> 2`` (the distance divided by 4, rounded);
* ``bm = 127`` if ``q >= 12``, else ``q * q``.

The rounding shift by two makes the metric saturate at a distance of 46,
well past half the level spacing of 64, so an ordinary noisy sample between
two levels still scores the two transitions apart. Without it every distance
of 12 or more would score 127 and most such samples would add nothing.

Forward recursion
~~~~~~~~~~~~~~~~~

Path metrics are 10-bit values compared modulo 1024. For two metrics ``a``
and ``b``, ``b`` is smaller when ``(b - a) mod 1024 >= 512``, and
``minmod(a, b)`` is then ``b``, else ``a``.

* ``alpha[-1][s] = 0`` for every state.
* For symbol ``k`` = 0 to 79 and every state ``c``:
  ``alpha[k][c] = minmod over p of (alpha[k-1][p] + bm_k(p, c)) mod 1024``.

The metrics of one step lie within 127 of each other, so compared candidates
differ by at most 254 and the modulo comparison is exact. The minimum over
four values is the same for any order of comparison.

The forward unit writes word ``k`` of the engine's SRAM for the window: bits
``[10*c +: 10]`` hold ``alpha[k][c]`` for ``c`` = 0 to 3, bits ``[49:40]``
hold ``y_k``, and bits ``[63:50]`` are 0. The engine has two SRAMs and
alternates between them from one complete window to the next (ping-pong):
while the forward unit writes one, the backward unit reads the other.

Backward recursion and LLRs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``beta[79][s] = 0`` for every state.
* For ``k`` = 79 down to 9 and every state ``p``:
  ``beta[k-1][p] = minmod over c of (bm_k(p, c) + beta[k][c]) mod 1024``.
* For ``k`` = 71 down to 8, with ``t[s] = (alpha[k][s] + beta[k][s]) mod
  1024``:

  - ``M1`` is the ``minmod`` of ``t`` over the states whose Gray MSB is 1
    (levels 2 and 3), ``M0`` over those whose MSB is 0 (levels 0 and 1);
  - the MSB LLR is ``(M1 - M0) mod 1024`` read as a 10-bit signed value and
    saturated to -31 to 31, so that a difference of -32 or less gives -31;
  - the LSB LLR is formed in the same way over levels 1 and 2 (LSB 1)
    against levels 0 and 3 (LSB 0).

Symbols 0 to 7 and 72 to 79 are warm-up: they are scored but give no LLR.
The backward unit reads words 79 down to 8, one per cycle, and outputs the
LLRs of symbols 71 down to 8 on 64 consecutive cycles.

Both recursions take exactly one step per cycle. The forward unit reads its
next sample from the engine's window buffer, and waits while that sample has
not arrived, so a gap in the input stalls the engine instead of corrupting
it. It moves on to the next window in the cycle after symbol 79, and its
buffer is deep enough that sustained input never stalls it. The backward unit
starts when the forward unit has written word 79 and has finished 8 cycles
before the forward unit of the next window on the engine needs the same
SRAM.

Statistic tap
~~~~~~~~~~~~~

The tap counts every beat that the lane receives, those of dropped windows
included, and a sync does not restart the count. It takes a sample on the
beat that brings the count of beats since its previous tap (or since the
core reset) to ``D`` or more, with ``D`` as it stands then, so a new ``D``
counts from the previous tap. The position of the sample in the beat is 0
at the first tap after reset and advances by one at each tap (0, 1, 2, 3,
0, ...). When ``cfg_stat_en_i`` is 1 the tap sends one statistic:

* context ``{h_prev, h_own, h_west, h_east}`` (bits 7:6, 5:4, 3:2 and 1:0):
  the lane's own decisions of the previous and of this symbol, and the west
  and east neighbors' decisions of this symbol;
* error ``y - L[h_prev][h_own]`` of the window's bank, saturated to 10 bits
  (-512 to 511).

The previous symbol of sample 0 is sample 3 of the previous beat of the same
window. The first symbol of a window has no previous symbol in this slice,
so a tap that falls on it sends nothing (the tap still advances). ``D``
comes from ``cfg_decim_i``, and values below 4 act as 4. The tied-off outer
neighbor of lanes 0 and 3 has the estimate 0, so its decision in their
contexts is always 2.

Adaptation
~~~~~~~~~~

The adaptation partition keeps one 256x64 SRAM per lane, word ``ctx``
holding the error sum (bits ``[31:0]``, two's complement) and the count
(bits ``[63:32]``) of the statistics of context ``ctx``.

1. **Clear.** After a core reset it writes 0 to all 256 words of the four
   memories, then sets ``STATUS.STAT_READY``.
2. **Accumulate.** A statistic reads its word and, in the read-data cycle,
   adds the error to the sum and 1 to the count, and writes the word back
   the next cycle. Each update holds the memory port for two cycles; one
   statistic per lane every 4 or more beats leaves the port free at least
   half the time.
3. **Epoch end.** With ``CTRL.ADAPT_EN`` at 1, an epoch ends ``2**E`` core
   cycles after the latest of three events: the landing of the previous
   commit, the end of the clear and the rise of ``ADAPT_EN``. From then
   until the commit has reached all four lanes, statistics are dropped and
   counted.
4. **Sweep.** It reads and clears the 256 words of each memory, and forms
   for each lane, over the contexts ``{p, c, w, n}`` (``w``, ``n`` the
   neighbors' decisions):

   - ``S[p][c]`` and ``N[p][c]``, the exact sums (36 bits) of the error
     sums and counts over ``w`` and ``n``;
   - ``R_w``, the sum of ``sum * a(w)``, and ``R_e``, the sum of
     ``sum * a(n)``, with ``a`` = -3, -1, 1, 3 for decisions 0 to 3.

5. **Derive.** For each entry with ``N > 0``, the new level is
   ``sat10(L + trunc(S / N))``, the division truncating toward zero; an
   entry with no statistic keeps its level. Each coefficient moves one step
   toward less residual crosstalk: ``c_w = sat6(c_w + sign(R_w))``, and the
   same for ``c_e`` (``sign`` is -1, 0 or 1). The outer coefficient of
   lanes 0 and 3 moves too, with the sign of the lane's error sum, and
   multiplies a neighbor input of 0.
6. **Write-out.** For lanes 0 to 3 in turn, it waits until the lane's
   ``tbl_busy_i`` is 0, writes entries 0 to 16 into the lane's bank that is
   not current and commits it. The commit has landed when all four lanes
   have committed; ``EPOCHS`` then counts one, and the next epoch begins.

A write of 1 to ``COMMIT`` runs step 6 alone with the register copy of the
tables. It counts in ``EPOCHS`` like an update, and the next epoch is timed
from its landing. The register copy is the adaptation partition's own table of every
lane; derivation updates it, and register writes change it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (hold, setup)
     - reaches
   * - core
     - ``clk_core``
     - 952 ps (1.0504 GHz)
     - 8 ps, 30 ps
     - every level
   * - fabric
     - ``clk_fabric``
     - 2.5 ns
     - 8 ps, 75 ps
     - top only
   * - scan
     - both ports in ``shift``
     - 5 ns
     - as the clock it replaces
     - every level

The two functional clocks are asynchronous. The sign-off modes are ``func``
and ``shift``. In ``shift`` both clock ports carry the scan clock and
``scan_en_i`` and ``scan_mode_i`` are 1. Every flip-flop is on a scan chain
except the first stages of synchronizers, and every functional flip-flop has
a synchronous reset, because the kit's scan flip-flops have no asynchronous
one.

``rst_core_ni`` passes through a two-stage synchronizer at the top,
bypassed while ``scan_mode_i`` is 1, and a retiming register at the top;
each partition registers it again at its pin before it fans out. A core
register at the top rises once all these stages have left reset, and only
then does ``smp_ready_o`` rise and ``win_sync_i`` take effect.
``rst_fabric_ni`` is released on a ``clk_fabric`` edge and is the fabric
domain's synchronous reset directly, timed like an AHB input, so a transfer
in the first cycle after its release completes.

Each domain's reset state crosses into the other through a synchronizer.
The register crossing is a request and acknowledge handshake: the fabric
side holds the access (address, write flag and data) stable and toggles a
request, and the core side performs it and returns the read data with a
toggled acknowledge. Either reset clears both ends: the fabric side clears
its request and ends a waiting transfer with ERROR when it sees the core in
reset, and the core side clears its acknowledge when it sees the fabric in
reset. The minimum reset lengths in *Interface* are long enough for the
other side to see the reset before it ends.

The fabric side tells the core that it is out of reset with a link bit
beside the request. The core synchronizes the two bits apart, so either may
arrive a core cycle before the other. The fabric side therefore drops the
link a whole fabric cycle before it clears the request, and the core acts
only on a request that differs from its acknowledge while the link stands.
An adapt register access that a fabric reset cuts keeps only the bus to the
adaptation partition until its answer comes, which it then drops. A later
adapt register access waits for that answer, and top registers are served
at once.

Clock gates are the kit's integrated clock gates behind the wrapper
``mlsd_clock_gate``. Their test enable is ``scan_en_i``, and the partition's
reset is ORed into every gate's enable, so that registers behind a closed
gate still reset. SRAMs sit behind ``mlsd_sram_128x64`` and
``mlsd_sram_256x64``, synchronizers behind ``mlsd_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - use
   * - 128x64
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 8 per lane, 32
     - forward metrics and samples, ping-pong per engine
   * - 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 4 in adapt
     - statistics, one per lane

Both macros read data one cycle after the clock edge (218 ps after it in
their Liberty, which is a typical view only and gets a 10% derate). The kit
ships only an empty stub for ``fakeram7_128x64``, and its ``fakeram_256x64``
model ORs each write into the old word, so the project has its own models of
both in ``sim/``. Their power estimates for the grid are 1.8 mW and 2.5 mW.

Floorplan
---------

The outline is a 5:2 rectangle, long edge east-west. From west to east: a
top column for the AHB slave, registers, synchronizers and the sync input,
then ``u_adapt``, then ``u_lane0`` to ``u_lane3``, all in orientation R0
and of equal height, with plain channels of at most 12 um between
partitions. A top strip along the south holds the sample input registers
under each lane and the dispatcher between lanes 1 and 2; a strip along the
north holds the LLR merge registers above each lane. Samples enter on the
south edge, LLRs leave on the north edge, and AHB-Lite, sync, resets, the
fabric clock and the scan ports are on the west edge. ``clk_core`` enters at
the middle of the south edge.

Inside a lane the data flows south to north. The input registers, the
estimator, the exchange pins (low on the side edges, each output at the
height of the neighbor's matching input), the cancellers, the tap and the
window buffers fill a south band of about 30 um. The eight SRAMs stand in two
columns of four, flush with the west and east core edges, pins facing the
center; engines 0 and 1 use the west column and engines 2 and 3 the east.
Each engine takes one quadrant of the region above the south band. The LLR
output registers lie along the north edge. Adapt has its four 256x64 SRAMs
in a two-by-two block (84 um tall), pins facing its logic, and its statistic
and table pins on its east edge.

Partitions route M1 to M6 and keep one third of the M6 tracks over them free
for the top, as horizontal bands of at most 20 um between their M6 straps.
M6 is the only east-west layer over a partition (M7 runs north-south), so the
top carries the table bus, the statistic buses and the settings across the
lanes in those bands, with repeaters in the channels. The top routes up to
M7; M8 and M9 carry power.

The sizes are derived from the first synthesis in *Implementation*, with the
utilization taken as standard-cell area over the partition core less the
macros and their halos, at 62% to start.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps (outside the reserved
bands), with their supply pins on M6. The top adds M7 straps and an M8 and M9
mesh, joined to the partition pins, fed at a bump array over the slice with
each rail every 40 um and the feed points spread over each pad. The static
drop limit of 3% is shared as 2.0% for the top and 1.0% for each partition,
because the drops of the levels add.

Timing budgets
--------------

Each partition port is registered next to its pin. Its inside share of the
period is one register and its wire to the pin (about 25% of the period,
238 ps), and the top's channel or band wire gets the rest. One lane budget
set serves all four instances: maximum (setup) budgets are set for lane 3,
the farthest from adapt (about 390 um), and minimum (hold) budgets for
lane 0, the nearest. The top's tree balances clock arrival at the registers
of adapt and the four lanes, not only at their clock pins. After the first
flat timing run with extracted parasitics the budgets were rebudgeted once
(run r04) and are now frozen, as the budget document records.

Risks
-----

* The ACS loop (metric register, branch-metric add, four-way modulo
  compare, select) must close at 952 ps at SS with at most 32% SLVT cells.
  Branch metrics are registered before it and no normalization sits in it.
* Exchange paths between neighbor lanes are short, so hold at FF with 8 ps
  uncertainty and the skew between lane clock pins bind there, as they do
  for ``tbl_`` into lane 0.
* The M6 reservation squeezes the branch-metric fan-out into the ACS and
  the SRAM read paths into the LLR adders, so each engine's logic is kept
  next to its SRAM pins.

RTL freeze
----------

The RTL is frozen at commit 0816ade: the files under ``rtl/`` as they stand
there, which every later run and layout is built from. The freeze was
declared after the whole sign-off runs of r03 and the rebudget of r04, when
no report, review row or failing test called for a change of the RTL. The
macro models under ``sim/``, the reference model and the testbench are not
part of the freeze and may be strengthened, as they were for the mutant
checks. A later change of the RTL needs a reason from a report, a review
or a failing test, and is listed here with that reason and its commit.
The files under ``rtl/`` have not changed since the freeze. The two changes
of function since, release 1.1's LLR range and release 1.3's lockstep lane,
stand as ECOs beside them (next sections).

Release 1.1: LLR range
----------------------

Release 1.0 (commit 5f9351d) saturated each LLR to -32 to 31. A
soft-decision FEC input usually takes an LLR as a sign and a 5-bit
magnitude, in which -32 has no place, so release 1.1 saturates both LLRs of
every symbol to -31 to 31. A difference of exactly -32, and every
difference below it, gives -31. Nothing else changes: the ports, the window
strobes, the latency of every LLR, the registers and the adaptation are
those of release 1.0.

The change is made as an ECO, and release 1.0 can still be built and
signed off from the same checkout:

* ``rtl/``, the reference model and the testbench stay as release 1.0 has
  them. The patches in ``eco/`` change the saturation in
  ``mlsd_llr_unit``, the model's LLR saturation and the testbench, and
  ``make`` applies them to a copy in ``build/eco/``.
* The lane of release 1.1 is release 1.0's routed lane with three cells
  added in front of bit 0 of each LLR output register, placed in free
  sites, with only their nets routed again. Pins, outline, power grid,
  clock tree and every other cell stay where they are.
* The top's layout is release 1.0's. The slice of release 1.1 is that top
  with the ECO'd lane's views and GDS in all four lane positions.

The implementation notes (section LLR saturation ECO) derive the gates and
what the change costs, and the run records compare that with the run.

Release 1.3: lockstep lane
--------------------------

Release 1.2 added spare cells to every level and changed no function.
Release 1.3 makes the first change with them. ``STATUS.LOCKSTEP_ERR`` says
that some lane's strobes differed from lane 0's, but not which, so software
cannot tell a fault in one lane's control from a fault in lane 0. Release 1.3
adds the read-only field ``STATUS[6:4]`` (``LOCKSTEP_LANE``), whose
behaviour *Interface* gives in section LLR output. The merge already
compares each of lanes 1 to 3 with lane 0 in a register of its own, one cycle
before it forms ``LOCKSTEP_ERR``, so each lane's result is delayed by one
register to line up with ``LOCKSTEP_ERR`` and held in a bit of its own in
the core registers. Nothing else changes: the ports, the other registers
and every datapath are those of release 1.2.

The change is made as a metal-only ECO on release 1.2's routed top:

* ``rtl/``, the reference model and the testbench stay as they are. The
  patches in ``eco/lockstep/`` change ``mlsd_llr_merge``, ``mlsd_reg``,
  ``mlsd_slice`` and the testbench, and ``make`` applies them after
  release 1.1's patches to a copy of its own.
* The top of release 1.3 is release 1.2's routed top in which spare cells
  of the top are connected to the function and only their nets are routed.
  No cell is added, removed, resized or moved, so the base layers stay as
  they are and only metal and via layers change. The lanes and adapt are
  release 1.2's.

The implementation notes (section Lockstep lane ECO) derive the gates and
the spares that supply them.

Speed grade 1.10 GHz (release 1.4)
----------------------------------

Release 1.4 is a second speed grade of release 1.3. The core clock runs at
1.10 GHz (909 ps), so that sixteen slices carry up to 56.25 GBd per lane at
3.2 symbols per cycle, and each lane must decode at least 3.196 symbols per
cycle, in steady state and after a sync. The function is release 1.3's
exactly: the frozen RTL with the patches of releases 1.1 and 1.3, with
every register and every pipeline stage as they are, so the recursions keep
one step per cycle.

Everything else is as this specification gives it for 1.05 GHz: the
corners, the uncertainties, the fabric and scan clocks, the slice's port
delays in ps, the utilization, channels, layers and bands, the SLVT cap,
the drop split, the exchange latency and release 1.2's spare plan. Every
figure that is a share of the core period follows the period: the
partitions' port budgets (a quarter inside, three quarters outside), the
one-period bound on the crossings between the core and fabric clocks, the
half-period bound on ``rst_core_ni`` and the quarter on the top's core
scan ports. Hold shares and the bounds on the clock skew across the levels
stay in ps.

The grade keeps release 1.3's outline, pins, pin order and SRAM places at
every level, so that the chip's floorplan takes either grade, and is laid
out again from synthesis inside them. Release 1.3 stays as it is.
