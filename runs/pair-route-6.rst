sgm_pair, sixth routed layout
=============================

pair-route-6 (flow of commits db53845 to d9445f6)
-------------------------------------------------

Rebuilt from synthesis with the kit's via resistances in the flow's
estimates and extraction (``flow/rc.tcl``). The platform's via table gives
a tenth of the kit's figure, and on pair-route-5 the flow read the routed
partition 0.47 ns better than sign-off did on the same layout. Scan chains
now end on flops whose value is known after reset, and the timing ECO
buffers clock pins on slow routed wires.

Detailed routing ended with 0 violations. The timing ECO on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Other
   * - ECO, before
     - -0.403
     - -0.230
     -
   * - ECO, after (flow's extraction, wire capacitance not scaled)
     - +0.105
     - +0.100
     - 376 cells new or resized, 6 clock-pin buffers, 2,078 nets routed again
   * - pin ECO
     -
     -
     - 4 pins mended, 9 nets routed again

Whole sign-off run (``signoff run signoff/sgm_pair.toml --record``, figures
in ``runs/signoff.csv``): clock-pin slew, which pair-route-5 missed on 9
pins, passes; so do lock, design, structure, antenna, placement, equiv,
crossings, parasitics, corners, bench, coverage, lvs, routing, power,
macros, IR, rtl, gatesim (22 of 22) and mutants. Open:

.. code-block:: text

   OPEN  slack        setup -0.419 ns at slow (u_t2b.above_row[127] to
                      u_t2b.local_best[120], 8 endpoints); hold -0.020 ns
                      at fast (pix_sol to u_input.offer_sol)
   OPEN  electrical   slew 0.613 ns against 0.595 on an SRAM data input
                      (A_DIN[55]); capacitance up to 333 fF against 300 on
                      5 pins (_43668_/Y)
   OPEN  clocks       port skew 0.509 ns against 0.5 (cmd_out_data[19],
                      24 port registers)

The drc result of this run was not read: the machine stopped while the
report was open, and the build folder did not survive.

The flow read the same extraction +0.04 ns where sign-off read -0.419 ns.
Sign-off scales wire capacitance by 1.12 at the slow corner and 0.88 at the
fast one. The ECO's extraction is now written in both scaled forms and read
per corner (commit 429e7e6). A second timing pass that estimated its nets
by global route stopped with RSZ-0074. The pin ECO then gained rules for
the port skew (the highest tree buffer or gate that clocks only late port
registers steps over its feeder), for setup paths (a buffer after the
slowest edge over 0.6 ns) and for hold endpoints (a delay cell). Its second
pass on this database was cut off by the machine's stop, after it had
placed 9 cells, so those rules were first run in pair-route-7.
