Memory BIST on the netlists
===========================

``make bist-netlist`` runs ``tests/checks/bist_faults.sh`` on the top's
netlist with the partition's netlist beside it, so that all 20 macros are
simulated in one design (Icarus, the kit's cell models with 0.1 ns on every
flop output, the kit's SRAM model). The script first runs the design
without a fault, then once for each macro with one cell of that macro's
model stuck at 1 (word 5, bit 3, seen by every read). In each case March C-
is started from ``CTRL.BIST_START``, and after a core reset from
``bist_start``. Each start must end with ``bist_done``, ``BIST_FAIL`` and
``bist_pass`` as the case's row of ``tests/cases/bist_faults.txt`` states,
``STATUS`` showing done and not busy, and the same cycle count as without a
fault. Every macro of the simulated design must have its row.

bist-netlist on the final netlists (top-route-7, pair-route-10)
---------------------------------------------------------------

``make bist-netlist`` on the final netlists of top-route-7 (sha256
560a4e76297c5b33) and pair-route-10 (``build/views/sgm_pair.v``,
fd240ff64294fc4a). All 21 cases pass from both starts (670 s at 3 jobs), with
the same cycle counts as on top-route-6:

.. code-block:: text

   cycles to bist_done: apb 5143 (from the CTRL write's setup phase), pin 5138 (from bist_start rising)
   time: 670 s, 3 jobs, logs in .../build/bist_netlist
   PASS bist_faults: 21 cases, each started from APB and from the pin

bist-netlist on the final netlists (top-route-6, pair-route-8)
--------------------------------------------------------------

Run 4 takes both final netlists: the top's ``6_final.v`` of top-route-6
(sha256 03486a241ae6faa7) and the partition's ``build/views/sgm_pair.v``
of pair-route-8 (5f136fca17df519b). All 21 cases pass from both starts
(690 s at 3 jobs):

.. code-block:: text

   cycles to bist_done: apb 5143 (from the CTRL write's setup phase), pin 5138 (from bist_start rising)
   time: 690 s, 3 jobs, logs in .../build/bist_netlist
   PASS bist_faults: 21 cases, each started from APB and from the pin

Earlier runs, while the layouts were built, took the synthesized netlists
and the top's netlist from its clock tree stage:

.. list-table::
   :header-rows: 1

   * - Run
     - ``yerres_sgm``
     - ``sgm_pair``
     - Cases passed
     - Time (3 jobs)
   * - 1
     - ``1_2_yosys.v`` (``make top-synth``), 7784982d50415380
     - ``1_2_yosys.v`` (``make pair-synth``), befe60594391298f
     - 21 of 21
     - 281 s
   * - 2
     - ``1_2_yosys.v``, as run 1
     - ``build/views/sgm_pair.v`` (``make pair-views``), 5f136fca17df519b
     - 21 of 21
     - 771 s
   * - 3
     - ``4_cts.odb`` (``make top-cts``) written as Verilog, 8a5dc84e976cec18
     - as run 2
     - 21 of 21
     - 608 s

The hexadecimal figures are the first 16 digits of each netlist's SHA-256,
which the script prints. In every run each case gave its expected row, from
both starts:

.. list-table::
   :header-rows: 1

   * - Fault in
     - ``BIST_FAIL`` expected
     - From APB
     - From the pin
   * - none
     - 00000, ``bist_pass`` 1
     - 00000, 1
     - 00000, 1
   * - range table
     - 00001
     - 00001, 0
     - 00001, 0
   * - template
     - 00002
     - 00002, 0
     - 00002, 0
   * - bank 0
     - 00004
     - 00004, 0
     - 00004, 0
   * - bank 1
     - 00008
     - 00008, 0
     - 00008, 0
   * - ``u_pair0`` line buffer, T2B 0 to 2
     - 00010, 00020, 00040, 00080
     - as expected, 0
     - as expected, 0
   * - ``u_pair1`` line buffer, T2B 0 to 2
     - 00100, 00200, 00400, 00800
     - as expected, 0
     - as expected, 0
   * - ``u_pair2`` line buffer, T2B 0 to 2
     - 01000, 02000, 04000, 08000
     - as expected, 0
     - as expected, 0
   * - ``u_pair3`` line buffer, T2B 0 to 2
     - 10000, 20000, 40000, 80000
     - as expected, 0
     - as expected, 0

``bist_done`` rose 5,143 ``clk`` cycles after the setup phase of the
``CTRL`` write, and 5,138 cycles after ``bist_start`` rose, in every case
of every run and on the RTL. March C- makes 5,120 accesses on the 512-word
macros of the top, which set the length.

.. code-block:: text

   netlist .../yerres_sgm.v sha256 8a5dc84e976cec18
   netlist .../sgm_pair.v sha256 5f136fca17df519b
   macros simulated: 20
   cycles to bist_done: apb 5143 (from the CTRL write's setup phase), pin 5138 (from bist_start rising)
   time: 608 s, 3 jobs
   PASS bist_faults: 21 cases, each started from APB and from the pin

With the rows of bank 0 and bank 1 swapped in the expected matrix, the
script failed on exactly those two rows (synthesized netlists, and again on
the RTL):

.. code-block:: text

   u_profile_engine.u_bank0.u_macro   00008/0   00004   0   00004   0   5143/5138   apb: BIST_FAIL 00000004
   u_profile_engine.u_bank1.u_macro   00004/0   00008   0   00008   0   5143/5138   apb: BIST_FAIL 00000008
   FAIL bist_faults: netlist: 2 failures over 21 cases

Not covered: the
simulation has no cell or wire delays, so the BIST mode's timing rests on
sign-off's ``bist`` mode. Only one stuck cell is injected per macro.
Coupling and transition faults, which March C- also detects, are not
injected.
