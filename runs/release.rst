Release 1.0
===========

Release 1.0 is the build of commit 8d5637b ("Release runs as make targets
of their own"). We cloned that commit into a fresh folder, gave it an empty
build folder, and ran

.. code-block:: sh

   make -j 3 -k signoff SIGNOFF_FLAGS=--record
   make release-instance
   make release-top

The first command built both levels from synthesis to GDS, ran ``signoff``
on each, renewed runs/signoff.csv and ran every own check. It took 84
minutes and ended with exit status 0. The release runs then judged the
same databases against the renewed record, each in a folder of its own
(build/release/NAME), so that the sign-off folders that the top and the
hand-off read stay as the sign-off runs left them. The record was
committed as it was written.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - not applicable
   * - ``mbe_instant``, sign-off with ``--record``
     - SIGNOFF PASS, 29 checks passed
     - frozen, rebuilt, levels, faults, record
   * - ``babbitt_mbe``, sign-off with ``--record``
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, faults, record
   * - ``mbe_instant``, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - frozen, rebuilt, levels, faults
   * - ``babbitt_mbe``, ``--release``, second run
     - SIGNOFF PASS, 31 checks passed
     - frozen, rebuilt, faults

``frozen`` and ``rebuilt`` have nothing to judge, because no ECO
configuration exists, and ``faults`` because the configurations list no
planted fault. ``record`` is not compared in a run that writes the record.
In the instance's runs ``levels`` has no hardened block below it.

Runs that failed
----------------

* The first attempt gave ``SIGNOFF_FLAGS="--release --record"`` to the same
  make command. The instance's sign-off run stopped at once with
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``. We stopped the build, made the release runs
  make targets of their own (commit 8d5637b) and started again from an
  empty build folder.
* The first release run of the top was started while the top's sign-off
  run was still in its DRC, before it had written the top's record rows.
  It compared the top with the rows of the earlier top build and failed
  only its record check::

     fail excepted_endpoints: 8860, recorded as 8850 (within 0.02)
     fail setup_slack_ns: 0.14696, recorded as 0.35638 (within 0.145)

  Run again once the record had been written, it passed.

Figures
-------

The figures come from the sign-off runs' report.json files. The release
runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbe_instant``
     - ``babbitt_mbe``
   * - synthesized cells
     - 22,041
     - 25,309
   * - cells, buffers and ties aside
     - 22,037
     - 25,241, and 113,389 with the four instances
   * - die
     - 1053.60 x 1572.48 um
     - 4315.20 x 2158.38 um
   * - core
     - 1044.00 x 1564.92 um
     - 4274.88 x 2120.58 um
   * - utilization
     - 52.2% with the SRAMs
     - 81.2% with the instances
   * - power under the workload
     - 21.38 mW
     - 106.46 mW, each instance at 21.38 mW
   * - static IR drop, VDD
     - 0.601 mV, 0.050% (at most 2%)
     - 1.05 mV, 0.088% (at most 1%)
   * - static IR drop, VSS
     - 0.631 mV, 0.053% (at most 2%)
     - 0.844 mV, 0.070% (at most 1%)
   * - port skew at ``clk`` (slow corner)
     - 0.356 ns (at most 0.5 ns)
     - 0.479 ns (at most 0.5 ns)
   * - port skew at ``pclk`` (slow corner)
     -
     - 0.180 ns (at most 0.6 ns)
   * - clock slew (typical corner)
     - 84.9 ps (at most 150 ps)
     - 76.2 ps (at most 150 ps)
   * - worst data slew (slow corner)
     - 0.541 ns at bank 1's ``B_ADDR[3]`` (at most 0.595 ns)
     - 1.885 ns at ``u_coef.result_6[35]`` (at most 2.507 ns)
   * - DRC, LVS, antenna and routing faults
     - 0
     - 0
   * - line and branch coverage
     - 100% and 100%
     - 100% and 99.4%
   * - mutants caught, all and control
     - 90% and 90%
     - 93.3% and 90%
   * - throughput, latency
     - 1,000 pixels per kilocycle, 26 cycles
     - 1,000 pixels per kilocycle, 26 cycles

Worst slack by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - instance setup
     - instance hold
     - top setup
     - top hold
   * - func
     - slow
     - +0.404
     - +0.201
     - +0.147
     - +0.193
   * - func
     - typical
     - +1.016
     - +0.113
     - +1.851
     - +0.096
   * - func
     - fast
     - +1.360
     - +0.039
     - +2.283
     - +0.023
   * - shift
     - slow
     - +22.342
     - +0.201
     - +2.663
     - +0.193
   * - shift
     - typical
     - +22.889
     - +0.113
     - +4.522
     - +0.096
   * - shift
     - fast
     - +23.210
     - +0.039
     - +5.572
     - +0.023

The top's worst setup path runs from ``u_acc.weight[27]`` to
``u_acc.partial_23[559]`` and its worst hold path from ``u_inst2/smp_valid``
to ``u_acc.return_miss[2]``, at the fast corner. The top's sign-off times
the instances by their Liberty views.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across the instance boundary
     - PASS in func and shift at the slow and fast corners. Worst setup
       +0.147 ns (func, slow) and worst hold +0.017 ns (fast). Paths that
       cross the boundary have at least +1.212 ns of setup and +0.017 ns
       of hold slack
   * - current density of the supply grids
     - PASS. Worst piece 25.7% of its limit in the instance (VDD, Metal1)
       and 31.6% at the top (VSS, Metal1), both cell supply pins judged at
       Metal1's minimum width
   * - scan shift simulation
     - PASS, 2 instance chains in 4,662 cycles and 12 top chains in 5,955
       cycles, chain 11 with 1,942 flops
   * - floorplan and scan check of the placed instance
     - PASS, utilization 49.0% placed, 2 complete chains
   * - four-state simulation
     - PASS
   * - sky130 netlist check
     - PASS, 118,642 kit cells, 16 ``sky130_sram_1kbyte_1rw1r_32x256_8``
       and 73 ``sky130_fd_sc_hd__sdlclkp_1``
   * - sky130 gate-level bench
     - PASS, all 12 runs

Against the earlier records
---------------------------

The README's figures before this release came from the fourth instance
run and from a top built on it before the ECO stage upsized drivers near
their slew limit. In this build:

* The top's slew miss is gone. The ECO stage upsized one driver,
  ``_35705_`` from sg13g2_nor4_1 to sg13g2_nor4_2, and added three hold
  buffers. The worst data slew is 1.885 ns against 2.507 ns.
* The top's worst setup slack fell from +0.356 ns to +0.147 ns, and its
  hold slack rose from +0.002 ns to +0.023 ns.
* The top's port skew at ``clk`` rose from 0.250 ns to 0.479 ns, at
  ``u_coef.cf_load[3]``, which the clock reaches 0.479 ns after the mean at
  the slow corner. It passes by 21 ps. A timing report of the clock path
  on the release database shows the cause. The register's leaf net comes
  from ``clkbuf_4_11_0_clk_regs`` at x = 2082 um and runs about 1.3 mm east
  through four repeaters (``wire16115``, ``wire16114``, ``wire16088`` and
  ``wire16133``), which add 0.655 ns after the leaf buffer. We have not
  traced why the tree put this register in a cluster so far from it, nor
  what the earlier top did differently.
* The instance's setup slack is +0.404 ns, against +0.425 ns in the fourth
  run, after the ECO stage rerouted 22 nets.

Notes of the tool
-----------------

* The release runs ran the kit's main DRC deck (590 rules) but not its
  extra rules, which ``signoff`` leaves out of a release of over 10,000
  cells. The sign-off runs ran the extra rules as well (862 rules at the
  top) and passed. Density was checked in neither.
* At the top the instances are black boxes for DRC and LVS, judged by the
  instance's own passing run. Their inputs have no antenna figures, since
  the abstract carries no ANTENNAGATEAREA.
* The extraction deck is nominal only. The maximum and minimum RC scale its
  capacitances by 1.12 and 0.88.
* Power uses activity from a simulation without cell delays, so glitch
  power is left out.
* Nine mutants survived, four at the top and five in the instance. After
  the release the bench gained checks that kill three of them, and the run
  record *Mutants*, section Release 1.0 survivors, gives the reasons why
  the other six stand.

Release 1.1
===========

Baseline
--------

Before any change of release 1.1 we cloned commit 7561a93, the last commit
of release 1.0, into a fresh folder with an empty build folder and ran
``make -j 3 -k signoff``. The instance ended with SIGNOFF PASS (30 checks).
The top failed only its record check, because two of its figures came out
as in the top build before release 1.0 and not as in the release itself:

::

   fail excepted_endpoints: 8850, recorded as 8860 (within 0.02)
   fail setup_slack_ns: 0.35638, recorded as 0.14696 (within 0.145)

The same pair of figures appears in the first failed release run above, so
two builds of the same inputs on this machine can end in either of two
routed tops. We did not trace which step differs. Make then left out flat
timing and the current density check, which wait for both sign-off runs,
and we ran them by hand on the two sign-off folders with the scripts of
release 1.1, since those add the typical corner, the delay cells behind the
instance inputs and the bounds of the read-back. The figures of this build:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - made by
   * - boundary paths of flat timing more than 20 ps from the views, func
     - slow 1,563 of 1,585, typical 1,346 of 1,584, fast 1,254 of 1,585
     - ``flow/flat_timing.sh``
   * - boundary paths outside -0.145 to +0.010 ns, views less flat, func
     - slow 1,431 (up to +0.405 ns), typical 1,422 (+0.244 ns), fast 1,396
       (+0.157 ns)
     - the same comparison
   * - the same in shift mode, where ``rst_n`` reaches the instances unregistered
     - slow 1,427 (up to +2.652 ns), typical 1,418, fast 1,392
     - the same comparison
   * - boundary skew of flat timing, func
     - 1.472 ns slow, 0.935 ns typical, 0.654 ns fast
     - ``flow/flat_timing.sh``
   * - delay cells within two cells of an instance input
     - 672, 168 in each instance; the longest 0.904 ns at the slow corner,
       ``u_inst1/hold14738`` behind ``u_inst1/fw_pix[11]``
     - ``flow/flat_timing.sh``
   * - worst transition at an instance input
     - 1.168 ns slow, 0.695 ns typical, 0.409 ns fast, at ``u_inst1/scan_en``
       from ``place10543`` (sg13g2_buf_1); 574 of 708 inputs above 0.15 ns
       at the slow corner
     - ``flow/instance_pins.tcl`` on the top's sign-off parasitics
   * - port skew, ``clock_skew_ns`` and clock slew of the top
     - 0.250 ns, 1.269 ns, 84.7 ps (release 1.0 itself: 0.479 ns and 1.42 ns)
     - the top's ``signoff`` run
   * - current density, worst use of the limit
     - instance Metal1 25.7%, TopMetal1 0.0000 mA/um; top Metal1 37.7%,
       TopVia2 1.0%, TopMetal2 0.0000 mA/um
     - ``flow/check_current_density.py`` on both sign-off folders

The top's clock tree before the change, the longest leaf net and the
arrival span of its registers are in the run record *Clock tree balance*,
section Release 1.1, and the views' comparison with their netlists in the
run record *Timing views*.

Runs
----

Release 1.1 is the build of commit 7f2455f. We cloned that commit into a
fresh folder with an empty build folder and ran ``make -j 3 -k signoff
SIGNOFF_FLAGS=--record``, which took 115 minutes and gave no error. Once
each level's sign-off run had written its record rows, its release run
(``signoff run --release`` into build/release/NAME, the command of ``make
release-instance`` and ``make release-top``) was started beside the rest of
the build, and ``make handoff`` followed flat timing.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``mbe_instant``, sign-off with ``--record``
     - SIGNOFF PASS, 29 checks passed
   * - ``babbitt_mbe``, sign-off with ``--record``
     - SIGNOFF PASS, 30 checks passed
   * - ``mbe_instant``, ``--release``
     - SIGNOFF PASS, 30 checks passed
   * - ``babbitt_mbe``, ``--release``
     - SIGNOFF PASS, 31 checks passed
   * - own checks: scan shift (14 chains), four-state, sky130 netlist and
       gate-level bench (12 of 12), floorplan check, flat timing at three
       corners, current density, drop at the slow and fast corners, feed
       points against the top's database
     - all passed
   * - ``make handoff``
     - every view read back, ``handoff_check: OPEN, 2 listed misses``

Figures of the release runs:

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - setup, func, slow / typical / fast (ns)
     - +0.301 / +1.184 / +1.437
     - +0.328 / +1.768 / +2.212
   * - hold, func, slow / typical / fast (ns)
     - +0.196 / +0.105 / +0.033
     - +0.188 / +0.105 / +0.021
   * - port skew at ``clk``, slow / typical / fast (ns)
     - 0.387 at the slow corner
     - 0.073 / 0.038 / 0.034, ``pclk`` 0.086 / 0.051 / 0.034
   * - ``clock_skew_ns``, clock slew
     - 0.822 ns, 84.8 ps
     - 0.368 ns, 67.4 ps
   * - ``clk`` arrival span over the top's registers, slow (``flow/clock_report.tcl``)
     -
     - 0.368 ns, insertion 4.638 / 4.808 / 5.005 ns; ``pclk`` 0.306 ns
   * - longest clock leaf net of the top
     -
     - 695 um of pin spans, farthest sink 382 um, one repeater
   * - instances' registers from the top's mean, slow
     -
     - +0.005, +0.043, +0.008, -0.031 ns
   * - worst transition at an instance input, slow
     -
     - 0.061 ns at ``u_inst0/fw_pix[71]``, 0 of 708 above the budget
   * - delay cells within two cells of an instance input
     - one, behind ``rst_n``
     - 4 in all, the longest 1.065 ns behind ``u_inst0/rst_n``
   * - static drop, typical, VDD / VSS
     - 0.60 / 0.71 mV
     - 4.06 / 4.03 mV
   * - static drop, worst rail, slow / fast
     - 0.059% / 0.061%
     - 0.345% / 0.342%
   * - current density, worst use
     - 23.3% (Metal1)
     - 49.6% (Metal1), TopMetal2 6.7%, TopVia2 6.4%
   * - power of the workload
     - 22.94 mW
     - 117.48 mW
   * - utilization
     - 52.3%
     - 81.7%

Flat timing passed in both modes at all three corners, with a least setup
slack of +0.301 ns and a least hold slack of +0.021 ns, and no boundary
path differs from the views by more than 20 ps in function mode. The
read-back of the hand-off and its two listed misses are in the run record
*Timing views*, section Release 1.1.

Release 1.2
===========

Build A is a clean clone of commit c6b4698 with an empty build folder, built
with ``make -j 3 -k signoff SIGNOFF_FLAGS=--record``. Its instance passed
sign-off, and the top failed one check, crossings in mode shift, with 2,444
unlisted crossings from ``rst_n`` and ``presetn``: with ``scan_en`` free the
search now follows the reset bypass of test mode. Commit 743e6e5 lists that
bypass as a crossing of mode shift, and the same checkout, moved to it, ran
``make -j 3 -k signoff SIGNOFF_FLAGS=--record`` again. No stage was rebuilt,
since no build input changed. A second clean build compared equal to build
A (run record *Repeatable builds*).

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, func, slow / typical / fast (ns)
     - +0.186 / +1.250 / +1.485
     - +0.200 / +1.849 / +2.259
   * - hold, func, slow / typical / fast (ns)
     - +0.153 / +0.075 / +0.024
     - +0.197 / +0.095 / +0.027
   * - setup, shift, slow / typical / fast (ns)
     - +17.831 / +20.192 / +21.560
     - +1.989 / +4.097 / +5.314
   * - port skew, clock skew, clock slew
     - 0.416 ns, 0.826 ns, 63.4 ps
     - 0.259 ns, 0.409 ns, 57.1 ps
   * - excepted endpoints
     - 0
     - 20,780, against 8,850 in release 1.1, since the crossing bounds now
       also cover ``scan_en`` in mode shift
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 96.7% / 80%
     - 100% / 99.4%, 93.3% / 95%
   * - static drop, worst rail, typical
     - 0.050%
     - 0.291%
   * - power of the workload
     - 22.01 mW
     - 108.99 mW
   * - utilization
     - 52.5%
     - 81.6%

The own checks passed: scan shift through 13 chains with all 480 captured
read-data bits as predicted, four-state simulation, sky130 netlist check and
gate-level bench, floorplan check, flat timing, current density, the drop at
the slow and fast corners, and the feed points against the top's database.
The arrivals of ``flow/clock_report.tcl`` on the final top are in the
integration notes, section Clocks.

Build B
-------

Build B is a clean clone of commit fd5fcb1, which holds build A's record,
with an empty build folder. It ran three makes in turn::

   make -j 3 -k signoff
   make -j 3 -k release handoff pictures
   make -j 2 build/mbe_instant/8_final.spef build/babbitt_mbe/8_final.spef

The first took 2 h 6 min and ended with exit status 0, the second 18 min,
also with 0. The third writes the final SPEF that ``flow/compare_builds.sh``
compares, which the sign-off target does not build.

.. list-table::
   :header-rows: 1

   * - run
     - instance
     - top
   * - sign-off run
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - SIGNOFF PASS, 31 checks, record 18 of 18
   * - release run, ``--release``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - SIGNOFF PASS, 31 checks, record 18 of 18
   * - coverage lines / branches, release run
     - 100% / 98.2%
     - 100% / 99.4%
   * - mutants all / control, release run
     - 96.7% / 80%
     - 86.7% / 90%

Every figure of both sign-off runs equals build A's, save the simulation
time. At a release ``signoff`` does not count the test-mode bench, an extra
bench, so the release run's coverage and mutants are those of the design's
own bench (run record *Test-mode bench*). The top's 26 of 30 mutants is the
least that meets the bar.

Every own check passed again: scan shift through 13 chains with all 480
captured read-data bits as predicted, four-state simulation, sky130 netlist
check and gate-level bench, floorplan check, flat timing, current density,
the drop at the slow and fast corners, and the feed points.

``flow/compare_builds.sh /var/cache/rel12a-build /var/cache/rel12b-build``
passed: every stage's DEF and netlist, the routing guides, both SPEF files
of each level, both GDS files, the sky130 netlist and the instance views are
the same, and every database from ``7_route.odb`` on is byte-identical.
Only the two ``6_grt.odb`` files differ in their bytes, as listed in the run
record *Repeatable builds*. The first comparison, before the third make,
failed on the two missing SPEF files.

``make handoff`` read back every view. Every netlist with its SPEF and SDC
gave the sign-off slack within 0.001 ns, at both levels, in both modes and
at the three corners, and the three bad inputs failed. The misses that
signoff/pending carries under ``handoff_views`` are these:

* In mode ``shift`` the top's view reads ``scan_en`` up to 2.075 ns more
  setup slack than its netlist at the slow corner, 1.230 ns at the typical
  and 0.774 ns at the fast corner, where the netlist's slack is 21.0 ns or
  more. Its hold slack there reads 0.353, 0.212 and 0.135 ns more. The
  top's arcs from ``scan_en`` are those that ``write_timing_model`` wrote,
  since the pin reaches both clocks.
* The top's timing with the instance views reads the paths from
  ``scan_en`` into the instances up to 1.097 ns more slack than flat timing,
  where their slack is 17.2 ns or more. The instance's view agrees with its
  own netlist at ``scan_en`` within 0.001 ns, so the difference arises at
  the top. We have not traced it.
* Of the other paths across the instance pins, 1 to 31 a corner lie beyond
  the bound of +0.010 ns, at most by 9 ps. They are setup paths with at
  least 5.68 ns of flat slack and hold paths with at least 0.51 ns.

Release 1.1 had only the last kind, 28 paths out of ``u_inst2``. The
``scan_en`` paths are new, since mode ``shift`` now leaves ``scan_en``
free. After the run we rewrote the reason of the pending row to state
these misses. The row's name and the checks are unchanged.

The manifest (runs/handoff_manifest.rst) and the layout pictures
(runs/route_instance.png, runs/route_top.png) are build B's.


Release 1.3
===========

Development build
-----------------

Release 1.3 has not been released. One development build of its flow ran
in one build folder, from the working tree of commits 23a84f8 to 624ee0c,
whose build inputs are those of 624ee0c. The instance was built with
``make instance`` and then an ECO iteration (run record *Instance area*),
and the rest with ``make -j 3 -k signoff``, after which
``make signoff-instance``, ``make signoff-top SIGNOFF_FLAGS=--record`` and the
own checks ran again, since a failed record check of the instance had held
the top back. The instance passed sign-off, and the top failed one check.

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - verdict
     - SIGNOFF PASS, 30 checks, the record renewed by ``--record`` first
     - SIGNOFF FAIL, 29 checks passed, electrical failed
   * - setup, func, slow / typical / fast (ns)
     - +0.093 / +0.929 / +1.284
     - +0.252 / +1.772 / +2.218
   * - hold, func, slow / typical / fast (ns)
     - +0.172 / +0.095 / +0.041
     - +0.199 / +0.100 / +0.031
   * - setup, shift, slow / typical / fast (ns)
     - +16.966 / +19.698 / +21.258
     - +2.114 / +4.231 / +5.390
   * - port skew, clock skew, clock slew
     - 0.482 ns, 0.869 ns, 65.2 ps
     - 0.200 ns, 0.365 ns, 70.6 ps
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 96.7% / 85%
     - 100% / 99.6%, 93.3% / 95%
   * - static drop, worst rail, typical, workload
     - 0.070%
     - 0.374%
   * - power of the workload, typical
     - 21.88 mW
     - 113.63 mW
   * - utilization
     - 51.43%
     - 81.4%
   * - ``FIGURE mbist_cycles``
     - 5,136
     - 5,136

The top's electrical check failed on fanout at every corner and mode:
``clkbuf_0_u_acc.u_weight_cg.gated_clk`` drives 16 leaf buffers against the
limit of 8. Release 1.2 had three levels of buffers on that gated clock.
The tree builder's sg13g2_buf_8 leaves, named for the instance's area,
applied at the top as well and gave that net 16 leaves under its root.
The commit of this record keeps the option to the instance, and the top's
layout has not been built again with it. Build A below showed this reading
wrong: the top failed the same way without the option (run record *Clock
tree balance*, section Top tree fanout).

The own checks passed: the scan shift simulation through 13 chains with all
512 captured read-data bits as predicted, the four-state simulation, the
sky130 netlist check and gate-level bench with all 11 runs, the floorplan
check, flat timing (func and shift at three corners), current density
(instance 25.0% and top 35.7% of the limit, each a Metal1 piece in a cell's
supply pin at minimum width) and the drop at the slow and fast corners.
The feed points against the top's database were checked by
``make power-sources-check`` in the same run.

Memory test activity
--------------------

``flow/ir_corners.sh`` with ``IR_WORKLOAD=test=memtest`` ran power and drop at
three corners with the activity of the memory test run (``make ir-memtest``
runs the same):

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - power (mW)
     - worst rail drop
   * - instance
     - typical / slow / fast
     - 27.74 / 22.41 / 34.65
     - 0.072% / 0.071% / 0.074% (limit 2.0%)
   * - top
     - typical / slow / fast
     - 128.53 / 103.93 / 160.32
     - 0.366% / 0.365% / 0.377% (limit 1.0%)

The instance's power rises from 21.88 to 27.74 mW at the typical corner in
a memory test. At the top's strap ends the largest current of one end is
5.17 mA on ``VDD`` at the typical corner, against 4.62 mA in the workload at
the fast corner. Current density was not judged with this activity in the development
build.

The routed instance of the development build is runs/route_instance_development_13.png
(``make pictures``, flow/layout_image.py). The BIST nets come down both
channels, and a few Metal5 wires cross the banks, which block only the
layers up to Metal4.

Build A
-------

Build A is a clean clone of commit 21b8eec with an empty build folder,
built with ``make -j 2 -k signoff SIGNOFF_FLAGS=--record`` in 2 h 26 min.
Both levels passed sign-off, and every own check passed. Its record is
commit a8373a2.

A first build A, a clean clone of commit 63b53be, failed the top's
electrical check on the fanout of ``clkbuf_0_u_acc.u_weight_cg.gated_clk``
(16 against 8), as the development build had. Commit 21b8eec splits such
tree nets in the clock tree stage (run record *Clock tree balance*, section
Top tree fanout), and build A started again from a clean clone of it. The
instance's databases of both clones are the same bytes
(``8_final.odb`` sha256 ``99bdf2e674e5``), the development build's too.

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - verdict
     - SIGNOFF PASS, 29 checks, the record written
     - SIGNOFF PASS, 30 checks, the record written
   * - setup, func, slow / typical / fast (ns)
     - +0.093 / +0.929 / +1.284
     - +0.230 / +1.763 / +2.208
   * - hold, func, slow / typical / fast (ns)
     - +0.172 / +0.095 / +0.041
     - +0.190 / +0.100 / +0.037
   * - setup, shift, slow / typical / fast (ns)
     - +16.966 / +19.698 / +21.258
     - +2.107 / +4.226 / +5.391
   * - port skew, clock skew, clock slew
     - 0.482 ns, 0.869 ns, 65.2 ps
     - 0.185 ns, 0.352 ns, 71.5 ps
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 96.7% / 85%
     - 100% / 99.6%, 93.3% / 95%
   * - static drop, worst rail, typical, workload
     - 0.070%
     - 0.374%
   * - power of the workload, typical
     - 21.88 mW
     - 113.99 mW
   * - cell area, utilization
     - 455,197 um2, 51.43%
     - 768,854 um2, 81.6%
   * - ``FIGURE mbist_cycles``
     - 5,136
     - 5,136

The top's port skew of 0.185 ns is ``clk`` in mode ``shift``
(``u_coef.sum_4[15]`` at 4.405 ns against a mean of 4.590 ns); in mode
``func`` it is 0.067 ns at ``clk`` and 0.080 ns at ``pclk``. The top's cell
area is 15,433 um2 above the development build's, since the top's tree no
longer takes sg13g2_buf_8 leaves.

The own checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - 13 chains, 4,734 cycles, all 512 captured read-data bits as predicted
   * - four-state simulation
     - passed, with one memory test
   * - sky130 netlist check and gate-level bench
     - 16 SRAM macros, 75 kit clock gates; all 11 runs passed
   * - floorplan check
     - passed
   * - flat timing, func and shift, three corners
     - setup +0.093 ns, hold +0.037 ns; in mode ``func`` one boundary path
       a corner differs from the views by more than 20 ps, in mode
       ``shift`` 8 or 9
   * - current density, workload
     - instance 25.7%, top 49.1% of the limit, each a Metal1 piece in a
       cell's supply pin at minimum width
   * - drop at the slow and fast corners, workload
     - instance 0.069% and 0.072%, top 0.376% and 0.380%
   * - drop with the memory test's activity, typical / slow / fast
     - instance 0.072% / 0.071% / 0.074% (27.74 / 22.41 / 34.65 mW), top
       0.366% / 0.365% / 0.377% (128.47 / 103.87 / 160.26 mW)
   * - current density with the memory test's activity, slow / typical /
       fast
     - instance 24.6% / 27.4% / 30.5%, top 42.4% / 47.8% / 54.2%
   * - feed points against the top's database
     - the same as committed

The top's worst current density rose from 35.7% in the development build to
49.1%, at a VSS piece of Metal1 at (723.14, 1651.86) um. We did not
trace the cell there, so the cause of the rise is not known.

Build B
-------

Build B is a second clean clone of commit 21b8eec with an empty build
folder. Its first ``make -j 2 -k signoff`` ran beside build A, before build
A's record was committed, and took 2 h 4 min. Both levels passed every check
but the top's record check, which compared its figures with the record of
the development build. Since that failure held the later own checks back,
the checkout moved to commit a8373a2, which changes only
runs/signoff.csv, and ran::

   make -j 4 -k signoff release

No stage was rebuilt. The instance's sign-off run, the instance's release
run and the top's sign-off run passed. The top's release run failed three
checks, levels, lvs and record (``power_mw`` 26.45 against 113.99), since
make ran it beside the instance's sign-off run, which empties the folder
whose report the top's run reads. The same command as the target's,
``signoff run signoff/babbitt_mbe.toml -j 8 --release --out
build/release/babbitt_mbe``, then ran alone and passed. The Makefile now
holds the top's release run behind the instance's sign-off run when a make
runs both. Every own check passed again in that make.

The checkout then moved to commit 2a36d83, which changes only notes and
records, and ran ``make -j 3 -k handoff pictures``. The read-back failed
on the first warning of its instance sessions, STA-1551 ("not a valid
endpoint") on the SDC's bound to the eight ``*_BIST_EN`` pins, which have
no check in the macro's Liberty and which the timer still times as
internal path endpoints. Commit a09d526 lets the read-back pass that one
warning on those pins alone, and the checkout, moved to it, ran the same
make again.

.. list-table::
   :header-rows: 1

   * - run
     - instance
     - top
   * - sign-off run
     - SIGNOFF PASS, 30 checks, record 18 of 18
     - SIGNOFF PASS, 31 checks, record 19 of 19
   * - release run, ``--release``
     - SIGNOFF PASS, 30 checks, record 18 of 18
     - SIGNOFF PASS, 31 checks, record 19 of 19
   * - coverage lines / branches, release run
     - 100% / 100%
     - 100% / 99.6%
   * - mutants all / control, release run
     - 96.7% / 85%, 29 of 30 and 17 of 20
     - 90.0% / 95%, 27 of 30 and 19 of 20

Every figure of both sign-off runs equals build A's, save the simulation
time. The release runs' survivors are these:

* top: ``mbe_stat_cdc``'s saturated flag never reset (11), the scan enable
  of one bank's clock gate inverted (16), which only the test-mode bench
  sees and a release does not count, a product bit of ``mbe_map`` (28), and
  ``u_mbist_cdc.u_testing_sync`` without reset (106);
* instance: the pipeline clock enable held on (12), ``bank_hold`` of the
  memory test (101, 102) and the BIST read select in test mode (109).

The reasons are in the run records *Mutants* and *Memory test bench*.

``make handoff`` read back every view. Every netlist with its SPEF and SDC
gave the sign-off figures, and the three bad inputs failed. The
instance's ``mt_`` pins lie within the bounds in every view, at most
0.002 ns from the netlist. The read-back
ended OPEN with 11 misses, all under ``handoff_views`` in signoff/pending:

* The instance's view reads ``scan_en`` in mode ``shift`` up to 1.107 ns
  less setup slack than its netlist at the slow corner, 0.686 ns at the
  typical and 0.459 ns at the fast corner. Release 1.2's view read it up to
  2.075 ns above the netlist at the top.
* The top's view lies outside the bound of +0.010 ns on 186 port paths in
  mode ``func`` and 187 in mode ``shift`` at the slow corner, by at most
  0.002 ns (``scan_out[9]`` hold).
* The top's timing with the instance views lies outside the bounds of flat
  timing on 1 to 43 boundary paths a corner: the ``scan_en`` paths into the
  instances up to 1.108 ns below, one hold path from ``u_inst0/smp_miss``
  through ``wire18842`` 0.756 ns above at the slow corner (0.465 ns at the
  typical), whose flat hold slack is 0.919 ns, and the rest up to 0.011 ns
  beyond +0.010 ns.

We have not traced these misses. The layout pictures
(runs/route_instance.png, runs/route_top.png) and the manifest
(runs/handoff_manifest.rst) are build B's.

``flow/compare_builds.sh /var/cache/rel13a2-build /var/cache/rel13b2-build``
passed: every stage's DEF and netlist, the routing guides, both SPEF files
of each level, both GDS files, the sky130 netlist and the instance views are
the same. Only the two ``6_grt.odb`` files differ in their bytes, as in
release 1.2.

Release 1.4
===========

Release 1.4 changes the top's APB slave (``mbe_apb``) and one step of the
ECO stage. The instance's RTL, flow inputs and databases are those of
release 1.3.

First top
---------

Build B below started as a clean clone of commit f57c14d (release 1.3) with
an empty build folder on a new machine. ``make -j 2 instance views sky130``
gave the instance's ``8_final.odb`` and ``8_final.gds`` with the sha256 of
release 1.3's hand-off (``99bdf2e674e5`` and ``6896938ef5fc``). The checkout
then moved to commit e2300c8, with the new slave, and ``make -j 2 top``
built the top from synthesis; the instance's synthesis ran again and gave
the same netlist, so no later instance stage ran. The flow's final report
gave setup +0.440 ns and hold +0.007 ns over its corners. With the checkout
at 0560503 (bench cases only), ``make -j 2 -k signoff SIGNOFF_FLAGS=--record``
passed the instance (28 checks), and the top failed one check:

* electrical, slew at the slow corner in both modes: ``_37405_/Y`` and
  ``_37406_/B`` at 2.661 ns against the limit of 2.507 ns.

``_37405_`` is an sg13g2_a221oi_1 in ``mbe_coef`` at x = 1565 um, and its
only load, the nor2 ``_37406_``, stands at x = 2023 um, 458 um away. The
ECO stage had listed it as near its slew limit with no larger cell and
left it. Commit fb0f8a8 puts a buf_4 halfway between such a driver and
the middle of its loads. On a copy of the same routed top, the changed
stage placed ``slew_buffer_1`` at (1795.7, 1684.0) um, and
``signoff run --only electrical`` passed 19 of 19 items; ``--only slack``
gave setup +0.231 ns and hold +0.040 ns. The make was stopped while the
top's DRC ran.

Build A
-------

Build A is a clean clone of commit e2300c8 with an empty build folder.
``make -j 2 top`` built both levels. The checkout moved to commit fb0f8a8,
and ``make -j 2 top`` ran the ECO stage of both levels again and the top's
later stages; the instance's ``8_final.odb`` came out the same bytes. Then
``make -j 2 -k signoff SIGNOFF_FLAGS=--record`` ran. Both levels passed
sign-off, and every own check passed. Its record is commit 27a7ecd.

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - verdict
     - SIGNOFF PASS, 28 checks, the record written
     - SIGNOFF PASS, 29 checks, the record written
   * - setup, func, slow / typical / fast (ns)
     - +0.093 / +0.929 / +1.284
     - +0.231 / +1.674 / +2.169
   * - hold, func, slow / typical / fast (ns)
     - +0.172 / +0.095 / +0.041
     - +0.187 / +0.100 / +0.040
   * - setup, shift, slow / typical / fast (ns)
     - +16.966 / +19.698 / +21.258
     - +2.028 / +4.260 / +5.426
   * - port skew, clock skew, clock slew
     - 0.482 ns, 0.869 ns, 65.2 ps
     - 0.323 ns, 0.598 ns, 69.4 ps
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 96.7% / 85%
     - 100% / 99.6%, 93.3% / 95%
   * - static drop, worst rail, typical, workload
     - 0.070%
     - 0.389%
   * - power of the workload, typical
     - 21.88 mW
     - 113.77 mW
   * - cell area, utilization
     - 455,197 um2, 51.43%
     - 750,895 um2, 81.4%
   * - synthesized cells
     - 22,770
     - 25,328

Every instance figure equals release 1.3's. The top's port skew of
0.323 ns is ``clk`` in mode ``shift``; in mode ``func`` it is 0.182 ns at
``clk`` and 0.105 ns at ``pclk``. ``flow/clock_report.tcl`` on the final top
with sign-off's slow SPEF gives a ``clk`` arrival span of 0.598 ns over the
top's registers, against 0.352 ns in release 1.3 and our goal of 0.5 ns.
The latest, ``u_coef.cf_idx[3:0]``, stand 0.323 ns after the mean on the
leaf ``clknet_3_2_0_u_coef.bus_clk``, whose five sinks lie up to 666 um from
its buffer. The top's cell area is 17,959 um2 below release 1.3's.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - 13 chains, 4,734 cycles, all 512 captured read-data bits as predicted
   * - four-state simulation
     - passed, with one memory test
   * - sky130 netlist check and gate-level bench
     - 16 SRAM macros, 75 kit clock gates; all 11 runs passed
   * - floorplan check
     - passed
   * - flat timing, func and shift, three corners
     - setup +0.093 ns, hold +0.040 ns; in mode ``func`` no boundary path
       differs from the views by more than 20 ps, and 10, 10 and 2 paths at
       the slow, typical and fast corners are found flat only; in mode
       ``shift`` 8 a corner differ by more than 20 ps
   * - current density, workload
     - instance 25.7%, top 53.6% of the limit, each a Metal1 piece in a
       cell's supply pin at minimum width
   * - drop at the slow and fast corners, workload
     - instance 0.069% and 0.072%, top 0.392% and 0.395%
   * - drop with the memory test's activity, typical / slow / fast
     - instance 0.072% / 0.071% / 0.074% (27.74 / 22.41 / 34.65 mW), top
       0.366% / 0.365% / 0.377% (128.59 / 103.96 / 160.41 mW)
   * - current density with the memory test's activity, slow / typical /
       fast
     - instance 24.6% / 27.4% / 30.5%, top 47.0% / 53.7% / 61.7%
   * - feed points against the top's database
     - the same as committed

Build B
-------

Build B is the checkout of the first top above. After commit fb0f8a8,
``make -j 2 top`` ran the ECO stage of both levels again, and
``make -j 2 -k signoff`` passed the instance (29 checks, the record check
against release 1.3's record included). The top passed every check but the
record check, which compared it with release 1.3's record: cell area
750,895 against 768,854 um2 (tolerance 15,400 um2) and 21,140 against 21,144
excepted endpoints. That failure held the own checks that follow the
top's sign-off run back; the scan shift simulation, the four-state
simulation, the sky130 checks and the floorplan check ran and passed.

The checkout then moved to commit 27a7ecd, which holds build A's record,
and ran ``make -j 3 -k release handoff pictures flat-timing current-density``
with no stage rebuilt:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - release run, instance
     - SIGNOFF PASS, 29 checks; coverage 100% / 100%, mutants 96.7% / 85%
   * - release run, top
     - SIGNOFF PASS, 30 checks; coverage 100% / 99.6%, mutants 90.0% / 95%
   * - hand-off and read-back
     - OPEN with 10 listed misses, the same as build A's; its
       sign-off figures came from the run that failed the record check
   * - flat timing and current density
     - flat timing as in build A; current density instance 25.7%, top
       53.6%

``flow/compare_builds.sh`` on the two build folders found every stage's DEF
and netlist and every final file of both levels the same, the instance's
views too. Only the instance's ``6_grt.odb`` differs, in bytes alone.

The hand-off files are build A's. With its checkout at commit 4cdce2b,
which adds only notes and records to 27a7ecd, ``make -j 3 handoff pictures``
wrote them from build A's databases and sign-off runs, both PASS. The
read-back gave every netlist's sign-off slack within 0.0022 ns and ended
OPEN with the 10 misses listed under ``handoff_views``, the same as build
B's. The manifest is runs/handoff_manifest.rst, and the pictures
runs/route_top.png and runs/route_instance.png come from the same make.

Mutants that survived: at the top 11, 28 and 106 in both runs and 16 in the
release run, and in the instance 12, 101, 102 and 109, all as in release
1.3. No mutant of the new slave survived.

Release 1.5
===========

Release 1.5 puts antenna diodes at the pins of the banks and the instances,
checks each GDS for antennas with the banks' and the instances' own metal,
and lets the ECO stage act on capacitance as well as slew. The RTL and the
constraints are those of release 1.4. Both levels were laid out again from
the global route stage on.

Antennas of release 1.4
-----------------------

We cloned commit b5685c6 (release 1.4's hand-off) and built the instance
from the global route stage on, over synthesis to clock tree stages of the
same stage inputs. Its ``8_final.odb`` and ``8_final.gds`` came out with the
sha256 of release 1.4's hand-off (``99bdf2e674e5`` and ``6896938ef5fc``).
``flow/check_antenna_gds.py``, the kit's antenna deck made strict, failed on
that GDS with 16 items, the two gates of each of two bank inputs flagged
under Ant.b from Metal4 to TopMetal2 against 200:

.. list-table::
   :header-rows: 1

   * - bank input
     - gates (um)
     - cumulative ratio
     - ratio by layer without a joined diode or driver
   * - bank 0 ``B_ADDR[1]`` (``net13546``)
     - (100.79, 340.92), (102.60, 340.92)
     - 220.4
     - Metal2 56.5, Metal3 73.1, Metal4 89.8
   * - an input of bank 2, not named
     - (505.53, 641.82), (507.34, 641.82)
     - 213.2
     - Metal2 20.9, Metal4 190.6

The gates lie inside the banks. The flow's own ``check_antennas`` found no
violation on that database, since it judges a net only up to a bank's pin,
and ``signoff``'s antenna check passed release 1.4 on the same grounds. The
top of release 1.4 was not checked with the strict deck.

Build A
-------

Build A is a clean clone of commit 9cf30b9 with an empty build folder,
built with ``make -j 2 -k signoff SIGNOFF_FLAGS=--record``. The global route
stage placed 736 port diodes in the instance, against 176 before, and 1,132
at the top. The instance passed sign-off (28 checks), and the antenna check
found no fault in either GDS. The top failed one check:

* electrical, capacitance at the slow corner in both modes:
  ``place12940/X`` at 301.7 fF against 300 fF.

``place12940`` is a buf_1 of the placement's repair that drives 945 um of
wire to one buf_1. The ECO stage judges capacitance on placement estimates
only. On the routed parasitics 12 drivers of the top stood at 85% of their
limit or more, and none of the instance. Commit 0a2283b makes the ECO stage
read the routed capacitance report beside the slew report and give each
such driver the next larger cell. The make was stopped during the top's
DRC, the checkout moved to 0a2283b, and the same command ran the ECO stage
of both levels again. The instance's ``8_final.odb`` came out the same
bytes, and the top's ECO upsized the 12 drivers to buf_2 or sdfrbpq_2,
beside one nor2 near its slew limit as before. The worst load of the
patched top is 243.7 fF at the slow corner.
``make -j 2 -k signoff SIGNOFF_FLAGS=--record`` then passed both levels and
wrote the record, which commit d044eaf holds.

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
   * - verdict
     - SIGNOFF PASS, 28 checks, the record written
     - SIGNOFF PASS, 29 checks, the record written
   * - setup, func, slow / typical / fast (ns)
     - +0.049 / +0.941 / +1.293
     - +0.331 / +1.718 / +2.196
   * - hold, func, slow / typical / fast (ns)
     - +0.198 / +0.110 / +0.040
     - +0.170 / +0.097 / +0.041
   * - setup, shift, slow / typical / fast (ns)
     - +16.738 / +19.575 / +21.193
     - +1.947 / +4.233 / +5.447
   * - port skew, clock skew, clock slew
     - 0.482 ns, 0.864 ns, 65.9 ps
     - 0.289 ns, 0.499 ns, 79.2 ps
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 96.7% / 85%
     - 100% / 99.6%, 93.3% / 95%
   * - static drop, worst rail, typical, workload
     - 0.071%
     - 0.403%
   * - power of the workload, typical
     - 21.89 mW
     - 112.77 mW
   * - cell area, utilization
     - 458,265 um2, 51.62%
     - 751,018 um2, 81.4%
   * - antenna diodes of the global route stage
     - 736
     - 1,132
   * - antenna check of the GDS
     - no fault
     - no fault

The instance lost 0.044 ns of setup slack at the slow corner against
release 1.4. Its worst path ends at ``u_map.coordinate[0][38]`` in the
mapping unit, away from the banks, and we have not traced what moved it.
The cells grew by 3,068 um2, and the antenna repair after global routing
placed 60 diodes against 80 in release 1.4. The top's port skew of 0.289 ns
is ``clk`` in mode ``shift``; in mode ``func`` it is 0.176 ns at ``clk``
and 0.076 ns at ``pclk``. ``flow/clock_report.tcl`` on the final top with
sign-off's slow SPEF gives a ``clk`` arrival span of 0.499 ns over the
top's registers, against 0.598 ns in release 1.4 and our goal of 0.5 ns.
The latest, ``u_coef.cf_idx[3:0]``, stand 0.289 ns after the mean on the
same leaf ``clknet_3_2_0_u_coef.bus_clk``, whose five sinks now lie up to
688 um from its buffer, and the instances' registers stand up to 0.068 ns
from the top's mean. The top's worst drop, 0.403% on ``VDD``, lies at
``port_diode_516`` at (1614.48, 1610.28) um.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - antenna check of the GDS
     - no fault at either level, 31 rules each
   * - scan shift simulation
     - 13 chains, 4,734 cycles, all 512 captured read-data bits as predicted
   * - four-state simulation
     - passed, with one memory test
   * - sky130 netlist check and gate-level bench
     - 16 SRAM macros, 75 kit clock gates; all 11 runs passed
   * - floorplan check
     - passed
   * - flat timing, func and shift, three corners
     - setup +0.049 ns, hold +0.039 ns; in mode ``func`` 0, 1 and 2
       boundary paths at the slow, typical and fast corners differ from
       the views by more than 20 ps, and 9, 11 and 5 are found flat only;
       in mode ``shift`` 8, 8 and 9 differ by more than 20 ps
   * - current density, workload
     - instance 25.8%, top 65.3% of the limit, each a Metal1 piece of
       ``VSS`` in a cell's supply pin at minimum width
   * - drop at the slow and fast corners, workload
     - instance 0.070% and 0.072%, top 0.405% and 0.411%
   * - drop with the memory test's activity, typical / slow / fast
     - instance 0.073% / 0.072% / 0.074% (27.78 / 22.44 / 34.69 mW), top
       0.366% / 0.365% / 0.378% (127.72 / 103.28 / 159.31 mW)
   * - current density with the memory test's activity, slow / typical /
       fast
     - instance 24.5% / 27.4% / 30.6%, top 56.4% / 63.4% / 71.8%
   * - feed points against the top's database
     - the same as committed

The top's worst current density rose from 53.6% in release 1.4 to 65.3% in
the workload, and from 61.7% to 71.8% with the memory test's activity at
the fast corner, each at the Metal1 piece of ``VSS`` at (1397.01,
1606.83) um. We have not traced the cause.

Build B
-------

Build B is the build folder of the working tree in which the commits of
this release were written. It was empty at commit b5685c6. Synthesis to
the clock tree ran with the stage inputs of b5685c6, which those stages
share with 9cf30b9, and the global route stage and those after it ran with
the flow of 9cf30b9, before it was committed. The ECO stage of both levels
then ran twice more as ``flow/eco.tcl`` changed: the first change stopped
at the top on a bracketed instance name, and the second is commit
0a2283b. The last run of every stage had the stage inputs of 0a2283b, as
``flow/stamp.sh`` records them, and ``make sky130`` added the sky130 netlist.
``flow/compare_builds.sh`` on the two build folders found every stage's DEF
and netlist and every final file of both levels the same, the instance's
views too. Only the instance's ``6_grt.odb`` differs, in bytes alone. Build
B ran the strict antenna check of both GDS files of 9cf30b9's ECO stage,
with no fault, and no sign-off or release run.

Hand-off
--------

The hand-off files are build A's. With its checkout at commit 0c27d7e,
which adds only the integration notes to the record's commit d044eaf,
``make -j 2 handoff pictures`` wrote them from build A's databases and
sign-off runs, both PASS. The read-back gave every netlist's sign-off slack
within 0.0009 ns, all three bad inputs failed, and it ended OPEN with 11
misses listed under ``handoff_views``:

.. list-table::
   :header-rows: 1

   * - comparison
     - misses
   * - instance view against its netlist, mode ``shift``
     - ``scan_en`` up to 1.601 / 0.973 / 0.630 ns below at the slow /
       typical / fast corner (1.107 ns at the slow corner in release 1.4)
   * - top view against its netlist, slow corner
     - ``apb_pwdata[6]`` at +0.012 ns in both modes, 0.002 ns beyond the
       bound
   * - top with the views against flat timing, mode ``func``
     - 1, 4 and 56 paths at the slow, typical and fast corners; hold at
       ``wire18988/A`` up to +0.485 ns (typical) and +0.343 ns (fast), the
       rest up to +0.015 ns
   * - top with the views against flat timing, mode ``shift``
     - 5, 7 and 58 paths; the ``scan_en`` paths into the instances up to
       1.602 ns below, the rest up to +0.022 ns

We have not traced these misses. The views read more hold slack than flat
timing at ``wire18988/A``, and flat timing meets hold by 0.039 ns. The
manifest is runs/handoff_manifest.rst, and the pictures
runs/route_top.png and runs/route_instance.png come from the same make.

Mutants that survived the sign-off runs: at the top 11, 28 and 106, and in
the instance 12, 101, 102 and 109, as in release 1.4.
