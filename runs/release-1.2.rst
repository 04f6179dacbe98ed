Release 1.2: antenna diodes at the partitions' edges, from a clean checkout
==========================================================================

Commit a9f7fc1
--------------

One ``make signoff`` in a fresh clone of commit a9f7fc1 with an empty
``build`` folder, at the thread counts that the Makefile and the flow
settings pin. The flow is that of top-route-12 with the fixes that its run
record names: the pin ECO runs twice at both levels and treats pins within
5% of a slew or capacitance limit as misses, gates on an input port's net
get a diode over half of a cumulative antenna limit, every ECO holds the
clock tree's cells and the registers while it legalizes, and
``scripts/antenna_strict.sh`` takes absolute paths. The commits after
03785dc change only the README.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``sgm_pair``, synthesis to filled GDS and views
     - 99 min
   * - ``yerres_sgm``, floorplan to merged, filled GDS (synthesis ran
       beside the partition, on its abstract)
     - 71 min
   * - ``scripts/signoff_all.sh``
     - 100 min
   * - whole ``make signoff``
     - 270 min

Antenna diodes and the pin ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top placed 266 diodes after global placement, beside the partitions'
inputs and the top gates they drive on nets whose pins span 40 um or more.
Each of its two pin ECO passes topped them up (54 and 34) for the cells
that the ECO added. In the partition the first pass put 26 diodes beside
gates near a cumulative limit, five of them on input ports' nets over half
of a limit (``hold17278``, the gate left at 207 in top-route-12, among
them), and the second pass two more.

.. code-block:: text

   sgm_pair    eco_pins: 4609 nets of 100 um or more or from an input port read for cumulative antenna ratios, 26 diodes added
   sgm_pair    eco_pins: 1 pins over their limits
   sgm_pair    eco_pins: cost[16]$_SDFF_PN0_/Q (capacitance): eco_pin_buffer_13 beside it takes 5 loads
   yerres_sgm  eco_pins: 2490 nets of 100 um or more or from an input port read for cumulative antenna ratios, 17 diodes added
   yerres_sgm  eco_pins: 0 pins over their limits

The partition's first pass mended 19 pins, 12 of them within 5% of a
limit but not over it (nine SRAM data inputs on slew, three outputs on
capacitance), which sign-off would not have failed.
Its second pass found one output over its limit that the first pass's
reroute had made, the case that missed in pair-route-12.

The top's clock ECO balanced to the routed partition's views:

.. code-block:: text

   clock_eco: routed, trims 0 16 32 42, chain 42, partition less top (slow/fast) ns: u_pair0 -1.816/-0.734, u_pair1 -0.689/-0.365, u_pair2 +0.334/-0.040, u_pair3 +0.661/-0.051
   clock_eco: chain +0, trims 18 7 -2 -4, expected worst error 0.263 ns

Sign-off
~~~~~~~~

Each level ran with ``--record`` and then with ``--release``. The
partition ran both beside the top's build (``-j 6``, 1,483 s and 1,001 s),
and ``scripts/signoff_all.sh`` ran it again with ``--record`` (``-j 14``)
to the same figures. The top's ``--record`` ran in
``scripts/signoff_all.sh`` (``-j 14``), and its ``--release`` beside the
project's own checks (``-j 5``, 1,915 s).

.. code-block:: text

   SIGNOFF PASS sgm_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sgm_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS yerres_sgm: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS yerres_sgm: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgm_pair``
     - ``yerres_sgm``
   * - setup, worst at slow (ns)
     - +0.083 (+0.169 in release 1.1)
     - +0.505 (partitions by their views; +0.417)
   * - hold, worst (ns)
     - +0.079 (+0.080)
     - +0.096 (+0.101)
   * - power at peak, typical corner
     - 78.1 mW
     - 332.1 mW (each partition at 78.13 mW)
   * - static IR drop, VDD and VSS
     - 0.074%, 0.066% (0.6% allowed)
     - 0.39%, 0.42% (1.0% allowed)
   * - port skew at slow
     - 0.432 ns (0.5 allowed)
     - 0.257 ns (``clk``), 0.055 ns (``pclk``)
   * - worst capacitance at slow
     - ``_43460_/Y`` 289.4 fF (300 allowed)
     - ``u_bank1`` ``A_DOUT[15]`` 57.5 fF (64 allowed)
   * - cells after synthesis
     - 37,030
     - 17,505
   * - wire length
     - 2,329 mm
     - 1,318 mm
   * - loaded nets read in parts by the extraction
     - 0 of 41,913
     - 0 of 23,732
   * - DRC, ``--record`` run
     - pass, 1,440 s
     - pass, 1,928 s (main rules)

The partition's setup is 86 ps below release 1.1's, on the same worst
path (``cfg_p1[3]`` to ``u_t2b.local_best[123]``, a left-to-right minimum).
Where along that path the 86 ps went was not traced; the path passes with
the 5% derate and the 0.26 ns uncertainty.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - FAIL on clock arrival only: setup +0.125 ns at slow, hold +0.095 ns
       at fast, every driver annotated; the partitions see the clock
       -0.135 to +0.122 ns from the top's registers at slow and -0.185 to
       -0.041 ns at fast, ``u_pair3`` over the 0.15 ns allowed at fast
     - 179 s
   * - scan shift, ``sgm_pair``: 8 chains of 565 to 571 flops (0 of 2,065
       bits in error)
     - PASS
     - 32 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,889
       bits, 0 of 369,087 flop states in error)
     - PASS
     - 731 s
   * - four-state reset on the final netlists (4,430 samples, none with a
       control output unknown)
     - PASS
     - 27 s
   * - BIST fault injection on the final netlists, 21 cases from APB and
       from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138
       after ``bist_start`` rises
     - 495 s
   * - layout targets, placed and final, both levels
     - PASS (54.2% and 61.0% in the partition, 51.3% and 56.1% in the
       top-logic region; channels 40.32 um, aspect 7.18:1)
     - 5 s
   * - spares and fill, ``sgm_pair``
     - PASS (1.01% of cell area, 136.9 um at worst; every free site filled)
     - 11 s
   * - spares and fill, ``yerres_sgm``
     - PASS (1.22% of cell area, 141.5 um at worst; every free site filled)
     - 7 s
   * - kit's antenna deck on the merged GDS, a diode or driver counted only
       where joined at or below the layer judged
     - PASS, no gate over the kit's ratios (19 gates up to 2,151 in release 1.1)
     - 1,260 s

.. code-block:: text

   antenna_strict: PASS, no gate over the kit's ratios
   flat timing: FAIL (reports in build/signoff_all/flat_timing)
   signoff_all: 1 failed

Sign-off's own antenna check passes at both levels, and at the top it
notes that the inputs of ``sgm_pair`` were not checked for want of
``ANTENNAGATEAREA`` in the partition's LEF. The strict deck on the merged
GDS, which reads the partition's gates in all four copies, stands in for
that part, and it passes. The partition's own GDS was not run through the
strict deck separately in this build.

Flat timing
~~~~~~~~~~~

Setup and hold pass in ``func``, ``bist`` and ``shift`` at slow and fast,
and every driver of both netlists is read fully annotated. The one miss is
the partitions' clock arrival at fast, where ``u_pair3`` sees the clock
0.185 ns before the top's registers against 0.15 allowed (0.196 in
release 1.1, 0.157 in top-route-12). Its order across the partitions
reverses between the corners as before: at slow ``u_pair0`` is the
earliest (-0.135) and ``u_pair3`` the latest (+0.122). The clock arrivals
and the worst ``func`` paths at both corners are in
``release-1.2-paths.txt``. The miss stays in ``signoff/pending`` as
``flat_timing``, after the four attempts that the README lists.

Hand-off views
~~~~~~~~~~~~~~

``make views pin-map pair-picture top-picture`` then ran on the same build
(4 minutes), and the checks of the written constraints read cleanly in all
nine modes and corners (``func``, ``bist`` and ``shift`` at slow, typical
and fast; worst setup +0.505 ns at slow, hold +0.096 ns at fast). The mean
register arrivals written to ``yerres_sgm_CORNER.latency`` are ``clk``
7.197, 4.801 and 3.469 ns and ``pclk`` 0.858, 0.549 and 0.372 ns at slow,
typical and fast. ``doc/pin_map.rst`` came out unchanged. The three
pictures in ``doc/images`` are this build's. The clone's working tree held
only the new ``runs/signoff.csv`` after the whole build, which is
committed with this record.
