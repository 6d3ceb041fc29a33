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

The picture shows the routed top of release 1.0: the four instances as
their abstracts along the south edge, with the top's TopMetal2 supply
straps across them, and the routed strip of top logic above. The layout
pictures are made by `make pictures` (flow/layout_image.py) and the unit
picture of the instance, runs/place_units.png, by `make unit-image`.

## Release 1.0

Release 1.0 is the build of commit 8d5637b, and it is signed off. A clean
checkout of that commit with an empty build folder ran `make -k signoff`
once, and both levels ended with SIGNOFF PASS. The release runs,
`signoff run --release` at each level, then passed as well, and every own
check passed. The run record *Release 1.0* (runs/release.rst) gives the
runs, the two that failed before them and every figure below. Later
commits add records, pictures and notes, and bench checks for the mutants
that survived the release, and change no input of the databases. The hand-off of this release is listed in
runs/handoff_manifest.rst.

Only SIGNOFF PASS is signed off. One item of our own stays open outside
it, as listed below.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1,000 pixels per kilocycle, 137.5 Mpix/s | 1,000 | bench `test=workload`, release 1.0 | 8d5637b |
| latency, `rt_de` to `px_valid` | at most 29 cycles, constant | 26 in every run | bench, release 1.0 | 8d5637b |
| instance sign-off, both modes | SIGNOFF PASS | PASS, and PASS with `--release` | release 1.0 | 8d5637b |
| top sign-off, both modes | SIGNOFF PASS | PASS, and PASS with `--release` | release 1.0 | 8d5637b |
| instance cells | about 18,000 | 22,041 synthesized, 22,037 without buffers and ties | release 1.0 | 8d5637b |
| top cells | about 15,000 | 25,309 synthesized, 25,241 without buffers and ties | release 1.0 | 8d5637b |
| unique cells | about 33,000 | 47,350 synthesized | release 1.0 | 8d5637b |
| all cells, four instances and top | about 87,000 | 113,389 without buffers and ties | release 1.0 | 8d5637b |
| SRAMs | 4 per instance, 16 | 4 per instance, 16 | release 1.0 | 8d5637b |
| instance utilization | 52% with its SRAMs | 52.2% | release 1.0 | 8d5637b |
| instance outline | 1:1 to 1.5:1, fixed at RTL freeze | 1053.60 x 1572.48 um die, core 1.499:1 | release 1.0 | 8d5637b |
| top outline | 2:1, fixed at RTL freeze | 4315.20 x 2158.38 um die, 1.999:1 | release 1.0 | 8d5637b |
| channels between instances | at most 30 um | 20.16 um, the die width being 4 x 1053.60 + 5 x 20.16 um | release 1.0 | 8d5637b |
| static IR drop, instance | 2.0% of each rail, the instance's share of 3% | VDD 0.050%, VSS 0.053% | release 1.0 | 8d5637b |
| static IR drop, top | 1.0% of each rail, the top's share of 3% | VDD 0.088%, VSS 0.070% | release 1.0 | 8d5637b |
| current density | within the kit's DC limits | worst 25.7% of its limit in the instance, 31.6% at the top | own check, release 1.0 | 8d5637b |
| setup, func, slow / typical / fast | met | instance +0.404 / +1.016 / +1.360 ns, top +0.147 / +1.851 / +2.283 ns | release 1.0 | 8d5637b |
| hold, func, slow / typical / fast | met | instance +0.201 / +0.113 / +0.039 ns, top +0.193 / +0.096 / +0.023 ns | release 1.0 | 8d5637b |
| setup, shift, slow / typical / fast | met | instance +22.342 / +22.889 / +23.210 ns, top +2.663 / +4.522 / +5.572 ns | release 1.0 | 8d5637b |
| hold, shift, slow / typical / fast | met | instance +0.201 / +0.113 / +0.039 ns, top +0.193 / +0.096 / +0.023 ns | release 1.0 | 8d5637b |
| flat timing of the top, func and shift, slow and fast | met, every driver annotated | setup +0.147 ns, hold +0.017 ns | own check, release 1.0 | 8d5637b |
| port skew at `clk` | 0.5 ns | instance 0.356 ns, top 0.479 ns | release 1.0 | 8d5637b |
| clock slew | 150 ps | instance 84.9 ps, top 76.2 ps | release 1.0 | 8d5637b |
| DRC, LVS, antennas | no violation | 0 at both levels | release 1.0 | 8d5637b |
| coverage, lines and branches | 90% at each level | instance 100% and 100%, top 100% and 99.4% | release 1.0 | 8d5637b |
| mutants caught, all and control | 85% and 70% | instance 90% and 90%, top 93.3% and 90% | release 1.0 | 8d5637b |
| scan shift, every chain | passes | 14 chains, chain 11 the longest at 1,942 flops | own check, release 1.0 | 8d5637b |
| sky130 reference netlist | kit SRAMs and clock gates, passes the top-level bench | 16 SRAM macros, 73 kit clock gates, 12 of 12 runs | own check, release 1.0, cell and area figures estimates | 8d5637b |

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
  grid, placement with port and read-data buffers, a clock tree balanced
  across the levels (specification, Clock tree), global and detailed
  routing with antenna repair, an ECO stage on extracted parasitics with
  every sign-off corner and a slew margin, fill and GDS;
* sign-off of both levels in release 1.0, and own checks on its databases:
  flat timing, the scan shift simulation through all 14 chains, current
  density, the floorplan and scan check, the four-state simulation, and the
  sky130 netlist check and gate-level bench;
* the hand-off views of both levels, each read back once, with the
  TopMetal2 obstruction of the top's abstract cut back so that the
  processor's straps can meet the block's.

What is open:

* `handoff_views` in signoff/pending, an item of our own. The timing views
  leave the 5% derates out of their check arcs, so at the slow corner they
  show up to 0.411 ns more slack than the netlist at port paths. With
  nominal delays on both sides every path agrees within 0.145 ns. Flat
  timing is the check of the instance boundary, and the integration notes
  ask the processor's timing to read the netlists with their SPEF.
* The top's port skew at `clk` is 0.479 ns against 0.5 ns, at one register
  of `u_coef` whose leaf net runs 1.3 mm through four repeaters. Why the
  tree clustered it so far from its leaf buffer is not traced.
* The drop along the TopMetal2 straps fed only at their ends, and the
  current from the top's TopVia2 along an instance's TopMetal1 straps, are
  judged at neither level.
* Both levels exceed the plan's cell estimates. RECIP_BITS 16 is the lowest
  value that keeps integer sample positions exact.
* Chain 11 (1,942 `pclk` flops) is 30% longer than the average chain, the
  SRAM read data that scan captures is not defined in test mode, and no
  ATPG has been run.
* Six mutants that survived the release stand, each argued equivalent or
  out of reach of a short run, and none of these arguments is a tool's
  proof. Bench checks added after the release kill the other three, which
  raises the instance's catch to 30 of 30 over all modules (run record
  *Mutants*, section Release 1.0 survivors).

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
