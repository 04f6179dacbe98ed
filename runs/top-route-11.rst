yerres_sgm, Metal5 straps in the channels
=========================================

top-route-11 (flow of commit e336130, on the partition of release 1.0)
----------------------------------------------------------------------

The top's grid had Metal5 straps in the top-logic region only, and its
TopMetal1 straps were kept off the partitions by obstructions that steered
pdngen and were removed after it. Commit 7d51ec5 builds the grid of the
plan in the channels too and keeps it off the partitions by instance:

- Each channel holds two pairs of TopMetal1 straps (VSS and VDD, 2.5 um
  wide), 12 um either side of its centre, placed from the partitions'
  positions on their pitch. A channel's Metal5 strap now reaches two
  TopMetal1 straps of its net, so pdngen keeps it. The top-logic region
  keeps its 3 um straps every 15 um.
- The partition's abstract covers TopMetal1 over its whole outline
  (``flow/abstract_lef.py``), as the partition's supply straps fill that
  layer. With the partition grid's halo (2 um into the channels and up
  over the north strip), pdngen keeps the top's TopMetal1 and Metal5 off
  the partitions and the strip. ``flow/yerres_sgm/post_pdn.tcl`` is gone.

pdngen ran in 1.9 s with no warning and left no obstruction. Straps and
stacks in the final database, per net (counts from odb):

.. list-table::
   :header-rows: 1

   * - Shapes, VDD and VSS
     - top-route-10
     - top-route-11
   * - Metal5 straps in each channel
     - 0 and 0 (west channel: 0 and 24)
     - 24 and 24
   * - Metal5 straps in the top-logic region
     - 76 and 80
     - 76 and 80
   * - TopMetal1 straps in each channel
     - 1 and 1 (west channel: 1 and 2)
     - 2 and 2
   * - TopMetal1 straps in the top-logic region
     - 40 and 40
     - 40 and 40
   * - Metal1 to TopMetal1 stacks
     - 5,080 and 5,270
     - 5,660 and 5,708
   * - Metal5 to TopMetal1 vias
     - 6,290 and 6,578
     - 7,062 and 7,160
   * - top shapes over a partition (Metal1 to TopMetal1), obstructions left
     - 0, 0
     - 0, 0

Global routing kept no overflow (Metal5 use 11.8% against 11.7%).

First pin ECO
~~~~~~~~~~~~~

The first build stopped in the pin ECO:

.. code-block:: text

   spare groups: 1 added to 37
   [INFO DPL-0035]  spare_37_flop
   [ERROR DPL-0036] Detailed placement failed.

The top-up put a group of two rows over the north strip above ``u_pair0``,
which has a single row there (the partitions' top row at 1092.42 um exists
only in the channels), and onto logic in that row. Only 6 decap cells lay
within 12 um of it, so the flop found no room. With the decap cleared to
24 um, a trial legalized the group but scattered it over 250 um. Commit
e336130 puts a group that is added on a routed database on existing rows
and on decap only: it now stands in one row at 716 to 754 um, and
legalizing it moves nothing. A group placed before the tree takes the same
spot as before. The partition's and the top's placements with the new
``flow/spares.tcl`` are byte for byte those of the run (checked at the
pinned 8 threads), so the stamps up to routing were held (``make -o``) and
the ECO stages ran again from the routed database.

The cells that the group serves are hold buffers that the repair after
global routing put on ``u_pair0``'s pixel inputs (118, against 72 in
top-route-10). The trial route that the clock balance and that repair time
against takes one trunk hop up the channel, along the north strip and down
the next channel (``clknet_spine_trunk_2``, guides up to y 1103 um), which
put ``u_pair0``'s clock pin 0.87 ns later at slow than top-route-10's trial
route did; that one went the same way on ``clknet_spine_trunk_1``. The detailed route takes the corridor
(0.289 pF on that net against 0.284 pF in top-route-10), and the clock ECO
counts the trims again on the routed wires:

.. code-block:: text

   clock_eco: routed, trims 0 16 37 47, chain 46, partition less top (slow/fast) ns: u_pair0 -2.173/-0.895, u_pair1 -1.057/-0.533, u_pair2 +0.470/+0.013, u_pair3 +0.822/+0.021
   clock_eco: chain +0, trims 22 11 -4 -6, expected worst error 0.240 ns
   eco: after setup 0.386 ns, hold 0.100 ns, slew 0, capacitance 2

The extra hold buffers stay in the layout. The trunk's trial route is not
fixed here.

Sign-off
~~~~~~~~

``scripts/signoff_all.sh`` with the top's steps (sign-off with
``--record``, flat timing, the top's scan shift, four-state reset, BIST
fault injection, layout targets, both spare checks):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 2375 s
   SIGNOFF PASS yerres_sgm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS bist_faults: 21 cases, each started from APB and from the pin
   spare check: passed
   result func fast: FAIL

The lock was not visible to that run; ``signoff run --only lock`` beside it
passes. PSM's own lines on the rails:

.. code-block:: text

   VDD  Worstcase IR drop: 4.96e-03 V   Percentage drop  : 0.41 %
   VSS  Worstcase IR drop: 5.67e-03 V   Percentage drop  : 0.47 %

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-11
   * - setup, worst at slow, partitions by their views (ns)
     - +0.378
     - +0.417
   * - hold, worst (ns)
     - +0.100
     - +0.101
   * - power at peak
     - 331.3 mW
     - 332.5 mW
   * - static IR drop at the top, VDD and VSS (1.0% allowed)
     - 0.43%, 0.46%
     - 0.41%, 0.47%
   * - static IR drop in the partition, VDD and VSS (0.6% allowed)
     - 0.074%, 0.066% (pair-route-11)
     - the same partition
   * - spare groups, area share at final, farthest cell
     - 37, 1.19%, 142.3 um
     - 38, 1.21%, 141.3 um
   * - flat setup at slow, hold at fast (ns)
     - +0.210, +0.096
     - +0.210, +0.096
   * - partition clock arrival against the top, flat (ns)
     - -0.091 to +0.090 slow, -0.209 to -0.038 fast
     - -0.093 to +0.106 slow, -0.196 to -0.037 fast
   * - cell area (um2)
     - 446,576
     - 451,510
   * - ``bist_done``, cycles from APB and from the pin
     - 5,143 and 5,138
     - 5,143 and 5,138

The top's scan shift (chains through the partitions and 1,128 and 93 flops
in the top), the four-state reset, the BIST fault injection, the layout
targets (51.2% placed and 56.2% final in the top-logic region) and both spare checks pass.
Flat timing passes in func, bist and shift at slow and misses at fast on
the clock arrival only (``u_pair3`` 0.196 ns early, 0.15 allowed). The worst
paths and arrivals are in ``top-route-11-paths.txt``. ``runs/signoff.csv``
holds this run's figures for the top.

With those figures recorded, ``signoff run signoff/yerres_sgm.toml
--release -j 14`` on this layout read **SIGNOFF PASS**, 31 groups, lock and
record among them, in 38 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS yerres_sgm: 31 passed; not applicable: frozen, rebuilt, faults

``make views`` and ``make pin-map`` ran clean on this build (4 minutes), and
``doc/pin_map.rst`` came out unchanged.

The picture of a channel in the specification (Power and IR drop) comes
from this layout. Not run on this build: the partition's sign-off (its
database, GDS and timing views are release 1.0's; only its LEF abstract
changed) and the picture of the whole block.
