# Babbitt-MBE

Babbitt-MBE is the motion-blur engine of one effects channel of a broadcast
video-effects processor. For every output pixel it maps the pixel back into
the source at four instants inside the field, takes a bilinear sample from a
32x32 source tile at each instant, and sums the four samples with shutter
weights, one pixel per clock at 137.5 MHz. It is built on IHP SG13G2 as a top
level (`babbitt_mbe`) holding four placed copies of one hardened instant
engine (`mbe_instant`), each with four 256x32 two-port SRAMs. The same RTL is
synthesized for sky130 as a reference.

![Top level after placement](runs/place_top.png)

The picture shows the top after placement: the four instances in a row on
the south edge and the top's own logic in the strip above them.

## Status

Both levels are placed at full size on their designed floorplans. Clock
trees, routing, GDS and the full sign-off runs are not built yet, so nothing
is signed off.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1,000 pixels per kilocycle | 1,000 | bench `test=workload` | 7fca583 |
| latency, `rt_de` to `px_valid` | at most 29 cycles, constant | 26 in every run | all bench runs | 7fca583 |
| instance placed setup slack, slow corner | no worse than -0.36 ns | +0.078 ns | *Instance placement* | ea6f8df |
| top placed setup slack, slow corner | no worse than -0.36 ns | +0.355 ns | *Top placement*, second run | ea6f8df |
| instance utilization with SRAMs | 52% | 50.2% placed | *Instance placement* | ea6f8df |
| instance outline aspect | 1:1 to 1.5:1 | 1.494:1 (die; the core is 1.501:1) | *Instance placement* | ea6f8df |
| top outline aspect | 2:1 | 2.000:1 | *Top placement* | ea6f8df |
| channels between instances | at most 30 um | 20.16 um | *Top placement* | ea6f8df |
| instance cells | about 18,000 | 21,958 at RECIP_BITS 16 | *Cell counts against reciprocal precision* | 3c6c7a7 |
| top cells | about 15,000 | 25,309 | *Cell counts against reciprocal precision* | 3c6c7a7 |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 and 19, instance 26 and 16 | *Mutants*, second run | 7fca583 |
| hold, IR drop, DRC, LVS, sign-off | `signoff` PASS | not run | |  |

The run records are in runs/, with the table of runs in runs/README.rst.
The commit column names the commit that the figure was measured on; the
instance placement figures were first taken on the netlist of "Mapping unit
and reciprocal" and came out the same on ea6f8df.

What is closed:

* the specification, interface notes and review table (doc/);
* the RTL of every unit and both kit wrappers, with RECIP_BITS at 16;
* the reference model, generated cases and the self-checking top-level
  testbench, whose twelve runs pass, with the mutant bars met at both
  levels;
* constraints for `func` and `shift` at both levels, and our own flow through
  synthesis, scan, floorplan, power grid and placement, with timing views of
  the instance for the top.

What is open:

* Eleven mutants survive over the two levels' draws, each with its reason in the
  record *Mutants*.
* Both levels exceed the plan's cell estimates. RECIP_BITS 16 is the lowest
  value that keeps integer sample positions exact, so it is the accepted
  value nearest 18,000 cells.
* Clock tree, routing, finishing, the sign-off runs, the scan shift
  simulation, the four-state simulation, flat timing and coverage.

## Use

The tools come with the machine: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 and sky130 kits, and
`signoff`, the installed sign-off command that judges every level. The
project needs `signoff`, and its configuration is in signoff/.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the instance flow through placement, the early sign-off of both levels and the floorplan check |
| `make place-top` | both levels through placement, with the instance's timing views |
| `make sky130` | the sky130 reference netlist with its cell and area estimate |
| `make cell-counts` | instance and top cell counts at RECIP_BITS 14 to 20 |
| `tests/run_bench.sh` | the top-level testbench, every run, outside `signoff` |
| `make signoff` | stops after placement for now, with a message |

Every stage reruns only when the content of its inputs changes.
