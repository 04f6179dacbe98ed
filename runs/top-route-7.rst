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
