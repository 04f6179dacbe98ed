sgm_pair, ninth routed layout
=============================

pair-route-9 (commit c3e51c9)
-----------------------------

Built by ``make signoff`` in a fresh clone with an empty build folder. It is
the third attempt on the SRAM output that pair-route-8 left at 64.5 fF, and
the first build with the corrected partition views (below). The top built
on it was stopped in its clock ECO once this run's sign-off had shown the
partition's new misses, and the partition went on to pair-route-10.

Cause
~~~~~

Every SRAM output feeds one register alone (the read word of the BIST
engine, which the read path shares). Global placement left some of these
registers up to 275 um from their pins, and the routed wire then loaded
``g_t2b_memory[0].u_memory.u_macro/A_DOUT[62]`` with 57.9 fF before the
slow corner's 1.12 scale, 64.8 fF after it.

Fix
~~~

* Placement (``flow/sgm_pair/post_global_place.tcl``): each register fed by
  an SRAM output alone moves beside its pin, ahead of the clock gates, which
  then move to their registers' centroid. Legalized on the same database,
  the farthest such register stood 19.2 um from its pin.
* Pin ECO (``flow/eco_pins.tcl``): a macro output over 60 fF at any corner,
  read from its net's parasitics, counts as a capacitance miss, in place of
  the pin limit that the timer ignored.
* Partition views (``flow/abstract.tcl``): each input's setup and hold
  margins are measured again with the derates from a virtual clock at the
  port, the routed view's wires are scaled by 1.12 and 0.88 as sign-off
  scales them, and every input sees a 0.10, 0.08 or 0.06 ns edge at slow,
  typical and fast. The routed views' mean register arrival is 3.081,
  1.989 and 1.377 ns (pair-route-8's views: 3.000, 1.405 at slow and fast).

.. code-block:: text

   macro outputs: 256 registers moved beside their pins
   macro inputs: 56 registers moved beside their pins
   derated checks: 388 of the view's margins raised, by up to 0.381 ns

Results
~~~~~~~

Global routing had no overflow without ``-allow_congestion``, and detailed
routing ended with 0 violations. The timing ECO started from -1.394 ns
(pair-route-8: -0.782) and left +0.286 ns on its estimate. The worst SRAM
output now drives 13.7 fF at slow (``g_t2b_memory[2].u_memory.u_macro/A_DOUT[63]``).

Whole sign-off of this layout (``signoff run signoff/sgm_pair.toml``, -j 5),
stopped during mutants: every group that finished passed, capacitance
among them, except six slew items:

.. code-block:: text

   OPEN  electrical   22 of 28 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst eco_pin_buffer_0/A 2.616 ns
              (at most 2.507), _58893_/Y 2.615 ns (at most 2.507)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst
              g_t2b_memory[0].u_memory.u_macro/A_ADDR[5] 0.3847 ns (at most 0.38)
         (the same in bist and shift)

The pin ECO had named ``_58894_/D`` over its slew limit and put a buffer
beside it, but left its driver ``_58893_`` (a NAND4 330 um away) on the long
wire, over its own limit. The SRAM address stood under its 0.38 ns at the
ECO's check and 4.7 ps over once the ECO's reroute had moved its
neighbours. pair-route-10 takes both into the pin ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - pair-route-8
     - pair-route-9
   * - worst SRAM output load at slow
     - 64.5 fF (64 allowed)
     - 13.7 fF
   * - timing ECO, setup before
     - -0.782 ns
     - -1.394 ns
   * - slew misses at sign-off
     - none
     - 2 pins at slow, 1 at fast
