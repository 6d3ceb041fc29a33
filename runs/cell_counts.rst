Cell counts against reciprocal precision
========================================

We synthesized both levels at four values of RECIP_BITS to choose the
reciprocal precision, which moves the instance size the most. The Babbitt-MBE
requirements estimate about 18,000 cells per instance and about 15,000 at the
top (section Requirements, item Size), and the Babbitt-MBE specification accepts
RECIP_BITS from 16 to 20 (section Precision).

The run was ``make cell-counts``. It synthesizes each level with
flow/synth.tcl and a copy of the package in build/recip_bits/ in which only
RECIP_BITS differs, and prints the table below. The counts are kit cells
mapped to the IHP slow Liberty (slow_1p08V_125C), without the SRAM macros and,
at the top, without the four instances. ABC inserts no buffers, and the flops
are not yet scan flops, so scan, the clock tree and repair are not counted.
The table is from a second run on the commit "README: count of surviving
mutants". The first run, on the working tree before the RTL's first commit,
gave the same instance counts and 26,674 cells at the top.

.. list-table::
   :header-rows: 1

   * - RECIP_BITS
     - instance cells
     - instance cell area (um2)
     - top cells
   * - 14
     - 20,156
     - 297,750
     - 25,309
   * - 16
     - 21,958
     - 318,543
     - 25,309
   * - 18
     - 24,228
     - 342,325
     - 25,309
   * - 20
     - 27,493
     - 376,445
     - 25,309

Result
------

* Every value is above the estimate. RECIP_BITS 16 comes nearest within 16
  to 20, at 22% above 18,000 cells, so we keep 16 as planned. Even 14, which
  the specification does not accept, is 12% above.
* Each step of two bits adds 1,800 to 3,300 cells, in the Newton step and
  the coordinate multiplies.
* The top does not depend on RECIP_BITS. At 25,309 cells it is 69% above
  its estimate of 15,000. The accumulator's twelve weight products are about
  half of it.

At RECIP_BITS 16 the instance holds 3,021 flops and the top 5,528. Scan
turns each sg13g2_dfrbpq_1 (49.0 um2) into an sg13g2_sdfrbpq_1 (63.5 um2),
which adds about 44,000 um2 to the instance. With 15 to 20% for the clock
tree and repair, the instance's standard cells come to about 0.42 to
0.44 mm2, above the 0.30 to 0.38 mm2 of the Babbitt-MBE implementation plan
(section Floorplan). The floorplan sizes the outline from the measured
netlist, so the outline grows with it.

Where the cells are
-------------------

A second run at RECIP_BITS 16 kept the hierarchy (the same script with
``read_slang --keep-hierarchy`` and without flattening). It is not part of
the flow, and its totals are 3 to 6% above the flat ones, because no
optimization crosses a module boundary.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
   * - instance
     - ``mbe_map`` with ``mbe_recip``
     - 10,672 (``mbe_recip`` 2,899)
   * - instance
     - ``mbe_filt``
     - 7,969
   * - instance
     - ``mbe_cache``
     - 766
   * - top
     - ``mbe_acc``
     - 14,338
   * - top
     - ``mbe_coef``
     - 6,307
   * - top
     - ``mbe_cfg_cdc``
     - 3,147
   * - top
     - ``mbe_apb``
     - 3,137
   * - top
     - ``mbe_stat_cdc``
     - 1,106
   * - top
     - ``mbe_fill``
     - 280

The accumulator holds half of the top, and the configuration path (shadow,
transfer and working registers) most of its flops.

sky130 reference
----------------

``make sky130`` synthesized ``babbitt_mbe`` whole with the sky130 wrappers,
mapped to sky130_fd_sc_hd at ss_100C_1v60, with each instance kept as a
module of its own. Every memory is a sky130_sram_1kbyte_1rw1r_32x256_8 (16)
and every clock gate a sky130_fd_sc_hd__sdlclkp_1 (72).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - kit cells, whole design
     - 121,172
   * - standard-cell area
     - 871,961 um2
   * - SRAM area, 16 macros (estimate)
     - 3,051,400 um2
   * - total area (estimate)
     - 3.92 mm2

The SRAM figures are estimates, because the macro has a typical view only.

Not run
-------

* Timing and placement at RECIP_BITS 14, 18 and 20.
* The sky130 figures above are from the first run and were not made again.
