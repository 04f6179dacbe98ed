yerres_sgm, fifth routed layout
===============================

top-route-5 (flow of commit e181875, on the views of pair-route-7)
------------------------------------------------------------------

Rebuilt by ``make`` from an empty build folder on the frozen outline
(7923.04 x 1103.76 um, 7.18:1). The two rows of pixel-port buffers now come
out of the die margins, which are one row each. With the banks one row
above the south edge, a first global route overflowed (733, all but 40 at
the south-east, on the stream's wires under the banks); the stream's pins
now stand east of the banks, and global routing ended with no overflow.
Detailed routing ended with 0 violations. All 76 pixel-port buffers stand
in the north rows.

Clock balance, partitions' mean register arrival less the top's:

.. list-table::
   :header-rows: 1

   * - Step
     - u_pair0 to u_pair3, slow (ns)
     - Fast (ns)
   * - trial route after the tree (trims 0, 16, 26, 43, chain 41)
     - 0.019 at most
     - -0.007 at most
   * - routed, before the clock ECO
     - -1.189, -0.083, +0.412, +1.519
     - -0.249, +0.104, +0.207, +0.580
   * - clock ECO (trims +10, 0, -4, -15), expected
     - 0.201 at worst
     -
   * - flat timing of the final layout
     - -0.215, -0.067, +0.041, +0.107
     - +0.124, +0.066, +0.008, -0.081

On the trial route each trunk hop read about 1.2 ns at slow; routed, the
hops are about 0.9 ns quicker, which the clock ECO on the routed database
corrects. One count of trim buffers per partition serves both corners only
to the extent that wire and cell delay scale alike, so ``u_pair0`` stays
0.215 ns early at slow against the 0.15 ns of the specification (Clock
distribution), while the fast corner is within it.

Timing ECO on the scaled extraction: setup +0.420 ns before and after, hold
+0.046 to +0.100 ns, 61 cells new or resized, 272 nets routed again, with
the legalizer's channel reach (the stop at DPL-0036 of top-route-4 did not
recur). The pin ECO mended one capacitance miss (a ``buf_4`` to ``buf_8``).

Flat timing across the hierarchy (``scripts/flat_timing.sh``, the top and
four copies of the partition with its SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - func, slow
     - func, fast
   * - worst setup (ns)
     - +0.058
     - +2.289
   * - worst hold (ns)
     - -0.137
     - -0.060
   * - hold on pixel inputs, pairs 0 to 3 (ns)
     - 1.214, 0.482, 0.363, 0.847
     - 0.357, 0.178, 0.237, 0.572
   * - hold on chain hops and the chain's ends at the top (ns)
     - 0.804 at least
     - 0.146 at least

The script fails: besides the hold misses it finds 14 drivers in each
partition copy that the partition's SPEF leaves partly annotated (against
10 allowed), all on nets that the partition's ECOs rerouted (for example
the drivers moved beside SRAM data inputs). Where the worst hold paths
run was not traced in this run.

Own checks on this layout (``scripts/signoff_all.sh``): scan shift through
chains 0 to 7 with four copies of the partition passes (0 errors in 16,889
bits), the four-state reset check and BIST fault injection pass on the
final netlists, the layout targets pass placed (51.3%) and final (56.2%),
spares are 1.41% of cell area within 139.2 um of every cell, decap or fill
is in 100% of free sites (50,836 decap cells).

Whole sign-off run (``signoff run signoff/yerres_sgm.toml --record``):
setup +0.408 ns at slow and hold +0.068 ns at fast, with each partition
timed by its views; slack, electrical and LVS pass, so their pending rows
from top-route-3 were removed (LVS now takes the partition from its own
run, which passed LVS on the GDS that the top merges). DRC passes on the
merged, filled GDS (main rules, 36 minutes; the partition is taken from its
own run, which passed drc), and its pending row was removed too. The
verdict was SIGNOFF FAIL only on those four stale rows; levels stays open
because the partition's run is OPEN. 25 groups pass.
