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

These stand as open items in signoff/pending until the bench catches them.
