yerres_sgm, seventh routed layout
=================================

top-route-7 (flow of commit 666854b, on pair-route-10)
------------------------------------------------------

Built by ``make`` on the views of pair-route-10, which carry the derated
margins, scaled wires and input edges of ``flow/abstract.tcl`` (commit
c3e51c9). The ECO stage stopped twice in the pin ECO, once on an SRAM output
on no net and once when the output margin met the partitions' outputs.
After each fix (commits 5fc0f75, e7cbdbb) the pin ECO step, ``do-finish``,
``do-gds`` and the fill were run by hand with the Makefile's own command
lines. The timing and clock ECOs before them are ``make``'s. A third pass
(commit 666854b) routed ``net8854`` again, below.

Placement and tree
~~~~~~~~~~~~~~~~~~

The spare groups now also reach the clock spine's places in the channels
(``flow/yerres_sgm/pre_resize.tcl``): 45 groups, 1.73% of the cell area at
placement, the farthest cell 134.9 um from a group before legalization. The
balance on the new views put 42 delay buffers ahead of the top's tree and
expected the partitions 0.110 ns after the top's registers at slow and
0.088 ns before them at fast. The clock ECO on the routed database set the
trims to 17, 23, 29 and 37 (expected worst error 0.244 ns).

.. code-block:: text

   balance: 42 delay buffers ahead of the top's tree, partitions less top slow 0.110 fast -0.088 ns
   clock_eco: trims 17 23 29 37, chain 42
   eco: before setup -0.010 ns, hold 0.042 ns, slew 0, capacitance 1
   eco: after setup 0.317 ns, hold 0.100 ns, slew 0, capacitance 1
   eco_pins: place9639/X (capacitance): sg13g2_buf_4 becomes sg13g2_buf_8

Global route had no overflow (setup -1.61 ns on the flow's estimate before
the tree's ECOs) and detailed routing ended with 0 violations.

A net read in parts
~~~~~~~~~~~~~~~~~~~

Sign-off's parasitics check and flat timing both read ``net8854``
(``place8855/X`` to eight loads in the top-logic region) with three loads
(``_25945_/A``, ``_25955_/B``, ``_25979_/A``) cut off from the driver. The
flow's own extraction of every routed database from ``5_route_base`` on
shows the same split, and the router reported no violation. The pin ECO now
destroys such a net's wires and routes it again (commit 666854b). The new
route differs, but it again meets the driver's part at the Metal2 junction
(7062.72, 485.94) um, and the extraction again reads it in two parts.

Sign-off
~~~~~~~~

Whole run (``signoff run signoff/yerres_sgm.toml --record -j 8``) on the
layout of the third pass: **SIGNOFF FAIL**, 28 groups pass, levels among
them (pair-route-10 reads PASS). Only parasitics fails, on ``net8854``. LVS
and the router's check (routing) pass on the same GDS, so the layout joins
the net and the extraction misreads it. The pending row
``yerres_sgm:parasitics`` (reason starting with ``tool:``) was written after
this run had started, so the run reads FAIL and not OPEN.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 23886 loaded nets have no or partial parasitics (unrouted or open?): net8854
   PASS  lvs          12 of 12 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL yerres_sgm (not signed off): 28 passed; failed: parasitics

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - top-route-7
   * - setup, worst at slow, partitions by their views (ns)
     - +0.335
     - +0.220
   * - hold, worst (ns)
     - +0.074
     - +0.087
   * - flat setup at slow and hold at fast (ns)
     - +0.170, +0.025
     - +0.172, +0.087
   * - partition clock arrival against the top, flat (ns)
     - -0.027 to +0.178 slow, -0.183 to -0.005 fast
     - -0.173 to +0.101 slow, -0.186 to -0.054 fast
   * - power at peak
     - 331.4 mW
     - 331.9 mW
   * - static IR drop, VDD and VSS (1.0% allowed)
     - 0.42%, 0.45%
     - 0.44%, 0.50%
   * - spares, farthest cell (150 um allowed)
     - 158.2 um (``clk_top_return``)
     - 702.7 um (``wire10258``, a repair buffer in a channel)
   * - parasitics
     - passes
     - ``net8854`` read in two parts

Own checks (``scripts/signoff_all.sh`` steps, run beside the sign-off): scan
shift of both levels, four-state reset, BIST fault injection and the layout
targets (54.2% and 51.3% placed, 61.0% and 56.2% final) pass; flat timing
fails on clock arrival and on the partly annotated ``net8854``; the top's
spare check fails on ``wire10258``. ``make views`` and ``make bist-netlist``
were run with ``make -o`` on the stage stamps, which the by-hand steps left
older than their hashes.
