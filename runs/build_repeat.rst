Repeatable builds
=================

Two clean builds of commit 7561a93 on this machine ended in two different
routed tops, at setup +0.147 and +0.356 ns (run record *Release 1.0*,
section Release 1.1 baseline). Either could come out of a checkout, so a
released figure could not be rebuilt from it. We looked for the first stage
whose output differs between two builds of one commit, by content and not
by figures, and for its cause in our scripts.

Two builds of release 1.1
-------------------------

We built a clean clone of commit dfde5bd, whose build inputs are those of
commit 7f2455f, with `make -j 3 instance views top`, and compared it with
the release 1.1 build of 7f2455f (run record *Release 1.0*, section
Release 1.1). Each stage's database was compared byte for byte and as the
DEF and Verilog that OpenROAD writes from it.

.. list-table::
   :header-rows: 1

   * - level
     - output
     - result
   * - both
     - ``1_synth.v``
     - equal
   * - instance
     - every stage to ``8_final``, DEF and Verilog
     - equal, and every database equal byte for byte up to ``5_cts``
   * - instance
     - timing views (Liberty, LEF, clock scripts)
     - equal. The views' SPEF files differ in their ``*DATE`` line only
   * - instance
     - ``8_final.gds``
     - differs from byte 16 on, the time of writing in the GDS header
   * - top
     - ``2_floorplan`` and ``3_pdn``
     - equal byte for byte
   * - top
     - ``4_place``, ``5_cts``, ``6_grt`` as DEF, Verilog and guides
     - equal, but the databases differ
   * - top
     - ``7_route`` and later
     - differ. Track assignment wrote 20,459 against 20,410 vertical
       wires (``DRT-0186``), the first routing iteration ended at 2,008
       against 2,011 violations, and the antenna repair then placed other
       diodes

DEF and Verilog are written in name order. We listed the top's
``4_place.odb`` instances and nets in the database's own order, through the
odb Python interface, and found the same objects in a different order. The
port buffers ``input17180`` and ``input17181`` of ``apb_paddr[0]`` and
``apb_paddr[10]``, and the nets ``apb_paddr[0]``, ``apb_paddr[10]`` and
``apb_paddr[11]``, stood in other slots of their tables.

The detailed router follows the database's order. We ran the route stage
again from each build's own ``6_grt.odb``, at 8 threads. Each rerun wrote
the track assignment and first-iteration counts of the build that it came
from, so the router repeats its result for a given database.

Cause
-----

We placed the top ten times from the clean build's ``3_pdn.odb``. A probe
after each step of ``flow/place.tcl`` wrote the instance and net names in
table order, and in runs f to j also the slots that the next new instance
and net would take.

.. list-table::
   :header-rows: 1

   * - runs
     - threads
     - after the scan stage, next slots (instance, net)
     - ``4_place.odb``, sha256
   * - a, b
     - 8
     - not probed
     - ``183a04aae8c3``
   * - c, e
     - 8, addresses not randomized (``setarch -R``)
     - not probed
     - ``19676b93116f``
   * - d
     - 8, addresses not randomized
     - not probed
     - ``fec4a256bc5e``
   * - f
     - 8
     - 19,348 and 19,978
     - ``19676b93116f``
   * - g, h
     - 8
     - 31,668 and 32,001
     - ``183a04aae8c3``
   * - i, j
     - 1
     - 31,668 and 32,001
     - ``eb950e4806d6``
   * - the clean build of dfde5bd
     - 8
     - not probed
     - ``19676b93116f``
   * - the release 1.1 build
     - 8
     - not probed
     - ``eb950e4806d6``

Twelve placements of one database ended in four different databases, with
or without address randomization, and the release 1.1 build matched two
runs at one thread. The names in table order were the same in every run up
to and including the scan stage. The slots that the next objects would take
already differed after the scan stage (run f against g and h), and the order
first showed after ``buffer_ports``, which creates the first objects after
it.

The scan stage (``flow/scan_chains.tcl``) removes the tie cells, buffers and
nets that stitching leaves unloaded. It put those nets in order with
``lsort -unique`` on their handles. An OpenDB handle spells the address of
its object, so the nets were removed in an order set by the heap, which
eight threads lay out differently from run to run. The database keeps the
freed slots and hands them out to the next objects in the order they were
freed.

Fix
---

* The scan stage takes the nets to clean up in name order
  (``flow/scan_chains.tcl``, section Stitching). Placed four times from the
  same ``3_pdn.odb`` at 8 threads with only this change, the top's
  ``4_place.odb`` came out byte-identical each time (sha256
  ``d959ac3636eb``).
* The GDS is written without time stamps (``flow/gds.py``). Two GDS files of
  one DEF written with the change compared equal, and one written without
  it differed from byte 11.
* The views' SPEF files are written with a blank date
  (``flow/rc_corners.tcl``), as the route and final SPEF files already
  were.

Other causes that the review of release 1.2 found and that are fixed
(design review, section Release 1.2):

* The IHP and sky130 syntheses of the top ran side by side under
  ``make -j`` and both wrote ``build/babbitt_mbe/abc.constr``, which ABC
  reads by path. Each kit now writes its own file.
* The stage stamps did not cover the extraction rules or the sign-off SDC
  procedures that the constraints source, and the GDS rule did not depend on
  the layer map. A change to any of them now reruns the stages that read
  it.

The comparison
--------------

``flow/compare_builds.sh BUILD_A BUILD_B`` compares two build folders:
the synthesis netlists of both kits, every stage's database byte for byte
and as DEF and Verilog, the guides, the route and final SPEF files, the
final DEF, netlist and GDS of both levels, and the instance's timing views.
It fails on any difference or missing file. Run on the clean build of
dfde5bd against the release 1.1 build, it failed as below.

::

   mbe_instant/6_grt.odb                DIFFERS  c52406d975c81c05 a18d8196b4e2ffff, first at byte 14674957, line 22142
   mbe_instant/8_final.spef             missing /var/cache/babbitt-rel11-build/mbe_instant/8_final.spef
   mbe_instant/8_final.gds              DIFFERS  519938d09940c491 25ce426ce3edb89a, first at byte 16, line 1
   babbitt_mbe/4_place.odb              DIFFERS  19676b93116f56c1 eb950e4806d6a08b, first at byte 434683, line 2588
   babbitt_mbe/5_cts.odb                DIFFERS  406241f7d73b6aae 36acaf06b3033af2, first at byte 458899, line 2606
   babbitt_mbe/6_grt.odb                DIFFERS  3abd933b19d3b84b 43cf01998210bca4, first at byte 475107, line 2878
   babbitt_mbe/7_route.odb              DIFFERS  bb4f809d7ca3d361 5ab0f20138936407, first at byte 476344, line 2880
   babbitt_mbe/7_route.odb as DEF       DIFFERS  fb5e421a8af66dbd c487f78a02ccefdb, first at byte 30715, line 707
   babbitt_mbe/7_route.odb as Verilog   DIFFERS  137dfc1524966e19 efeda359ec0bc742, first at byte 757724, line 38718
   babbitt_mbe/8_final.odb              DIFFERS  e4d76acb884d258d a6f196d3c19c6de1, first at byte 466952, line 2871
   babbitt_mbe/8_final.odb as DEF       DIFFERS  63874a118b7384ad adc44074334e422e, first at byte 30715, line 707
   babbitt_mbe/8_final.odb as Verilog   DIFFERS  004234c54fb0a8fd 99794ad443f68dae, first at byte 757318, line 38713
   babbitt_mbe/7_route.spef             DIFFERS  987e261860634302 947ba0f0c2dba59d, first at byte 294668, line 19992
   babbitt_mbe/8_final.def              DIFFERS  63874a118b7384ad adc44074334e422e, first at byte 30715, line 707
   babbitt_mbe/8_final.v                DIFFERS  004234c54fb0a8fd 99794ad443f68dae, first at byte 757318, line 38713
   babbitt_mbe/8_final.spef             missing /var/cache/babbitt-rel11-build/babbitt_mbe/8_final.spef
   babbitt_mbe/8_final.gds              DIFFERS  471d0e80c0d7053b d6c4b5bea1553043, first at byte 18, line 1
   babbitt_mbe/1_synth_sky130.v         missing /var/cache/twin1-build/babbitt_mbe/1_synth_sky130.v
   FAIL compare builds: 18 files differ or are missing

The other 48 comparisons were equal. The release 1.1 build folder no
longer held the final SPEF files, and the clean build of dfde5bd had no
sky130 netlist, since it was built without ``make sky130``.

The instance's ``6_grt.odb`` differs in its bytes, while its DEF, Verilog and
guides are equal and so is every later stage of the instance. We listed its
instances and nets in table order and found them equal too.

The resizer's setup repair
--------------------------

We ran the instance's global route stage twice more from the
``5_cts.odb`` of build A of release 1.2, at 8 threads, and wrote the
database after each step. The databases were byte-identical after the port
diodes, pin access, global routing, ``repair_design`` and the first
incremental route, and differed from ``repair_timing -setup`` on. After that
step their DEF and their instances and nets in table order were equal. The
bytes differ in a list of 32-bit object numbers, one of which stands at
another place in the list. The four ``6_grt.odb`` files that we had from
that input, those of the two release 1.2 builds below and of the two runs,
all differ in their bytes.

``repair_timing`` is a step of the tool that is not repeatable at a fixed
thread count from an identical database. We have found no output that it
changes, since the later stages of both levels wrote equal databases, DEF,
netlists and GDS in the comparison of the release 1.2 builds below. ``flow/compare_builds.sh`` therefore reports a
database that differs in its bytes alone apart, and lets the DEF, netlists,
SPEF, GDS and views decide.

Two builds of release 1.2
-------------------------

Build A of release 1.2 is a clean clone of commit c6b4698 built with
``make -j 3 -k signoff SIGNOFF_FLAGS=--record``. A second clean clone, of
commit 293e8fd, was built at the same time with ``make -j 3 instance views
top sky130``. The two commits differ only in the scan shift simulation and its
record, which no stage reads. The final SPEF files of build A were extracted
with the command of their make rule, since ``make signoff`` does not build
them. ``flow/compare_builds.sh`` passed::

   mbe_instant/6_grt.odb                DIFFERS  fead7cd73e03bf42 9e3449f2f150160a, first at byte 14845446, line 28860
   babbitt_mbe/6_grt.odb                DIFFERS  1eb84c1ed679ece9 7b80b8ae8ff0f530, first at byte 19249310, line 21288
   PASS compare builds: every stage's DEF and netlist and every final file of both levels is the same, and 2 databases differ in their bytes only

The other 64 comparisons were equal, among them every database of both
levels from ``7_route`` on, byte for byte, the GDS of both levels and the
instance's timing views. The two databases that differ are those of the
global route stage, as in section The resizer's setup repair.

Build B of release 1.2, a clean clone of commit fd5fcb1, compared with
build A in the same way and passed, with its own ``6_grt.odb`` at the
instance (``01563090900a6a69``) and the top's equal to that of the second
build above (``7b80b8ae8ff0f530``). So three clean builds with the build
inputs of release 1.2 gave one set of outputs (run record *Release 1.0*, section Release 1.2).
