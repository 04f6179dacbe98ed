Release 1.3: four port defects mended, both levels laid out again
=================================================================

What changed
------------

The RTL of release 1.3 mends four defects at the block's ports, each with
a bench run that fails on the RTL of release 1.2 and passes on this one:

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Run
   * - short rows overflowed the partition's and the chain end's result
       FIFOs, and rows came out as stale bank words
     - a short row counts one protocol error and cuts the frame; pairs up to
       the next ``pix_sof`` are ignored; a cut frame that sent no point word
       sends no end-of-profile word; the errors of a frame cut in row 0
       count towards the next frame
     - ``regs`` (a short row 127 on every pair, one-pair rows from row 10
       and from row 1, frames cut in quick succession)
   * - a frame was dropped instead of joining an older set still filling
     - the join takes the bank opened last if it is filling and not
       closing, else the other bank if that one is
     - ``regs`` (pairs 0 and 1, ``DROP_COUNT`` 0)
   * - a rising edge of ``bist_start`` in the first cycle after the core's
       reset was lost
     - the pin's synchronizer and edge detector have no reset
     - ``start`` of the memory fault bench
   * - the core reset's assertion reached ``pclk`` flops through logic
     - a two-flop synchronizer on ``pclk`` behind the core reset's view;
       the APB side takes a result only from an acknowledge seen at two
       ``pclk`` edges
     - ``resets``; sign-off's crossing entry asks for the whole chain

The outline is the one frozen at 0c5c51b. Both levels were built again
from their sources with an empty ``build`` folder, in the working tree
(not a fresh clone), at the pinned thread counts.

The layout flow
---------------

The partition's flow is that of release 1.2. The top's needed three
changes, all found on its first build and all in the top's own scripts, so
the partition's stages were not run again. The first build's sign-off
found scan chain 7 ending inside the core reset's chain to ``pclk``; two
more changes to the top's scripts followed, and the top was laid out again
from placement by ``make`` (Top, second build).

Global routing of the top failed first, on the flow of release 1.2
(18:27):

.. code-block:: text

   Metal3          203686         74214           36.44%             2 /  0 / 42
   Total           841155        181159           21.54%             3 /  2 / 67
   [ERROR GRT-0116] Global routing finished with congestion.

58 of the 66 congestion markers were at capacity 0, on two hold-chain nets
(``net9959``, ``net10365``) of the two-row strip north of the partitions.
The repair after the tree had put 505 delay cells on the pixel inputs
(447 hold endpoints, -0.951 ns at ``u_pair3/pix_valid``). It times against
a trial route that leaves the partitions' clock pins far from the balance
that the clock ECO later draws on the routed wires (at slow, 4.16, 4.35,
3.87 and 4.85 ns on the trial route against 3.91, 4.08, 4.26 and 4.60
planned). Commit 4751910 holds the 152 nets from the pixel ports to the
partitions (``dont_touch``) from the tree's repair to the clock ECO. Global
routing then had no overflow, with setup +0.05 ns.

On the routed and balanced clock the timing ECO found hold at -0.030 ns
(``u_pair3/pix_valid``). Its repair put 41 delay cells, eight of them in
the strip above ``u_pair0``, whose 16 pixel data pins lie within 15 um
(811.6 to 826.0 um). Its incremental global route then stopped (GRT-0232)
on 11 overflows on 30 um of the strip there, where the global router
counts 35% of Metal2. Commit 7874bce lets the top's routed ECOs route
incrementally with overflow: the detailed router ended with 0 violations,
but the pin ECO after it left two pixel nets of ``u_pair0`` routed into the
partition (16 shorts with its obstruction after 64 rounds).

The last change keeps the pixel nets held in the timing ECO as well. Where
a pixel input misses hold by the ECO's margin (0.1 ns), its input buffer
becomes ``sg13g2_dlygate4sd3_1``, which adds no cell and no net; the
repair's other delay cells go elsewhere:

.. code-block:: text

   eco: before setup 0.296 ns, hold -0.030 ns, slew 0, capacitance 0
   eco: pix0_valid hold -0.023 ns, input2589 becomes sg13g2_dlygate4sd3_1, now 0.174 ns
   eco: pix3_valid hold -0.030 ns, input2646 becomes sg13g2_dlygate4sd3_1, now 0.359 ns
   eco: 16 pixel input buffers became delay cells
   eco: after setup 0.354 ns, hold 0.100 ns, slew 0, capacitance 0
   eco: 44 new or resized cells, 463 decap cells removed

Of the 27 new cells none stands in the strip.

The ECO stages after the clock ECO ran by hand, in the Makefile's order and
with its settings, as each change came in; the release of the held nets
after the timing ECO ran in a session of its own on that ECO's database,
which is what the wrapper's last lines now do in the same session. The
stamps were then set, and ``make top`` ran the final report, the GDS and
the fill. The whole top was not rebuilt by one ``make`` after the last
change.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``sgm_pair``, synthesis to filled GDS and views (``make pair-fill
       pair-views``)
     - 100 min
   * - ``yerres_sgm`` synthesis on the placed partition's abstract, beside
       the partition
     - 10 min
   * - ``yerres_sgm``, floorplan to the failed global route
     - 7 min
   * - ``yerres_sgm``, tree to the clock ECO
     - 30 min
   * - ``yerres_sgm``, the last timing ECO, both pin ECOs, GDS and fill
       (the pin ECOs' times with one of them run twice left out)
     - 50 min
   * - ``signoff run`` of the top with ``--record`` (``-j 12``)
     - 34 min

Partition
---------

.. code-block:: text

   eco: before setup -0.985 ns, hold -0.120 ns, slew 6, capacitance 8
   eco: after setup 0.327 ns, hold 0.100 ns, slew 4, capacitance 0
   eco: 231 new or resized cells, 3778 decap cells removed
   eco_pins: 31 pins over their limits
   eco_pins: 4555 nets of 100 um or more or from an input port read for cumulative antenna ratios, 24 diodes added
   eco_pins: 1 pins over their limits
   eco_pins: 4555 nets of 100 um or more or from an input port read for cumulative antenna ratios, 1 diodes added

The first pin pass mended 31 pins, 17 of them within 5% of a limit but
not over it. ``signoff run signoff/sgm_pair.toml --record`` (``-j 6``,
beside the top's build) and ``--release`` (``-j 6``) both passed:

.. code-block:: text

   SIGNOFF PASS sgm_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sgm_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the partition's sign-off run:

.. code-block:: text

   figures: synth_cells=36947 cell_area_um2=6.9972e+05 wire_length_um=2.3187e+06 power_mw=77.861 setup_slack_ns=0.20009 hold_slack_ns=0.020558

Setup +0.200 ns at slow (``g_march[3].u_march.element``), hold +0.021 ns
at fast (``l2r_valid`` to ``t2b_valid``), port skew 0.347 ns at slow,
clock-pin slew 102.7 ps at typical, worst slew 0.541 ns on a T2B macro's
``A_DIN[55]`` against 0.595, worst capacitance 275.8 fF (``place13545/X``)
against 300, static IR drop 0.185% on VDD and 0.059% on VSS, 60 of 15,305
compare points of the RTL-to-netlist proof resting on random cycles.

Own checks of the partition (``scripts/signoff_all.sh`` steps, run beside
the top's build): scan shift through 8 chains of 565 to 568 flops with 0 of
2,068 bits in error, utilization 54.1% placed and 60.5% final, spares 1.05%
of cell area and 134.6 um at worst, every free site filled (33,080 decap
cells): all pass.

Top, first build
----------------

.. code-block:: text

   clock_eco: routed, trims 1 10 23 41, chain 37, partition less top (slow/fast) ns: u_pair0 -1.080/-0.449, u_pair1 -0.618/-0.367, u_pair2 +0.157/-0.140, u_pair3 +1.155/+0.096
   clock_eco: chain +0, trims 11 7 0 -9, expected worst error 0.298 ns
   eco: before setup 0.296 ns, hold -0.030 ns, slew 0, capacitance 0
   eco: 16 pixel input buffers became delay cells
   eco: after setup 0.354 ns, hold 0.100 ns, slew 0, capacitance 0
   eco_pins: 2 pins over their limits
   eco_pins: setup -1.443 ns at u_pair0/pix_data[10]: input2572 (4.171 ns edge) drives eco_pin_buffer_0
   eco_pins: 2455 nets of 100 um or more or from an input port read for cumulative antenna ratios, 8 diodes added
   eco_pins: 0 pins over their limits
   eco_pins: 2460 nets of 100 um or more or from an input port read for cumulative antenna ratios, 0 diodes added

The pin ECO's two misses were both on ``pix0_data[10]``, whose input
buffer drove a 4.2 ns edge: the net's route between the strip and
``u_pair0``'s pixel pins is long. A buffer beside the partition pin mended
it; the second pass found no pin over a limit.

Sign-off
~~~~~~~~

``signoff run signoff/yerres_sgm.toml --record`` (``-j 12``, beside the
strict antenna deck) misses one item, which ``signoff/pending`` lists:

.. code-block:: text

   OPEN  crossings    10 of 11 items passed, 96 s
         fail reset/u_core_reset.stage2: u_core_reset.stage2 to u_access_crossing.u_core_reset_view.stage1: stage 2 of 4 (u_access_crossing.u_core_reset_view.stage2) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], u_access_crossing.u_core_reset_sync.stage1
   SIGNOFF OPEN yerres_sgm (not signed off): 29 passed; open: crossings; not applicable: frozen, rebuilt, faults, record

The stitcher put ``u_core_reset_view.stage2`` at the end of chain 7
(the last of its 95 flops, after ``u_core_reset_view.stage1``). Its end rule bars
a flop whose Q net is named ``*stage1`` and a flop whose single load is
another flop's data input; this stage's Q also feeds the synchronizer's
reset logic, so the rule let it end the chain. The crossing entry asks for
all four stages since the core reset gained its ``pclk`` synchronizer in
this release; release 1.2 had two stages there, and its chains did not end
on either. The top's ``--release`` run was not made, since the record run
is not a pass.

Every other group passes: routing with 0 router violations, DRC (main
rules, 2,014 s) and LVS on the merged, filled GDS, 0 of 23,496 loaded nets
without full parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgm_pair``
     - ``yerres_sgm``
   * - setup, worst at slow (ns)
     - +0.200 (+0.083 in release 1.2)
     - +0.329 (partitions by their views; +0.505)
   * - hold, worst (ns)
     - +0.021 (+0.079)
     - +0.079 (+0.096)
   * - power at peak, typical corner
     - 77.9 mW
     - 330.1 mW (each partition at 77.86 mW)
   * - static IR drop, VDD and VSS
     - 0.185%, 0.059% (0.6% allowed)
     - 0.39%, 0.42% (1.0% allowed)
   * - port skew at slow
     - 0.347 ns (0.5 allowed)
     - 0.124 ns (``clk``), 0.046 ns (``pclk``)
   * - worst capacitance at slow
     - ``place13545/X`` 275.8 fF (300 allowed)
     - ``u_bank1`` ``A_DOUT[13]`` 54.6 fF (64 allowed)
   * - cells after synthesis
     - 36,947
     - 17,467
   * - wire length
     - 2,319 mm
     - 1,288 mm
   * - compare points on random cycles
     - 60 of 15,305
     - 4 of 11,581

Own checks
~~~~~~~~~~

Each step of ``scripts/signoff_all.sh`` ran on its own beside the top's
sign-off, the partition's steps beside the top's build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - FAIL on clock arrival only: setup +0.099 ns at slow, hold +0.021 ns
       at fast, every driver with a load annotated; the partitions see the
       clock -0.068 to +0.135 ns from the top's registers at slow and
       -0.215 to -0.037 ns at fast, ``u_pair3`` over the 0.15 ns allowed at
       fast
     - 155 s
   * - scan shift, ``sgm_pair``: 8 chains of 565 to 568 flops (0 of 2,068
       bits in error)
     - PASS
     - 17 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,771
       bits, 0 of 367,285 flop states in error)
     - PASS
     - 506 s
   * - four-state reset on the final netlists (4,447 samples with traffic,
       4,302 idle, none with a control output unknown)
     - PASS
     - 27 s
   * - BIST fault injection on the final netlists, 21 cases from APB and
       from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138
       after ``bist_start`` rises
     - 460 s
   * - layout targets, placed and final, both levels
     - PASS (54.1% and 60.5% in the partition, 51.2% and 55.8% in the
       top-logic region; channels 40.32 um, aspect 7.18:1)
     - 6 s
   * - spares and fill, ``sgm_pair``
     - PASS (1.05% of cell area, 134.6 um at worst; every free site filled)
     - 13 s
   * - spares and fill, ``yerres_sgm``
     - PASS (1.29% of cell area, 142.0 um at worst; every free site filled)
     - 8 s
   * - kit's antenna deck on the merged GDS, a diode or driver counted only
       where joined at or below the layer judged
     - FAIL, two gates: the top's ``output2762`` (the output buffer of
       ``scan_out[3]``, fed from ``u_pair3``'s ``scan_out[7]``) at 240 on
       Metal3 and above, and a gate of ``u_pair0`` at (402.56, 1005.25) at
       227 on Metal2 and above
     - 1,208 s

.. code-block:: text

   antenna_strict: FAIL, 22 items on 4 gate shapes; worst Ant.b_Metal3 at (6737.89, 263.58), ratio 240
   flat timing: FAIL (reports in /work/main/build/signoff_all/flat_timing)

Release 1.2 passed the antenna deck on the merged GDS with the same flow
of diodes. Which partition gate sits at (402.56, 1005.25), and why the pin
ECO's reading of the top's part of the two nets stayed under its
thresholds, was not traced in this build. The clock arrivals and the
worst ``func`` paths at both corners are in ``release-1.3-paths.txt``.

Not run on this build: the top's ``--release``, ``make views`` and ``make
pin-map``. The partition's picture in ``doc/images`` is this release's
(``make pair-picture``); the top's two are the second build's.

Top, second build
-----------------

Commit 49cad74 changes two of the top's scripts:

- The scan stitcher (``flow/yerres_sgm/scan_chains.tcl``) also bars a
  chain from ending on a flop whose output reaches a synchronizer's first
  stage through up to three levels of logic. On the first build's final
  database that bars exactly three flops: ``u_core_reset_view.stage2``
  (which reaches ``u_core_reset_sync.stage1`` through the test bypass),
  and ``acknowledge`` and ``request`` of the access crossing.
- The diodes at the partitions' edges (``flow/yerres_sgm/edge_diodes.tcl``)
  spare a net whose pins lie within 40 um only where the top drives it. A
  net that a partition drives gets them however short: ``scan_out[7]`` of
  ``u_pair3`` has 33 um of top wire to the top's ``scan_out[3]`` buffer,
  and the strict deck read 240 there, since the wire behind the driver
  lies inside the partition.

Synthesis and floorplan of the first build stand, since their inputs did
not change; ``make top-route`` and then ``make top`` (stamps by content)
ran everything from placement:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - placement, with scan stitching, spares and 282 edge diodes (267 in
       the first build)
     - 3 min
   * - tree and the repair after it
     - 3 min
   * - global route (no overflow)
     - 2 min
   * - detailed route (0 violations)
     - 11 min
   * - clock ECO, timing ECO, two pin ECOs
     - 35 min
   * - final report and GDS
     - 2 min
   * - fill outside the partitions
     - 17 min

.. code-block:: text

   scan chain 7: 95 pclk flops, 4294 um of hops, longest 675 um
   clock_eco: routed, trims 0 16 29 47, chain 42, partition less top (slow/fast) ns: u_pair0 -1.461/-0.541, u_pair1 -0.330/-0.170, u_pair2 +0.442/+0.059, u_pair3 +1.577/+0.405
   clock_eco: chain +0, trims 14 3 -4 -14, expected worst error 0.202 ns
   eco: before setup 0.216 ns, hold -0.041 ns, slew 0, capacitance 0
   eco: 16 pixel input buffers became delay cells
   eco: after setup 0.381 ns, hold 0.095 ns, slew 0, capacitance 0
   eco_pins: 0 pins over their limits
   eco_pins: 2450 nets of 100 um or more or from an input port read for cumulative antenna ratios, 9 diodes added
   edge_diodes: 102 diodes added beside partition pins and the top gates they drive
   eco_pins: 3 pins over their limits
   eco_pins: setup -1.275 ns at u_pair2/scan_in[3]: u_pair3 (5.052 ns edge) drives eco_pin_buffer_3
   eco_pins: 2458 nets of 100 um or more or from an input port read for cumulative antenna ratios, 0 diodes added
   edge_diodes: 63 diodes added beside partition pins and the top gates they drive

Chain 7 now ends on ``u_apb_reset.stage2``, the last stage of the APB
reset's synchronizer. The pin ECOs add edge diodes where legalization left
none of a net's diodes within 20 um of its site; the second pass's edge
diodes are not read by a third pass, and sign-off judges the result.

Sign-off
~~~~~~~~

``signoff run ... --only crossings`` on the new layout failed only on the
pending row itself ("nothing fails under the pending row
yerres_sgm:crossings: remove the row"), and so did a first ``--record``
run, stopped at that point. With the row removed,
``signoff run signoff/yerres_sgm.toml --record`` (``-j 10``, beside the
own checks) and then ``--release`` (``-j 12``):

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 103 s
   PASS  drc          3 of 3 items passed, 2204 s
   SIGNOFF PASS yerres_sgm: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS yerres_sgm: 31 passed; not applicable: frozen, rebuilt, faults

The partition was not laid out again, so its sign-off of this release
(``--record`` and ``--release``, both PASS, above) stands; the top's
levels check read it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``yerres_sgm``, second build
     - first build
   * - setup, worst at slow (ns, partitions by their views)
     - +0.346
     - +0.329
   * - hold, worst (ns)
     - +0.046
     - +0.079
   * - power at peak, typical corner (each partition at 77.86 mW)
     - 330.5 mW
     - 330.1 mW
   * - static IR drop, VDD and VSS (1.0% allowed)
     - 0.38%, 0.42%
     - 0.39%, 0.42%
   * - port skew at slow (0.5 allowed)
     - 0.244 ns (``clk``), 0.042 ns (``pclk``)
     - 0.124 ns, 0.046 ns
   * - worst slew at slow
     - ``u_bank1`` ``A_BIST_MEN`` 0.556 ns (0.595 allowed)
     - not taken into this record
   * - worst capacitance at slow
     - ``u_bank1`` ``A_DOUT[13]`` 54.3 fF (64 allowed)
     - 54.6 fF
   * - wire length
     - 1,297 mm
     - 1,288 mm
   * - loaded nets without full parasitics
     - 0 of 23,629
     - 0 of 23,496
   * - compare points on random cycles
     - 4 of 11,581
     - 4 of 11,581

Own checks
~~~~~~~~~~

Each step of ``scripts/signoff_all.sh`` ran on its own beside the top's
sign-off; the partition's steps ran again on its unchanged layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - FAIL on clock arrival only: setup +0.200 ns at slow (inside a
       partition; the worst top-level path, ``top`` to ``u_pair3``, +0.356),
       hold +0.021 ns at fast, every driver with a load annotated; the
       partitions see the clock -0.144 to +0.101 ns from the top's
       registers at slow and -0.160 to -0.019 ns at fast, ``u_pair3`` over
       the 0.15 ns allowed at fast
     - 178 s
   * - scan shift, ``sgm_pair``
     - PASS
     - 20 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,771
       bits, 0 of 367,285 flop states in error; chain 7 of 95 flops)
     - PASS
     - 591 s
   * - four-state reset on the final netlists (4,447 samples with traffic,
       none with a control output unknown)
     - PASS
     - 27 s
   * - BIST fault injection on the final netlists, 21 cases from APB and
       from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138
       after ``bist_start`` rises
     - 636 s
   * - layout targets, placed and final, both levels
     - PASS (54.1% and 60.5% in the partition, 51.2% and 55.9% in the
       top-logic region; channels 40.32 um, aspect 7.18:1)
     - 6 s
   * - spares and fill, both levels
     - PASS (partition 1.05%, 134.6 um at worst; top 41 groups, 1.32% of
       cell area, 141.2 um at worst; every free site filled)
     - 24 s
   * - kit's antenna deck on the merged GDS, a diode or driver counted only
       where joined at or below the layer judged
     - FAIL, two gates, both inside SRAMs (below)
     - 1,347 s

.. code-block:: text

   antenna_strict: FAIL, 20 items on 4 gate shapes; worst Ant.b_Metal4 at (7022.09, 952.26), ratio 239
   flat timing: FAIL (reports in build/signoff_all/flat_timing)

The clock arrivals and the worst ``func`` paths at both corners are in
``release-1.3-paths.txt``.

Antennas behind SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``scan_out[3]`` buffer, at 240 in the first build, passes: its
net now has an edge diode. Two gates remain, each reported as two gate
shapes of one pin:

- (402.56, 1005.25) in the coordinates of ``sgm_pair``, so in every copy:
  behind ``A_BIST_ADDR[5]`` of ``g_t2b_memory[0]``'s SRAM, 227 on Metal2
  (``m2_ratio`` 226.6, no diode). The deck on the partition's own GDS finds
  the same gate at 227, and only it. The first build's record placed it in
  ``u_pair0``, from the example instance that the report gives.
- (7022.09, 952.26) at the top: behind ``A_BIST_MEN`` of
  ``u_profile_engine.u_range``'s SRAM, 239 on Metal4 and above
  (``m2_ratio`` 63.7, ``m4_ratio`` 173.1, no diode).

``check_antennas`` reads the same pins on the final databases at a
cumulative 0.66 on Metal2 and 40.4 on Metal4, under the 90% at which the
pin ECO adds a diode. The SRAM LEF states 13.66 um2 of the SRAM's own
Metal2 behind ``A_BIST_ADDR[5]`` (``ANTENNAPARTIALMETALAREA``) and 2.90
behind ``A_BIST_MEN``. The deck on the kit's GDS of the 256x64 SRAM alone
passes, so the partition's wire at ``A_BIST_ADDR[5]`` is what takes that
gate over 200 there. Why ``check_antennas`` and the deck differ this much on
these pins was not settled.

One attempt, which this release does not carry: the pin ECO put
a diode beside every macro input whose LEF states 5 um2 or more of the
macro's own wire (the SRAMs' address inputs, ``A_DLY`` and ``A_BIST_EN``),
unless one of its net's diodes stood within 10 um. In the partition, run
again from its routed database, that added 71 diodes in the first pass and
61 in the second, since legalization had left the first ones 9 to 13 um
from their pins. The deck then found one gate at 217 (``A_BIST_ADDR[5]``
of ``g_t2b_memory[1]``, on Metal3, its diodes joined above), and the
partition's sign-off failed its electrical check: ``A_ADDR[3]`` of
``g_t2b_memory[0]`` and ``[1]``, whose shared net carried the added
diodes, reached 0.690 ns of slew at slow against 0.595. That layout was
not taken, and the top was not laid out on it.

Not run for this release: one ``make signoff`` from a fresh clone.
