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

The picture shows the routed top of release 1.6: the four instances as
their abstracts along the south edge, with the top's TopMetal2 supply
straps across them, and the routed strip of top logic above. The layout
pictures are made by `make pictures` (flow/layout_image.py) and the unit
picture of the instance, runs/place_units.png, by `make unit-image`.

## Release 1.6

Release 1.6 is the build of commit f602182, and it is signed off. It
changes the top's APB slave alone. The instance is the same bytes as in
release 1.5, and the top was laid out again from synthesis by the same
flow and constraints. No ECO or metal patch was made.

* Build A, a clean checkout of commit b1933a0 with an empty build folder,
  ran `make -j 2 -k signoff SIGNOFF_FLAGS=--record`. Both levels passed
  sign-off in both modes (instance 28 checks, top 29, with the record
  check left out), and every own check passed, among them the strict
  antenna check of both GDS files. Its record is runs/signoff.csv,
  committed as f602182.
* Build B is the working tree's build folder, which held release 1.5's
  build B. The top ran again from synthesis with the stage inputs of
  b1933a0. `flow/compare_builds.sh` found it equal to build A in every
  DEF, netlist, routing guide, SPEF, GDS and view of both levels, and only
  the instance's `6_grt.odb` differs, in bytes alone. Its sign-off runs,
  against release 1.5's record, passed the instance and failed the top in
  the record check alone, on the count of excepted endpoints.
* With build A's checkout at commit c910340, which adds the integration
  notes to the record's commit, `make -j 3 -k release handoff pictures`
  ran the release runs against the record. Both passed, the instance with
  29 checks and the top with 30, the record check included.
* The same make wrote the hand-off from build A's databases and sign-off
  runs. Its read-back gave every netlist's sign-off slack within
  0.0008 ns and ended OPEN with 9 misses listed under `handoff_views`
  (runs/handoff_manifest.rst).

The run record *Release 1.0*, section Release 1.6, gives the runs and every
figure below.

What changed since release 1.5:

* **Miss flags.** A W1C of STATUS leaves every miss flag that a snapshot
  sets at the end of the W1C's setup cycle or later, also when an earlier
  snapshot had set the flag and software had not cleared it. Before, such
  a flag was cleared at the end of the W1C's access cycle, so no read
  showed that the new field had misses.
* **Tests.** Each W1C of the bench's sweep around a snapshot's landing
  also clears a flag that the snapshot before had set, and the unit bench
  of the register units sends its W1C at every offset with the flag clear
  and with it set. Both fail on the slave of release 1.5.

## Release 1.5

Release 1.5 is the build of commit d044eaf, and it is signed off. It adds
antenna diodes at the pins of the banks and the instances, and both levels
were laid out again from the global route stage on. The RTL and the
constraints are those of release 1.4.

* Build A, a clean checkout of commit 9cf30b9 with an empty build folder,
  ran `make -j 2 -k signoff SIGNOFF_FLAGS=--record`. The instance passed,
  and the top failed sign-off's capacitance check on one net, which commit
  0a2283b mends in the ECO stage. The checkout moved to 0a2283b, and the
  same command ran the ECO stage of both levels again. Both levels passed
  sign-off (instance 28 checks, top 29, with the record check left out),
  and every own check passed, among them the new antenna check of both
  GDS files. Its record is runs/signoff.csv, committed as d044eaf.
* Build B is a second build folder, made in the working tree while the
  commits above were written. Its stages ran from an empty folder, the ECO
  stages again each time the ECO script changed, and the last run of each
  stage had the stage inputs of commit 0a2283b. `flow/compare_builds.sh`
  found it equal to build A in every DEF, netlist, routing guide, SPEF, GDS
  and view of both levels, and only the instance's `6_grt.odb` differs, in bytes alone. No
  sign-off or release run was made in build B.
* The hand-off was written from build A's databases and sign-off runs with
  `make handoff pictures` at commit 0c27d7e. Its read-back gave every
  netlist's sign-off slack within 0.0009 ns and ended OPEN with 11 misses
  listed under `handoff_views` (runs/handoff_manifest.rst).

The run record *Release 1.0*, section Release 1.5, gives the runs and every
figure below.

What changed since release 1.4:

* **Antenna diodes at the banks.** The flow's antenna check stops at a
  hardened block's pin, while in the GDS a bank's own wire behind the pin
  counts toward the ratio of its gates. The instance of release 1.4 had
  two bank inputs above the limit of 200 on Metal4 and above: bank 0's
  `B_ADDR[1]` at 220.4 and an input of bank 2 at 213.2. The global route
  stage now puts a diode just outside every input pin of a bank or an
  instance that no tie cell drives, and beside every gate that a bank or
  an instance output drives, 560 more diodes in the instance.
* **Antenna check of the GDS.** `make antenna-instance` and
  `make antenna-top` run the kit's antenna deck on each final GDS, made
  strict at run time so that a diode or driver counts only from the metal
  that joins it. Both are part of `make -k signoff`. The check fails on
  release 1.4's instance and finds no fault at either level of release
  1.5.
* **Capacitance in the ECO stage.** A driver at 85% of its capacitance
  limit on the routed parasitics gets the next larger cell, as one near its
  slew limit did. The first top of this release had a buf_1 driving 945 um
  of wire at 301.7 fF against 300 fF.
* **Notes.** The integration notes say what the block has at its pins for
  antennas and what the processor's flow should add.

## Release 1.4

Release 1.4 is the build of commit 27a7ecd, and it is signed off. It
changes the top alone: the instance's database is the same bytes as in
release 1.3. Two clean checkouts with empty build folders were built on one
machine, and both ended with SIGNOFF PASS at both levels:

* Build A, a checkout of commit e2300c8, built both levels with
  `make -j 2 top`. Its checkout then moved to commit fb0f8a8, which changes
  only the ECO stage, and `make -j 2 top` ran that stage again at both
  levels. `make -j 2 -k signoff SIGNOFF_FLAGS=--record` then passed at both
  levels (instance 28 checks, top 29, with the record check left out), and
  every own check passed. Its record is runs/signoff.csv, committed as
  27a7ecd.
* Build B, a checkout of commit f57c14d (release 1.3), built the instance,
  moved to e2300c8 and built the top. That top failed sign-off's slew check
  on one net, which commit fb0f8a8 mends. With the checkout at fb0f8a8,
  `make -j 2 top` ran the ECO stage again, and `make -j 2 -k signoff`
  passed the instance and passed the top in every check but the record
  check, which compared it with release 1.3's record. With the checkout at
  27a7ecd, the release runs passed at both levels (instance 29 checks, top
  30, the record check included).
* The hand-off was written from build A's databases and sign-off runs with
  `make handoff pictures`, and its read-back ended with the misses listed
  under `handoff_views` (runs/handoff_manifest.rst).
* `flow/compare_builds.sh` found the two builds equal in every DEF,
  netlist, routing guide, SPEF, GDS and view of both levels. The databases
  differ only in the instance's `6_grt.odb`, in bytes alone.

The run record *Release 1.0*, section Release 1.4, gives the runs and every
figure below.

What changed since release 1.3:

* **Miss flags.** A W1C of STATUS clears only the flags that its setup
  cycle showed set. Before, a flag that a snapshot set at the end of the
  W1C's setup cycle was cleared before any read could see it, while
  MISS_COUNT reported the misses.
* **One decision per transfer.** `apb_pslverr`'s flop alone takes the
  decision of a transfer, and the write follows it. CORE_RESET rises
  asynchronously to `pclk`, and two flops that sampled the refusal could
  settle apart, so a COMMIT or a START near the fall of `rst_n` could be
  answered OKAY and lost, or refused and carried out.
* **Slew repair in the ECO stage.** A driver near its slew limit that has no
  larger cell gets a buffer halfway to its loads. The top's first layout of
  this release had one such net, an a221oi_1 driving 458 um at 2.661 ns
  against the limit of 2.507 ns.
* **Tests.** The bench judges a W1C at every edge from three before to
  three after the landing of a snapshot, and twelve COMMITs with `rst_n`
  falling across their setup cycle. The first fails on the slave of release
  1.3. Zero-delay simulation cannot show two flops settling apart, so the
  second only checks that the answer and the effect agree.
* **Notes.** The interface notes and the specification give when the core
  takes a committed set, how long COMMIT_PENDING lasts, when a snapshot
  lands, which instance serves which instant, and the memory test's start
  and length after traffic. The integration notes state the present release
  in one section.

## Release 1.3

Release 1.3 is the build of commit a8373a2, and it is signed off. Two clean
checkouts with empty build folders were built on one machine, and both
ended with SIGNOFF PASS at both levels:

* Build A, a checkout of commit 21b8eec, ran
  `make -j 2 -k signoff SIGNOFF_FLAGS=--record`. The instance passed 29
  checks and the top 30, with the record check left out while recording,
  and every own check passed. Its record is
  runs/signoff.csv, committed as a8373a2. An earlier build A, of commit
  63b53be, failed the top's electrical check on one clock-tree root with
  16 leaves; commit 21b8eec splits such nets in the clock tree stage (run
  record *Clock tree balance*, section Top tree fanout).
* Build B, a second checkout of commit 21b8eec, ran its first
  `make -j 2 -k signoff` beside build A, so its top failed only the record
  check against the record of the development build. The checkout then
  moved to a8373a2, which changes only the record, and ran
  `make -j 4 -k signoff release`, then to commits of notes and of the
  read-back check, and ran `make handoff pictures`, with no stage
  rebuilt. Both levels passed their sign-off run and their release run
  (instance 30 checks, top 31, the record check included), every own check
  passed, and the hand-off read back every view with the misses listed
  under `handoff_views` (runs/handoff_manifest.rst). The top's first
  release run failed, since make ran it beside the instance's sign-off run,
  whose folder it reads; it passed when run again alone. The read-back
  passed once commit a09d526 let it pass the timer's warning on the
  bound to the banks' `*_BIST_EN` pins.
* `flow/compare_builds.sh` found the two builds equal in every DEF,
  netlist, routing guide, SPEF, GDS and view of both levels. The databases
  differ only in `6_grt.odb`, as in release 1.2.

The run record *Release 1.0*, section Release 1.3, gives the runs and every
figure below.

What changed since release 1.2:

* **Memory test.** Each instance holds `mbe_mbist`, which runs March C- on
  a solid and on a checkerboard data background through the banks' BIST
  ports, all four banks at once, at 137.5 MHz in mode `func`. Software
  starts the test of all 16 banks with MEMTEST_CONTROL and reads BUSY, DONE
  and one fail flag per bank in MEMTEST_STATUS (notes *Babbitt-MBE
  interface*, section Memory test). `fill_ready` is low for 5,136 cycles,
  37.35 us. Both kits' wrappers drive the new interface and hold every bank
  enable off in test mode, and each `*_BIST_EN` is a timed endpoint
  (specification, section Memory test).
* **Tests.** Three runs of the design's own bench at both levels run the
  test on fault-free banks and flag six kinds of fault in each of the four
  bank positions, through a bank model of the project's own (run record
  *Memory test bench*). The four-state and scan shift simulations model the
  BIST ports, and the four-state bench takes its scan width from
  `TOP_CHAINS`.
* **Area.** Tie-high cells are shared by up to eight reset pins and the
  instance's clock-tree leaves are sg13g2_buf_8, so the instance measures 51.43%
  against 52.46% in release 1.2, the controller included (run record
  *Instance area*).
* **ECO on sign-off parasitics.** The ECO stage reads one extraction per
  corner at the sign-off RC, since the nominal extraction hid a setup miss
  of 0.054 ns at the slow corner.
* **Timing views.** Ports with checks against both clocks, such as
  `scan_en`, are measured once per clock, and paths under a bound that
  ignores clock latency are left to flat timing in the read-back (see What
  is open).
* **Clock tree fanout.** The clock tree stage splits any tree net above the
  kit's fanout limit of 8 under buffers of one level, which the top's
  weight-register gated clock needed.
* **Unit benches.** `make unit` and CI run the unit benches of the mapping
  unit, the instance and the top's register units, the instance's brought
  up to date with the fill clock gate.

## Release 1.2

Release 1.2 is the build of commit fd5fcb1, and it is signed off. Two clean
checkouts with empty build folders were built on one machine, and both
ended with SIGNOFF PASS at both levels:

* Build A ran `make -k signoff SIGNOFF_FLAGS=--record`, and its record is
  runs/signoff.csv. Its first run, on commit c6b4698, failed the top's
  crossings check in mode shift. Commit 743e6e5 lists the reset bypass of
  test mode as a crossing of that mode, and the same build folder ran the
  sign-off again with no stage rebuilt: instance 29 checks, top 30, and
  every own check passed.
* Build B, a checkout of commit fd5fcb1, which holds build A's record, ran
  `make -k signoff`, `make release` and `make handoff`. Both levels passed
  their sign-off run and their release run (instance 30 checks, top 31,
  the record check included), every own check passed, and the hand-off
  read back every view (runs/handoff_manifest.rst).
* `flow/compare_builds.sh` found the two builds equal in every DEF,
  netlist, routing guide, SPEF, GDS and view of both levels. The databases
  differ only in `6_grt.odb`, where the resizer leaves a list in another
  order (see What is open).

Commits after 743e6e5 change only records and documents, so both builds
had the same build inputs. After build B, the reason given in the pending
row `handoff_views` was rewritten to state the misses of build B's
read-back, and records and documents were renewed. The run record *Release 1.0*, section Release
1.2, gives the runs and every figure below.

What changed since release 1.1:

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

Release 1.1 is the build of commit 7f2455f. It was signed off and handed
off from one clean checkout, with both levels at SIGNOFF PASS in the
sign-off run and the release run (run record *Release 1.0*, section
Release 1.1), and it stays buildable from its commit.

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
| throughput | 1,000 pixels per kilocycle, 137.5 Mpix/s | 1,000 | bench `test=workload`, release 1.6 | f602182 |
| latency, `rt_de` to `px_valid` | at most 29 cycles, constant | 26 in every run | bench, release 1.6 | f602182 |
| instance sign-off, both modes | SIGNOFF PASS | PASS in build A, and in its release run against the record | release 1.6 | f602182 |
| top sign-off, both modes | SIGNOFF PASS | PASS in build A, and in its release run against the record | release 1.6 | f602182 |
| instance cells | about 18,000 | 22,770 synthesized, 22,762 without buffers and ties | release 1.6 | f602182 |
| top cells | about 15,000 | 25,428 synthesized, 25,359 without buffers and ties | release 1.6 | f602182 |
| unique cells | about 33,000 | 48,198 synthesized | release 1.6 | f602182 |
| all cells, four instances and top | about 87,000 | 116,407 without buffers and ties | release 1.6 | f602182 |
| SRAMs | 4 per instance, 16 | 4 per instance, 16 | release 1.6 | f602182 |
| instance utilization | 52% with its SRAMs (own target at most 52.0%) | 51.62% (cells 458,265 um2) | release 1.6 | f602182 |
| instance outline | 1:1 to 1.5:1, fixed at RTL freeze | 1053.60 x 1572.48 um die, core 1.499:1 | release 1.6 | f602182 |
| top outline | 2:1, fixed at RTL freeze | 4315.20 x 2158.38 um die, 1.999:1 | release 1.6 | f602182 |
| channels between instances | at most 30 um | 20.16 um, the die width being 4 x 1053.60 + 5 x 20.16 um | release 1.6 | f602182 |
| memory test time | own figure | 5,136 cycles of `fill_ready` low, 37.35 us at 137.5 MHz (bench `FIGURE mbist_cycles`) | bench `test=memtest`, release 1.6 | f602182 |
| memory test cells and area | within the instance's 52% | 40 flops a controller; 5,616 um2 an instance at synthesis with the capture flops of bits 31:30 and the wrappers' gating | run record *Instance area*, release 1.3 | a8373a2 |
| memory test power and drop | each level within its share of the drop | instance 27.78 mW, top 129.08 mW at the typical corner; worst rail 0.074% in the instance and 0.378% at the top, both at the fast corner | `make ir-memtest`, release 1.6 | f602182 |
| static IR drop, instance, fed at the TopVia2 arrays | 2.0% of each rail, the instance's share of 3% | worst rail 0.071% at the typical, 0.070% at the slow and 0.072% at the fast corner | release 1.6 | f602182 |
| static IR drop, top, fed at the strap ends | 1.0% of each rail, the top's share of 3% | worst rail 0.375% at the typical, 0.377% at the slow and 0.382% at the fast corner | release 1.6 | f602182 |
| current density | within the kit's DC limits | workload: worst 25.8% of its limit in the instance, 56.4% at the top, each a Metal1 piece in a cell's supply pin judged at the minimum width, TopMetal2 6.4%, TopVia2 6.1%; memory test: worst 30.6% in the instance and 66.2% at the top, at the fast corner | own check, release 1.6 | f602182 |
| setup, func, slow / typical / fast | met | instance +0.049 / +0.941 / +1.293 ns, top +0.403 / +1.673 / +2.147 ns | release 1.6 | f602182 |
| hold, func, slow / typical / fast | met | instance +0.198 / +0.110 / +0.040 ns, top +0.196 / +0.101 / +0.038 ns | release 1.6 | f602182 |
| setup, shift, slow / typical / fast | met | instance +16.738 / +19.575 / +21.193 ns, top +1.936 / +4.070 / +5.297 ns | release 1.6 | f602182 |
| hold, shift, slow / typical / fast | met | instance +0.198 / +0.110 / +0.040 ns, top +0.196 / +0.101 / +0.038 ns | release 1.6 | f602182 |
| flat timing of the top, func and shift, three corners | met, every driver annotated | setup +0.049 ns, hold +0.038 ns | own check, release 1.6 | f602182 |
| port skew | 0.5 ns in mode func (own goal at the top 0.4 ns), 1.2 ns in mode shift | instance 0.382 ns in func and 0.482 ns in shift, top 0.127 ns in func (`clk`) and 0.228 ns in shift (`clk`) | release 1.6 | f602182 |
| `clk` arrival span over the top's registers, func, slow | own goal 0.5 ns | 0.412 ns | `flow/clock_report.tcl`, release 1.6 | f602182 |
| clock slew | 150 ps | instance 65.9 ps, top 78.9 ps | release 1.6 | f602182 |
| timing views against netlists and flat timing | own bounds, +0.010 to -0.145 ns | read back: every netlist with its SPEF and SDC gives the sign-off figures within 0.0008 ns; views: every port path within the bounds but `scan_en` of the instance's view in mode shift, up to 1.601 ns below its netlist; boundary paths: the `scan_en` paths up to 1.602 ns below flat timing, hold paths out of `u_inst0` at `wire18818/A` up to 1.347 ns above, one at `place13676/A` 0.112 ns above, and 126 setup paths over the corners up to 0.021 ns beyond +0.010 ns (listed) | `make handoff`, release 1.6 | f602182 |
| DRC, LVS, antennas | no violation | 0 at both levels in sign-off; the kit's antenna deck made strict on each GDS: no fault at either level (release 1.4's instance: two bank inputs at 220.4 and 213.2 against 200) | release 1.6, own check `make antenna` | f602182 |
| coverage, lines and branches | 90% at each level | sign-off run: instance 100% and 100%, top 100% and 99.6% | release 1.6 | f602182 |
| mutants caught, all and control | 85% and 70% | sign-off run: instance 96.7% and 85%, top 93.3% and 95% | release 1.6 | f602182 |
| scan shift, every chain | passes | 13 chains, the longest an instance chain of 1,535 flops; all 512 captured read-data bits as predicted | own check, release 1.6 | f602182 |
| sky130 reference netlist | kit SRAMs and clock gates, passes the top-level bench | 16 SRAM macros, 75 kit clock gates, 11 of 11 runs | own check, release 1.6, cell and area figures estimates | f602182 |

The run column names the run record in runs/, with the table of runs in
runs/README.rst, and the commit is the one whose build inputs the figure
was measured on.

What is closed:

* the specification, interface notes, review table and integration notes
  (doc/), and RTL freeze with RECIP_BITS 16 and the outlines derived in the
  specification, with the test-mode change of release 1.2;
* the RTL of every unit and both kit wrappers;
* the reference model, generated cases, the self-checking top-level
  testbench and the test-mode bench, with the coverage and mutant bars met
  at both levels;
* our own flow from synthesis to GDS at both levels: scan, floorplan, power
  grid, placement with port, read-data and instance pin buffers, a clock
  tree balanced across the levels (specification, Clock tree), antenna
  diodes at every pin of a hardened block, global and detailed routing
  with antenna repair, an ECO stage on extracted parasitics with every
  sign-off corner and a slew and capacitance margin, fill and GDS;
* sign-off of both levels in release 1.6, and own checks on its databases:
  the strict antenna check of each GDS, flat timing at three corners, the scan shift simulation through all 13
  chains with every captured read-data bit predicted, current density, the
  drop at the slow and fast corners, the drop and current density with the
  memory test's activity at three corners, the feed points against the
  top's database, the floorplan and scan check, the four-state simulation,
  and the sky130 netlist check and gate-level bench;
* memory test access to all 16 banks, with the instance at 51.62% against
  its target of 52.0%;
* two builds of one set of stage inputs that compare equal in every
  output;
* the hand-off views of both levels, each read back once.

What is open:

* `handoff_views` in signoff/pending, an item of our own. Release 1.6's
  read-back shows these misses, none traced: the instance view reads
  `scan_en` in mode shift up to 1.601 ns below its netlist, and with the
  views the hold paths out of `u_inst0` at `wire18818/A` read up to
  1.347 ns more slack than flat timing at the slow corner (0.485 ns at
  `wire18988/A` in release 1.5), one at `place13676/A` 0.112 ns more, and
  126 setup paths over the corners up to 0.021 ns beyond the bound. The
  difference lies on the capture side, at the top. Flat timing itself
  meets hold by 0.038 ns. The top's view now lies within the bounds on
  every port path.
* The instance meets setup at the slow corner by 0.049 ns, against
  0.093 ns in release 1.4 and 0.186 ns in release 1.2. The smaller
  clock-tree leaves of release 1.3 moved the clock (run record *Instance
  area*). The worst path, the same since release 1.5, ends at
  `u_map.coordinate[0][38]`, away from the banks, and we have not traced
  what the diodes of release 1.5 moved.
* Four mutants of the memory test survive. At the top,
  `u_mbist_cdc.u_testing_sync` without reset differs only in a read whose
  setup cycle holds the fall of `rst_n` after a `presetn`, which the
  interface notes leave open. In the instance, the BIST read enable held
  high in test mode is seen by no bench, and two mutants of the hold of
  the function's bank enables during a test act only on instance inputs
  that the top never sends then (run record *Memory test bench*).
* The memory test's fault runs use a bank model of the project's own, not
  a faulty macro. The checkerboard's column order inside each bit was read
  from the macro's netlist, not from its layout.
* Two older steps of the bench change the resets in test mode with the
  clocks running, which the integration notes forbid (run record *Memory
  test bench*).
* In release 1.1 one delay cell per instance was left behind `rst_n`,
  whose removal checks reach every register of the instance (run record
  *Timing views*). Release 1.2 was not examined for it.
* The instances' registers stand up to 0.035 ns from the top's mean after
  routing (0.068 ns in release 1.5), and no step corrects the offset on
  the routed database.
* The top's IR analysis puts each instance's current into its pins where
  the analysis joins them, so its figures for one strap end are upper
  figures (integration notes, section Power).
* The resizer's setup repair (`repair_timing -setup` in the global route
  stage) is not repeatable at a fixed thread count: from one database it
  leaves a list of object numbers in another order each run. No DEF,
  netlist or GDS of either level has shown it (run record *Repeatable
  builds*).
* Build B of release 1.6 is the working tree's build folder, whose top ran
  from synthesis before the mend was committed (section Release 1.6). Its
  stage inputs are those of build A, and its folder was not emptied first.
* The `clk` arrival span over the top's registers is 0.412 ns at the slow
  corner, within our own goal of 0.5 ns (0.499 ns in release 1.5, 0.598 ns
  in release 1.4). No step of the flow holds it to the goal, and the
  latest registers, `u_coef.cf_idx`, still sit on one leaf of
  `u_coef.bus_clk`, 0.184 ns after the mean.
* The top's worst current density is 56.4% of the limit in the workload
  and 66.2% with the memory test's activity at the fast corner, each at
  one Metal1 piece, against 65.3% and 71.8% in release 1.5 and 53.6% and
  61.7% in release 1.4. It moves from one layout of the top to the next,
  and we did not trace why.
* Flat timing finds 2, 1 and 2 boundary paths in mode func at the slow,
  typical and fast corners, and 8, 8 and 9 in mode shift, that differ from
  the top's timing with the views by more than 20 ps, and 9, 12 and 4
  paths in mode func that only flat timing reports (run record *Release
  1.0*, section Release 1.6).
* The path from the status holding register through `miss_seen` now also
  reaches the four `clear_mask` flops of the APB slave, under the same
  bound from `clk` to `pclk` as the path to the miss flags. Both rely on
  `land` being low while the holding register changes, and the gates that
  synthesis builds for that AND are not checked for glitches.
* The top's synthesis gave 100 more cells for the mend of four mask bits,
  and we did not trace how the mapping moved.
* At a release run, `signoff` does not count the test-mode bench, an extra
  bench, towards coverage and mutants. The top's mutants caught there are
  27 of 30 in release 1.4, where 26 meet the bar.
* A bank input driven by a tie cell has no diode of its own. Its tie cell
  stands beside the pin, and the antenna check of the GDS counts the tie's
  diffusion from the metal that joins it. The check found no fault on such
  a net in release 1.5, but no step of the flow makes sure that the router
  joins the tie below the pin's layer.
* The antenna check of the GDS takes about 8 minutes for the instance and
  20 to 30 minutes for the top on this machine. The top of release 1.4 was
  not put through it.
* Zero-delay simulation cannot show two flops settling apart, so no test
  shows the fault that one decision per transfer mends. The bench's case
  checks only that the answer of a COMMIT near the fall of `rst_n` agrees
  with its effect. In it, only the fall at the very edge gave OKAY, and
  that outcome rests on the simulator's order of two events at one time.
  The W1C case takes the landing edge from the documented rule and checks
  it with reads two edges away on either side, and it leaves out
  boundaries with a `pclk` edge within 1 ns of the `clk` edge.
* The top-level bench now runs about 39.5 s of the 40 s that `signoff`
  asks of all runs together.
* The bench does not check the bounds of COMMIT_PENDING and of the status
  handshake that the interface notes and the specification give.
* `mbe_coef` is not held during a memory test. Reading the RTL shows that an
  `rt_vs` taken just before `fill_ready` falls can send `cf_load` pulses
  to the instances after `mt_start`, which the instance's rules forbid. It
  was not simulated, and as far as we read it touches no bank.
* Both levels exceed the plan's cell estimates. RECIP_BITS 16 is the lowest
  value that keeps integer sample positions exact.
* No ATPG has been run. The scan shift simulation pulses both clocks
  together in the capture, so the receivers of the crossings are checked
  for unknowns only.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the instance flow through placement, the early sign-off of both levels, the floorplan check, the four-state simulation and the unit benches |
| `make instance`, `make top` | one level to GDS, with the instance's timing views for the top |
| `make -k signoff` | both levels to GDS, `signoff` on each, and every own check (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make release` | `signoff run --release` at each level, against the committed record |
| `make antenna` | the kit's antenna deck, made strict, on each level's final GDS (also part of `make -k signoff`) |
| `make sky130` | the sky130 reference netlist with its cell and area estimate |
| `make handoff` | both levels' hand-off into build/handoff (GDS, LEF, Liberty at three corners, netlists, SPEF at three RC corners, SDC per mode, kit wrappers, sky130 reference), each view read back once, and the manifest runs/handoff_manifest.rst |
| `make pictures`, `make unit-image` | the routed layout pictures and the instance's cells by unit |
| `make cell-counts` | instance and top cell counts at RECIP_BITS 14 to 20 |
| `make unit` | the unit benches of the mapping unit, the instance and the top's register and crossing units |
| `tests/run_bench.sh` | the top-level testbench, every run, outside `signoff` |

Every stage reruns only when the content of its inputs changes.
