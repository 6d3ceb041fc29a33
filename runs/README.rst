Runs
====

Each row is one run that decided something, with its record in this folder.
Up to placement, slack is the worst setup slack at the slow corner
(slow_1p08V_125C) with ideal clocks, 5% derates and the constraints'
uncertainty. From the clock tree on, clocks are propagated, and after
routing the parasitics are extracted. Hold is the worst hold slack over both
corners. Overflow is the global router's, and DRC counts the detailed
router's markers at the end of its run.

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
   * - Instance clock tree, routing and GDS, global route probes
     - instance
     - global route
     -
     -
     -
     - 9,787, 19,440, 12,775, 27
     -
     - five iterations each, on the floorplans tried
   * - Instance clock tree, routing and GDS
     - instance
     - ECO, extracted
     - +0.306
     - 0
     - +0.011
     - 0
     - 0
     - 1025.28 x 1534.68 um core, 54% with SRAMs
   * - Instance sign-off, before the freeze
     - instance
     - sign-off
     - met
     - 0
     - met
     -
     - drc PASS
     - 1025.28 x 1534.68 um core
   * - Instance sign-off, frozen outline
     - instance
     - sign-off
     - +0.247
     - 0
     - +0.026
     - 0
     - drc PASS
     - 1044.00 x 1564.92 um core, 52% with SRAMs
   * - Top sign-off
     - top
     - sign-off
     - met
     - 0
     - -0.074
     - 0
     - not finished
     - 4240.32 x 2120.58 um die
   * - Clock tree balance
     - both
     - clock tree
     - -0.082 / -0.029
     -
     - +0.052 / +0.050
     -
     -
     - instance and top, placement estimates before repair
   * - Instance sign-off, fourth run
     - instance
     - sign-off
     - +0.425
     - 0
     - +0.041
     - 0
     - drc PASS
     - SIGNOFF PASS, 52.2% with SRAMs
   * - Top sign-off, on the signed-off instance
     - top
     - sign-off
     - +0.356
     - 0
     - +0.002
     - 0
     - drc PASS
     - FAIL on one slew item, 81.2%
   * - Flat timing across the instance boundary, final databases
     - top
     - flat
     - +0.356
     - 0
     - +0.002
     -
     -
     - PASS in func and shift
   * - Scan shift simulation, final databases
     - both
     - final
     -
     -
     -
     -
     -
     - PASS, 14 chains
   * - Instance placement by unit
     - instance
     - final
     -
     -
     -
     -
     -
     - every cell coloured by unit, 2,273 walk draws
   * - Release 1.0, instance
     - instance
     - sign-off and release
     - +0.404
     - 0
     - +0.039
     - 0
     - drc PASS
     - SIGNOFF PASS twice, 52.2% with SRAMs
   * - Release 1.0, top
     - top
     - sign-off and release
     - +0.147
     - 0
     - +0.023
     - 0
     - drc PASS
     - SIGNOFF PASS twice, 81.2%
   * - Release 1.0, section Release 1.1
     - instance
     - sign-off, release
     - +0.301
     - 0
     - +0.033
     - 0
     - drc PASS
     - 52.3% with SRAMs
   * - Release 1.0, section Release 1.1
     - top
     - sign-off, release
     - +0.328
     - 0
     - +0.021
     - 0
     - drc PASS
     - 81.7% with the instances
   * - Timing views
     - both
     - hand-off read-back
     -
     -
     -
     -
     -
     - views within +0.010 / -0.145 ns; 28 boundary paths up to +0.013 ns
   * - Clock tree balance, section Release 1.1
     - top
     - clock tree, sign-off
     - +0.328
     - 0
     - +0.021
     -
     -
     - clk span 0.368 ns, port skew 0.073 ns

   * - Test-mode bench
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     - 480 of 480 read-data capture flops seen at 0 and 1, 8,184 pixels
   * - Test-mode read path
     - instance
     - placement, routing
     - +0.402
     -
     -
     -
     -
     - read path at the slow corner, +0.833 ns before the change
   * - Test-mode read path, section Release 1.3
     - instance
     - routing
     - +0.348
     -
     -
     -
     -
     - read path at the slow corner; BIST inputs +2.565 ns, 216 timed
   * - Scan shift simulation, section Test-mode read and thirteen chains
     - both
     - placed and routed netlists
     -
     -
     -
     -
     -
     - 13 top chains, longest 1,511 flops, 480 captured bits predicted
   * - Repeatable builds
     - both
     - every stage
     -
     -
     -
     -
     -
     - top placement repeated byte for byte four times, against four outcomes in twelve runs before the fix
   * - Release 1.0, section Release 1.2, builds A and B
     - instance
     - sign-off, release
     - +0.186
     - 0
     - +0.024
     - 0
     - drc PASS
     - 52.5% with SRAMs
   * - Release 1.0, section Release 1.2, builds A and B
     - top
     - sign-off, release
     - +0.200
     - 0
     - +0.027
     - 0
     - drc PASS
     - 81.6% with the instances
   * - Release 1.0, section Release 1.2, build B
     - both
     - hand-off read-back
     -
     -
     -
     -
     -
     - netlists within 0.001 ns of sign-off; ``scan_en`` views up to +2.075 ns, listed
   * - Memory test bench
     - both
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     - six fault kinds flagged in all four bank positions, ``mbist_cycles`` 5,136
   * - Timing views, section Release 1.3
     - both
     - hand-off sessions on build B's databases
     -
     -
     -
     -
     -
     - ``scan_en`` views within 8.4 ps of the netlist, 0 ports beyond the bounds; shift boundary paths beyond 8 / 1 / 31, none ``scan_en``
   * - Clock tree balance, section Release 1.3
     - both
     - sign-off
     -
     -
     -
     -
     -
     - top port skew 0.259 ns is ``pclk`` in shift, ``clk`` 0.089 and ``pclk`` 0.057 ns in func; instance clock skew 0.826 ns, 0.869 ns in the release 1.3 development build
   * - Instance area
     - instance
     - sign-off
     - +0.093
     - 0
     - +0.041
     -
     - 0
     - 455,197 um2 of cells, 51.43% with the banks, against 52.46%
   * - Release 1.0, section Release 1.3
     - instance
     - sign-off
     - +0.093
     - 0
     - +0.041
     -
     - 0
     - SIGNOFF PASS, 30 checks, development build
   * - Release 1.0, section Release 1.3
     - top
     - sign-off
     - +0.252
     - 0
     - +0.031
     -
     - 0
     - SIGNOFF FAIL on clock fanout (16 against 8), development build; memory test drop 0.377% at the fast corner
   * - Clock tree balance, section Top tree fanout
     - top
     - clock tree
     - +0.054
     - 0
     - +0.050
     -
     -
     - the weight gated clock's root split, 16 leaves under 2 buffers; electrical passes
   * - Release 1.0, section Release 1.3, build A
     - instance
     - sign-off
     - +0.093
     - 0
     - +0.041
     -
     - 0
     - SIGNOFF PASS, 29 checks and the record written, the development build's bytes
   * - Release 1.0, section Release 1.3, build A
     - top
     - sign-off
     - +0.230
     - 0
     - +0.037
     -
     - 0
     - SIGNOFF PASS, 30 checks and the record written; current density with the memory test 54.2% at the fast corner
   * - Release 1.0, section Release 1.3, build B
     - both
     - sign-off, release, hand-off
     - +0.093
     - 0
     - +0.037
     -
     - 0
     - SIGNOFF PASS in sign-off and release runs; read-back OPEN with 11 listed misses; equal to build A
   * - Release 1.0, section Release 1.4, first top
     - top
     - sign-off
     - +0.231
     - 0
     - +0.040
     -
     - 0
     - SIGNOFF FAIL on slew, one a221oi_1 net at 2.661 ns against 2.507 ns; electrical passes after the ECO stage's buffer
   * - Release 1.0, section Release 1.4, build A
     - instance
     - sign-off
     - +0.093
     - 0
     - +0.041
     -
     - 0
     - SIGNOFF PASS, 28 checks and the record written, release 1.3's bytes
   * - Release 1.0, section Release 1.4, build A
     - top
     - sign-off
     - +0.231
     - 0
     - +0.040
     -
     - 0
     - SIGNOFF PASS, 29 checks and the record written; ``clk`` arrival span 0.598 ns against the own goal of 0.5 ns
   * - Release 1.0, section Release 1.4, build B
     - both
     - sign-off, release, hand-off
     - +0.093
     - 0
     - +0.040
     -
     - 0
     - release runs SIGNOFF PASS; the top's sign-off run failed only the record check against release 1.3's; equal to build A
   * - Release 1.0, section Release 1.5, antennas of release 1.4
     - instance
     - GDS antenna check
     -
     -
     -
     -
     -
     - FAIL, two bank inputs at 220.4 and 213.2 against 200, release 1.4's bytes
   * - Release 1.0, section Release 1.5, build A, first top
     - top
     - sign-off
     -
     -
     -
     -
     - 0
     - electrical FAIL, place12940 at 301.7 fF against 300 fF; run stopped during DRC
   * - Release 1.0, section Release 1.5, build A
     - instance
     - sign-off
     - +0.049
     - 0
     - +0.040
     -
     - 0
     - SIGNOFF PASS, 28 checks and the record written; 736 diodes; GDS antenna check no fault
   * - Release 1.0, section Release 1.5, build A
     - top
     - sign-off
     - +0.331
     - 0
     - +0.041
     -
     - 0
     - SIGNOFF PASS, 29 checks and the record written; GDS antenna check no fault
   * - Release 1.0, section Release 1.5, build B
     - both
     - build
     -
     -
     -
     -
     -
     - equal to build A in every DEF, netlist and final file; no sign-off run
   * - Release 1.0, section Release 1.6, the fault on the bench
     - top
     - RTL bench
     -
     -
     -
     -
     -
     - slave of release 1.5: apb run and unit bench FAIL, held flag 1 1 1 0 0 0 0; mended slave: PASS
   * - Release 1.0, section Release 1.6, build A
     - instance
     - sign-off
     - +0.049
     - 0
     - +0.040
     -
     - 0
     - SIGNOFF PASS, 28 checks and the record written; same bytes as release 1.5; GDS antenna check no fault
   * - Release 1.0, section Release 1.6, build A
     - top
     - sign-off
     - +0.403
     - 0
     - +0.038
     -
     - 0
     - SIGNOFF PASS, 29 checks and the record written; GDS antenna check no fault
   * - Release 1.0, section Release 1.6, build B
     - both
     - build and sign-off
     - +0.403
     - 0
     - +0.038
     -
     - 0
     - equal to build A in every DEF, netlist and final file; against release 1.5's record the instance PASS, the top FAIL in the record check alone
   * - Release 1.0, section Release 1.6, release runs
     - both
     - release
     - +0.403
     - 0
     - +0.038
     -
     - 0
     - SIGNOFF PASS at both levels against the record, instance 29 checks, top 30
   * - Release 1.0, section Release 1.6, hand-off
     - both
     - hand-off
     -
     -
     -
     -
     -
     - read-back OPEN, 9 misses listed under handoff_views; netlists within 0.0008 ns of sign-off
