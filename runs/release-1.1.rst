Release 1.1: both levels from a clean checkout
==============================================

Commit 8334e50
--------------

One ``make signoff`` in a fresh clone of commit 8334e50 with an empty
``build`` folder, on a newly installed machine with no earlier build, at the
thread counts that the Makefile and the flow settings pin. It built
``sgm_pair`` from its RTL to the filled GDS and its views, then
``yerres_sgm`` on those views to the merged, filled GDS, and then ran
``scripts/signoff_all.sh``. The flow is that of top-route-11 (commit
e336130); the commits since change documents, run records and the picture
step (a channel picture beside the top's).

A first build of commit a11e5bc on the machine before reached the same
sign-off figures, but that machine stopped while ``scripts/signoff_all.sh``
was running its last steps (BIST fault injection, layout targets, spares),
so it counts for nothing here.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``sgm_pair``, synthesis to filled GDS and views
     - 97 min
   * - ``yerres_sgm``, floorplan to merged, filled GDS (synthesis ran
       beside the partition, on its abstract)
     - 93 min
   * - ``scripts/signoff_all.sh``
     - 104 min
   * - whole ``make signoff``
     - 295 min

The top's clock ECO counted the same trims as in top-route-11:

.. code-block:: text

   clock_eco: routed, trims 0 16 37 47, chain 46, partition less top (slow/fast) ns: u_pair0 -2.173/-0.895, u_pair1 -1.057/-0.533, u_pair2 +0.470/+0.013, u_pair3 +0.822/+0.021
   clock_eco: chain +0, trims 22 11 -4 -6, expected worst error 0.240 ns

Sign-off
~~~~~~~~

``scripts/signoff_all.sh`` ran each level with ``--record`` (``-j 14``, the
partition first, since the top's levels check reads its run). Each level
also ran with ``--release``, which adds the comparison of the limits with
their locked copy (lock) and of the figures with those in
``runs/signoff.csv`` (record): the partition beside the top's build
(``-j 6``, 1,439 s), the top beside ``scripts/signoff_all.sh`` (``-j 5``,
2,811 s).

.. code-block:: text

   SIGNOFF PASS sgm_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yerres_sgm: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sgm_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yerres_sgm: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs read every figure of ``runs/signoff.csv`` again (record,
18 of 18 at each level): this build's slack, power, areas and wire length
are those of pair-route-11 and top-route-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgm_pair``
     - ``yerres_sgm``
   * - setup, worst at slow (ns)
     - +0.169
     - +0.417 (partitions by their views)
   * - hold, worst (ns)
     - +0.080
     - +0.101
   * - power at peak, typical corner
     - 78.1 mW
     - 332.5 mW (each partition at 78.1 mW)
   * - static IR drop, VDD and VSS
     - 0.074%, 0.066% (0.6% allowed)
     - 0.41%, 0.47% (1.0% allowed)
   * - cells after synthesis
     - 37,030
     - 17,505
   * - die area (um2)
     - 1,780,319
     - 8,745,135
   * - wire length
     - 2,327 mm
     - 1,317 mm
   * - loaded nets read in parts by the extraction
     - 0 of 41,912
     - 0 of 23,951
   * - DRC, ``--record`` run
     - pass, 1,867 s
     - pass, 2,624 s (main rules)

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - FAIL on clock arrival only: setup +0.210 ns at slow, hold +0.096 ns
       at fast, every driver annotated; the partitions see the clock
       -0.093 to +0.106 ns from the top's registers at slow and -0.196 to
       -0.037 ns at fast, ``u_pair3`` over the 0.15 ns allowed at fast
     - 227 s
   * - scan shift, ``sgm_pair``: 8 chains of 565 to 571 flops
     - PASS
     - 30 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,889
       bits, 0 of 369,087 flop states in error)
     - PASS
     - 736 s
   * - four-state reset on the final netlists (4,430 samples, none with a
       control output unknown)
     - PASS
     - 27 s
   * - BIST fault injection on the final netlists, 21 cases from APB and
       from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138
       after ``bist_start`` rises
     - 704 s
   * - layout targets, placed and final, both levels
     - PASS (54.2% and 61.0% in the partition, 51.2% and 56.2% in the
       top-logic region; channels 40.32 um, aspect 7.18:1)
     - 10 s
   * - spares and fill, ``sgm_pair``
     - PASS (1.01% of cell area, 136.9 um at worst; every free site filled)
     - 16 s
   * - spares and fill, ``yerres_sgm``
     - PASS (1.21% of cell area, 141.3 um at worst; every free site filled)
     - 10 s

.. code-block:: text

   flat timing: FAIL (reports in build/signoff_all/flat_timing)
   signoff_all: 1 failed

Every figure of flat timing and every clock arrival is the same as in
top-route-11, and the ``func`` excerpts at slow and fast are those of
``top-route-11-paths.txt``, so no new excerpt is kept. The antenna check
below was added to ``scripts/signoff_all.sh`` after this build and ran on
its GDS by hand.

Antennas across the partitions' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the build, the kit's antenna deck ran on the merged GDS
(``6_final.gds`` of the top) in a copy that counts a diode or driver only
where it is joined at or below the layer judged; the kit's own deck counts
one joined on any layer. ``scripts/antenna_strict.sh`` writes that copy at
run time and reads its report. On the release GDS it took 1,553 s:

.. code-block:: text

   antenna_strict: FAIL, 190 items on 38 gate shapes; worst Ant.b_Metal3 at (5061.32, 218.22), ratio 2151

Each gate has two shapes and is counted on Metal3 and every layer above,
so these are 19 gates. Found by their places in the top's database:

.. list-table::
   :header-rows: 1

   * - Gates
     - Net
     - Cumulative ratio
   * - nine top delay cells (``hold10451`` and others) in the channel west
       of ``u_pair3``
     - ``u_pair3``'s ``cmd_out_data`` and ``cmd_out_valid`` on their way to
       ``u_pair2``
     - 314 to 2,151
   * - the result chain inputs of ``u_pair1``, ``u_pair2`` and ``u_pair3``
     - ``res_out`` of the west neighbour
     - 231 and 238
   * - the command chain inputs of ``u_pair0``, ``u_pair1`` and ``u_pair3``
     - ``cmd_out`` of the east neighbour, or the top's chain end
     - just over 200 to 244
   * - one gate inside ``u_pair0``
     - a net within the partition
     - 201

The partition's abstract states no gate or diffusion area, so the flow's
antenna repair and the sign-off antenna check see only the top's part of
a net that crosses an edge, and take it as safe. The deck on the
partition's own GDS (``6_final.gds`` of ``sgm_pair``, 13 minutes) finds
only the gate at 201, at the same place: that one is the partition's own.

A probe on the release database then put a ``sg13g2_antennanp`` beside
every partition input and beside every top gate that a partition drives
(clock nets left out), 1,114 diodes, and placed and routed them as an ECO
with the stage procedure of the pin ECO (``eco_place_and_route``, 6
threads, 13 minutes, no router violation, no antenna fault by the flow's
check). On that GDS the script found only the gate inside the partition
(ratio 201). The legalizer also moved 17 existing cells, two clock load
cells among them, and the flow's final report read -1.15 ns of setup
slack with the clock trunk's slew at ``clk_top_return`` up from 0.62 to
0.93 ns, against +0.34 ns on the release database. The probe was not
signed off, and its diode stage is not in the flow: it must keep unchanged
cells locked while the diodes are legalized, and the partition needs its
own antenna repair with a margin for the gate at 201. The miss stands in
``signoff/pending`` as ``antenna_strict``.

Hand-off views
~~~~~~~~~~~~~~

``make views`` and ``make pin-map`` then ran on the same build (6 minutes),
and the checks of the written constraints read cleanly in all nine modes
and corners (``func``, ``bist`` and ``shift`` at slow, typical and fast;
worst setup +0.417 ns at slow, hold +0.101 ns at fast). The mean register
arrivals written to ``yerres_sgm_CORNER.latency`` are ``clk`` 7.517, 5.001
and 3.617 ns and ``pclk`` 0.873, 0.559 and 0.380 ns at slow, typical and
fast. ``doc/pin_map.rst`` came out unchanged, and the pictures of ``make
pair-picture`` and ``make top-picture`` are the same, byte for byte, as
those in ``doc/images``. The clone's working tree was clean after the whole
build, so ``runs/signoff.csv`` took the same figures again.
