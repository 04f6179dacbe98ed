Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each fault below was shown by a failing case. A second round of cases, found
by reading the plan and requirements, follows as R12 to R15, and R16, found
after layout by working short rows through the chain, changed the
specification of the pixel input. The column "Test
or run" names the bench run (``+test=NAME``) or flow run that covers the
finding; its current state is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Sets that wait for all four pairs drop every second set when one pair
       skews by 1,000 cycles and misses one start of frame, and a stopped pair
       stops all output.
     - critical
     - Frames join a set within a join window W and close without pairs that
       did not join (specification, "Frame sets and profile banks"); drops
       are counted per pair.
     - ``skew``, ``late``, ``missing``, ``workload``
   * - R2
     - Rows without a point left stale bank words, so old points were streamed
       and fitted.
     - major
     - The picker sends one word per row; the top writes absent rows, and the
       drain sends every row past a frame's row count as absent.
     - ``gap`` (10-row gap, sets 0 and 2 in one bank), ``bist`` (set after
       BIST)
   * - R3
     - A reset of one domain alone split the configuration or executed a
       request with cleared data.
     - critical
     - Configuration exists once on ``clk``; APB accesses get ``pslverr``
       while the core is in reset; a ``pclk`` reset clears only the slave and
       the handshake; hold registers have no reset; no command before the
       partitions leave reset.
     - ``resets``, ``restart`` (core reset with every pair enabled and the
       penalties changed)
   * - R4
     - BIST during frames broke the macro rule around ``A_BIST_EN`` and then
       streamed profiles from zeroed tables.
     - major
     - BIST disables every pair, aborts the packet, keeps the macros quiet
       around ``A_BIST_EN`` changes and clears the table-loaded status; pairs
       can be enabled only after both tables are rewritten.
     - ``bist``; March C- unit bench
   * - R5
     - Pixel phase and oversize lines put a read on a write in flight, or
       overwrote column 0 and row 0.
     - major
     - ``pair_input`` aligns pairs to a two-cycle slot and drops and counts
       violations; an RTL assertion shows that a read and a write never meet.
     - ``protocol``; assertion in every run
   * - R6
     - Band 1 could not be routed: 491 wires through a 452-track mouth.
     - critical
     - T2B lanes are computed beside their macro; band heights follow the
       wires that enter; chain ports at band 2's height.
     - global route of ``sgm_pair``, Metal3 use at each band mouth
   * - R7
     - Aligned pairs deliver result words in bursts with nowhere to wait.
     - minor
     - An 8-word FIFO per partition and a 16-word FIFO at the chain end, with
       overflow assertions.
     - ``workload`` (stripe on every row, aligned pairs)
   * - R8
     - A template write could meet a deviation read or change the template
       halfway through a fitted set.
     - minor
     - Table accesses are accepted only while the engine is idle.
     - ``busy``
   * - R9
     - The plan's utilization left out the clock tree, repair, hold cells and
       spares, which add 7 to 10 points.
     - major
     - The 54% and 52% targets bind the placed design with scan; the final
       figure is reported beside it.
     - the project's utilization script on the placed and final database
   * - R10
     - The clock trunk from the east edge puts ``u_pair0``'s registers about
       1.2 ns late, so its pixel inputs miss hold.
     - major
     - The top's tree is balanced to the partitions' registers within
       0.15 ns at every corner.
     - flat timing across the hierarchy, ``func`` and ``shift``, slow and
       fast
   * - R11
     - SRAM input hold (up to 1.05 ns) was unplanned for 136 driven pins per
       macro.
     - minor
     - Masks tied high and BIST data from one bit, about 72 driven inputs per
       macro; hold padding budgeted in the band area.
     - hold at slow and fast, ``func`` and ``bist``, on the routed partition
   * - R12
     - With the pairs disabled, a set that waits for a frame that will never
       come holds its bank forever, so the tables stay locked.
     - major
     - A set closes once its join window has expired and every frame that
       joined has ended; disabling a pair cuts its frame and sends its
       end-of-profile word once the pipeline is empty.
     - ``busy`` (disable in mid-set, engine becomes idle), ``restart``
       (frame cut by a disable)
   * - R13
     - A frame cut short left old points in the bank beyond the cut, streamed
       as current.
     - major
     - The end-of-profile word carries the row count; the drain sends rows
       past it as absent.
     - ``busy`` (short frame after a full one in the same bank),
       ``protocol``, ``restart`` (frames cut between rows)
   * - R14
     - Partition fill on TopMetal2 and in the Metal5 corridor collides with
       the top's straps and clock wires in the merged layout.
     - major
     - The partition is filled in its own run with keep-out bands where the
       top draws over it: the Metal5 corridor, and the top's TopMetal2 straps
       with the fill's spacing (``flow/sgm_pair/keep_out.mk``). Its abstract
       opens Metal5 to the top only in the corridor, so no other top wire
       lands on its fill. The top merges that very GDS, which the
       partition's sign-off judged, and fills only outside the partitions.
       (At first the unfilled partition was merged and the die filled once;
       the sign-off's check of levels takes a partition as verified only if
       its own run judged the GDS that the top merges.)
     - partition drc (density on the banded fill), top drc and lvs, levels
   * - R15
     - With the gauge-side frame missing, the lateral fit has no points, so
       the other pair's deviations and the wear figures are undefined.
     - major
     - A fit needs ``MIN_POINTS`` points; below that the rail's fit is
       flagged invalid and the dependent deviations and wear figures carry
       the reserved code 0x8000.
     - ``missing``
   * - R16
     - Short rows overflowed the result FIFOs. With row 127 one pair long and
       ended 8 cycles after row 126, each partition sent four words while
       the top still worked on row 124's words, so 20 words met the chain
       end's 16 places and rows came out as the bank's earlier content. Rows
       of one pair at every other cycle overflowed the partitions' FIFOs as
       well. The burst sizes held only after complete rows.
     - major
     - A short row cuts the frame, and the pairs after its ``pix_sol`` are
       ignored up to the next ``pix_sof``, so point words come only at
       complete rows, at least 512 cycles apart. A frame cut in row 0 sends
       no word, and its errors count towards the next frame.
     - ``regs`` (short row 127 on every pair, one-pair rows from rows 10
       and 1, frames cut in quick succession)
