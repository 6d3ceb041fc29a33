Mutants
=======

We ran the mutant check at both levels on the commit "Top level: APB
register file, both crossings, coefficient unit, fill and accumulator", once
all eleven bench runs passed:

.. code-block:: sh

   signoff run signoff/babbitt_mbe.toml --only lock,design,bench,mutants -j 4
   signoff run signoff/mbe_instant.toml --only lock,design,bench,mutants -j 4

The instance is tested where it stands, by the top's bench, so its mutants
are drawn over the instance's modules and caught by the top-level runs.

::

   FAIL  mutants      1 of 2 items passed, 653 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  mutants      1 of 2 items passed, 229 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``babbitt_mbe``
     - 24 of 30 (26 needed)
     - 18 of 20 (14 needed)
   * - ``mbe_instant``
     - 24 of 30 (26 needed)
     - 15 of 20 (14 needed)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - place
     - change
     - what the bench lacks
   * - ``mbe_recip`` lead_zeros
     - one bit of the shift constant inverted
     - W over a wide range of magnitudes; the cases keep W near 1.0
   * - ``mbe_map`` span, coordinate
     - far check bit and a high coordinate bit stuck
     - large W and far coordinates
   * - ``mbe_map`` product, triple, part
     - low product and partial-product bits
     - many random sub-pixel positions on every instance
   * - ``mbe_filt`` vertical_next
     - one product bit stuck at 0
     - more random pixel values and fractions
   * - ``mbe_map`` and ``mbe_filt`` busy
     - clock-gate enables inverted or stuck
     - isolated pixels, so that only a unit's own valid flags keep its clock on
   * - ``mbe_instant`` map_busy stuck at 1
     - the pipeline clock runs more often
     - nothing at the pins; this only costs power
   * - ``mbe_cache`` write_enable, ``mbe_instant`` fw_en_q
     - write enables not reset
     - a fill beat in flight when the core reset falls, checked afterwards
   * - ``mbe_apb`` pslverr
     - psel stuck at 1 in the error term
     - a check of ``apb_pslverr`` outside the access phase
   * - ``mbe_rst_sync`` in the ``pclk`` view of the core reset
     - synchronizer bypassed
     - a check that STATUS shows the core in reset until the second ``pclk`` edge after release
   * - ``mbe_cfg_cdc`` take
     - acknowledge term stuck
     - a commit requested again while the acknowledge is still high
   * - ``mbe_stat_cdc`` saturated flag
     - not reset
     - 2^32 misses, which no short run reaches


Second run
----------

The bench then gained a twelfth run, ``test=range``: random perspective
matrices on every instance, scaled by 2^n for n from -8 to +9 so that the
leading one of W moves over bits 8 to 25, sparse lines of one to three
pixels between 20 and 40 idle cycles, and two wide sets whose W grows past
2^32 while the position stays in the tile. Every run also checks that
``apb_pslverr`` and ``apb_prdata`` are zero after a ``pclk`` cycle without
``apb_psel``, each core reset ends with a STATUS read that must still show
CORE_RESET at the first ``pclk`` edge after release, and fill beats for word
0 are sent in the three cycles before ``rst_n`` falls. The same commands, on
the working tree of that bench, gave:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``babbitt_mbe``
     - 28 of 30 (26 needed)
     - 19 of 20 (14 needed)
   * - ``mbe_instant``
     - 26 of 30 (26 needed)
     - 16 of 20 (14 needed)

The mutants check then failed only on the pending rows, which had nothing
left under them, so both rows were removed. The survivors that remain:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why it survives
   * - ``mbe_stat_cdc`` saturated flag
     - not reset
     - needs 2^32 misses
   * - ``mbe_map`` product bit 15 (top), triple and part (instance), ``mbe_filt`` vertical_next
     - low product bits
     - they move a rounding by one step in about one sample in a thousand, and smooth tiles hide it; high-contrast tiles on every instance should catch them
   * - ``mbe_cfg_cdc`` take, ``!acknowledge`` stuck at 1
     - control
     - not analysed yet
   * - ``mbe_instant`` map_busy, ``mbe_map`` busy and ``mbe_filt`` busy stuck at 1
     - clock-gate enables held on
     - only keep the pipeline clock running; every data path is qualified by its valid flags
   * - ``mbe_cache`` write_enable and ``mbe_instant`` fw_en_q not reset
     - control
     - the fill beats before the reset did not reach a read in any run; copies of the RTL with either or both resets removed passed every run, and why is not found yet


Release 1.0 survivors
---------------------

The release runs, at the default seed, left nine survivors over the two
levels. We first repeated both checks on the unchanged tree, then changed
only the testbench and its cases, and ran each level again with its own
output folder:

.. code-block:: sh

   signoff run signoff/babbitt_mbe.toml --only lock,design,bench,mutants -j 4 --out build/mutants_work/top0
   signoff run signoff/mbe_instant.toml --only lock,design,bench,mutants -j 4 --out build/mutants_work/instant0
   signoff run signoff/babbitt_mbe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants_work/top2
   signoff run signoff/mbe_instant.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mutants_work/instant2

The unchanged tree gave the release's survivors again::

   babbitt_mbe  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   mbe_instant  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 3 set aside)

Two additions to the bench came out of this work:

* Each ``test=resets`` run now drives 24 ``rt_de`` after the power-up reset
  and before the first ``rt_vs``. The reset has cleared the coefficients, so
  all 24 samples miss, and the first snapshot must show 24 in MISS_COUNT0 to
  3 because the counters start at the reset.
* ``test=range`` has five more fields, generated in
  ``tests/cases/generate.py``. In four of them W is constant and its
  reciprocal ends in the two-bit digits 3, 3, 3, 3, and Y is set so that the
  product behind v lies within 32 units of 2^-24 pixel below or above its
  rounding step, once with bit 1 of 3 Yn clear and once with it set. Each
  line reads an extremes image, so a v one step off changes most samples. In
  the fifth field W is 1 and 64 samples each read their own 2x2 footprint,
  whose values put every component's bilinear sum less than 8 above its
  rounding step. All five fields carry one matrix on all four instances and
  the weights 1024, 0, 0 and 0, so instance 0's sample is the output pixel.

The range run grows from 20 fields and 50,782 cycles to 25 fields and 61,301
cycles. Its bench binary took 1.04 and 1.24 s before and 1.15 and 1.16 s
after, on one core, so the change is within the run-to-run spread.

.. list-table::
   :header-rows: 1

   * - level, number
     - place and change
     - outcome
   * - ``mbe_instant`` 4
     - ``mbe_map`` row, bit 1 of ``triple`` inverted
     - caught by ``test=range``, field 20 (v just below a step)
   * - ``mbe_instant`` 21
     - ``mbe_map`` part, bit 4 of a partial-product sum stuck at 0
     - caught by ``test=range``, field 22 (v just above a step)
   * - ``mbe_instant`` 24
     - ``mbe_filt`` vertical, bit 22 of 63 stuck at 0
     - caught by ``test=range``, field 24 (filter sums at a step)
   * - ``babbitt_mbe`` 24
     - ``u_inst3.u_map.product``, bit 15 of the sum of the halves stuck at 1
     - stands, equivalent (proof below)
   * - ``babbitt_mbe`` 8
     - ``mbe_stat_cdc`` saturated flag of counter 0 not reset
     - stands, no short run reaches it
   * - ``babbitt_mbe`` 95
     - ``u_inst0.u_cache.write_enable`` stuck at 1
     - stands, equivalent (argument below)
   * - ``babbitt_mbe`` 108
     - ``mbe_cfg_cdc`` take, ``!acknowledge`` stuck at 1
     - stands, equivalent under legal inputs (argument below)
   * - ``mbe_instant`` 101
     - ``mbe_cache`` write_enable not reset
     - stands, changes only what the interface notes leave open
   * - ``mbe_instant`` 102
     - ``mbe_instant`` fw_en_q not reset
     - stands, equivalent at the top's pins

The reasons for those that stand:

* ``babbitt_mbe`` 24. The position is ``(S + 2^23) >> 24``, where S is the
  sum of the two halves. The rounding constant has no bit below 23, so no
  carry leaves bits 0 to 22 of S, and the position depends only on bits 23
  and up. Setting bit 15 of S can change no output. This is a proof from the
  adder's structure, though not one that the tool made.
* ``babbitt_mbe`` 8. From a reset, the flag is set only after 2^32 - 1
  misses of instance 0 with no field boundary in between, which is 31 s of
  core time and far beyond a bench run. The flag matters only if it is set
  when ``rst_n`` falls. The mutant runs start every flop at one, but the
  bench keeps both resets released for its first 100 ns, so that the
  synchronizers make an edge. In that state the snapshot strobe is high as
  well, and it clears the flag before the first reset. The new first
  snapshot check therefore does not reach this mutant. We read this from the
  RTL and the mutant's passing runs, and did not trace it.
* ``babbitt_mbe`` 95. The write register loads at the same edge that sets
  the true enable for the next cycle, so with the enable held on the macro
  only writes the last beat's word again with the same data. A read of that
  word takes the bypass, which holds the same data. The only other change is
  a write of the register's power-up contents before the first fill, to a
  word whose contents the specification does not define until it is filled.
  This argument was not checked by a tool.
* ``babbitt_mbe`` 108. ``take`` then stays high while the synchronized
  request is high, instead of for one cycle. The receive register reloads
  the transfer register in those cycles, and the transfer register only
  changes on an accepted COMMIT. COMMIT is refused while COMMIT_PENDING is
  set, and COMMIT_PENDING covers every cycle in which the synchronized
  request can be high, also after ``presetn``, since ``apb_pready`` stays low
  until the second ``pclk`` edge after its release. ``received`` may stay set over one more field
  boundary, which then loads the working set with the value it already holds.
  This is an argument, not a proof, and it rests on the APB slave's refusal
  rules.
* ``mbe_instant`` 101. The flop then keeps a one from the fall of ``rst_n``
  to the next ``clk`` edge, so the beat in the macro's write register is
  written at that edge instead of being dropped. That beat was accepted at
  the top's pins 4 cycles before the reset, and the interface notes, section
  Fill bus, say that a core reset may drop such beats. A test that required
  the drop would test more than the notes say. We also found why the earlier
  runs could not show it. The beats with wrong data that the bench sends for
  word 0 in the 3 cycles before the reset are at most in the strip register
  when it falls, and any beat in the write register then is a reload beat
  that the bench sends again after the reset. The bench comment, which said
  the wrong beats must be dropped, now follows the notes.
* ``mbe_instant`` 102. The flop then keeps a one into the reset, so the write
  register takes the beat of the input register at the first edge of the
  reset, while the write enable is held at zero. The top clears ``fw_en``
  with the same synchronized reset, so the flop is zero after that edge, and
  the write register is loaded again in the cycle where the write enable
  next rises. Nothing reaches the macro or the bypass. Only a ``fw_en`` high
  in the last cycle of the reset would show it, and the top never drives
  that.

After the changes both levels gave::

   babbitt_mbe  PASS  bench      16 of 16 items passed
                PASS  coverage   lines 100 %, 719 of 719; branches 99.435 %, 176 of 177, not rtl/mbe_stat_cdc.sv:51 (else)
                PASS  mutants    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                                 control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
                SIGNOFF PARTIAL babbitt_mbe (not signed off): 5 passed
   mbe_instant  PASS  bench      9 of 9 items passed
                PASS  coverage   lines 100 %, 309 of 309; branches 100 %, 54 of 54
                PASS  mutants    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
                                 control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 3 set aside)
                SIGNOFF PARTIAL mbe_instant (not signed off): 5 passed

PARTIAL is the verdict of any run with ``--only``. The one branch that the
top's runs miss is the saturated count, as before. The bench check took
23 s at the top when run alone, and 62 s at the top and 54 s at the instance
while both levels ran at once.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before and after
     - control logic, before and after
   * - ``babbitt_mbe``
     - 28 of 30, 28 of 30
     - 18 of 20, 18 of 20
   * - ``mbe_instant``
     - 27 of 30, 30 of 30
     - 18 of 20, 18 of 20

Weaknesses that remain:

* The fields at a step of v come within 32 units of it, which an error of 2
  in the row of the reciprocal's third digit reaches. The same error in the
  two lowest rows (2 and 8 units) needs positions closer still, and no field
  has them.
* The new fields weigh instance 0 alone, so at the top level they test the
  arithmetic of ``u_inst0`` only.
* Survivors 8, 24, 95, 101, 102 and 108 stand on our reading of the RTL and
  of the interface notes. None was proved by a tool.

With the changed bench we also ran the netlist simulations on the release
1.0 databases, each with its own output folder, and all passed: ``signoff
run ... --only gatesim`` gave 24 of 24 items at the top and 12 of 12 in the
instance, and ``tests/sky130/run.sh`` passed all 12 runs on the sky130
netlist.
