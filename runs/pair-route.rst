sgm_pair, first routed layout
=============================

The partition went through scan stitching, clock tree, global and detailed
routing, fill cells, GDS and its timing views (commit 69c2ee4), and the
whole sign-off run was started on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold (ns)
     - Overflow
     - Area (um2), utilization
   * - placed
     - +0.31
     -
     -
     - 938,104, 54%
   * - clock tree, repaired
     - +0.003
     - +0.050
     -
     -
   * - global route, after antenna repair
     - -1.62
     - +0.050
     - 0 (Metal2 59.9%, Metal3 49.1%, Metal4 16.9%)
     - 1,032,694, 60%
   * - final, flow parasitics
     - -1.85 (TNS -4.55)
     - slow -0.17, fast -0.064
     -
     - 1,032,961, 60%
   * - sign-off extraction
     - -2.58 (20 endpoints, TNS -13.13)
     - slow -0.140, typical -0.079, fast -0.089
     -
     -

Detailed routing ended with 0 violations and 0 antenna violations, with 196
antenna diodes. The final design has about 39,800 cells without fill, 4,420
of them scan flops in eight chains of 552 or 553 flops. The scan shift
simulation (``make pair-scan``) passes on the final netlist: 0 errors in
2,060 bits.

.. code-block:: text

   Startpoint: _65519_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: _66902_ (rising edge-triggered flip-flop clocked by clk)
      2.35   12.14 ^ _43828_/Y (sg13g2_o21ai_1)
      0.90   13.05 ^ place11944/X (sg13g2_buf_4)
             13.05   data arrival time
             11.19   data required time
             -1.85   slack (VIOLATED)

Diagnosis. T2B macros 1 and 2 sit back to back in the west column, so every
wire between band 1 and band 2 goes round them through the east opening on
Metal3. The placer and the clock-tree builder assume straight wires. The
worst paths start at BIST read data of T2B macro 2 driven in band 1 at
(729, 695) with loads in band 2 near (460, 390); the three T2B macros also
share address and control nets across the stack, and six clock branches
cross it, which gave clock-pin slews up to 956 ps at the typical corner.

Other misses reported by the sign-off run: slew on 13 pins and capacitance
on 12 pins at the slow corner, the line-buffer macro's ``A_DOUT[56]`` load,
port skew of 0.69 ns on one register, gate simulation (an assertion of the
top's RTL fired before reset in every random start), the RTL comparison
(registers merged across the four identical BIST engines by synthesis), and
density: the partition's GDS has no metal or Activ fill yet.

Fixes for the next run: registered T2B read requests beside the macros
(in the RTL since), a fence for each band's logic, a clock branch per band,
hold repair after routing, and a filled copy of the GDS for the partition's
own density check, while the top keeps the fill of the merged die.

Sign-off run
------------

``signoff run signoff/sgm_pair.toml`` on the layout of commit 69c2ee4, every
group, about 40 minutes (DRC 39 of them):

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
   FAIL  slack        49 of 60 items passed
   FAIL  clocks       6 of 15 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  gatesim      0 of 22 items passed
   FAIL  drc          3 of 16 items passed
   ERROR record       runs/signoff.csv has no row for sgm_pair
   figures: synth_cells=36337 die_area_um2=1.7575e+06 core_area_um2=1.7349e+06
            cell_area_um2=6.6024e+05 power_mw=62.958 setup_slack_ns=-2.58
            hold_slack_ns=-0.13972
   SIGNOFF FAIL sgm_pair (not signed off): 22 passed; failed: gatesim, rtl,
            drc, slack, clocks, electrical, record

Passed: lock, design, size, structure, equiv, crossings, placement, antenna,
bench, grid, coverage, parasitics, corners, lvs, routing, macros,
exceptions, constrained, sdc, power (63.0 mW), ir and mutants. DRC fails
only on density rules. Each failing check stands in ``signoff/pending``.
