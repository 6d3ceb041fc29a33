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
