r13: the lane's worst input path after the ECO, and the slice's frozen check again
=================================================================================

Run r13 traces why the lane's worst setup slack fell from +14.9 ps in
release 1.0 to +13.95 ps in release 1.1 (runs r09 to r12), a path that the
ECO does not touch. It is two sign-off runs of the slack check alone, on
the databases that run r12 built in its fresh clone of commit dd06be0::

   signoff run signoff/lane.toml --only slack --out build/try/lane_slack
   signoff run signoff/lane_eco.toml --only slack --out build/try/lane_eco_slack

Both give r12's figures: setup +14.91 ps and +13.95 ps at SS, hold
+12.0 ps at FF. In both the worst path is the same input,
``smp_data_i[30]`` to ``u_front.sample_q[30]``, through the same three hold
buffers and input buffer:

.. code-block:: text

   release 1.0  0.7140    0.9613 v input external delay
                          1.0956   data arrival time
                          0.0149   slack (MET)
   release 1.1  0.7140    0.9623 v input external delay
                          1.0965   data arrival time
                          0.0139   slack (MET)

Cause
-----

The data path and the capture clock are the same to 0.1 ps. What moved is
the start of the input's external delay. Sign-off counts the port budgets
from the mean clock arrival at the registers (``signoff help timing``)
and writes it as a ``-reference_pin`` on every input and output delay of
the lane (538 lines in ``effective.sdc``). It took a different register as
that reference in the two runs:

.. list-table::
   :header-rows: 1

   * - release
     - reference pin (every port)
     - its clock arrival at SS
   * - 1.0
     - ``u_front.xt_west_o[10]$_SDFF_PP0_/CLK``
     - 247.30 ps
   * - 1.1
     - ``g_engine[1].u_engine.u_buffer.g_entry[17].entry_q[3]$_DFF_P_/CLK``
     - 248.27 ps

The clock arrivals at both pins were read in OpenROAD from each run's
layout and SS parasitics. Each moved by 0.005 ps between the releases
(247.298 to 247.304 ps and 248.260 to 248.265 ps), so the clock tree did
not change. Every input's external delay now starts 0.96 ps later, and
that is the whole loss on the sample input path. Outputs count from the
same pin and gain the same 0.96 ps. Why sign-off's choice of pin moved
was not looked into. The port budgets are met in both releases (``make
port-budgets`` in r12).

The slice's frozen check
------------------------

The check was tried again with sign-off 1.6d, once as configured and once
with the start as a copy of release 1.0's top DEF at another path::

   signoff run signoff/slice_eco.toml --only frozen --out build/try_frozen/slice_eco
   error run: frozen.start is the final layout itself

The copy gave the same error, so sign-off compares the two layouts' content,
not their paths. The rows in ``signoff/pending`` stand, and ``make
check-top-unchanged`` still stands in for them. Run r14 removes the slice's
frozen table and those rows, and the check is release 1.1's own from then
on.

What was not run
----------------

No layout, constraint or RTL changed, so no flow stage, no other sign-off
check and no own check was run again. The worst functional setup at FF of
the flat timing (245.6 ps against 245.9 ps in release 1.0) was not traced.
