yerres_sgm, fourth routed layout (stopped at the ECO)
=====================================================

top-route-4 (flow of commit db53845, on the views of pair-route-6)
------------------------------------------------------------------

Synthesis to detailed routing with two rows along the north edge for the
pixel ports' buffers, the tree's return hop beside the last trunk buffer
and scan chains that end on flops known after reset. Detailed routing ended
with 0 violations, and all 76 pixel-port buffers stood in the north rows.
The die came out 7909.12 x 1115.10 um (7.09:1): the rows were added to the
core's height, so the die grew 11.34 um over the outline at RTL freeze.
The floorplan now takes the rows out of the die margins and keeps the
frozen outline (commits 8f7608b and e41fdb0).

Routed clock balance (``flow/yerres_sgm/clock_eco.tcl``), partitions' mean
register arrival less the top's, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Partition
     - Before, slow (ns)
     - Before, fast (ns)
   * - u_pair0
     - -0.015
     - +0.113
   * - u_pair1
     - +0.387
     - +0.223
   * - u_pair2
     - +0.746
     - +0.257
   * - u_pair3
     - +1.107
     - +0.234

The tree had trims of 0, 7, 16 and 27 buffers and a chain of 23. The
search chose 4 more in the chain and trims changed by +4, 0, -3 and -5, for
an expected worst error of 0.194 ns. That is above the 0.15 ns of the
specification (Clock distribution): the slow and fast corners scale wire
and cell delay differently, so one count per hop cannot serve both.

The timing ECO that follows stopped twice. Estimating its changed nets by
global route on the clock ECO's database, it stopped with RSZ-0074; by
placement, the legalizer stopped with DPL-0036 on spare cells
(``spare_30_*``) and one input buffer (``input2584``) that found no site.
Setup on the scaled extraction was -0.746 ns before repair. Final, fill and
sign-off were not run on this layout; top-route-3 remains the last complete
top.
