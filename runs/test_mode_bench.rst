Test-mode bench
===============

In test mode each bank wrapper returns its write data XORed with its read
address in place of the macro's output (*Babbitt-MBE specification*, section
Cache, Test-mode read). The 480 read-data capture flops of the block
(``u_cache.capture_pix`` of four banks in four instances, 30 bits each) then
take known values in a scan capture. The testbench
``tb/babbitt_mbe_test_mode_tb.sv`` checks each of them against that rule
through the pixel output, with ``test_mode`` high and ``scan_en`` low for the
whole run. It is an ``[[extra_bench]]`` of both sign-off configurations, so
it counts for coverage and mutants at the top and in the instance, where the
instance stands at ``dut.u_inst0`` as in the design's own bench.

How each flop is seen
---------------------

The bench leaves the matrices, instants and origins at their reset values,
which is the identity map on every instance, and drives eight passes of one
field each:

* A field is a 32 x 32 raster with no horizontal blanking, ``rt_hs`` with the
  first ``rt_de`` of each line. Pixel (x, y) samples the tile at the integer
  position (x, y), so both fractions are zero and the filter passes the
  top-left pixel of the footprint unchanged. That pixel lies in bank
  2 y[0] + x[0].
* Each pass commits weight 1024 on one instance, 0 on the others and clip
  limits 0 and 1023, so the output pixel is that instance's sample.
* Three fill beats go in before each pass, at least 34 cycles after the last
  ``rt_de`` of the one before, so that no beat meets a read and the bypass is
  never selected: one beat to the observed instance, its data beat, and one
  beat to another instance. The observed instance's fill write register then
  holds the data beat during the raster. The fill bus carries random data
  while ``fill_valid`` is low.
* Each instance has two passes. The second takes the complement of the
  first's data beat, so every bit of every fill write register is seen at 0
  and at 1.

The expected pixels come from ``tests/cases/generate.py``, which applies the
model's ``test_mode_read`` and ``bank_words`` (``model/mbe_model.py``) and
then the model's filter and accumulator, and writes
``tests/cases/test_mode_weights.hex``, ``test_mode_beats.hex`` and
``test_mode_expected.hex``. The generator stops unless every capture flop of
every bank of every instance takes both values in the checked pixels. The
bench keeps the same tally from the pixels it has checked and fails unless
all 480 flops were seen at 0 and at 1.

The read address in the rule is the stage 14 register, and the capture
flops are stage 16. At the edge that loads the capture flops of sample n,
the address register already holds sample n + 1. The expected value of
sample n is therefore formed with the bank addresses of the footprint of
sample n + 1. The last sample of each pass has no sample behind it, and the
specification does not say what stage 14 holds in an empty slot, so the
bench checks only its latency. That leaves 8 of 8,192 pixels unchecked.

The bench also checks that every ``rt_de`` gives a pixel 26 cycles later,
that ``px_data`` holds while ``px_valid`` is low and that ``fill_ready`` is
high for every beat and pixel.

Runs
----

All runs were made on commit d786fbb ("Test-mode read data from the bank
wrappers of both kits ..."), with the bench, model, generator and case files
above added in the working tree.

.. code-block:: sh

   python3 tests/cases/generate.py
   python3 model/test_mbe_model.py
   tests/run_bench.sh DESIGN FOLDER
   signoff run signoff/babbitt_mbe.toml --only design,bench -j 4 --out OUT
   signoff run signoff/mbe_instant.toml --only design,bench -j 4 --out OUT
   signoff run signoff/babbitt_mbe.toml --only design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/mbe_instant.toml --only design,bench,coverage,mutants -j 4 --out OUT

``DESIGN`` is a copy of ``designs/babbitt_mbe.json`` whose bench is the
test-mode bench with the single run ``+test=test_mode``. The generator wrote
the other case files unchanged. The model's tests passed (21 tests), two of
them new: every footprint pixel comes from its own bank's word, and the
low 30 bits of ``test_mode_read`` equal the specification's
``capture_pix`` formula for 500 random words and addresses.

::

   run test_mode: 8192 pixels out, 8184 checked, 480 of 480 capture registers seen at 0 and at 1
   BENCH PASS
   test=test_mode             PASS          0.4          -        -

The run takes 0.4 s of simulation, against 11 s for the twelve runs of the
design's own bench. The design's bench passed at both levels, 16 of 16 items
at the top and 9 of 9 in the instance.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``babbitt_mbe``
     - 720 of 720
     - 178 of 179 (99.4%)
     - 28 of 30
     - 19 of 20
   * - ``babbitt_mbe``, own bench alone
     - 100%
     - 99.4%
     - 26 of 30 (86.7%)
     - 18 of 20
   * - ``mbe_instant``
     - 310 of 310
     - 56 of 56
     - 29 of 30
     - 16 of 20
   * - ``mbe_instant``, own bench alone
     - 100%
     - 98.2%
     - 29 of 30
     - 16 of 20

The branch left at the top is the saturated miss count
(``rtl/mbe_stat_cdc.sv:51``), as before. In the instance the test-mode arm of
``mbe_sram_2p`` is reached only by this bench, since the instance's runs
include no ``test=apb``, whose last part raises ``test_mode``.

Three mutants of the top are caught by this bench alone:

.. list-table::
   :header-rows: 1

   * - number
     - change
   * - 10
     - bit 25 of ``write_data ^ {4{read_address}}`` stuck at 0, bank 3 of
       ``u_inst2``
   * - 13
     - ``scan_en`` inverted at the test pin of ``u_inst3.u_fill_cg``, so
       the fill write registers of ``u_inst3`` load every beat on the bus
   * - 96
     - ``u_inst0.u_cache.write_enable`` stuck at 1, so the bypass is taken
       whenever a read meets the last written word

Mutant 96 stood in the release 1.1 runs as equivalent at the pins (run
record *Mutants*, number 95 there). That argument holds with ``test_mode``
low, where bypass and macro return the same word. In test mode the capture
flops hold the test data and the bypass the plain write data, so the two
differ.

The survivors at the top are those of release 1.1 (8, 24 and 109). In the
instance they are 7, 95 and 98 (``map_busy``, the mapping unit's and the
filter's ``busy`` stuck at 1) and 102 and 104 (``write_enable`` and
``fw_en_q`` not reset). On commit dfde5bd, before the change, the same
instance command set 7, 95 and 98 aside by rule ("changes only a RAM's idle
pins, unused reads or order of words, or scan mode") and left only the two
reset survivors, for 18 of 20 control mutants. With the multiplexer between
the macro and the capture flops the tool no longer sets them aside. They
hold the pipeline clock on, and every data path behind it is qualified by
its valid flags, so we expect no test to catch them. This is our reading of
the RTL, not a proof.

At a release only the design's own bench counts. The top then has 26 of 30
mutants of the all-modules draw, the least that passes.

Failing cases
-------------

The bench was built from two copies of the RTL with one fault each, in a
folder of their own, and from cases made by a copy of the generator that
uses each sample's own read address:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``mbe_sram_2p`` returns 0 in test mode
     - BENCH FAIL, 8,664 errors, 0 of 480 flops seen at both values
   * - banks 0 and 1 take each other's write data in test mode
       (``mbe_cache``)
     - BENCH FAIL, 4,336 errors, 240 of 480 flops seen at both values
   * - expected values from each sample's own read address
     - BENCH FAIL, 8,664 errors

::

   ERROR at 8544.600 ns, clk cycle 1175: pass 0 pixel (0, 0): instance 0 bank 0 expected 2ecb04dc, got 00000000
   ERROR at 8551.872 ns, clk cycle 1176: pass 0 pixel (1, 0): instance 0 bank 1 expected 3e1173ce, got 00000000

   ERROR at 8544.600 ns, clk cycle 1175: pass 0 pixel (0, 0): instance 0 bank 0 expected 2ecb04dc, got 3e1173ce
   ERROR at 8551.872 ns, clk cycle 1176: pass 0 pixel (1, 0): instance 0 bank 1 expected 3e1173ce, got 2ecb04dc

   ERROR at 8544.600 ns, clk cycle 1175: pass 0 pixel (0, 0): instance 0 bank 0 expected 2fca05dd, got 2ecb04dc
   ERROR at 8551.872 ns, clk cycle 1176: pass 0 pixel (1, 0): instance 0 bank 1 expected 3f1072cf, got 3e1173ce

The third case shows that the capture of pixel (0, 0) takes the bank 0 word
of pixel (1, 0) (word 1), not its own (word 0).

Four states
-----------

The bench also runs under Icarus Verilog 13.0 with the four-state SRAM model
of the four-state simulation (run record *Four-state simulation*), whose
words are unknown until written. Only the 24 fill beats are written, so
nearly every word that a sample addresses is unknown. We built it from a
command line, with ``rtl/mbe_pkg.sv`` ahead of the bench, since the bench
names the package's ``TOP_CHAINS``:

.. code-block:: sh

   iverilog -g2012 -s babbitt_mbe_test_mode_tb -o bench.vvp rtl/mbe_pkg.sv tb/babbitt_mbe_test_mode_tb.sv \
     sg13g2_udp.v sg13g2_slgcp_1.v tests/fourstate/RM_IHPSG13_2P_256x32_c2_bm_bist.sv RTL
   vvp -n bench.vvp +test=test_mode

``RTL`` stands for the other files of ``designs/babbitt_mbe.json``, and the
kit's UDP and clock-gate models are those that tests/fourstate/run.sh takes.
On commit d786fbb the run passed in 53 s with the same line as above, so no
capture flop took an unknown. The RTL of commit dfde5bd, before the change,
with the same bench and cases, gave unknown pixels::

   ERROR at 8544.600 ns, clk cycle 1175: pass 0 pixel (0, 0): instance 0 bank 0 expected 2ecb04dc, got xxxxxxxx
   run test_mode: 8192 pixels out, 8184 checked, 0 of 480 capture registers seen at 0 and at 1
   BENCH FAIL 8664 errors

The bench judges no output before the power-up reset, so it runs from
unknown flops as well as from zeros.

Not checked
-----------

* ``scan_en`` high. No run raises it, so the enables that the wrappers hold
  off during a shift are not checked here.
* The last sample of each pass, as above, and bits 31:30 of the read data,
  which no flop captures.
* Fill beats during the raster in test mode, where the bypass would show
  the plain write data.
* A scan capture itself. The bench loads the fill write registers and the
  read addresses through the function, not by a shift.
* The sky130 wrapper at RTL. The design files name the IHP wrappers. The
  bench passed on the sky130 netlist (run record *sky130 reference at gate
  level*).
* The macros' arrays and read paths, which the rule leaves unobserved.
