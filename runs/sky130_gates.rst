sky130 reference at gate level
==============================

We check the sky130 netlist of the top level that ``make sky130`` writes and
simulate it under the top-level testbench. Every run of the sections
Netlist check, Gate-level simulation and SRAM model was made on commit
17ccab7 ("Specification and floorplan notes follow the upright bank
row and the instance grid at 37.8 um"), whose RTL is the frozen RTL,
exported with ``git archive`` into a folder of its own, where ``make
sky130`` synthesized the netlist again in 224 s with Yosys 0.69.

.. code-block:: sh

   make sky130
   tests/sky130/run.sh

The netlist holds 118,626 standard cells with 871,027 um2 of cell area,
mapped on the ``ss_100C_1v60`` library, and the 16 SRAM macros, which add
3.05 mm2 for 3.92 mm2 in all. These figures are estimates, because the SRAM
has a typical view only (``TT_1p8V_25C``), against which synthesis timed the
paths through it. The run before, on the RTL of commit 14fb417, gave
118,632 cells and 871,023 um2.

Netlist check
-------------

tests/sky130/check_netlist.py reads the netlist with Yosys against the kit's
Liberty files and elaborates the RTL with the sky130 wrappers. It fails when

* a cell is a generic Yosys cell or any cell that neither the standard-cell
  library nor the SRAM library holds, which includes behavioural code;
* an SRAM or clock gate that the RTL wrappers make is not in the netlist
  under its RTL path as ``sky130_sram_1kbyte_1rw1r_32x256_8`` or as a kit
  clock gate (``sky130_fd_sc_hd__dlclkp_*`` or ``sdlclkp_*``), or the netlist
  holds one that no wrapper makes;
* a clock pin of any kit cell is driven by anything other than ``clk`` or
  ``pclk`` through buffers and kit clock gates, or a clock gate drives no
  clock pin.

::

   netlist build/babbitt_mbe/1_synth_sky130.v: 118642 kit cells of 106 types in 5 modules
   16 sky130_sram_1kbyte_1rw1r_32x256_8 macros, 73 clock gates (73 sky130_fd_sc_hd__sdlclkp_1)
   RTL wrappers: 89 SRAM and clock-gate instances, all compared by path
   clock pins by clock port: clk 16117, pclk 1976
   check_netlist: PASS

So every memory is the kit's SRAM macro and every clock gate the kit's
``sdlclkp_1``, each at the path of the wrapper that makes it.

We made two bad copies of this netlist. In one, the clock gate
``u_acc.u_clip_cg.u_gate`` is an ``and2_1`` on the same nets. In the other,
bank 1 of ``u_inst2`` is a behavioural memory. Both fail::

   ERROR u_acc.u_clip_cg.u_gate of the RTL is a sky130_fd_sc_hd__and2_1 in the netlist, not an SRAM or clock gate
   ERROR clock pin CLK of u_acc.clip_hi[0]$_DFF_PN1_ (sky130_fd_sc_hd__dfstp_1) is driven by pin X of u_acc.u_clip_cg.u_gate (sky130_fd_sc_hd__and2_1)
   check_netlist: FAIL, 21 errors

   ERROR u_inst2.u_cache.g_bank[1].u_sram.u_macro.memory is a generic cell $mem_v2, not a kit cell
   ERROR u_inst2.u_cache.g_bank[1].u_sram.u_macro of the RTL is not in the netlist as a kit SRAM or clock-gate cell
   check_netlist: FAIL, 14 errors

Gate-level simulation
---------------------

The testbench needs Verilator, because Icarus 13 cannot compile it (unpacked
structs). The cells take the kit's functional models with ``FUNCTIONAL``
defined, and the SRAM takes the kit's model with ``VERBOSE`` set to 0, which
only silences its message for every access. The runs read the cases copied
at build time.

An earlier build took the kit's flop primitives as they are and failed the
workload run at once::

   ERROR at 363.100 ns, clk cycle 36: apb_pready is high while the APB slave is in reset
   ERROR at 16761.960 ns, clk cycle 2292: pixel of the rt_de in cycle 2283 came 9 cycles later (rst_n last rose in cycle 32, fill_ready in cycle 35)
   ERROR at 16761.960 ns, clk cycle 2292: field 0 pixel (0, 0): expected 26c4aa1d under set 1 (missed 0000), got 00401004

Verilator 5.046 evaluates a sequential UDP as soon as its inputs change,
not in the nonblocking region. Three ``dfrtp_1`` in a chain took a new input
through all three flops at one edge in a small test, which is why the
reset synchronizer released early and the pipeline was 9 cycles long. That
build was made on the netlist of the RTL of commit 50f2842.

tests/sky130/flop_primitives.v therefore defines the four flop primitives
that the cell models use (``udp_dff$P``, ``$PR``, ``$PS`` and ``$NSR``) as
modules with the same ports, and run.sh removes them from a copy of the
kit's primitive file. The latch primitives stay, since they are
level-sensitive. Before every build, run.sh compares the modules with the
kit's primitives in Icarus over 200,000 random steps (tests/sky130/
flop_primitives_tb.sv). They agreed in every step again, and a copy in which
reset wins over set in ``$NSR`` failed with 22,160 mismatches when the
comparison was written.

``UNIT_DELAY`` is defined empty, because a module instance cannot take the
delay that the models put before a primitive's name. Verilator ignores
primitive delays in any case, so the netlist runs with zero delay.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
     - latency
   * - ``test=workload``
     - PASS, 1,000 pixels per kilocycle
     - 4.1
     - 26
   * - ``test=bypass``
     - PASS
     - 0.8
     - 26
   * - ``test=misses``
     - PASS
     - 19.8
     - 26
   * - ``test=boundary``
     - PASS
     - 1.7
     - 26
   * - ``test=apb``
     - PASS
     - 8.7
     - 26
   * - ``test=resets``, seeds 1 to 6
     - PASS
     - 3.4 to 5.1
     - 26
   * - ``test=range``
     - PASS
     - 6.5
     - 26

Every run of the design file passed, in 65 s together. The build took
474 s, of which 100 s in Verilator and 356 s in the C++ compiler, with 4
jobs held to 3 cores, and the whole of run.sh 565 s. The machine was shared
with other runs, so the times are only a guide.

A copy of this netlist in which the east port register of ``px_data[0]``
takes a constant 0 passes the netlist check and fails the workload run::

   ERROR at 16987.392 ns, clk cycle 2323: field 0 pixel (0, 0): expected 26c4aa1d under set 1 (missed 0000), got 26c4aa1c
   BENCH FAIL 2855 errors
   test=workload              FAIL          3.4         26   1000.0

SRAM model
----------

The kit's model latches its inputs at the rising edge, writes and reads the
array at the falling edge and drives ``dout1`` 3 ns after it. It also sets
``dout1`` unknown 1 ns after every rising edge. The capture flops at the
macro take ``dout1`` at the next rising edge, 0.64 ns after it settles, so
the one-cycle read of the wrappers holds in this zero-delay netlist.

A write and a read of one word at one edge race at the falling edge in the
model, which prints a warning for each. The workload run printed 30 and the
bypass run 95. The RTL answers these samples from its registered bypass, and
both runs pass, so no run depends on the model's choice of edges.

Test-mode read data
-------------------

Release 1.2 changes both bank wrappers. With ``test_mode`` high the read
data is the write data XORed with the read address, and while ``scan_en`` is
high both ports of the macro are disabled (*Babbitt-MBE specification*,
section Cache, Test-mode read). In the sky130 wrapper the multiplexer stands
between ``dout1`` and the capture flops, and ``csb0``, ``web0`` and ``csb1``
take the gated enables.

We made these runs on commit d786fbb ("Test-mode read data from the bank
wrappers of both kits ..."), in a clone with a build folder of its own:

.. code-block:: sh

   make sky130
   make sky130-check
   make sky130-gates

For the figures before the change, ``make sky130`` and
``tests/sky130/check_netlist.py`` ran on commit dfde5bd, exported with
``git archive``. Both used Yosys 0.69. The netlist of d786fbb is byte for
byte that of an earlier run on dfde5bd with the change not yet committed
(sha256 ``73b4337a4263``). The machine was shared with other runs, so the
times are only a guide.

.. list-table::
   :header-rows: 1

   * - figure
     - dfde5bd
     - with the test-mode change
   * - kit cells, as check_netlist counts them
     - 118,642 of 106 types
     - 119,450 of 111 types
   * - standard cells
     - 118,626
     - 119,434
   * - standard-cell area
     - 871,027 um2
     - 877,592 um2
   * - with the 16 SRAM macros
     - 3.92 mm2
     - 3.93 mm2
   * - standard cells of each instance
     - 22,838 to 23,163
     - 23,111 to 23,371
   * - standard cells of the top's own logic
     - 26,759
     - 26,500
   * - clock gates
     - 73 ``sdlclkp_1``
     - 73 ``sdlclkp_1``
   * - synthesis time
     - 135 s
     - 164 s

These are estimates, for the reason given above. The netlist before the
change has the cell count and area of the run on commit 17ccab7. The
instances grew by 167 to 352 cells each, 1,067 cells and 7,273 um2 in all,
or about 67 cells for each of the 16 banks, where the RTL adds a 30-bit
multiplexer, a 30-bit XOR and two enable gates. The top's own logic, whose
RTL only gained a tied scan output, came out 259 cells and 707 um2 smaller,
so a change of a few hundred cells is within the spread of the mapping. The
check passed::

   netlist build/babbitt_mbe/1_synth_sky130.v: 119450 kit cells of 111 types in 5 modules
   16 sky130_sram_1kbyte_1rw1r_32x256_8 macros, 73 clock gates (73 sky130_fd_sc_hd__sdlclkp_1)
   RTL wrappers: 89 SRAM and clock-gate instances, all compared by path
   clock pins by clock port: clk 16117, pclk 1976
   check_netlist: PASS

Every memory and clock gate is still a kit cell at its wrapper's path, and
the test-mode logic added no clock pin. The flop primitives agreed with the
kit's over 200,000 steps, and every run of the design file passed on the
netlist:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
     - latency
   * - ``test=workload``
     - PASS, 1,000 pixels per kilocycle
     - 1.9
     - 26
   * - ``test=bypass``
     - PASS
     - 0.7
     - 26
   * - ``test=misses``
     - PASS
     - 12.0
     - 26
   * - ``test=boundary``
     - PASS
     - 1.0
     - 26
   * - ``test=apb``
     - PASS
     - 7.8
     - 26
   * - ``test=resets``, seeds 1 to 6
     - PASS
     - 1.9 to 3.0
     - 26
   * - ``test=range``
     - PASS
     - 5.1
     - 26

The build took 315 s and the whole of run.sh 383 s, with 4 Verilator jobs.

These runs keep ``test_mode`` low except at the end of ``test=apb``, so
they check that the change leaves the function alone. The test-mode read
itself was checked by the test-mode testbench (run record *Test-mode
bench*) on the same netlist. We built it as run.sh builds the top's bench,
with ``babbitt_mbe_test_mode_tb`` as the top and the same kit models, from a
command line and not from a script of the repository::

   run test_mode: 8192 pixels out, 8184 checked, 480 of 480 capture registers seen at 0 and at 1
   BENCH PASS

It built in 286 s and ran in 1.7 s. So in the sky130 netlist as well, every
capture flop of every bank takes the write data XORed with the read address
in test mode, and is seen at 0 and at 1.

Not run
-------

* Timing. The netlist runs with zero delay and no SDF, and the SRAM has no
  slow or fast view, so no corner of the sky130 netlist is timed.
* Unknown values. Verilator is two-state and starts every flop at zero, as
  in the RTL runs.
* Scan shift, which the testbench does not drive. The sky130 netlist has
  no scan chains, so the enables held off while ``scan_en`` is high are not
  simulated either.
* The IHP netlists at gate level.
