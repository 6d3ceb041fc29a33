# Babbitt-MBE

Babbitt-MBE is the motion-blur engine of one effects channel of a broadcast
video-effects processor. For every output pixel it maps the pixel back into
the source at four instants inside the field, takes a bilinear sample from a
32x32 source tile at each instant, and sums the four samples with shutter
weights, one pixel per clock at 137.5 MHz. It is built on IHP SG13G2 as a top
level (`babbitt_mbe`) holding four placed copies of one hardened instant
engine (`mbe_instant`), each with four 256x32 two-port SRAMs. The same RTL is
synthesized for sky130 as a reference.

![Top after routing](runs/route_top.png)

The picture shows the routed top of release 1.1: the four instances as
their abstracts along the south edge, with the top's TopMetal2 supply
straps across them, and the routed strip of top logic above. The layout
pictures are made by `make pictures` (flow/layout_image.py) and the unit
picture of the instance, runs/place_units.png, by `make unit-image`.

## Release 1.2

Release 1.2 is the build of commit 743e6e5, and it is not signed off yet.
Build A, a clean checkout built with `make -k signoff
SIGNOFF_FLAGS=--record`, ended with SIGNOFF PASS at both levels (instance
29 checks, top 30) and every own check passed, and its record is committed
in runs/signoff.csv. The first run of build A was on commit c6b4698 and
failed the top's crossings check in mode shift; commit 743e6e5 lists the
reset bypass of test mode, and the same build folder ran `make -k signoff`
again with no stage rebuilt. Build B, a clean checkout of the record commit
with `make release` and `make handoff`, has not run, so release 1.1 stays
the present hand-off and the targets table below is still release 1.1's.
Build A's figures are in the run record *Release 1.0*, section Release 1.2.

What changes from release 1.1:

* **Defined capture data from the SRAMs.** In test mode each bank wrapper,
  in both kits, returns its write data XORed with its read address as read
  data, and shifting holds the banks disabled (specification, section Cache,
  Test-mode read). The 480 read-data capture flops no longer need a mask.
  A test-mode bench checks every one of them through the pixel output at
  both levels (run record *Test-mode bench*), and the scan shift simulation
  models the banks with unknown unwritten words and predicts every captured
  bit (run record *Scan shift simulation*). The functional read path gains
  two gates (run record *Test-mode read path*).
* **The capture cycle timed.** Mode `shift` holds only `test_mode` and leaves
  `scan_en` free, so sign-off times shift and capture together at the 40 ns
  shift clock at both levels (constraint notes, section Modes).
* **Thirteen chains.** The top's `pclk` flops run on chains 11 and 12, so
  the longest chain is an instance chain of 1,511 flops, against 1,942 on
  chain 11 before. The scan stage fails a chain above 1,541 flops.
* **A build that repeats.** The scan stage removed its tie nets in the
  order of their handles, which spell addresses, so the database reused the
  freed slots in an order that changed from run to run, and the router,
  which follows that order, gave two builds of one commit different tops.
  It now takes them in name order. The GDS and the views' SPEF files carry
  no time stamp, and `flow/compare_builds.sh` compares two builds stage by
  stage (run record *Repeatable builds*).
* **Equivalence with test_mode free.** Sign-off's equivalence and RTL checks
  hold only `scan_en`, so the test-mode read path is proved against the RTL.

## Release 1.1

Release 1.1 is the build of commit 7f2455f, and it is signed off. A clean
checkout of that commit with an empty build folder ran `make -k signoff`
with `SIGNOFF_FLAGS=--record` once, both levels ended with SIGNOFF PASS,
and every own check passed. The release runs, `signoff run --release` at
each level, passed as well, and `make handoff` read back every view. The
run record *Release 1.1* (runs/release.rst, section Release 1.1) gives the
runs and every figure below, and runs/handoff_manifest.rst lists the
hand-off.

What changed since release 1.0:

* **Instance boundary and timing views.** The instance's pins carry
  transition budgets, and the top drives every instance input from a buffer
  of its own beside the pin (worst pin 0.061 ns against 1.168 ns). The
  instance's input registers are clocked ahead of the mean, so that their
  hold needs no delay cell (one per instance is left, behind `rst_n`,
  against 168). The views are extracted at the sign-off RC corners, and
  their checks and clock-to-output arcs are measured on the derated netlist
  (run record *Timing views*).
* **The top's clock tree.** The ungated registers get leaf buffers of their
  own, and every gate and cluster branch is balanced to the mean. The
  `clk` registers now arrive over 0.368 ns, against 1.269 ns, and port skew
  at `clk` is 0.073 ns (run record *Clock tree balance*, section Release
  1.1).
* **The supply as the processor feeds it.** Both levels' IR analysis feeds
  the top at its strap ends and each instance at the TopVia2 arrays where
  the top's straps cross its own, from one definition of the straps. The
  drop is judged at all three corners, and the current at each strap end is
  given in the integration notes.
* **Hand-off record.** The manifest names every database and report
  relative to the build folder.

Release 1.0 is the build of commit 8d5637b and stays buildable from it. Its
record is runs/release.rst, section Release 1.0.

Only SIGNOFF PASS is signed off. The items of our own that stay open are
listed below.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1,000 pixels per kilocycle, 137.5 Mpix/s | 1,000 | bench `test=workload`, release 1.1 | 7f2455f |
| latency, `rt_de` to `px_valid` | at most 29 cycles, constant | 26 in every run | bench, release 1.1 | 7f2455f |
| instance sign-off, both modes | SIGNOFF PASS | PASS, and PASS with `--release` | release 1.1 | 7f2455f |
| top sign-off, both modes | SIGNOFF PASS | PASS, and PASS with `--release` | release 1.1 | 7f2455f |
| instance cells | about 18,000 | 22,041 synthesized, 22,037 without buffers and ties | release 1.1 | 7f2455f |
| top cells | about 15,000 | 25,309 synthesized, 25,241 without buffers and ties | release 1.1 | 7f2455f |
| unique cells | about 33,000 | 47,350 synthesized | release 1.1 | 7f2455f |
| all cells, four instances and top | about 87,000 | 113,389 without buffers and ties | release 1.1 | 7f2455f |
| SRAMs | 4 per instance, 16 | 4 per instance, 16 | release 1.1 | 7f2455f |
| instance utilization | 52% with its SRAMs | 52.3% | release 1.1 | 7f2455f |
| instance outline | 1:1 to 1.5:1, fixed at RTL freeze | 1053.60 x 1572.48 um die, core 1.499:1 | release 1.1 | 7f2455f |
| top outline | 2:1, fixed at RTL freeze | 4315.20 x 2158.38 um die, 1.999:1 | release 1.1 | 7f2455f |
| channels between instances | at most 30 um | 20.16 um, the die width being 4 x 1053.60 + 5 x 20.16 um | release 1.1 | 7f2455f |
| static IR drop, instance, fed at the TopVia2 arrays | 2.0% of each rail, the instance's share of 3% | VDD 0.050%, VSS 0.060% at the typical corner; 0.059% at the slow and 0.061% at the fast corner, worst rail | release 1.1 | 7f2455f |
| static IR drop, top, fed at the strap ends | 1.0% of each rail, the top's share of 3% | VDD 0.338%, VSS 0.336% at the typical corner; 0.345% at the slow and 0.342% at the fast corner, worst rail | release 1.1 | 7f2455f |
| current density | within the kit's DC limits | worst 23.3% of its limit in the instance, 49.6% at the top; TopMetal2 6.7%, TopVia2 6.4% | own check, release 1.1 | 7f2455f |
| setup, func, slow / typical / fast | met | instance +0.301 / +1.184 / +1.437 ns, top +0.328 / +1.768 / +2.212 ns | release 1.1 | 7f2455f |
| hold, func, slow / typical / fast | met | instance +0.196 / +0.105 / +0.033 ns, top +0.188 / +0.105 / +0.021 ns | release 1.1 | 7f2455f |
| setup, shift, slow / typical / fast | met | instance +22.472 / +22.963 / +23.229 ns, top +2.281 / +4.286 / +5.441 ns | release 1.1 | 7f2455f |
| hold, shift, slow / typical / fast | met | instance +0.196 / +0.105 / +0.033 ns, top +0.188 / +0.105 / +0.021 ns | release 1.1 | 7f2455f |
| flat timing of the top, func and shift, three corners | met, every driver annotated | setup +0.301 ns, hold +0.021 ns | own check, release 1.1 | 7f2455f |
| port skew at `clk` | 0.5 ns (own goal at the top 0.4 ns) | instance 0.387 ns, top 0.073 ns | release 1.1 | 7f2455f |
| `clk` arrival span over the top's registers, func, slow | own goal 0.5 ns | 0.368 ns | `flow/clock_report.tcl`, release 1.1 | 7f2455f |
| clock slew | 150 ps | instance 84.8 ps, top 67.4 ps | release 1.1 | 7f2455f |
| timing views against netlists and flat timing | own bounds, +0.010 to -0.145 ns | views: every port path within +0.010 / -0.145 ns, both levels, both modes, three corners; boundary paths: all within but 28 setup paths out of `u_inst2` at the fast corner, up to +0.013 ns (listed) | `make handoff`, release 1.1 | 7f2455f |
| DRC, LVS, antennas | no violation | 0 at both levels | release 1.1 | 7f2455f |
| coverage, lines and branches | 90% at each level | instance 100% and 100%, top 100% and 99.4% | release 1.1 | 7f2455f |
| mutants caught, all and control | 85% and 70% | instance 100% and 90%, top 93.3% and 90% | release 1.1 | 7f2455f |
| scan shift, every chain | passes | 14 chains, chain 11 the longest at 1,942 flops | own check, release 1.1 | 7f2455f |
| sky130 reference netlist | kit SRAMs and clock gates, passes the top-level bench | 16 SRAM macros, 73 kit clock gates, 12 of 12 runs | own check, release 1.1, cell and area figures estimates | 7f2455f |

The run column names the run record in runs/, with the table of runs in
runs/README.rst, and the commit is the one whose build inputs the figure
was measured on.

What is closed:

* the specification, interface notes, review table and integration notes
  (doc/), and RTL freeze with RECIP_BITS 16 and the outlines derived in the
  specification;
* the RTL of every unit and both kit wrappers;
* the reference model, generated cases and the self-checking top-level
  testbench, with the coverage and mutant bars met at both levels;
* our own flow from synthesis to GDS at both levels: scan, floorplan, power
  grid, placement with port, read-data and instance pin buffers, a clock
  tree balanced across the levels (specification, Clock tree), global and
  detailed routing with antenna repair, an ECO stage on extracted
  parasitics with every sign-off corner and a slew margin, fill and GDS;
* sign-off of both levels in release 1.1, and own checks on its databases:
  flat timing at three corners, the scan shift simulation through all 14
  chains, current density, the drop at the slow and fast corners, the feed
  points against the top's database, the floorplan and scan check, the
  four-state simulation, and the sky130 netlist check and gate-level bench;
* the hand-off views of both levels, each read back once.

What is open:

* `handoff_views` in signoff/pending, an item of our own. Both timing views
  now agree with their netlists within the bounds on every port path. Of
  the paths across the instance pins, 28 setup paths out of `u_inst2` at the
  fast corner, each with more than 4.6 ns of slack, read up to 0.013 ns more
  slack with the views than flat timing, 3 ps beyond the bound. Their
  cause is not traced (run record *Timing views*).
* One delay cell per instance is left behind `rst_n`, whose removal checks
  reach every register of the instance (run record *Timing views*).
* The instances' registers stand up to 0.043 ns from the top's mean after
  routing, and no step corrects the offset on the routed database.
* The top's IR analysis puts each instance's current into its pins where
  the analysis joins them, so its figures for one strap end are upper
  figures (integration notes, section Power).
* The resizer's setup repair (`repair_timing -setup` in the global route
  stage) is not repeatable at a fixed thread count: from one database it
  leaves a list of object numbers in another order each run. No DEF,
  netlist or GDS of either level has shown it (run record *Repeatable
  builds*).
* Both levels exceed the plan's cell estimates. RECIP_BITS 16 is the lowest
  value that keeps integer sample positions exact.
* No ATPG has been run, and the banks have no memory test access. The scan
  shift simulation pulses both clocks together in the capture, so the
  receivers of the crossings are checked for unknowns only.
* Six mutants that survived release 1.0 stand, each argued equivalent or
  out of reach of a short run, and none of these arguments is a tool's
  proof (run record *Mutants*, section Release 1.0 survivors).

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 and sky130 kits, and
`signoff`, the installed sign-off command that judges every level. The
project needs `signoff`, and its configuration is in signoff/.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the instance flow through placement, the early sign-off of both levels, the floorplan check and the four-state simulation |
| `make instance`, `make top` | one level to GDS, with the instance's timing views for the top |
| `make -k signoff` | both levels to GDS, `signoff` on each, and every own check (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make release` | `signoff run --release` at each level, against the committed record |
| `make sky130` | the sky130 reference netlist with its cell and area estimate |
| `make handoff` | both levels' hand-off into build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, SDC per mode, kit wrappers, sky130 reference), each view read back once, and the manifest runs/handoff_manifest.rst |
| `make pictures`, `make unit-image` | the routed layout pictures and the instance's cells by unit |
| `make cell-counts` | instance and top cell counts at RECIP_BITS 14 to 20 |
| `tests/run_bench.sh` | the top-level testbench, every run, outside `signoff` |

Every stage reruns only when the content of its inputs changes.
