pair-route-12 and top-route-12: antenna diodes at the partitions' edges
=======================================================================

The kit's antenna deck, run on release 1.1's merged GDS with a diode or
driver counted only where it is joined at or below the layer judged
(``scripts/antenna_strict.sh``), found 19 gates over the ratio of 200: top
delay cells fed from ``u_pair3``'s command outputs (up to 2,151), the
partitions' chain inputs (200 to 244) and one gate inside the partition
(201). The partition's abstract states no gate or diffusion area, so the
flow's antenna repair and sign-off's antenna check see only the top's part
of a net that crosses an edge. These runs build the fix into the flow.

Both levels were built with ``make`` in a fresh clone whose ``build``
folder held release 1.1's stages. The stages whose inputs changed ran
again: the partition from its ECO on, the top from its floorplan on (its
floorplan reads the routed partition's views). This is not a build from a
clean checkout.

Partition (pair-route-12)
-------------------------

The partition's own gate at 201 read 197.15 by the router's check
(cumulative area on Metal3, ``hold16917/A``), so the router took it as
safe. ``repair_antennas -ratio_margin`` narrows only the partial ratios, not
the cumulative one, and changed nothing on that net. The pin ECO now reads
the cumulative ratios of every net whose pins span 100 um or more (4,520
nets) and puts a diode beside each gate within 10% of a limit:

.. code-block:: text

   eco_pins: hold16917/A within 10% of a cumulative antenna limit: eco_antenna_diode_15 beside it
   eco_pins: 4520 nets of 100 um or more read for cumulative antenna ratios, 19 diodes added

The strict deck on the partition's filled GDS (633 s) then passed:

.. code-block:: text

   antenna_strict: PASS, no gate over the kit's ratios

``signoff run signoff/sgm_pair.toml --record`` (``-j 6``, 2,141 s) failed
on one net:

.. code-block:: text

   SIGNOFF FAIL sgm_pair (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   place13408/X                          300.000000  300.963898   -0.963883 (VIOLATED)

The buffer drives 380 um of wire to ``u_t2b.cost[7]`` round the macro
stack. The ECO's own extractions read it at 261 fF before the pin ECO and
at 301 fF after it (capacitance at the slow corner, scaled by 1.12 as
sign-off scales it), so the pin ECO's reroute grew it. A trial of the pin
ECO on the final database did not name it either:
``report_check_types -max_capacitance -violators`` leaves out a miss of
under 1 fF, while the full report lists it. The fix, in commit 15efb2f and not yet built: the pin ECO takes every
output within 5% of its capacitance limit or over it as a miss, read from
the full report, and runs twice at both levels. A trial of that pin ECO on
this run's final database upsized ``place13408`` and three other buffers
near 300 fF (``output4647``, ``place12474``, ``place13406``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.1
     - pair-route-12
   * - setup, worst at slow (ns)
     - +0.169
     - +0.077
   * - hold, worst (ns)
     - +0.080
     - +0.080
   * - capacitance
     - pass
     - ``place13408/X`` 300.96 fF against 300
   * - antenna, strict deck on the partition's GDS
     - one gate at 201
     - pass
   * - power at peak
     - 78.14 mW
     - 78.14 mW
   * - wire length
     - 2,327 mm
     - 2,328 mm

Top (top-route-12)
------------------

Each signal net across a partition's edge gets an ``sg13g2_antennanp``
beside every partition input on it and, where a partition drives it,
beside every top gate it feeds (``flow/yerres_sgm/edge_diodes.tcl``). Clock
nets are left out. The pin ECO adds any that cells placed later need. The
step took four tries to find its stage:

.. list-table::
   :header-rows: 1

   * - Where the diodes went in
     - Result
   * - global routing's hook, every other cell held
     - the clock stage's trial route sources the same hook for its layer
       settings, so the step ran there too, and the clock stage's
       placement check failed (DPL-0033, 46 overlaps)
   * - global routing's hook alone, every other cell held
     - 422 diodes, a quarter of them 20 to 126 um from their pins. The
       timing ECO began at -0.936 ns of setup (release 1.1: +0.146) and
       stopped in ``repair_timing`` when a buffer removal joined two global
       routes (GRT-0703)
   * - after global placement, every partition input
     - 418 diodes; global routing ended with 10 overflows in the north
       strip above ``u_pair1``, where the pixel inputs' diodes crowded the
       port buffers and the clock trunk (GRT-0116)
   * - after global placement, nets whose pins span 40 um or more
     - 263 diodes; no overflow (this run)

The paths of the second try were read afterwards. Its worst setup path ran
from ``m_axis_tready`` through a 1.0 ns hold delay cell to the clock gate
``_27730_``, and no diode stood on it. The diodes stood on the chain paths
from ``u_pair3`` into ``u_chain_end`` (-0.552 to -0.031 ns). So the diodes'
wire was not the whole cause, as the message of commit 470b8c1 says; the
partition's new views had also changed the top's clock trims and hold
padding. Buffer removal is now left out of ``repair_timing`` in the top's
routed ECOs (``flow/yerres_sgm/legalize.tcl``), since the routes stored
before the clock ECO need not reach a removed buffer's pins.

.. code-block:: text

   edge_diodes: 263 diodes added beside partition pins and the top gates they drive
   clock_eco: chain +0, trims 29 6 -4 -7, expected worst error 0.204 ns
   eco: before setup -0.233 ns, hold -0.146 ns, slew 2, capacitance 1
   eco: after setup 0.364 ns, hold 0.101 ns, slew 0, capacitance 1

The pin ECO's top-up added 88 diodes for cells placed after global
placement (hold padding among them). It moved 32 cells in all, diodes,
spare gates and tie cells, and no clock buffer or register.

``signoff run signoff/yerres_sgm.toml --record`` (``-j 8``, 1,829 s) passed
every group of the top's own and failed the levels check only, since the
partition's run had failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sgm_pair: build/signoff/sgm_pair/report.json says FAIL
   SIGNOFF FAIL yerres_sgm (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The strict antenna deck on the merged GDS (``6_final.gds``, 1,295 s) found
one gate of the 19:

.. code-block:: text

   antenna_strict: FAIL, 10 items on 2 gate shapes; worst Ant.b_Metal3 at (6628.05, 169.08), ratio 207

It is ``hold17278`` inside ``u_pair3``, 84 um in from the east edge on the
partition's input ``cmd_in_data[8]``. The partition's check puts it at 166
on Metal3. The top's chain register drives that input over 35 um, a net
too short for an edge diode, and its wire took the gate to 207. The pin
ECO now gives every gate on an input port's net a diode once it is over
half of a cumulative limit, at both levels (commit e3b8687, not yet built).
A trial on this run's final partition database put diodes beside
``hold17278`` and four other port gates.

The first run of the antenna step by ``scripts/signoff_all.sh`` wrote no
report, since the kit's deck saves it relative to the GDS's folder and the
step passes a relative one. The script failed as it should (``no report
written``) and now hands the deck absolute paths (commit f33fb68).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - top-route-12
   * - setup, worst at slow (sign-off, partitions by their views)
     - +0.417 ns
     - +0.380 ns
   * - hold, worst (sign-off)
     - +0.101 ns
     - +0.069 ns
   * - strict antenna deck, merged GDS
     - 19 gates over 200, worst 2,151
     - one gate, 207
   * - flat timing, setup at slow and hold at fast
     - +0.210 and +0.096 ns
     - +0.118 and +0.069 ns
   * - partitions' clock arrival at fast, worst
     - ``u_pair3`` -0.196 ns
     - ``u_pair3`` -0.157 ns
   * - power at peak
     - 332.5 mW
     - 333.2 mW
   * - static IR drop, worst rail
     - 0.47%
     - 0.47%
   * - wire length
     - 1,317 mm
     - 1,325 mm

The project's other checks ran on this build with
``scripts/signoff_all.sh`` and passed: scan shift at both levels, the
four-state reset, BIST fault injection (21 cases), the layout targets and
the spare and fill checks of both levels. Flat timing failed on clock
arrival alone, as at release 1.1.

Not done on this build: the ``--release`` runs, ``make views``, and the
layout pictures. It is not a release, and ``runs/signoff.csv`` keeps
release 1.1's figures.

Trials of the later pin ECO
---------------------------

The pin ECO of the current flow ran as a trial on this build's final
databases, whose results were not kept:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - partition, ``5_route``
     - ``place13408`` (301.0 fF), ``output4647``, ``place12474`` and
       ``place13406`` upsized to ``sg13g2_buf_2``; diodes beside five
       gates on input ports' nets (``hold17278`` among them) and five near
       a limit elsewhere
   * - top, ``5_route``
     - no pin near its slew or capacitance limit; 17 diodes near
       cumulative limits and 57 edge diodes for sites whose diode the
       legalizer had put over 20 um away (the pixel inputs, whose nets
       span over 40 um once routed); no router violation. The legalizer
       moved 17 existing cells, the clock load ``clkload237`` among them

Since then the ECOs hold the clock tree's cells and the registers in
place while they legalize (``flow/eco_route.tcl``). The same trial on the
top then moved 16 existing cells, spare gates, logic inverters and two
diodes, none on a clock net, and routed with no violation.

Next
----

One ``make signoff`` from a clean checkout of the current flow, which adds
to this build the pin ECO's second pass, its capacitance margin, its
diodes on input ports' nets and the held clock cells.
