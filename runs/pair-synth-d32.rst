sgm_pair, first synthesis at 32 disparities
===========================================

The first synthesis of ``sgm_pair`` with ``DISPARITIES`` = 32 (Yosys with
clock gating on ``sg13g2_slgcp_1``, ABC area script, slow corner) gave far
more cells than the plan's 17,000.

.. code-block:: text

       46550 1.02E+06 cells
        5131 2.51E+05   sg13g2_dfrbpq_1
        5240  3.8E+04   sg13g2_buf_1
           4 3.73E+05   RM_IHPSG13_1P_256x64_c2_bm_bist

About 9,600 of the cells are buffers, so the partition has about 37,000
logic cells. The largest units are the two aggregators (about 8,600 and
8,900 cells), the cost unit and the winner (about 6,200 each); all four scale
with the number of disparities. The plan's per-cell estimate held, but its
count of cells per lane did not.

Decision: ``DISPARITIES`` = 24, the accepted value nearest the plan. The
outline follows the new netlist instead of the plan.

.. list-table::
   :header-rows: 1

   * - DISPARITIES
     - Cells
     - Buffers and inverters
     - Flops
     - Cell area (um2, before scan)
   * - 32
     - 46,550
     - about 12,700
     - 5,131
     - 651,000
   * - 24
     - 36,341
     - 10,349
     - 4,420
     - 524,603

The bench passed at both values with regenerated expected streams.
