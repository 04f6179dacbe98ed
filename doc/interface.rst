Yerres-SGM interface
====================

This is what is seen at the ports and registers of ``yerres_sgm`` and of its
partition ``sgm_pair``, enough to verify the design from. All ports are
active high unless the name ends in ``_n`` or is ``presetn``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - east
     - core clock, 115.2 MHz
   * - ``rst_n``
     - in
     - async
     - east
     - core reset, released through a synchronizer in each partition and in the top
   * - ``pixN_data[15:0]`` (N = 0 to 3)
     - in
     - ``clk``
     - north, over ``u_pairN``
     - left pixel in [7:0], right pixel in [15:8]
   * - ``pixN_valid``, ``pixN_sof``, ``pixN_sol``
     - in
     - ``clk``
     - north, over ``u_pairN``
     - pair offered, start of frame, start of line
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - ``clk``
     - south, east end
     - profile stream
   * - ``m_axis_tready``
     - in
     - ``clk``
     - south, east end
     - stream back-pressure
   * - ``pclk``
     - in
     -
     - east
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - east
     - APB reset
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - east
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - east
     - APB3 response
   * - ``bist_start``
     - in
     - async
     - east
     - a rising edge starts memory BIST (synchronized)
   * - ``bist_done``, ``bist_pass``
     - out
     - ``clk``
     - east
     - BIST finished, and no macro failed
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - east
     - test controls
   * - ``scan_in[7:0]``
     - in
     - ``clk`` / ``pclk``
     - east
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk`` / ``pclk``
     - east
     - scan chain outputs

Scan chains 0 to 3 run through the partitions: westward from ``u_pair3`` to
``u_pair0`` on partition chains 0 to 3, then eastward back on chains 4 to 7.
Chains 4 to 6 hold the top's ``clk`` flops and chain 7 its ``pclk`` flops.
Each ``scan_out`` bit shows the last flop of its chain, in every mode; the
RTL, before the chains are stitched, drives it 0. Chains are stitched by
location after global placement (``flow/sgm_pair/scan_chains.tcl`` and
``flow/yerres_sgm/scan_chains.tcl``); no chain ends on a synchronizer's
first stage, nor, at the top, on a flop that reaches one through logic
(such as the second stage of the core reset's view in ``pclk``), and spare
flops join no chain. Each chain ends on a flop whose
value is known after reset: one with a reset, no path from a flop without
one, a latch or a macro output reaching its data input
(``flow/scan_known.tcl``), so that ``scan_out`` is known after reset in
every mode. Where the chain's own last flop is not such a flop, the nearest
one to the chain's port moves to its end.

Partition ports (``sgm_pair``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - east
     - clock and raw core reset
   * - ``pix_data[15:0]``, ``pix_valid``, ``pix_sof``, ``pix_sol``
     - in
     - north
     - pixel port, as at the top
   * - ``pair_id[1:0]``
     - in
     - east
     - the partition's number, tied at the top
   * - ``res_in_valid``, ``res_in_data[39:0]``
     - in
     - west
     - result chain from the west neighbour, tied to 0 at ``u_pair0``
   * - ``res_out_valid``, ``res_out_data[39:0]``
     - out
     - east
     - result chain to the east neighbour or the top
   * - ``cmd_in_valid``, ``cmd_in_data[23:0]``
     - in
     - east
     - command chain from the east
   * - ``cmd_out_valid``, ``cmd_out_data[23:0]``
     - out
     - west
     - command chain to the west neighbour, unconnected at ``u_pair0``
   * - ``test_mode``, ``scan_en``
     - in
     - east
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - east / west
     - chains 0 to 3 enter on the east and leave on the west, chains 4 to 7
       the other way

Both chains carry at most one word a cycle and have no back-pressure. A word
is taken in every cycle in which its valid is high.

Pixel port
----------

A pair is offered in each cycle with ``pix_valid`` high. ``pix_sof`` and
``pix_sol`` are read only with ``pix_valid``. The partition accepts at most
one pair per two cycles, so a source sends at most every other cycle, sends
256 pairs per line and 128 lines per frame, and leaves at least two empty
slots between lines and 256 between frames. Every departure from that is
handled as the specification states (drop, count or cut frame) and
never disturbs the next frame that keeps to it.

Result-chain words (40 bits)
----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Point (kind 0)
     - End of profile (kind 1)
     - BIST result (kind 2)
   * - [39:38]
     - 0
     - 1
     - 2
   * - [37:36]
     - pair
     - pair
     - pair
   * - [35]
     - valid
     - cut
     - 1
   * - [34:28]
     - row
     - row count [34:27] (0 to 128)
     - fail per macro, bit 31 + m for macro m (0 line buffer, 1 to 3 T2B 0
       to 2)
   * - [27:19]
     - disparity q (5 integer, 4 fraction bits)
     - protocol errors [26:19], saturating
     - 0
   * - [18:11]
     - column of the peak
     - 0
     - 0
   * - [10:0]
     - 0
     - 0
     - 0

Kind 3 is never sent. A point word with ``valid`` = 0 has zero in bits [27:0].

Command-chain words (24 bits)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:21]
     - operation: 1 write a partition register, 2 start BIST; others are ignored
   * - [20:17]
     - register index, for operation 1
   * - [16]
     - 0
   * - [15:0]
     - data, for operation 1

Every partition applies every command and forwards it westward two cycles
after it arrives. A BIST command also clears the partition's enable.

A register write takes effect in the core before ``pready`` rises, and
``u_pairN`` applies its command words at most 12 - 2N ``clk`` cycles later.
The rows that a partition has in flight when it applies a new P1, P2, U or T
are computed with a mix of the old and new values, so ``PENALTY`` and
``PICK`` are written between frames. A new enable value acts at the pixel
port once the partition has applied it, as the specification's Pixel input
section states.

.. list-table::
   :header-rows: 1

   * - Index
     - Partition register
     - Bits
     - Reset
   * - 0
     - enable, one bit per pair (each partition takes bit ``pair_id``)
     - [3:0]
     - 0
   * - 1
     - P1
     - [5:0]
     - 4
   * - 2
     - P2
     - [5:0]
     - 24
   * - 3
     - uniqueness margin U
     - [6:0]
     - 4
   * - 4
     - stripe threshold T
     - [7:0]
     - 64

APB registers
-------------

Every register is 32 bits at a word address. Bits not listed read 0 and
ignore writes. An access to an unlisted address completes with ``pslverr``
and has no effect. A write to a RO register completes without ``pslverr``
and changes nothing. Every core register reads back what was written. All
registers live in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x53474D01
     - 
   * - 0x004
     - ``CTRL``
     - RW
     - [3:0] pair enable; [8] ``BIST_START``, writing 1 starts BIST, reads 0
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] engine idle; [1] range table loaded; [2] template loaded; [3] BIST
       busy; [4] BIST done; [5] BIST pass; [7:6] banks busy
     - 0x01
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - [19:0] fail per macro: 0 range table, 1 template, 2 bank 0, 3 bank 1,
       4 + 4p + m macro m of pair p (m: 0 line buffer, 1 to 3 T2B 0 to 2)
     - 0
   * - 0x010
     - ``SET_WINDOW``
     - RW
     - [16:0] join window W in cycles
     - 60000
   * - 0x014
     - ``MIN_POINTS``
     - RW
     - [8:0] least points of a valid fit
     - 8
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - [8p+7:8p] frames of pair p dropped for want of a bank, saturating
     - 0
   * - 0x01C
     - ``PROTO_COUNT``
     - RO
     - [8p+7:8p] protocol errors of pair p, summed from its end-of-profile
       words, saturating
     - 0
   * - 0x020
     - ``PENALTY``
     - RW
     - [5:0] P1; [13:8] P2
     - 0x1804
   * - 0x024
     - ``PICK``
     - RW
     - [6:0] U; [15:8] T
     - 0x4004
   * - 0x040 + 0x10p
     - ``CAL_A`` of pair p
     - RW
     - [6:0] RC; [31:16] LAT
     - 0
   * - 0x044 + 0x10p
     - ``CAL_B`` of pair p
     - RW
     - [15:0] COS; [31:16] SIN
     - 0x00004000
   * - 0x048 + 0x10p
     - ``CAL_C`` of pair p
     - RW
     - [15:0] TY; [31:16] TZ
     - 0
   * - 0x080 + 0x10k
     - ``RAIL_RS`` of rail k
     - RW
     - [15:0] RSMIN; [31:16] RSMAX
     - 0
   * - 0x084 + 0x10k
     - ``RAIL_GF`` of rail k
     - RW
     - [15:0] GFMIN; [31:16] GFMAX
     - 0
   * - 0x088 + 0x10k
     - ``RAIL_ORG`` of rail k
     - RW
     - [15:0] Y0; [31:16] Z0
     - 0
   * - 0x08C + 0x10k
     - ``RAIL_SHIFT`` of rail k
     - RW
     - [3:0] SHIFT
     - 0
   * - 0x100
     - ``TABLE_ADDR``
     - RW
     - [8:0] word address; [12] table (0 range, 1 template)
     - 0
   * - 0x104
     - ``TABLE_DATA``
     - RW
     - a write stores the word at ``TABLE_ADDR``, a read returns it; either
       then adds one to the address (9 bits, wrapping); the range table uses
       bits [15:0]
     -

Writes to ``PENALTY``, ``PICK`` and ``CTRL`` enable bits are also sent to
every partition as command words.

COS, SIN, TY, TZ, RSMIN, RSMAX, GFMIN, GFMAX, Y0 and Z0 are signed 16-bit
values. LAT is unsigned.

Access rules
------------

* ``CTRL`` pair enable bits can be set only while both tables are loaded.
  A write that would set one otherwise completes with ``pslverr`` and changes
  nothing. A ``CTRL`` write with ``BIST_START`` set starts BIST and sets no
  enable bit, and it is not refused for want of loaded tables.
* ``TABLE_DATA`` is accessed only while the engine is idle: every pair
  disabled for at least 1,024 cycles, counted from the core's update of
  ``CTRL`` that cleared the last enable bit, no result word pending in the
  top, no set open, both banks free, and BIST not running. Otherwise the access
  completes with ``pslverr`` and changes nothing.
* A table's loaded bit is set when its word 511 is written, and cleared by
  BIST and by a core reset.
* ``CAL_A`` to ``CAL_C``, ``RAIL_RS`` to ``RAIL_SHIFT`` and ``MIN_POINTS`` are
  written while the engine is idle. A set that fills or drains across such a
  write is computed partly with the old value and partly with the new.

Stream packet
-------------

One packet per closed set, ``m_axis_tlast`` on its last word.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: [31:24] 0xA5; [23:16] set number (from 0 after reset, wrapping);
       bit 12 + p pair p present; bit 8 rail 0 vertical fit valid, bit 9
       rail 0 lateral, bit 10 rail 1 vertical, bit 11 rail 1 lateral;
       [7:0] 0. The set number counts headers sent
   * - 1 + 2(128p + r)
     - point of pair p, row r: [31:16] z; [15:0] y; 0x80008000 when absent
   * - 2 + 2(128p + r)
     - deviation: [31:30] class (0 none or absent, 1 running surface, 2 gauge
       face); [29] fit invalid, only with class 1 or 2; [28:16] 0; [15:0] deviation, 0x8000 when class
       is 0 or the fit is invalid
   * - 1025 + 2k
     - rail k offsets: [31:16] DZ; [15:0] DY; each 0x8000 when its fit is
       invalid
   * - 1026 + 2k
     - rail k wear: [31:16] vertical; [15:0] lateral; each 0x8000 when its
       fit is invalid

A row is absent when its pair has no frame in the set, the row lies past the
frame's row count, or its point word has ``valid`` = 0.

A packet has begun once its header is offered. When BIST starts during a
packet, the next word sent is the abort word 0xDEAD0000 + the number of
words already sent in the packet (16 bits), with ``m_axis_tlast``, and the
rest of the packet is not sent. A word already offered on the stream is completed first and counted. When the packet's last
word is already offered, the packet completes and no abort word is sent.
``bist_done`` stays high until the next start.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - template macro
     - fit of the filling set and drain of a closed set, same cycle
     - the fit reads first, the drain waits one cycle
   * - range table, template
     - APB table access and the engine
     - APB is refused (``pslverr``) unless the engine is idle, so they never
       meet
   * - profile banks
     - filling and draining
     - a bank is either filling or draining; a frame that joins no filling
       set and finds no free bank is dropped and counted
   * - result chain
     - west word and own word, same cycle
     - the west word passes, the own word waits in the FIFO
   * - chain end
     - result words in a burst
     - a 16-word FIFO holds the largest burst (four pairs of four words after
       row 127), since point words come only at complete rows
   * - BIST and traffic
     - BIST start during frames, a drain or an APB access
     - pairs disabled, packet aborted, every set whose packet has not begun
       discarded, tables marked not loaded; APB register accesses are served
       throughout
   * - ``CTRL`` write and BIST start, same cycle
     - 
     - BIST wins; the enable bits stay 0
   * - reset of ``clk`` alone
     - 
     - every core register, table status, set and partition returns to
       reset, and the stream's ``m_axis_tvalid`` is 0. Counting ``pclk``
       rising edges after ``rst_n`` falls, an access that completes at edge
       1 or 2 completes as without the reset, one that completes at edge 3
       either so or with ``pslverr`` and ``prdata`` 0, and every access that
       completes from edge 4 until 8 ``pclk`` cycles after the core is out
       of reset completes with ``pslverr`` and ``prdata`` 0. An access in
       progress when ``rst_n`` falls therefore completes by edge 4. A write
       answered with ``pslverr`` may have taken effect before the reset,
       which then returns its register to the reset value
   * - reset of ``pclk`` alone
     - 
     - only the APB slave and its side of the handshake are cleared; an access
       in progress either takes full effect with its own address and data or
       none, and no other register changes
   * - pixel port during a partition's reset
     - 
     - nothing is accepted or counted
