Yerres-SGM specification
========================

Yerres-SGM is the profiling engine of a track-inspection camera ASIC in IHP
SG13G2. Two stereo pairs view the laser sheet on each rail, one from the gauge
side and one from the field side, so the chip has four pairs. Four identical
matching partitions (``sgm_pair``, instances ``u_pair0`` to ``u_pair3`` from
west to east) turn rectified pixel pairs into one disparity point per image
row. The top level (``yerres_sgm``) triangulates each point, rotates it into
the rail frame, registers each rail's profile to the design rail section and
streams points, deviations and head-wear figures on a 32-bit AXI4-Stream.
Configuration is APB3 on its own clock. Memory BIST runs March C- on all
twenty SRAM macros.

Ports, registers and word formats are in the interface description
(``interface.rst``). This document gives the function, exactly enough for the
reference model (``model/``), and the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 8.680 ns (115.2 MHz)
     - every datapath, memory, BIST engine, the stream and both chains
   * - APB
     - ``pclk``
     - 20.0 ns (50 MHz), asynchronous to ``clk``
     - APB slave and its side of the access handshake
   * - scan shift
     - ``clk`` and ``pclk``
     - 40.0 ns (25 MHz), mode ``shift`` only
     - every scan flop

``rst_n`` is the core reset and ``presetn`` the APB reset. Both are asserted
asynchronously and released through a two-stage reset synchronizer in the
domain that uses them. Each partition receives the raw ``rst_n`` and
synchronizes it itself, so no reset release is timed across the strip. The
top sends no command word until 16 cycles after its own release, which is
later than any partition's release.

``test_mode`` bypasses every reset synchronizer and forces every clock gate
open through its test enable together with ``scan_en``. The two clocks never
share a scan chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - everything at speed, BIST engines included
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, every macro's ``A_BIST_EN`` = 1
     - memory BIST, macros on their BIST port
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - shift paths at 25 MHz

Every crossing between ``pclk`` and ``clk`` is either a two-flop synchronizer
(wrapper ``sync_2ff``) or data held stable under a four-phase request and
acknowledge handshake. No multicycle or false path is used inside one clock.

Data rate and frame timing
--------------------------

A partition works on a window of 256 columns by 128 rows. It takes at most one
pixel pair every two ``clk`` cycles (57.6 Mpair/s). The partition runs a
free-running slot counter that alternates phase 0 and phase 1 from reset. A
pair accepted in either phase is processed in the next phase-0 cycle, so every
pipeline stage works once per two-cycle slot whatever the phase of
``pix_valid``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
     - Derivation
   * - line, minimum
     - 516
     - 256 pairs of 2 cycles, then 2 empty slots
   * - frame, minimum
     - 66,556
     - 128 lines of 516, then 256 empty slots (512 cycles)
   * - profiles per second and pair
     - 1,731
     - 115.2e6 / 66,556; the requirement is 1,700

Throughput does not depend on ``DISPARITIES``, since all disparities are
processed in parallel once per pair.

Matching partition
------------------

``DISPARITIES`` (written D below) is set in ``sgm_pkg`` and never overridden.
It is 24, and any value from 24 to 32 is allowed. Columns are x = 0 to 255 and
rows y = 0 to 127 in input order. L(x, y) and R(x, y) are the left and right
pixels.

Pixel input (``pair_input``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair is offered when ``pix_valid`` is high. ``pix_sof`` marks the first pair
of a frame and ``pix_sol`` the first pair of a line. ``pix_sof`` implies the
start of a line. The input keeps a column and a row counter.

* A pair offered in the cycle right after an accepted pair is dropped and
  counted as a protocol error. It does not move the counters.
* ``pix_sof`` starts row 0 at column 0. If the previous frame is still open
  (fewer than 128 complete rows), it is cut (see below).
* ``pix_sol`` without ``pix_sof`` starts the next row at column 0.
* A pair without a marker takes the next column.
* Pairs at columns past 255 and rows past 127 are dropped and counted.
* A row is complete when column 255 has been accepted. A row that is ended by
  a marker before that is short. It is counted as a protocol error and cuts
  the frame. After a ``pix_sol`` that ends a short row, pairs are ignored and
  not counted up to the next ``pix_sof``, as are pairs before the first
  ``pix_sof`` after enable.

While the pair is disabled, the input accepts nothing and counts nothing. It
starts at the next ``pix_sof`` after the enable. Disabling in mid-frame cuts
the frame.

The protocol error count of a frame saturates at 255 and is sent in the frame's
end-of-profile word. Errors between the end of a frame and the next
``pix_sof`` (a 129th row, say) count towards the next frame. A disable
discards them. A short row sends no word, row 127 included. A disable in
mid-row cuts the frame without counting the row.

Line buffer (``line_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 256x64 macro holds rows y-1 to y-4 of both images, one word per column.
In each slot the column of the current pair is read, and the word made of the
new pair and the three newest stored rows is written back in a later phase-1
cycle.
Reads use phase-0 cycles and writes phase-1 cycles, so a read and a write
never meet (an RTL assertion shows it). The macro's output is captured in a
register with no logic in front of it.

Census transform (``census5x5``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair at (x, y) completes the 5x5 windows centred at (cx, cy) =
(x - 2, y - 2) in both images. For each image the signature has 24 bits, one
for each neighbour in raster order (top-left first, centre skipped). Bit k is
1 when neighbour k is less than the centre pixel. Bit 0 is the top-left
neighbour (cx - 2, cy - 2) and bit 23 the bottom-right one.

A centre is valid when 2 <= cx <= 253 and 2 <= cy <= 125.

Matching cost (``hamming_cost``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each valid left centre cx and disparity d = 0 to D-1, the cost C(cx, d)
is the number of differing bits between the left signature at cx and the
right signature at cx - d, 0 to 24 (5 bits). Where cx - d < 2 the cost is 24.
The right signatures are kept in a delay line of D entries. The cost vector
has 5·D bits (160 at D = 32).

Left-to-right aggregation (``aggregate_l2r``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Along each row, for the valid centres cx = 2 to 253:

.. code-block:: text

   Lr(2, d)  = C(2, d)
   Lr(x, d)  = min(63, C(x, d) + min(Lr(x-1, d),
                                     Lr(x-1, d-1) + P1,
                                     Lr(x-1, d+1) + P1,
                                     Lmin(x-1) + P2) - Lmin(x-1))
   Lmin(x)   = min over d of Lr(x, d)

Terms with d-1 < 0 or d+1 > D-1 are left out. Values are 6 bits. P1 (0 to 63)
and P2 (0 to 63) are configuration. The recursion is two register stages,
which is exactly one slot: stage one forms every lane, stage two forms the
32-input minimum. It can't be pipelined further, since the next column needs
both.

Top-to-bottom aggregation (``aggregate_t2b``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Down each column, with the same recursion on the previous valid centre row:

.. code-block:: text

   Lt(x, y, d) = C(x, d)                          first valid row after an invalid one
   Lt(x, y, d) = min(63, C(x, d) + min(Lt(x, y-1, d),
                                       Lt(x, y-1, d-1) + P1,
                                       Lt(x, y-1, d+1) + P1,
                                       Tmin(x, y-1) + P2) - Tmin(x, y-1))

Tmin is the minimum over d of the stored lanes, recomputed after the read. The
first valid row is cy = 2. The previous row's lanes (6·D bits) are held in
three 256x64 macros at the column's address: lane bits [63:0] in macro 0, [127:64]
in macro 1 and [191:128] in macro 2 (bits beyond 6·D are written as 0). The
value is read 256 slots after it was written, so this path is pipelined
freely. Reads use phase-0 cycles and writes phase-1 cycles.

Winner selection (``winner_select``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each valid centre, S(d) = Lr(x, d) + Lt(x, y, d) (7 bits).

* d* is the lowest d with the least S.
* S2 is the least S(d) over d outside d*-1 to d*+1. The match is unique when
  S2 - S(d*) >= U, the uniqueness margin (0 to 127). With no d outside the
  range, the match is unique.
* For 1 <= d* <= D-2, with a = S(d*-1), b = S(d*), c = S(d*+1),
  n = a - c and m = a + c - 2b, the fraction is
  f = sign(n) · floor((8·abs(n) + floor(m/2)) / m), limited to -8 to 8, and 0
  when m = 0. For d* = 0 or D-1, f = 0.
* The disparity is q = 16·d* + f, 9 bits with 4 fractional bits.

Stripe picker (``stripe_picker``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each centre row cy the picker finds the peak: the lowest cx among the
valid centres of the row with the greatest left pixel L(cx, cy). The row has a
point when that pixel exceeds the stripe threshold T (0 to 255) and the match
at the peak is unique. The point carries q and cx.

The picker sends exactly one point word per row of the frame, in row order,
with ``valid`` = 0 where the row has no point.

* The word for row cy is sent when input row cy + 2 is complete.
* The words for rows 0 and 1 are sent when input rows 0 and 1 are complete,
  and always have ``valid`` = 0.
* When row 127 is complete, the words for rows 125, 126 and 127 are sent,
  followed by the end-of-profile word with a row count of 128.
* When a frame is cut (a short row, a new ``pix_sof`` before row 127 is
  complete, or a disable), no further point word is sent for it. Once the
  pipeline is empty, the end-of-profile word is sent with the number of point
  words sent and the cut flag. A cut frame that sent no point word sends no
  end-of-profile word, because it never started at the top.

Chain interface (``pair_chain``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Result words travel eastward from ``u_pair0`` to the top, command words
westward from the top. Each partition registers both chains at both of its
edges. A word from the west always passes first; the partition's own words
wait in an 8-word FIFO. Point words are sent only when a row is complete, at
least 512 cycles apart, so a partition makes at most 5 words in a burst (three
point words, the end-of-profile word, and a BIST result) and the FIFO cannot
overflow. Every command word is applied by each partition and forwarded.

Memory BIST (``mbist_march``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A BIST command word starts March C- on the four macros of the partition in
parallel, over their BIST ports:

.. code-block:: text

   up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)

"0" is the macro's background word and "1" its inverse. The background is all
zeros, the write data comes from one bit per macro, and every bit of each
read word is compared. ``A_BIST_EN`` rises one idle cycle before the first
access and falls one idle cycle after the last, with ``A_MEN`` and
``A_BIST_MEN`` low in both. The result word lists a fail bit per macro.

Top level
---------

Values in this section are integers. ``>>`` is an arithmetic shift to minus
infinity, and sat16 limits a value to -32767 to 32767.

Register file and access handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave sends each access to the core domain under a four-phase
handshake: address, data and direction are held in registers without reset,
the request is a level through ``sync_2ff``, and the core returns a level
acknowledge through ``sync_2ff`` with the read data held stable. The core
reset reaches the APB side through a reset synchronizer in ``pclk`` and a
``sync_2ff`` behind it, so its assertion and its release both arrive at
``pclk`` edges. A core reset sets the acknowledge at once, so the APB side
takes a result only from an acknowledge that has been high for two ``pclk``
edges. The configuration exists once, in the ``clk`` domain. Writes to the partition
registers of the register file are sent over the command chain as well.

Triangulation
~~~~~~~~~~~~~

For a point word of pair p with disparity q and row r:

.. code-block:: text

   Z = range[q]                               unsigned 16 bits, range table
   s = (Z * LAT[p]) >> 16                     LAT unsigned 16 bits
   Y = sat16((r - RC[p]) * s)
   y = sat16(((COS[p] * Y - SIN[p] * Z) >> 14) + TY[p])
   z = sat16(((SIN[p] * Y + COS[p] * Z) >> 14) + TZ[p])

COS, SIN, TY and TZ are signed 16 bits, RC is 7 bits. One pipelined multiplier
is shared by the six products. Coordinates are in the calibration's unit,
1/32 mm as delivered.

Frame sets and profile banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame set holds at most one frame from each pair, in one of two profile
banks (512x32 each, word address = pair x 128 + row).

* A pair's frame starts with its point word for row 0.
* It joins the newest filling set if that set has no frame of the pair and
  was opened less than W cycles ago (register ``SET_WINDOW``, default 60,000).
  A set fills from its opening until it closes, so a frame that starts while
  the newest set drains can join an older set that still fills.
  Otherwise it opens a new set in a free bank. With no free bank the frame is
  dropped, and counted for the pair in ``DROP_COUNT``. A write of
  ``SET_WINDOW`` applies at once, to sets already filling. A frame of pair p
  starts 34 - 2p or 35 - 2p cycles, by the slot phase, after the last pair of
  its input row 0 is offered at the pixel port, and up to 96 cycles later when
  it waits behind other pairs' result words in the top.
* A frame ends with the pair's end-of-profile word. Its row count says how
  many rows were written. Rows past the count, and every row of a pair with no
  frame in the set, are absent when the bank is drained.
* A set closes when every frame that joined it has ended, and either its
  window has expired or every enabled pair has joined it. It is then fitted
  and drained, and its bank becomes free when the last word has been sent.

With all pairs at one frame period F and any constant skew, each set spans at
most W + F plus the pipeline's latency, and a bank is needed again only 2F
after the set opened. W = 60,000 leaves 6,556 cycles at the minimum frame
period for the last rows, the fit and the drain of 1,029 words. A pair whose
frame is missing (no ``pix_sof``) is absent from that set alone. Disabling a
pair ends its frame, so sets then close without it.

Registration
~~~~~~~~~~~~

Pairs 0 and 1 are on rail 0, pairs 2 and 3 on rail 1. For each present point
of rail k, after triangulation:

.. code-block:: text

   running surface, when RSMIN[k] <= y <= RSMAX[k]:
       i  = clamp((y - Y0[k]) >> SHIFT[k], 0, 255);  zt = template[k*256 + i][31:16]
       e  = z - zt
   gauge face, otherwise, when GFMIN[k] <= z <= GFMAX[k]:
       i  = clamp((z - Z0[k]) >> SHIFT[k], 0, 255);  yt = template[k*256 + i][15:0]
       e  = y - yt
   neither: the point is not classified

While the set fills, the residuals are summed per rail and class. When the set
closes, the vertical offset is DZ = trunc(sum / n) over running-surface points
and the lateral offset DY = trunc(sum / n) over gauge-face points, with trunc
towards zero. A fit with fewer than ``MIN_POINTS`` points (default 8), or with none, is
invalid. Template entries are signed. The deviations use the exact quotient,
and the offsets word carries it through sat16. During the drain, each classified point's deviation is
sat16(e - DZ) or sat16(e - DY), and its reserved code 0x8000 when its fit is
invalid. The wear figures of a rail are the largest of 0 and -deviation over
its running-surface points (vertical) and over its gauge-face points
(lateral), or 0x8000 when that fit is invalid.

The template is read once per point in the fit and once in the drain. The fit
has priority, and the drain waits a cycle when both want it.

Stream
~~~~~~

A closed set is sent as one packet of 1,029 words: a header, two words for
each of the 512 rows (pair-major, then row), and four wear words. The formats
are in the interface description. The drain follows ``m_axis_tready``.

Memory BIST
~~~~~~~~~~~

BIST is started by ``CTRL.BIST_START`` or a rising edge of ``bist_start``.
It clears every pair's enable, ends a packet in progress with the abort word
(the next word sent, with ``m_axis_tlast``), discards every set whose packet
has not begun and every point and end-of-profile word that waits in the top
or reaches it while BIST runs (their protocol errors still count in
``PROTO_COUNT``), sends the BIST command over the chain, and runs March C- on the
four top macros. It clears the table-loaded status bits, because March C-
overwrites the tables. ``bist_done`` rises when all twenty results are in,
with ``bist_pass`` high when none failed. A start while BIST runs is ignored.
Pairs can be enabled again only after both tables have been
rewritten to their last word.

Physical plan
-------------

Sizes
~~~~~

Utilization is standard-cell area plus macro area over the core area, as the
floorplan counts it. The targets bind the placed design with scan, before the
clock tree, fill, decap and spares; the final figure is reported beside it.
The plan assumed 17,000 cells per partition. The first synthesis at 32
disparities gave 46,550, so ``DISPARITIES`` is 24 and the outline follows the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Synthesized and placed
   * - 256x64 macro
     - 784.48 x 118.78 um, 93,181 um2
     - same, pins on one long edge
   * - 512x32 and 512x16 macros
     - 79,720 and 45,309 um2
     - same
   * - partition cells
     - 17,000, about 340,000 um2
     - 36,689 after synthesis, 29,034 without buffers and ties, 545,577
       um2 placed with scan
   * - partition core at 54%
     - 1.32 mm2
     - (545,577 + 372,722) / 0.54 = 1.758 mm2, 1625.76 x 1081.08 um
   * - top cells
     - 13,000, about 222,000 um2
     - 17,541 after synthesis, 16,351 without buffers and ties, 352,888
       um2 placed with scan
   * - top-logic region at 52%
     - 0.97 mm2
     - (352,888 + 284,469) / 0.52 = 1.26 mm2, 1161.12 x 1088.64 um
   * - die
     - about 6.9 x 0.98 mm
     - 7923.04 x 1103.76 um (7.18:1), partitions on a 1675.68 um pitch

The strip's height is set by the 7:1 aspect over the whole die, so the
partition is 1088.64 um tall and its bands (287 and 315 um) are well above
the heights that their mouths need (140 and 150 um, below).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. The
outline below follows from the frozen netlist by the utilization targets
(``flow/floorplan.py``); from here on an RTL change needs a reason from a
report, a review finding or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 7923.04 x 1103.76 um, 8.745 mm2 (``die_area_um2`` 8,745,135), 7.18:1
   * - partition (each of four)
     - 1635.36 x 1088.64 um die, 1625.76 x 1081.08 um core
   * - top-logic region
     - 1161.12 x 1088.64 um, east of ``u_pair3``
   * - channels
     - 40.32 um between partitions and west of ``u_pair0`` (at most 50 um)

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Margin
     - Derivation
   * - SRAM read
     - 5.22 ns clock to output at slow, into a capture register with no logic
       in front, leaves about 3 ns of the 8.68 ns period after setup,
       uncertainty and derate
   * - L2R loop
     - two register stages per slot, each a full period
   * - SRAM input hold
     - up to 1.05 ns at slow against about 0.3 ns of flop clock-to-output:
       about 72 driven inputs per macro need two delay cells each, about 580
       cells and 6,000 um2 per partition (1% of its cell area)
   * - clock arrival
     - partitions' and top's mean register arrivals within 0.15 ns at every
       corner, so the westward hops and ``u_pair0``'s pixel inputs hold
   * - IR drop
     - 1.6% at peak power, 1.0% for the top and 0.6% in a partition
   * - frame sets
     - W = 60,000 leaves 6,556 cycles at the minimum frame period for the
       last rows, the fit (about 110 cycles) and the drain (about 1,700
       cycles at full stream rate)

Floorplan
~~~~~~~~~

The die is a strip of about 7:1 between the camera interface (north) and the
frame store (south). From west to east it holds ``u_pair0`` to ``u_pair3``,
all placed R0, then the top-logic region. Channels between partitions are 40
um. Every chain hop joins an east edge to the next partition's west edge.

A partition's west column stacks, north to south: T2B macro 0 (R0, pins
south), logic band 1, T2B macro 1 (MX, pins north), T2B macro 2 (R0, pins
south), logic band 2, line-buffer macro (MX, pins north). Band 1 holds the T2B
lanes of macros 0 and 1, band 2 those of macro 2 with the line buffer's port
and the census. The east column holds the pixel input under the pixel pins,
the cost, the L2R aggregation, the winner and the picker, with the chain ports
on the east and west edges at the height of band 2. A band is entered through
its east mouth on Metal3, about 2.4 tracks per um of height, so band 1 (about
260 wires) needs about 140 um and band 2 (about 280 wires) about 150 um at 80%
use.

Two rows along the north edge, above the partitions, hold the pixel ports'
buffers, each right above its partition's pixel pins; their rails are fed
from the channels' TopMetal1 straps. The rows come out of the die margins,
which are one row (3.78 um) north and south of the core, so the die keeps
its outline at RTL freeze. The floorplan generator keeps that outline and
prints the size that the targets would give for the current netlist beside
it.

The top-logic region has the range table and template along its north edge
(R0, pins south) and both profile banks along its south edge (MX, pins north).
The chain end sits at its west side, the APB and test logic at its east edge
and the stream logic at the south-east corner by its pins.

Power and IR drop
~~~~~~~~~~~~~~~~~

The limit of 2% static drop at 1.25 times peak power is 1.6% at peak power,
shared as 1.0% for the top (which carries the whole current along the strip)
and 0.6% inside a partition. Peak power is all four pairs streaming
high-texture frames while a set drains. A partition has Metal1 followpins,
Metal5 straps over its macros that cross their Metal4 supply pins, and
TopMetal1 straps as its supply pins. The top adds Metal5 and TopMetal1 in the
top-logic region and channels and TopMetal2 straps along the whole length,
fed from six taps per rail. Each partition keeps a Metal5 corridor, 20 um
tall over band 2, for ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Place
   * - Metal1
     - followpins, 0.44 um
     - every row outside the partitions and SRAMs
   * - Metal5
     - 2 um, one VSS and one VDD three rows apart every 12 rows, each
       centred on a followpin of its net
     - channels and top-logic region, with a 32 um gap over the corridor;
       2 um straps on a 20 um pitch over the top's SRAMs
   * - TopMetal1
     - two pairs of 2.5 um straps (VSS, VDD) 12 um either side of each
       channel's centre; 3 um straps every 15 um in the top-logic region
     - channels and top-logic region
   * - TopMetal2
     - 10 um, each net on a 60 um pitch
     - the whole length, joined to every partition's TopMetal1 straps

The partition's abstract covers TopMetal1 over its whole outline, and the
partition grid's halo reaches 2 um into the channels and over the north
strip, so the top's Metal5 and TopMetal1 straps stay off the partitions and
the strip. The north strip's rails are fed along their followpins from the
channels. A channel strap on Metal5 is kept only where it reaches two
TopMetal1 straps of its net, so each channel holds two pairs.

.. figure:: images/yerres_sgm_channel.png
   :width: 40%

   Metal5 and TopMetal1 in the channel between ``u_pair1`` and ``u_pair2``,
   y 200 to 360 um, with the gap over the corridor (top-route-11, made by
   ``make top-picture``). The outer straps are the partitions' own.

Fill
~~~~

Each partition is filled in its own run, clear of what the top draws over
it: the Metal5 corridor, and bands under the top's TopMetal2 straps (10 um
wide on a 60 um pitch, with the fill's 3 um spacing on either side). Its
abstract opens Metal5 to the top only in the corridor, so that no top wire
lands on its fill. The top merges that filled GDS, the one the partition's
sign-off judged, and fills only the channels, the north strip and the
top-logic region.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock enters on the east edge. The top's tree is balanced to the registers
inside the partitions, using each partition's latency from its timing view,
so that the mean arrivals at the top's registers and at every partition's
registers differ by at most 0.15 ns at every corner. Without that, the pixel
inputs of ``u_pair0`` and every westward chain hop would miss hold.

The partitions' clock comes from a trunk drawn by the flow, not by the tree
builder, which cannot put a branch point on a partition:

.. list-table::
   :header-rows: 1

   * - Stage
     - Place
     - Drives
   * - ``clk_port_root``
     - beside the ``clk`` port
     - ``clk_feed``: the trunk
   * - ``clk_spine_trunk_N``
     - channel east of ``u_pairN``, at the height of the Metal5 corridor
     - the next trunk buffer west, and the leaf of ``u_pairN`` (but for
       ``u_pair3``)
   * - ``clk_spine_return_3``
     - channel east of ``u_pair2``, beside ``clk_spine_trunk_2``
     - a hop back east to the leaf of ``u_pair3``, with the diode
       ``clk_spine_diode_3`` beside the leaf
   * - ``clk_spine_trim_N_K``
     - beside the leaf
     - trim buffers ahead of the leaf
   * - ``clk_spine_leaf_N``
     - beside the clock pin of ``u_pairN``
     - ``u_pairN/clk``
   * - ``clk_top_return``
     - channel east of ``u_pair2``, beside ``clk_spine_trunk_2``
     - a hop back east, round ``u_pair3``, to the top's tree
   * - ``clk_top_delay_K``, ``clk_top_root``
     - 200 um into the top-logic region, at the corridor's height
     - the top's own tree (``clk_top``), delayed to the partitions' mean

The trunk nets keep the default width. The global router takes each
layer's obstructions of a macro by their bounding box, so it sees no
corridor over a partition, and each hop runs round the partition: up a
channel on Metal4, along the north strip on Metal5 and down the next
channel, some 3,300 to 3,450 um. Its delay is mostly wire, which scales
less between the slow and fast corners than a cell's (about 1.3 to 1.5
against 2.3 for a buffer), so trims, being cells, match partitions whose clocks
cross unlike amounts of wire at one corner only. The clock of ``u_pair0``
crosses three hops, ``u_pair1`` two and ``u_pair2`` one; ``u_pair3`` takes
its clock one hop out and one back, as the top's tree does (it had none
before release 1.4). Trims
and the delay chain are first counted on a trial global route after the tree
is built (``flow/yerres_sgm/balance.tcl``), and counted again on the routed
database from its extracted parasitics (``flow/yerres_sgm/clock_eco.tcl``)
before the timing ECO: each partition takes the trim count with the smaller
error of the two corners, and of the chain lengths within 0.01 ns of the
smallest worst error the one with fewest buffers stands.
