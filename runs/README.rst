Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty; before the
clock tree it uses ideal clocks and placement parasitics, so it is an
estimate. Area is standard-cell area; the SRAM macros add 372,722 um2 per
partition and 284,470 um2 at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `pair-synth-d32 <pair-synth-d32.rst>`_
     - sgm_pair
     - 049d03e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 46,550
     - 651,000
   * - `pair-place-d24 <pair-place-d24.rst>`_
     - sgm_pair
     - 6f8db37
     - detailed placement
     - 0.00 (worst +0.82)
     - 0.00
     - -0.69 (no tree)
     - 0
     - 
     - 36,224
     - 563,429
   * - `top-place-1 <top-place.rst>`_
     - yerres_sgm
     - 6f8db37
     - detailed placement
     - -0.90 (flow SDC)
     - -10.29
     - -0.53 (no tree)
     - 23,680
     - 
     - 21,391
     - 374,915
   * - `top-place-2 <top-place.rst>`_
     - yerres_sgm
     - 6f8db37
     - detailed placement
     - 0.00 func, -1.23 flow SDC
     - -72.41 flow SDC
     - -0.52 (no tree)
     - 0
     - 
     - 21,137
     - 372,629
   * - `top-place-2, retimed <top-place.rst>`_
     - yerres_sgm
     - 46bd81c
     - detailed placement
     - 0.00
     - 0.00
     - -0.52 (no tree)
     - 0
     - 
     - 21,137
     - 372,629
   * - `pair-route <pair-route.rst>`_
     - sgm_pair
     - 69c2ee4
     - routed, GDS
     - -2.58 sign-off (-1.85 flow)
     - -13.13 sign-off
     - -0.140 slow, -0.089 fast
     - 0
     - 0 router
     - about 39,800
     - 1,032,961 with macros, 60%
   * - `pair-route-2 <pair-route-2.rst>`_
     - sgm_pair
     - 1ac3c7c
     - routed, GDS
     - -0.701 sign-off (+0.48 flow)
     - -4.66 sign-off
     - -0.115 slow, -0.101 fast
     - 0
     - 0 router
     - 36,689 synthesized
     - 60% final
   * - `top-route <top-route.rst>`_
     - yerres_sgm
     - 0e66bd6
     - routed, merged, filled GDS
     - -0.922 sign-off (-0.79 flow)
     - 
     - -0.219 slow sign-off; -1.01 flat
     - 0
     - 0 router
     - 17,541 synthesized
     - 56% final (top-logic region)
   * - `pair-route-3 <pair-route-2.rst>`_
     - sgm_pair
     - 459a43a
     - routed, ECO, GDS
     - -0.918 sign-off
     - -13.41 sign-off
     - -0.157 slow, -0.130 fast
     - 0
     - 0 router
     - 36,685 synthesized
     - 59.8% final
   * - `top-route-2 <top-route.rst>`_
     - yerres_sgm
     - 459a43a
     - routed, merged GDS
     - -0.651 sign-off (-0.604 flat)
     - 
     - -0.334 sign-off (-0.534 flat)
     - 0
     - 0 router
     - 17,541 synthesized
     - 
   * - `pair-route-4 <pair-route-4.rst>`_
     - sgm_pair
     - ff599c3
     - routed, ECO, GDS
     - -1.423 sign-off
     - -49.33 sign-off
     - +0.007
     - 0
     - 0 router; M2.j density 34.60% on the filled copy
     - 37,030 synthesized
     - 
   * - `pair-route-5 <pair-route-4.rst>`_
     - sgm_pair
     - 0e24d56
     - routed, ECO, GDS, sign-off OPEN
     - -0.200 sign-off
     - -0.88 sign-off
     - -0.025 fast
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 60.2% final
   * - `top-route-3 <top-route-3.rst>`_
     - yerres_sgm
     - 418dab7
     - routed, ECO, merged, filled GDS
     - -0.334 sign-off (+0.065 flat)
     - 
     - -0.013 sign-off (-1.155 flat)
     - 0
     - 0 router
     - 
     - 56.4% final (top-logic region)
   * - `pair-route-6 <pair-route-6.rst>`_
     - sgm_pair
     - d9445f6
     - routed, ECO, GDS, sign-off OPEN
     - -0.419 sign-off (+0.105 flow, unscaled)
     - 
     - -0.020 fast
     - 0
     - 0 router; sign-off drc not read
     - 37,030 synthesized
     - 
   * - `top-route-4 <top-route-4.rst>`_
     - yerres_sgm
     - db53845
     - routed, clock ECO; timing ECO stopped (DPL-0036)
     - -0.746 before repair (flow, scaled)
     - 
     - 
     - 0
     - 0 router
     - 
     - 
   * - `pair-route-7 <pair-route-7.rst>`_
     - sgm_pair
     - e181875
     - routed, ECO, GDS, sign-off OPEN
     - +0.158 sign-off
     - 0.00 sign-off
     - -0.049 slow, -0.003 fast (one endpoint)
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 54.2% placed, 60.5% final
   * - `top-route-5 <top-route-5.rst>`_
     - yerres_sgm
     - e181875
     - routed, clock ECO, ECO, merged, filled GDS
     - +0.408 sign-off (+0.058 flat)
     - 0.00 sign-off
     - +0.068 sign-off (-0.137 flat)
     - 0
     - 0 router
     - 17,505 synthesized
     - 51.3% placed, 56.2% final (top-logic region)
   * - `pair-route-8 <pair-route-8.rst>`_
     - sgm_pair
     - 328cc5b
     - routed, ECO, filled GDS, sign-off OPEN
     - +0.120 sign-off
     - 0.00 sign-off
     - +0.025 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 54.2% placed, 60.9% final
   * - `top-route-6 <top-route-6.rst>`_
     - yerres_sgm
     - 8ec3e41
     - routed, clock ECO, ECO, merged, filled GDS, sign-off OPEN (levels)
     - +0.335 sign-off (+0.170 flat)
     - 0.00 sign-off
     - +0.074 sign-off (+0.025 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.2% placed, 56.0% final (top-logic region)
   * - `pair-route-9 <pair-route-9.rst>`_
     - sgm_pair
     - c3e51c9
     - routed, ECO, filled GDS, sign-off stopped in mutants
     - +0.169 sign-off
     - 0.00 sign-off
     - +0.080 sign-off
     - 0
     - 0 (slew open on 3 pins)
     - 37,030 synthesized
     - 61.5% final
   * - `pair-route-10 <pair-route-10.rst>`_
     - sgm_pair
     - 67c67a9
     - ECO again, filled GDS, sign-off PASS, release run PASS
     - +0.169 sign-off
     - 0.00 sign-off
     - +0.080 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 61.5% final
   * - `top-route-7 <top-route-7.rst>`_
     - yerres_sgm
     - 666854b
     - routed, clock ECO, ECO, merged, filled GDS, sign-off FAIL (parasitics)
     - +0.220 sign-off (+0.172 flat)
     - 0.00 sign-off
     - +0.087 sign-off (+0.087 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.3% placed, 56.2% final (top-logic region)
   * - `pair-route-11 <release-1.0.rst>`_
     - sgm_pair
     - bbde4a9
     - release 1.0: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS
     - +0.169 sign-off
     - 0.00 sign-off
     - +0.080 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 54.2% placed, 61.0% final
   * - `top-route-8 <release-1.0.rst>`_
     - yerres_sgm
     - bbde4a9
     - release 1.0: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS
     - +0.220 sign-off (+0.172 flat)
     - 0.00 sign-off
     - +0.087 sign-off (+0.087 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.3% placed, 56.2% final (top-logic region)
   * - `top-route-9 <top-route-9.rst>`_
     - yerres_sgm
     - bfbdfbc
     - spare groups on a hexagonal lattice with a top-up, 4 threads, partition held; sign-off passes all but record
     - +0.378 sign-off (+0.210 flat)
     - 0.00 sign-off
     - +0.100 sign-off (+0.096 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.3% placed, 56.2% final (top-logic region)
   * - `top-route-10 <top-route-10.rst>`_
     - yerres_sgm
     - bfbdfbc
     - spare lattice by ``make`` at the pinned threads on the release build, partition held; sign-off PASS
     - +0.378 sign-off (+0.210 flat)
     - 0.00 sign-off
     - +0.100 sign-off (+0.096 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.3% placed, 56.2% final (top-logic region)
   * - `top-route-11 <top-route-11.rst>`_
     - yerres_sgm
     - e336130
     - Metal5 straps in the channels, TopMetal1 kept off the partitions by their abstract; ECO again after a spare top-up fix, partition held; sign-off PASS
     - +0.417 sign-off (+0.210 flat)
     - 0.00 sign-off
     - +0.101 sign-off (+0.096 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.2% placed, 56.2% final (top-logic region)
   * - `release-1.1 <release-1.1.rst>`_
     - sgm_pair
     - 8334e50
     - release 1.1: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS
     - +0.169 sign-off
     - 0.00 sign-off
     - +0.080 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 54.2% placed, 61.0% final
   * - `release-1.1 <release-1.1.rst>`_
     - yerres_sgm
     - 8334e50
     - release 1.1: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS
     - +0.417 sign-off (+0.210 flat)
     - 0.00 sign-off
     - +0.101 sign-off (+0.096 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.2% placed, 56.2% final (top-logic region)
   * - `pair-route-12 <top-route-12.rst>`_
     - sgm_pair
     - 59a69ec
     - pin ECO with diodes beside gates within 10% of a cumulative antenna limit (19); strict antenna deck passes on its GDS; sign-off FAIL on one output at 300.96 fF against 300
     - +0.077 sign-off
     - 0.00 sign-off
     - +0.080 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 
   * - `top-route-12 <top-route-12.rst>`_
     - yerres_sgm
     - 59a69ec
     - 263 edge diodes after global placement and 88 from the pin ECO; every sign-off group of its own passes (levels fails with the partition); strict antenna deck: one partition gate at 207, from 19 gates up to 2,151
     - +0.380 sign-off (+0.118 flat)
     - 0.00 sign-off
     - +0.069 sign-off (+0.069 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 
   * - `release-1.2 <release-1.2.rst>`_
     - sgm_pair
     - a9f7fc1
     - release 1.2: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS; 28 antenna diodes from the pin ECO, two pin ECO passes
     - +0.083 sign-off
     - 0.00 sign-off
     - +0.079 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 37,030 synthesized
     - 54.2% placed, 61.0% final
   * - `release-1.2 <release-1.2.rst>`_
     - yerres_sgm
     - a9f7fc1
     - release 1.2: ``make signoff`` from a clean checkout, sign-off PASS, release run PASS; 266 edge diodes and 105 from the pin ECO; strict antenna deck passes on the merged GDS
     - +0.505 sign-off (+0.125 flat)
     - 0.00 sign-off
     - +0.096 sign-off (+0.095 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,505 synthesized
     - 51.3% placed, 56.1% final (top-logic region)
   * - `release-1.3 <release-1.3.rst>`_
     - sgm_pair
     - 33aa7c0
     - release 1.3: both levels from their sources with an empty build folder, sign-off PASS, release run PASS; 25 antenna diodes from the pin ECO, two pin ECO passes
     - +0.200 sign-off
     - 0.00 sign-off
     - +0.021 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 36,947 synthesized
     - 54.1% placed, 60.5% final
   * - `release-1.3 <release-1.3.rst>`_
     - yerres_sgm
     - 33ceb8d
     - release 1.3, first top build: from its sources beside the partition; pixel nets held until the timing ECO, whose 16 pixel input buffers became delay cells; sign-off OPEN on crossings (scan chain 7 ends on stage 2 of the core reset's chain to pclk); strict antenna deck: 2 gates at 227 and 240
     - +0.329 sign-off (+0.099 flat)
     - 0.00 sign-off
     - +0.079 sign-off (+0.021 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,467 synthesized
     - 51.2% placed, 55.8% final (top-logic region)
   * - `release-1.3 <release-1.3.rst>`_
     - yerres_sgm
     - 49cad74
     - release 1.3, second top build: from placement by make, no chain ending inside a crossing and edge diodes on partition-driven nets however short; sign-off PASS, release run PASS; strict antenna deck: 2 gates behind SRAM inputs at 227 (partition) and 239
     - +0.346 sign-off (+0.200 flat)
     - 0.00 sign-off
     - +0.046 sign-off (+0.021 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,467 synthesized
     - 51.2% placed, 55.9% final (top-logic region)
   * - `release-1.4-build-1 <release-1.4-build-1.rst>`_
     - sgm_pair
     - fefed23
     - release 1.4, first build: ``make signoff`` from a clean checkout, SRAM LEFs with scaled gate areas in the flow; sign-off PASS; strict antenna deck passes on its GDS; 162 antenna diodes at global route, 25 from the pin ECO
     - +0.141 sign-off
     - 0.00 sign-off
     - +0.023 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 36,947 synthesized
     - 54.1% placed, 60.5% final
   * - `release-1.4-build-1 <release-1.4-build-1.rst>`_
     - yerres_sgm
     - fefed23
     - release 1.4, first build: ``make signoff`` from a clean checkout; sign-off PASS; strict antenna deck: 1 gate at 1,153 behind ``scan_in[2]`` of ``u_pair3`` (SRAM inputs pass); flat setup -0.010 ns and clock arrival -0.216 ns at fast; not released
     - +0.310 sign-off (-0.010 flat)
     - 0.00 sign-off
     - +0.061 sign-off (+0.061 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,467 synthesized
     - 51.3% placed, 56.1% final (top-logic region)
   * - `top-spine-trial <release-1.4.rst>`_
     - yerres_sgm
     - c07f21c (``pre_cts.tcl`` with return hops for ``u_pair2`` and ``u_pair3``, uncommitted)
     - detailed route and the clock ECO's count, then stopped: return hops for both near partitions put ``u_pair2`` furthest from the top (invariant -0.635 ns), expected worst clock error 0.204 ns; only ``u_pair3`` keeps its return hop
     - 
     - 
     - 
     - 0
     - 0 router violations
     - 
     - 
   * - `release-1.4 <release-1.4.rst>`_
     - sgm_pair
     - 86944a7
     - release 1.4: ``make signoff``, the partition's layout that of the first build (its inputs unchanged), views with each pin's antenna figures; sign-off PASS
     - +0.141 sign-off
     - 0.00 sign-off
     - +0.023 sign-off
     - 0
     - 0 (sign-off drc passes)
     - 36,947 synthesized
     - 54.1% placed, 60.5% final
   * - `release-1.4 <release-1.4.rst>`_
     - yerres_sgm
     - 86944a7
     - release 1.4: ``make signoff``, the top from synthesis on the partition's abstract with antenna figures and with a return hop for the clock of ``u_pair3``; sign-off PASS; strict antenna deck passes on the merged GDS; flat timing passes, clock arrival -0.129 to +0.018 ns at slow and -0.119 to -0.002 ns at fast
     - +0.351 sign-off (+0.141 flat)
     - 0.00 sign-off
     - +0.077 sign-off (+0.066 flat)
     - 0
     - 0 (sign-off drc passes)
     - 17,467 synthesized
     - 51.3% placed, 56.0% final (top-logic region)
