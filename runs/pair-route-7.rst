sgm_pair, seventh routed layout
===============================

pair-route-7 (flow of commit e181875)
-------------------------------------

Rebuilt by ``make`` from an empty build folder on the frozen outline
(1635.36 x 1088.64 um die). The netlist has grown since RTL freeze, so the
frozen core gives 54.2% placed against the 54% that derived it. Synthesis
to detailed routing took 25 minutes at 8 threads, and detailed routing ended
with 0 violations.

The ECO reads the extraction with the wire capacitance scaled as sign-off
scales it (1.12 at slow, 0.88 at fast):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold (ns)
     - Changes
   * - timing ECO, before
     - -1.069
     - -0.066
     - 10 slew, 8 capacitance
   * - timing ECO, after (estimates for changed nets)
     - +0.129
     - +0.100
     - 273 cells new or resized, 13 clock-pin buffers, 1,261 nets routed again
   * - pin ECO, before
     - -0.224
     - -0.034
     - 10 pins over a limit
   * - pin ECO
     -
     -
     - 6 cells new or resized, 4 drivers moved beside SRAM data inputs, 47
       nets routed again

First build (7a). The pin ECO still had the port-skew step-over. It
stepped seven tree buffers, and once routed the registers below them saw
the clock up to 0.8 ns earlier or later (one stepped buffer's feeder grew
from 0.30 to 1.10 ns). Sign-off was OPEN with setup -0.384 ns (17
endpoints), hold -0.563 ns at an SRAM's BIST address, and port skew 1.186
ns. The step-over was removed (commit 8de2c59), and ``make`` rebuilt the
ECO and everything after it.

Second build (7b), whole sign-off (``signoff run signoff/sgm_pair.toml
--record``): **SIGNOFF OPEN**, 25 groups pass. Setup passes at every mode and
corner for the first time (+0.158 ns at slow), and so do drc, lvs, antenna, equiv, rtl, gatesim,
IR, coverage and mutants. Open:

.. code-block:: text

   OPEN  slack        hold -0.049 ns at slow, -0.003 ns at fast, one
                      endpoint (bist_addr[7] to T2B macro 2 A_BIST_ADDR[7])
   OPEN  clocks       port skew 0.749 ns at slow, 0.552 at typical, against
                      0.5 (g_march[2].u_march.bist_read[0], 1 of 184)
   OPEN  electrical   capacitance 312 fF against 300 on one flop output
                      (g_t2b_memory[1].u_memory.din[44])

All three trace to two ECO rules. The BIST clock gate's clock pin had a
0.915 ns edge, and the buffer that the timing ECO put beside it is fed over
the same long wire, so the registers behind that gate see the clock about
0.4 ns late (port skew), and the delay cell that the pin ECO put ahead of
the BIST address fell 0.05 ns short. The SRAM data input's driver was moved
beside the pin, which left its flop driving the long wire (capacitance).

Own checks on this layout (``scripts/signoff_all.sh``): scan shift through
all 8 chains passes (lengths 565 to 571), layout targets pass placed (54.2%)
and final (60.5%), spares are 1.03% of cell area within 139.0 um of every
cell, and decap or fill is in 100% of free sites.
