sgm_pair, placement at 24 disparities
=====================================

``make pair-place`` on the designed floorplan: the west column stacks T2B
macro 0, band 1, T2B macros 1 and 2 back to back, band 2 and the line-buffer
macro, with the logic column to the east. The core was sized from the
synthesized area at 54% utilization.

.. code-block:: text

   == utilization
   core 1734884 um2, cells 36224 (3138 buffers), cell area 563429 um2, macro area 372722 um2
   utilization 54.0%
   Total           752406        244002           32.43%             0 /  0 /  0
   wns max 0.00
   worst slack min -0.69

The die is 1620.00 x 1084.86 um. Bands are 287 and 311 um tall, above the
140 and 150 um that their mouths need, because the strip's 7:1 aspect sets
the height. Global route estimates 51.9% use on Metal2, 43.2% on Metal3 and
9.9% on Metal4, with no overflow.

The worst setup paths (+0.82 ns) run from the penalty registers ``cfg_p1``
and ``cfg_p2`` to the T2B lanes and the T2B write data; about 2.3 ns of each
is the buffer tree that fans P1 and P2 out to every lane. Hold misses by
0.69 ns at the line-buffer macro's ``A_DIN`` pins before the clock tree,
which hold repair after the tree has to pad.

Of the 36,224 placed cells, 4,269 are tie cells: every flop of the kit has a
reset pin, and each flop without a reset gets its own tie cell.

Not judged here: the clock tree, routing, and the partition's scan chains,
which were not stitched in this run.
