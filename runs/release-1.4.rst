Release 1.4: inner wire of SRAM and partition inputs, and a return hop for the clock of u_pair3
===============================================================================================

What changed
------------

Release 1.3's merged GDS had two gates over the kit's cumulative antenna
ratio of 200, both inside SRAMs. Release 1.4 changes only the layout
flow; the RTL, the constraints, the outline and the documents' rules are
those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - fefed23
     - the SRAM LEFs that the flow reads are copies whose input gate areas
       leave room for the wire inside the macro (cause and check in
       ``release-1.4-build-1.rst``)
   * - c07f21c
     - the partition's routed abstract states each pin's antenna figures,
       so that the top's antenna check and repair judge the gates behind
       the partition's inputs
   * - 58502be
     - ``u_pair3`` takes its clock through a return hop from the channel
       east of ``u_pair2``, with a diode beside its leaf
   * - 86944a7
     - comments of ``flow/yerres_sgm/config.mk`` and
       ``flow/yerres_sgm/edge_diodes.tcl``

The first build of this release (fefed23, ``release-1.4-build-1.rst``)
read SIGNOFF PASS at both levels, but the strict antenna deck found a gate
at 1,153 behind ``scan_in[2]`` of ``u_pair3`` on the merged GDS, and flat
timing missed setup by 0.010 ns on the same net and the partitions' clock
arrival (``u_pair3`` 0.216 ns early at fast, against 0.15). This record is of the second build, which is the
release.

Gates behind partition inputs
-----------------------------

The top's ``check_antennas`` could not judge a partition input, since the
partition's abstract stated no gate area for it. ``flow/abstract.tcl`` now
writes, in the slow corner's session on the final database, the port list
of ``flow/port_list.tcl`` (moved out of ``flow/block_lef.tcl``, whose port
list on release 1.3's final database is unchanged byte for byte) and
``check_antennas -verbose`` of each input's net. ``flow/abstract_lef.py
--antenna`` then gives each input pin:

- ``ANTENNAGATEAREA``: the smallest gate behind it, scaled by (200 -
  inner) / 200, inner being the largest cumulative ratio of the
  partition's own wire at a layer where no diode inside protects the gate
  (``ANTENNAMAXAREACAR``, also stated), as ``flow/sram_lef.py`` does for
  the SRAMs;
- its partial metal and cut areas;
- no diffusion, since the deck counts a diode only where it is joined at
  or below the layer judged, and the top cannot tell at which layer the
  partition's own diodes join its wire.

Other pins state their driver's diffusion only where the partition's
wire to the pin stays at or below the pin's layer (54 of 74; 20 reach
Metal4 inside). On this build's partition the largest inner ratio of an
input is 99.96 (``clk``), so every scale is at least 0.50. A report that
leaves out ``scan_in[2]`` stops the script (``abstract_lef: input
scan_in[2] has no gate in the antenna report``).

With this abstract read in place of the first build's, ``check_antennas``
on the first build's final top database reports one violation, the net
``net2685`` behind ``scan_in[2]`` of ``u_pair3``, the deck's gate.

Clock arrival
-------------

Each partition's mean register arrival less the top's, at slow and fast,
changes under a trim or chain buffer by about 0.097 and 0.042 ns (2.3 to
1), so the figure (slow error) - 2.31 x (fast error) of each partition,
here called its invariant, stays as the tree and wires make it, and the
worst error that trims and chain can reach is about the largest invariant
over 3.31. The trunk hops, which run round the partitions (below), are
mostly wire: hop delays of 0.406/0.310, 0.671/0.502 and 0.559/0.366 ns at
slow/fast (a probe of the trial's routed database with ``openroad``, not
in the tree), ratios of 1.3 to 1.5.

.. list-table::
   :header-rows: 1

   * - Build
     - ``u_pair0``
     - ``u_pair1``
     - ``u_pair2``
     - ``u_pair3``
     - expected worst error
   * - first build (no return hop)
     - -0.067
     - +0.208
     - +0.474
     - +0.893
     - 0.277 ns
   * - trial: return hops for ``u_pair2`` and ``u_pair3``
     - -0.272
     - +0.015
     - -0.635
     - -0.010
     - 0.204 ns
   * - this build: return hop for ``u_pair3``
     - -0.203
     - +0.072
     - +0.324
     - -0.176
     - 0.108 ns

The invariants come from the routed errors that ``clock_eco.tcl`` prints
before it edits, and the expected worst errors are its own. The trial ran from the flow of c07f21c with
a working copy of ``flow/yerres_sgm/pre_cts.tcl`` that fed both
``u_pair2`` and ``u_pair3`` from return buffers; it was stopped after the
clock ECO's count. Its ``u_pair2`` (three hops) ended furthest from the
top, so only ``u_pair3`` takes a return hop.

The global router takes each layer's obstructions of a macro by their
bounding box: with every Metal5 obstruction of ``sgm_pair`` removed from a
copy of the database, global routing still sent the hops round the
partitions (probe, not in the tree). No top wire crosses a partition in its
Metal5 corridor; each hop runs up a channel on Metal4, along the north
strip on Metal5 and down the next channel. Routed lengths in this build:

.. list-table::
   :header-rows: 1

   * - Net
     - Length
   * - ``clknet_spine_trunk_3``, ``_2``, ``_1`` (hops)
     - 3,284, 3,443 and 3,437 um
   * - ``clknet_spine_return_3`` (the new hop back to ``u_pair3``)
     - 3,437 um
   * - ``clknet_top_return`` (the top's hop back)
     - 3,697 um

The hop back has one gate at its end; in the trial its global route ran on
Metal3 round a partition and the antenna repair stopped on the held net
(ODB-0373), so a diode (``clk_spine_diode_3``) stands beside the leaf.

.. code-block:: text

   balance: trims 0 1 1 9 2 31 3 23, pins at slow 3.965 4.048 4.481 4.345, fast 2.940 2.745 2.337 2.507 ns
   balance: 44 delay buffers ahead of the top's tree, partitions less top slow -0.110 fast 0.103 ns
   clock_eco: routed, trims 1 9 31 23, chain 44, partition less top (slow/fast) ns: u_pair0 -1.589/-0.600, u_pair1 -1.224/-0.561, u_pair2 +0.405/+0.035, u_pair3 +0.196/+0.161
   clock_eco: chain +0, trims 16 12 -3 -2, expected worst error 0.108 ns
   clock_eco: trims 17 21 28 21, chain 44

Build
-----

One ``make signoff`` of 86944a7 in the working checkout, with no
uncommitted change to any input of the flow, at the flow's pinned 8
threads and sign-off's 14. Its ``build`` folder held the stages of the
first build (fefed23): the partition's stages from synthesis to its
filled GDS, whose inputs have not changed since, were not redone (each
stage's content hash matched), and the partition's views, the top from
synthesis, both sign-offs and every own check were.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``sgm_pair`` views, one session a corner, with the antenna report
     - 3 min
   * - ``yerres_sgm`` synthesis to detailed route
     - 33 min
   * - ``yerres_sgm`` ECOs (clock, timing, pin ECO twice), final, GDS
     - 39 min
   * - ``yerres_sgm`` fill outside the partitions
     - 29 min
   * - ``scripts/signoff_all.sh``: ``signoff run`` of ``sgm_pair``, then of
       ``yerres_sgm``, both with ``--record``
     - 38 min, 58 min

Antenna repair
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - ``yerres_sgm``, release 1.4
     - ``yerres_sgm``, first build
   * - violations at global route, after jumpers
     - 32, 8
     - 32, 8
   * - diodes at global route
     - 8
     - 8
   * - violations after the first detailed route, diodes
     - 1, 1
     - 1, 1
   * - diodes of the pin ECO (first pass, second pass)
     - 15, 0
     - 9, 1
   * - edge diodes at placement and in the pin ECO's two passes
     - 282, 35, 12
     - 282, 44, 25
   * - ``check_antennas`` on the final database
     - 0 violations
     - 0 violations

The partition is the first build's. On the final top, ``net2685`` (from
``input2686`` to ``scan_in[2]`` of ``u_pair3``) runs 1,108 um on Metal5
and 69 um on Metal3, with one edge diode; in the first build it ran
1,195 um on Metal3.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/sgm_pair.toml --record`` (``make signoff``)
     - SIGNOFF PASS, 29 groups; every figure as in the first build but the
       simulation time
   * - ``signoff run signoff/sgm_pair.toml --release``
     - SIGNOFF PASS, 30 groups (``-j 3``, beside the top's sign-off)
   * - ``signoff run signoff/yerres_sgm.toml --record`` (``make signoff``)
     - SIGNOFF PASS, 30 groups
   * - ``signoff run signoff/yerres_sgm.toml --release``
     - SIGNOFF PASS, 31 groups, its ``record`` group comparing the figures
       of the ``--record`` run (``-j 12``, beside the own checks of ``make
       signoff``)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sgm_pair``
     - ``yerres_sgm``
   * - setup, worst at slow (ns)
     - +0.141
     - +0.351 (partitions by their views; first build +0.310)
   * - hold, worst (ns)
     - +0.023
     - +0.077 (+0.061)
   * - power at peak, typical corner
     - 77.8 mW
     - 330.3 mW (each partition at 77.83 mW; 330.7)
   * - static IR drop, VDD and VSS
     - 0.184%, 0.058% (0.6% allowed)
     - 0.39%, 0.42% (1.0% allowed)
   * - port skew at slow
     - 0.348 ns (0.5 allowed)
     - 0.168 ns (``clk``), 0.050 ns (``pclk``)
   * - worst capacitance and slew at slow
     - ``output4587/X`` 283.6 fF (300 allowed); ``A_DIN[9]`` of the
       first T2B SRAM 0.564 ns (0.595 allowed)
     - ``u_bank1`` ``A_DOUT[13]`` 48.4 fF (64 allowed); ``A_ADDR[5]`` of
       ``u_bank0`` 0.562 ns (0.595 allowed)
   * - cells after synthesis
     - 36,947
     - 17,467
   * - wire length
     - 2,323 mm
     - 1,295 mm
   * - loaded nets read in parts by the extraction
     - 0 of 41,523
     - 0 of 23,508
   * - compare points on random cycles
     - 60 of 15,305
     - 4 of 11,581 (``u_registration.wear[0][15]`` and three more; none in
       the first build)
   * - DRC, ``--record`` run
     - pass, 2,256 s
     - pass, 3,488 s (main rules)

Own checks
----------

Each step of ``scripts/signoff_all.sh`` after the two sign-offs, within
``make signoff`` (``signoff_all: all passed``). Flat timing and the
strict antenna deck also ran on their own beside the sign-offs, as soon
as the top's GDS was written, with the same results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing, func, bist and shift at slow and fast
     - PASS: setup +0.141 ns at slow, hold +0.066 ns at fast, every driver with a load annotated; the partitions see the clock -0.129 to +0.018 ns from the top's registers at slow and -0.119 to -0.002 ns at fast
     - 230 s
   * - scan shift, ``sgm_pair``: 8 chains of 565 to 568 flops (0 of 2,068 bits in error)
     - PASS
     - 32 s
   * - scan shift, ``yerres_sgm`` through the four partitions (0 of 16,771 bits, 0 of 367,285 flop states in error)
     - PASS
     - 897 s
   * - four-state reset on the final netlists (4,447 samples with traffic, none with a control output unknown)
     - PASS
     - 47 s
   * - BIST fault injection on the final netlists, 21 cases from APB and from the pin
     - PASS; ``bist_done`` 5,143 cycles after the ``CTRL`` write, 5,138 after ``bist_start`` rises
     - 855 s
   * - layout targets, placed and final, both levels
     - PASS (54.1% and 60.5% in the partition, 51.3% and 56.0% in the top-logic region; channels 40.32 um, aspect 7.18:1)
     - 8 s
   * - spares and fill, ``sgm_pair``
     - PASS (1.05% of cell area, 134.6 um at worst; every free site filled)
     - 16 s
   * - spares and fill, ``yerres_sgm``
     - PASS (1.32% of cell area, 141.1 um at worst; every free site filled)
     - 10 s
   * - kit's antenna deck, a diode or driver counted only where joined at or below the layer judged, on the top's merged GDS
     - PASS, no gate over the kit's ratios (first build: 1,153 behind ``scan_in[2]`` of ``u_pair3``; release 1.3: 227 and 239 inside SRAMs)
     - 1690 s

``make views`` and ``make pin-map`` ran on this layout: every constraint
file reads back cleanly in its own timer session (worst setup +0.351 ns
and hold +0.077 ns, as sign-off), the mean register arrivals are 7.339,
4.898 and 3.555 ns for ``clk`` at slow, typical and fast, and
``doc/pin_map.rst`` is unchanged.
