r21: the register crossing mended, the top laid out again at both grades
=========================================================================

Run r21 is the development build of releases 1.3.1 and 1.4.1. Two faults of
the register crossing, both at a fabric reset alone, were shown by tests
on release 1.4's RTL, mended by the patch
``eco/crossing/01_rtl_register_crossing.patch``, and the top was laid out
again from synthesis of the mended RTL at 1.05 GHz beside release 1.3's
partitions and at 1.10 GHz beside release 1.4's (``make crossing``). The
partitions were not laid out again, and their sign-off was run again on
their layouts of runs r18 and r20 for the levels check: ``lane_spare``,
``adapt_spare``, ``lane_g110`` and ``adapt_g110`` each gave SIGNOFF PASS
with 30 checks. Sign-off of the two tops ran with ``--record``. Release 1.0's
top and release 1.4's were rebuilt in the same build with every flow change
of this run and came out byte for byte as before (final DEF, netlist and
GDS).

The faults and their tests
--------------------------

**An abandoned adapt access blocked the bus.** ``mlsd_reg`` starts an
access only when no adapt access is in flight. An adapt register access
that a fabric reset cut while it waited on an update stayed in flight until
adaptation answered it, after the update, so every top register access
after the reset waited too. The bench patch
``eco/crossing/02_bench_abandoned_access.patch`` adds the case to the end
of ``test=fabric_reset``: the input stops inside a window, a second
``COMMIT`` waits for the partial window, an ``EPOCHS`` read waits behind it,
a fabric reset of 8 to 12 fabric cycles cuts the read, and a ``CTRL`` read
starts in the first fabric cycle after the release. On release 1.4's RTL
the read got no answer within 3,000 cycles, at 0.952 and 0.909 ns and on
each of seeds 1 to 40; it ended only after the input resumed. With the
patch it completes in 3 or 4 wait states, against a bound of the slowest
of six undisturbed ``CTRL`` reads plus one fabric cycle.

**A fabric reset could perform the last access again.** The fabric side
cleared its request and its link on one edge, and the core synchronizes
the two bits apart. ``make bench-crossing`` runs ``mlsd_ahb`` and
``mlsd_reg`` with a synchronizer model in which each change of each bit
arrives one core cycle early, on time or one cycle late, on its own, and
fails on any access performed twice. Eight seeds at each core period:

.. list-table::
   :header-rows: 1

   * - RTL
     - synchronizer
     - runs
     - accesses performed again
     - top reads over 16 fabric cycles
   * - release 1.4
     - the model
     - 16 failed
     - 737, of them 7 ``COMMIT`` writes with a second write-out and 25
       ``STATUS`` writes that cleared lockstep bits set since
     - 1,324
   * - release 1.4
     - two stages, as built
     - 16 failed
     - 0
     - 1,369
   * - mended
     - the model
     - 16 passed (120 of 120 over 60 seeds)
     - 0
     - 0 (at most 7 cycles)

The mended fabric side drops the link a fabric cycle before it clears the
request, and the core serves top registers beside an abandoned adapt
access. The cases ``bench_abandoned_access_release_rtl`` and
``bench_crossing_release_rtl`` keep both tests failing on release 1.4's RTL.

What failed first
-----------------

* **Spare distance.** The first layouts failed ``make check-spares`` at the
  top. At 1.05 GHz global placement had left 13 registers in the channels
  beside lanes 0 and 1, up to 61.3 um from a group
  (``u_reg.lockstep_lane_q[3]``): the merge's lockstep registers, the
  reset registers and the register file's lockstep bits. At 1.10 GHz one
  LLR strobe register lay 0.8 um under the north strip, 37.3 um from its
  group. The plan puts groups only in the west column and the two strips.
  The place stage of the mended tops now moves each register outside those
  regions that lies more than 30 um from every grid target of the plan
  (``flow/slice/spare_reach.tcl``). A first version put such a register at
  the nearest point of the column or a strip within 36 um of a target, and
  three register file bits placed so in the full south strip were
  legalized 9 um up into the channel, 43 to 47 um from their group. A
  register now goes to such a point only where it lies within 30 um of a
  target, and otherwise onto the nearest target: 24 registers at 1.05 GHz
  and 13 at 1.10 GHz, most of them LLR strobe registers moved about 35 um
  along the north strip.
* **Port buffers.** Sign-off's electrical check failed on both tops:
  ``smp_valid_i`` (1.05 GHz) and ``rst_core_ni`` (1.10 GHz) met logic with
  no buffer, since setup repair had taken off the buffer that the place
  stage puts on every port. The mended tops now mark the 506 port buffers
  do-not-touch after placing them.

Results
-------

Both tops gave SIGNOFF PASS with 30 checks (``slice_crossing`` and
``slice_crossing_g110``, frozen footprint checks, goals and the levels
check included), and every own check passed on both releases: flat
timing, port budgets, IR split, spares, route gate, floorplan, slack,
equivalence, early sign-off, the scan shift, the four-state reset run, the
exchange latency, the proofs, the random-start, long and lockstep runs and
``make bench-crossing``. Against the tops they replace:

.. list-table::
   :header-rows: 1

   * - figure (the top's, unless named)
     - release 1.3
     - release 1.3.1
     - release 1.4
     - release 1.4.1
   * - setup at SS, hold at FF (sign-off)
     - +92.7, +5.8 ps
     - +148.2, +10.7 ps
     - +107.3, +10.3 ps
     - +73.8, +8.6 ps
   * - flat timing, setup at SS and hold at FF
     - +29.4, +9.1 ps
     - +29.4, +10.6 ps
     - +26.1, +6.0 ps
     - +26.1, +8.4 ps
   * - spread of the levels' mean clock arrival at FF (bound 12 ps)
     - 10.8 ps
     - 9.9 ps
     - 8.2 ps
     - 9.7 ps
   * - cells, of them spares
     - 6,293, 432
     - 6,720, 432
     - 6,754, 432
     - 6,683, 432
   * - SLVT share
     - 4.1%
     - 13.5%
     - 4.7%
     - 13.7%
   * - farthest register from a spare group
     - under 37 um
     - 34.1 um
     - under 37 um
     - 34.7 um
   * - static drop on VSS
     - 1.68%
     - 1.68%
     - 1.73%
     - 1.73%
   * - slice power over the workload (estimate)
     - 234.94 mW
     - 235.07 mW
     - 240.92 mW
     - 240.91 mW

The fabric scan chain holds 85 flip-flops, one more, and now inverts. The
SLVT share of the mended tops was 7.2% and 6.8% before the port buffers
were kept and 13.5% and 13.7% after, against the cap of 32%. Repair can no longer remove or resize the buffers,
and the cause of the rise was not traced further. Mutants caught (27 of 30, 15 of 20 in control logic) and
coverage (98.4% of lines, 97.3% of branches) are those of releases 1.3 and
1.4.

Not checked
-----------

The crossing testbench's synchronizer model moves changes in time only: it
never drops a pulse, never resolves to a wrong value, and the held address
and data reach the core with no delay. Its adaptation is a responder with
random delays, not ``mlsd_adapt``. The abandoned access runs inside
``test=fabric_reset``, since sign-off's bench allows twelve runs and the
slice has twelve. The partitions of releases 1.3 and 1.4 were not rebuilt
in this build; run r22 rebuilds every level from an empty checkout.
