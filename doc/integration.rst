Yerres-SGM integration
======================

``yerres_sgm`` is delivered to the chip as one hard block, a strip of
7923.04 x 1103.76 um between the camera interface (north) and the frame
store (south). It holds the four matching partitions ``u_pair0`` to
``u_pair3`` (one ``sgm_pair`` placed four times) and the top logic at the
east end. The chip places it as a whole, routes to its pins from outside
its outline, feeds its supply straps and drives its clocks, resets and test
pins as described here. Ports, registers and word formats are in the
interface description, and the function in the specification.

Figures name the run that made them. Both levels read SIGNOFF PASS on
release 1.4 (laid out by ``make signoff`` of 86944a7), and the project's
own checks pass on its layout (Open items below).

Hand-off views
--------------

``make views`` writes the views into ``build/block_views`` from the top's
final database and filled GDS and from the partition's routed views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``yerres_sgm.gds``
     - the merged, filled GDS that sign-off judged, with the partitions'
       own filled GDS inside
   * - abstract
     - ``yerres_sgm.lef``
     - outline, signal pins on the edges, supply pins on TopMetal2,
       obstructions on every layer from Metal1 to TopMetal2; each signal
       pin states the gate area behind it, the diffusion area of its
       drivers and diodes, and the block's own metal and cut area on its
       net, layer by layer
   * - timing views
     - ``yerres_sgm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the block at each corner, each written in a session of its own
   * - netlists
     - ``yerres_sgm.v``, ``sgm_pair.v``
     - the final netlists of the top and of the partition, with the antenna
       diodes that the parasitics load their nets with
   * - partition timing views
     - ``sgm_pair_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the views by which the top's netlist is timed
   * - parasitics
     - ``yerres_sgm_CORNER.spef``, ``sgm_pair_CORNER.spef``
     - the final extraction of each level, with the capacitance unit of the
       corner (1.12 at slow, 1 at typical, 0.88 at fast)
   * - constraints
     - ``yerres_sgm_MODE_CORNER.sdc``
     - modes ``func``, ``bist`` and ``shift`` at each corner, as plain SDC on
       the final netlist
   * - insertion delay
     - ``yerres_sgm_CORNER.latency``
     - mean register arrival of ``clk`` and ``pclk`` at each corner

The constraint files source nothing. Each names its objects by their names
in the final netlist, and gives the port delays as numbers of its own corner.
``make views`` reads each one back with only the netlist, the timing views
and the corner's parasitics, and fails unless every object is found, every
constraint equals what the flow read from the project's constraints, and
every port, register data pin and macro input has the flow's slack.

The constraints time the top with the partitions by their timing views, as
sign-off does. Read flat, with the partition's netlist and parasitics under
each instance, the bound on the partitions' ``rst_n`` pins names pins inside
the hierarchy, which the timer does not take as endpoints. The partition's
own constraints time that reset.

Outline and pins
----------------

The tables below are generated from the abstract by
``scripts/pin_map.py`` (``make pin-map``). Positions are the centres of the
pins, measured from the south-west corner of the block. The pixel ports of
pair N stand on the north edge above ``u_pairN``, the stream on the south
edge at the east end, and APB, BIST, reset, clocks and test pins on the east
edge. Each pin's exact shape is in the abstract.

.. include:: pin_map.rst

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the block
     - Left to the chip
   * - Metal1 to Metal4
     - cells, signals of both levels, SRAMs
     - nothing over the block
   * - Metal5
     - the top's signals, among them the clock, reset and test trunk over
       the partitions' corridors, and the SRAMs' supply straps
     - nothing over the block
   * - TopMetal1
     - supply straps of the partitions, channels and top logic
     - nothing over the block
   * - TopMetal2
     - the block's supply pins, straps 10 um wide over the whole length,
       each net on a 60 um pitch
     - joins the straps at their ends

Every layer is obstructed over the whole outline, less each pin and the
layer's wide-metal spacing around it. Signal pins are reached from outside
the outline on their own layer. Each supply strap's band is left open on
TopMetal2 from the strap's end to the west and east edges, so that the
chip's supply can join the straps there.

Supply
------

``VDD`` and ``VSS`` are the only supplies. Every TopMetal2 strap is a pin
of its net, and the straps alternate between the nets. The static drop was
judged with the supply held at six taps per rail on the middle straps,
listed under Outline and pins. The specification's limit of 2% at 1.25
times peak power is 1.6% at peak power, given as 1.0% to the block's top
and 0.6% to a partition, so the whole limit is spent inside the block. Any
drop in the chip's distribution up to the taps comes on top of it. The
chip must feed each rail at those six points, or at more points along the
straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at peak (all four pairs in mid-frame while a set drains)
     - 330.3 mW
     - release 1.4, sign-off
   * - current at peak, at 1.20 V
     - 275 mA
     - release 1.4, power over the typical supply
   * - static drop at peak, top level
     - 4.7 mV (0.39%) on VDD, 5.1 mV (0.42%) on VSS
     - release 1.4, sign-off

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - core
     - ``clk``
     - 8.680 ns (115.2 MHz)
     - every datapath, memory, BIST engine, the stream and both chains
   * - APB
     - ``pclk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - the APB slave and its side of the access handshake
   * - scan shift
     - ``clk`` and ``pclk``
     - 40.0 ns (25 MHz) each, in mode ``shift`` only
     - every scan flop

Both clocks enter on the east edge. ``pclk`` may stop between accesses.
The block's own tree balances the
partitions' registers to the top's, so the chip sees one insertion delay
per clock, the mean arrival at the top's registers in the table below. The
constraints give 0.26 ns of setup and 0.05 ns of hold uncertainty on each
clock, with 5% on-chip variation on cells and wires.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean register arrival (ns)
     - ``pclk`` mean register arrival (ns)
     - Run
   * - slow (1.08 V, 125 C)
     - 7.339
     - 0.875
     - release 1.4
   * - typical (1.20 V, 25 C)
     - 4.898
     - 0.559
     - release 1.4
   * - fast (1.32 V, -40 C)
     - 3.555
     - 0.379
     - release 1.4

These are the figures of ``make views`` on the final layout (files
``yerres_sgm_CORNER.latency``). The timing views' clock-tree arcs are not an
insertion delay to balance to, since on the layout of top-route-6 the slow view gave
6.142 ns as its minimum clock-tree path and 3.777 ns as its maximum.

The partitions' mean register arrivals lie within 0.15 ns of the top's:
-0.129 to +0.018 ns at slow and -0.119 to -0.002 ns at fast (release 1.4,
flat timing of the top with its four partitions,
``scripts/flat_timing.sh``). Setup and hold across the hierarchy pass in
every mode at both corners in the same run.

Port budgets
------------

Every budget counts from the clock edge as the block's registers see it on
average, that is the edge at the clock pin plus the insertion delay above.
A chip whose registers on these paths are balanced to that delay sees each
budget as a plain external delay. Each input is driven by the equivalent of
a ``sg13g2_buf_4`` and each output carries 10 fF in the block's own
timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, late
     - Outside the block, early
   * - ``pixN_data``, ``pixN_valid``, ``pixN_sof``, ``pixN_sol``
     - ``clk``
     - input arrives at most 3.5 ns after the edge
     - 0 ns
   * - ``m_axis_tready``
     - ``clk``
     - input arrives at most 3.9 ns after the edge
     - 0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     - output needed 3.9 ns before the next edge
     - 0 ns
   * - ``bist_done``, ``bist_pass``
     - ``clk``
     - output needed half a period before the next edge
     - 0 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input arrives at most 10.0 ns after the edge
     - 0 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - output needed 10.0 ns before the next edge
     - 0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - half a period
     - 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - half a period
     - 0 ns

``rst_n``, ``presetn`` and ``bist_start`` are asynchronous. Each is
released or sampled through a two-flop synchronizer, and its path inside the
block is bounded by one period of the clock that receives it. ``test_mode``
and ``scan_en`` are static in every timed mode.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are asserted
asynchronously and need no clock to take effect. Each is released through
a two-stage synchronizer in its own domain, and each partition has its own
synchronizer on the raw ``rst_n``, so the release of ``rst_n`` needs no
timing against ``clk`` at the pin. Either reset may be applied alone and in
either order.

.. list-table::
   :header-rows: 1

   * - After the release of
     - Cycles
     - Effect
   * - ``rst_n``
     - 2 ``clk``
     - the top's core logic leaves reset, and each partition after its own
       two stages
   * - ``rst_n``
     - 16 ``clk``
     - the top may send its first command word to the partitions
   * - ``rst_n``
     - 8 ``pclk`` after the core
     - APB accesses to the core complete normally, and before that with
       ``pslverr`` (2 ``pclk`` for the core reset's synchronizer in
       ``pclk``, 2 for the ``sync_2ff`` behind it, then 4)
   * - ``presetn``
     - 2 ``pclk``
     - the APB slave accepts accesses, and an access started earlier waits
       with ``pready`` low and is then served

The top-level bench holds both resets low for 200 ns with both clocks
running, then releases ``presetn`` and, 24 ``clk`` cycles later, ``rst_n``.
Both resets must be held high during shift, since ``test_mode`` hands the
flops' resets straight to the pins.

Scan
----

Every flop is a scan flop and every clock gate has a test enable. No chain
mixes the two clocks, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops
     - Run
   * - 0 to 3
     - ``clk``
     - ``scan_in[k]`` west through partition chain k of ``u_pair3`` to
       ``u_pair0``, back east through partition chain k + 4 of ``u_pair0``
       to ``u_pair3``, to ``scan_out[k]``
     - 4,532, 4,528, 4,528 and 4,540
     - release 1.4, shift simulation of the final netlists
   * - 4 to 6
     - ``clk``
     - the top's ``clk`` flops in equal shares
     - 1,126, 1,128 and 1,128
     - release 1.4, shift simulation of the final netlists
   * - 7
     - ``pclk``
     - the top's ``pclk`` flops
     - 95
     - release 1.4, shift simulation of the final netlists

The chains are stitched by location after global placement
(``flow/yerres_sgm/scan_chains.tcl`` and ``flow/sgm_pair/scan_chains.tcl``),
and each ends on a flop whose value is known after reset.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``, ``presetn``
     - Clocks
   * - functional operation
     - 0
     - 0
     - as needed
     - ``clk`` 8.68 ns, ``pclk`` 20 ns
   * - shift
     - 1
     - 1
     - 1
     - ``clk`` and ``pclk`` at 40 ns, ``scan_in`` changed between rising
       edges and ``scan_out`` read before the next rising edge

Shift is the only test mode that is timed. A capture cycle (``scan_en`` low
with ``test_mode`` high) is not among the signed-off modes. The shift
simulation of the final netlist (``scripts/top_scan_shift.py``) drives both
clocks from one 40 ns clock and holds ``test_mode``, ``scan_en``, ``rst_n``
and ``presetn`` high.

Memory BIST
-----------

March C- runs on all twenty SRAM macros: the four of the top (range table,
template, both profile banks) and the four of each partition.

.. list-table::
   :header-rows: 1

   * - Start
     - Action
   * - ``CTRL.BIST_START`` (APB, address 0x004, bit 8)
     - writing 1 starts BIST, and the bit reads 0
   * - ``bist_start`` pin
     - a rising edge starts BIST, after a two-flop synchronizer on ``clk``

The pin's synchronizer and edge detector have no reset and follow the pin
while the core is held in reset. A rise after the last ``clk`` edge of a
core reset therefore starts BIST, in the two cycles of leaving reset as in
any later cycle. A pin that is high at that edge counts as held high
through the reset and starts nothing, which needs ``clk`` running during
the reset.

Starting BIST clears every pair's enable, ends a stream packet in progress
with the abort word, discards every set whose packet has not begun, sends the BIST command over
the chain to the partitions, and clears both tables' loaded status, since
March C- overwrites them. The tables must be written again before a pair is
enabled. A march makes ten operations on each word, one a cycle, so the
top's 512-word macros need 5,120 cycles and the partitions' 256-word macros
2,560, which the partitions run in parallel with the top.

.. list-table::
   :header-rows: 1

   * - Result
     - Where
   * - ``bist_done``
     - pin, high once all twenty results are in, until the next start
   * - ``bist_pass``
     - pin, high with ``bist_done`` when no macro failed, low whenever
       ``bist_done`` is low
   * - ``STATUS`` (0x008)
     - [3] BIST busy, [4] BIST done, [5] BIST pass
   * - ``BIST_FAIL`` (0x00C)
     - [19:0] a fail bit per macro: 0 range table, 1 template, 2 and 3 banks,
       4 + 4p + m macro m of pair p (m 0 line buffer, 1 to 3 T2B 0 to 2)

``bist_done`` rises 5,134 ``clk`` cycles after the edge at which the core
takes the ``CTRL`` write, and 5,136 cycles after the first edge that samples
``bist_start`` high (44.6 us at 115.2 MHz). That edge is the first or the
second after the pin rises, and a pin start that meets a ``TABLE_DATA``
access waits up to 6 more cycles for it to end. The BIST fault injection
(``tests/checks/bist_faults.sh``, also ``make bist-netlist``) found the same
in every case on the final netlists of release 1.4 and on the RTL. It counts
from the write's setup phase and from the pin's rise up to the first edge
that samples ``bist_done`` high, and so reports 5,143 and 5,138. BIST is
timed in mode
``bist``, with ``test_mode`` and ``scan_en`` low.

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Run
   * - peak: all four pairs streaming while a set drains at full rate
       (the window of bench run ``workload`` from row 16 of frame 2)
     - 330.3 mW
     - release 1.4, sign-off
   * - sustained: four frames per pair at the minimum periods, stream ready
       three cycles in four (bench run ``workload``)
     - 280.3 mW
     - top-route-5, sign-off, on the layouts of that run

Both figures come from sign-off's power analysis of the top with each
partition counted at its own run's figure, so they are estimates for the
partitions' share. The partition alone draws 77.8 mW in the peak window,
with a static drop of 0.184% on VDD and 0.058% on VSS inside it
(release 1.4, the partition's sign-off).

Open items
----------

Both levels read SIGNOFF PASS on release 1.4, and the project's own checks
pass on its layout; ``signoff/pending`` lists no item. Release 1.4 is the
first release whose partitions see the clock within 0.15 ns of the top's
registers at both corners (flat timing: -0.129 to +0.018 ns at slow and
-0.119 to -0.002 ns at fast; release 1.3: ``u_pair3`` 0.160 ns early at
fast), and the kit's antenna deck on its merged GDS, with a diode counted
only where it is joined at or below the layer judged, finds no gate over
the ratio of 200 (release 1.3: two gates inside SRAMs, 227 and 239).

The abstract that ``make views`` writes states each signal pin's gate and
diffusion areas and partial metal and cut areas, so the chip's antenna
check can judge the nets across the block's edge. Release 1.1 had 19
gates over the ratio of 200 on nets across a partition's edge.

Release 1.0 (commit bbde4a9) also missed the spare check at the top and
had no Metal5 straps in the channels. Both are closed at release 1.1.

The chip's own checks cover what sign-off of the block does not judge: its
supply distribution up to the taps, the timing of the paths that reach the
block's ports against the budgets above, and a capture cycle in scan.
