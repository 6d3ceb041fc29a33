Runs
====

Each row is one run that decided something, with its record in this folder.
Slack is the worst setup slack at the slow corner (slow_1p08V_125C) with
ideal clocks, 5% derates and the constraints' uncertainty. Hold, overflow
and DRC need the clock tree and routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - Cell counts against reciprocal precision
     - instance
     - synthesis
     -
     -
     -
     -
     -
     - 21,958 cells, 318,543 um2 at RECIP_BITS 16
   * - Instance placement
     - instance
     - placement
     - +0.078
     - 0
     - not run
     - not run
     - not run
     - 1034.88 x 1546.02 um, 50.2% with SRAMs
   * - Top placement, first run
     - top
     - placement
     - -2.961
     - -25.018
     - not run
     - not run
     - not run
     - 4240.32 x 2120.58 um
   * - Top placement, second run
     - top
     - placement
     - +0.355
     - 0
     - not run
     - not run
     - not run
     - 4240.32 x 2120.58 um, 80% with the instances
   * - Top power grid check
     - top
     - power grid
     -
     -
     -
     -
     -
     - strip straps at 37.8 um
