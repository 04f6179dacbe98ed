Release 1.4, first build: SRAM inputs judged with their inner wire
==================================================================

What changed
------------

Release 1.3's merged GDS had two gates over the kit's cumulative antenna
ratio of 200, both inside SRAMs, where release 1.2's had none. This build
changes only the layout flow: the RTL, the constraints, the outline and
the documents' rules are those of release 1.3. Both levels read SIGNOFF
PASS, and the SRAM inputs pass the deck, but the build is not released:
the deck finds another gate on the merged GDS, behind a partition input,
and flat timing is worse than release 1.3's (a setup miss of 0.010 ns on
that input's net, and the partitions' clock arrival off by up to 0.216
ns).

Cause
-----

The deck's report of the partition's GDS (release 1.3) gives the gate at
(402.56, 1005.25) of ``sgm_pair`` a Metal2 ratio of 226.59 over a gate
area of 0.20085 um2, so 45.51 um2 of Metal2 joined to it while Metal2 is
made, with no diffusion. A net trace of that GDS in KLayout (gate, poly,
contact, Metal1, Via1, Metal2) from that gate finds one Metal2 island of
45.51 um2: 12.22 um2 inside the SRAM ``g_t2b_memory[0]`` and 33.25 um2 of
the partition's own wire, which is ``net12971`` to ``A_ADDR[4]``, driven
by ``place12980``: 166 um of Metal2 from a Via2 at (403.68, 805.56) up to
the pin at (403.92, 966.21), with the driver joined only through Metal3.
The gate lies 39 um inside the SRAM, beside the pin of ``A_BIST_ADDR[5]``,
which is where release 1.3's records placed it; the net that reaches it
enters at ``A_ADDR[4]``.

``check_antennas`` sums only the routed wire. On that net it reads 165.52
on Metal2, under 200; the SRAM LEF gives the pin's own wire as
``ANTENNAPARTIALMETALAREA 12.1979 LAYER Metal2`` and its cumulative ratio
as ``ANTENNAMAXAREACAR 61.63754``, which the check does not add. Routed
and inner wire together make the deck's figure. At the top the same sum
explains the gate at 239 on Metal4: ``A_ADDR[7]`` of the range SRAM
(``u_profile_engine.u_range``), routed wire 175.5 and inner 62.7, where the
records named the neighbouring ``A_BIST_MEN``. Over every SRAM input of
both databases, the routed ratio of ``check_antennas -verbose`` on nodes
without a driver plus the pin's ``ANTENNAMAXAREACAR`` puts exactly these
two over 200, at 238.2 and 227.2 (the deck: 239 and 227.5); the next is
194.4 (``A_BIST_ADDR[4]`` of the range SRAM). The net trace and the sums
were made with scripts of this investigation that are not in the tree.

Mend
----

``flow/sram_lef.py`` writes the copy of each SRAM LEF that the flow reads
(``build/sram_lef``, by the Makefile). Each input's gate areas are scaled
by (200 - inner) / 200, inner being the largest ``ANTENNAMAXAREACAR`` of
the pin and 200 the cumulative ratio of every routing layer of the
technology LEF, so that the routed wire meets the check's limit where
routed and inner wire together meet the deck's. The largest inner ratio
of the three SRAMs used is 70.2 (``A_ADDR[5]``), so every scale is at
least 0.65. Sign-off, the
views and the block's abstract read the kit's own LEFs.

With the copies loaded in place of the kit's LEFs, ``check_antennas`` on
the final databases of release 1.3 reports one violation at each level,
and they are the deck's two gates:

.. code-block:: text

   Net: net12971
     Pin:   g_t2b_memory\[0\].u_memory.u_macro/A_ADDR[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)
       Layer: Metal2
         Cumulative area ratio:  239.26
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

   Net: net8153
     Pin:   u_profile_engine.u_range.u_macro/A_ADDR[7] (RM_IHPSG13_1P_512x16_c2_bm_bist)
       Layer: Metal4
         Cumulative area ratio:  255.65
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The flow's antenna repair after global and detailed routing, and the pin
ECO's diodes beside gates within 10% of a cumulative limit, read the same
check, so every SRAM input of both levels is now judged with its inner
wire.

Build
-----

One ``make signoff`` of fefed23 in a fresh clone with an empty ``build``
folder (a link to an empty folder), at the flow's pinned 8 threads and
sign-off's 14. It started at 03:02.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``sgm_pair`` synthesis to placement, tree and global route
     - 12 min
   * - ``sgm_pair`` detailed route with two rounds of antenna repair
     - 43 min
   * - ``sgm_pair`` ECOs (timing, pin ECO twice), final, GDS, fill, views
     - 58 min
   * - ``yerres_sgm`` synthesis, beside the partition
     - 6 min
   * - ``yerres_sgm`` floorplan to detailed route
     - 30 min
   * - ``yerres_sgm`` ECOs (clock, timing, pin ECO twice), final, GDS
     - 38 min
   * - ``yerres_sgm`` fill outside the partitions
     - 26 min
   * - ``scripts/signoff_all.sh``: ``signoff run`` of ``sgm_pair``, then of
       ``yerres_sgm``, both with ``--record``
     - 36 min, 50 min

Antenna repair
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ``sgm_pair``, release 1.4
     - ``sgm_pair``, release 1.3
     - ``yerres_sgm``, release 1.4
     - ``yerres_sgm``, release 1.3
   * - violations at global route
     - 106
     - 105
     - 32
     - 20
   * - diodes at global route
     - 162
     - 152
     - 8
     - 12
   * - violations after the first and second detailed route
     - 75, 9
     - 70, 2
     - 1, 0
     - 0 (no second round)
   * - diodes of the pin ECO (first pass, second pass)
     - 25, 0
     - 24, 1
     - 9, 1
     - 9, 0
   * - edge diodes at placement and in the pin ECO's two passes
     - none
     - none
     - 282, 44, 25
     - 282, 102, 63
   * - ``check_antennas`` on the final database
     - 0 violations
     - 0
     - 0 violations
     - 0

On the final partition, the sum of routed and inner ratio (as under Cause)
is at most 163.3 over all SRAM inputs (``A_BIST_ADDR[5]`` of the second
T2B SRAM, on Metal3).

The top's routed ECOs ended their incremental global routes without
congestion warnings (release 1.3: GRT-0115 after each of the three).

The antenna deck on the merged GDS
----------------------------------

``scripts/antenna_strict.sh`` on the partition's own GDS passes (no gate
over the kit's ratios; release 1.3's partition GDS had the gate behind
``A_ADDR[4]`` at 227). On the top's merged GDS it fails on one gate that
no earlier build had:

.. code-block:: text

   antenna_strict: FAIL, 10 items on 2 gate shapes; worst Ant.b_Metal3 at (6703.89, 229.56), ratio 1153

The gate is the first cell behind ``scan_in[2]`` of ``u_pair3``, 8 um
inside the partition's east edge, with a gate area of 0.109 um2. Its
ratios are 3.9 on Metal1, 3.6 on Metal2 and 1,145.9 on Metal3, and
nothing on Metal4 and above, where the top's input buffer joins. The top's
net ``net2685`` runs from the input buffer ``input2686`` at the east edge
of the die (x 7888) to the partition pin at x 6712 almost wholly on
Metal3; it rises to Metal4 and Metal5 once, at x 7321. Its two edge
diodes (``edge_diode_269``, ``edge_diode_307``) stand 20 um north of the
pin and join the net through a Metal4 jumper at x 6741.6, so while
Metal3 is made about 610 um of Metal3, from the pin to x 7321, reach the
gate with no diode. Release 1.3's top routed the same net mostly on
Metal5, with 5 um of Metal3 at the partition pin.

``check_antennas`` at the top cannot see this gate: the partition's LEF,
which the top's flow reads, states no gate area for its inputs, and the
flow's only protection of those nets is the diodes beside each partition
pin (``flow/yerres_sgm/edge_diodes.tcl``), which the router may join on
any layer. With a copy of the partition's LEF that gives each input a gate
area of 0.1092 um2, ``check_antennas`` on the final database of this
build reports exactly one violation, on ``net2685``. The mend of this
cause is the one that release 1.4 makes for the SRAMs: the partition's
abstract stating each input's gate area and inner wire, so that the top's
repair and pin ECO judge those nets with the gate inside the partition.
It was not made in this build: it changes the partition's views, and with
them the top from its floorplan, and no time was left in this build for
another layout and sign-off.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/sgm_pair.toml --record`` (``make signoff``)
     - SIGNOFF PASS, 29 groups; ``record`` wrote 16 figures (a plain run
       before it, beside the top's build, failed only ``record``, on 1,296
       excepted endpoints against release 1.3's 1,294)
   * - ``signoff run signoff/sgm_pair.toml --release``
     - SIGNOFF PASS, 30 groups (``-j 3``, beside the top's sign-off)
   * - ``signoff run signoff/yerres_sgm.toml --record`` (``make signoff``)
     - SIGNOFF PASS, 30 groups
   * - ``signoff run signoff/yerres_sgm.toml --release``
     - not run: the build is not released

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgm_pair``
     - ``yerres_sgm``
   * - setup, worst at slow (ns)
     - +0.141 (+0.200 in release 1.3)
     - +0.310 (partitions by their views; +0.346)
   * - hold, worst (ns)
     - +0.023 (+0.021)
     - +0.061 (+0.046)
   * - power at peak, typical corner
     - 77.8 mW
     - 330.7 mW (each partition at 77.83 mW)
   * - static IR drop, VDD and VSS
     - 0.184%, 0.058% (0.6% allowed)
     - 0.39% VDD, 0.43% VSS (1.0% allowed)
   * - port skew at slow
     - 0.348 ns (0.5 allowed)
     - 0.166 ns (``clk``), 0.050 ns (``pclk``)
   * - worst capacitance and slew at slow
     - ``output4587/X`` 283.6 fF (300 allowed); ``A_DIN[9]`` of the
       first T2B SRAM 0.564 ns (0.595 allowed)
     - ``u_bank1`` ``A_DOUT[9]`` 54.9 fF (64 allowed); ``A_DIN[8]`` of ``u_bank0`` 0.543 ns (0.595 allowed)
   * - cells after synthesis
     - 36,947
     - 17,467
   * - wire length
     - 2,323 mm
     - 1,293 mm
   * - loaded nets read in parts by the extraction
     - 0 of 41,523
     - 0 of 23,559
   * - compare points on random cycles
     - 60 of 15,305
     - none (every compare point proved; 4 in release 1.3)
   * - DRC, ``--record`` run
     - pass, 2,184 s
     - pass, 2,894 s (main rules)

Own checks
----------

The steps of ``scripts/signoff_all.sh`` other than the two sign-offs also
ran on their own beside the top's sign-off, on the same layouts (the
build's folders read through links), so that their results were in before
the end of ``make signoff``; the strict antenna deck ran on its own on the
top's GDS as soon as it was written. Within ``make signoff``, after the two sign-offs, flat timing, the scan
shift of both levels, the four-state reset, BIST fault injection (782 s),
the layout targets and the spare checks gave the same results as the
steps run beside it (the same misses, clock arrivals, bit counts, cycles
and percentages). Its last step, the antenna deck on the merged GDS, had
not ended when this record was written, and its result there is not
recorded; the same script on the same GDS, run beside it, is the FAIL
below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - FAIL: setup -0.010 ns from ``scan_in[2]`` to
       ``u_pair3/u_chain.west_data[13]`` (``SCD``) in ``func`` and
       ``bist`` at slow, with 3.385 ns of data against 1.094 ns in release
       1.3 (the top's net; see the antenna deck below); hold +0.061 ns at
       fast; every driver with a load annotated; the partitions see the
       clock -0.154 to +0.134 ns from the top's registers at slow and
       -0.216 to -0.062 ns at fast, ``u_pair0`` (slow) and ``u_pair3``
       (fast) over the 0.15 ns allowed
     - 270 s
   * - scan shift, ``sgm_pair``: 8 chains of 565 to 568 flops (0 of 2,068
       bits in error)
     - PASS
     - 30 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,771
       bits, 0 of 367,285 flop states in error)
     - PASS
     - 881 s
   * - four-state reset on the final netlists (4,447 samples with traffic,
       none with a control output unknown)
     - PASS
     - 31 s
   * - BIST fault injection on the final netlists, 21 cases from APB and
       from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138
       after ``bist_start`` rises
     - 867 s
   * - layout targets, placed and final, both levels
     - PASS (54.1% and 60.5% in the partition, 51.3% and 56.1% in the
       top-logic region; channels 40.32 um, aspect 7.18:1)
     - 9 s
   * - spares and fill, ``sgm_pair``
     - PASS (1.05% of cell area, 134.6 um at worst; every free site filled)
     - 18 s
   * - spares and fill, ``yerres_sgm``
     - PASS (1.28% of cell area, 141.1 um at worst; every free site filled)
     - 12 s
   * - kit's antenna deck, a diode or driver counted only where joined at
       or below the layer judged, on the partition's GDS alone
     - PASS, no gate over the kit's ratios (release 1.3: the gate behind
       ``A_ADDR[4]`` at 227)
     - 
   * - the same deck on the top's merged GDS
     - FAIL, one gate at 1,153 behind ``scan_in[2]`` of ``u_pair3``; no
       gate behind an SRAM input (release 1.3: 227 and 239)
     - 

The partitions' clock arrival moved against release 1.3 at both corners.
The top's registers see the clock 0.571 ns later at slow (7.535 against
6.964 ns) and 0.333 ns later at fast; the partition's own mean latency
moved by 8 ps (1.492 against 1.484 ns at slow). The partition's new views
changed the top's placement and tree from the start, and the clock ECO
balanced a different tree. It started from trims of 0, 9, 31 and 48 and
a chain of 44 buffers (release 1.3: 0, 16, 29, 47 and 42), with the
partitions 1.818, 1.356 ns early and 0.252, 1.163 ns late at slow, and
ended at trims of 18, 23, 30 and 39, expecting a worst error of 0.277 ns
(release 1.3: 14, 19, 25, 33 and 0.202 ns):

.. code-block:: text

   clock_eco: routed, trims 0 9 31 48, chain 44, partition less top (slow/fast) ns: u_pair0 -1.818/-0.758, u_pair1 -1.356/-0.677, u_pair2 +0.252/-0.096, u_pair3 +1.163/+0.117
   clock_eco: one trim 0.097/0.042 ns, one chain buffer 0.102/0.045 ns
   clock_eco: chain +0, trims 18 14 -1 -9, expected worst error 0.277 ns

Why the tree builder left the partitions this far apart was not traced. At fast it is worse than release 1.3's 0.160 ns by 0.056
ns, and at slow ``u_pair0`` now misses too.
