Top sign-off
============

We built ``babbitt_mbe`` to GDS with ``make top`` at commit "Current
density and flat timing checks; ECO repairs antennas and slew", on the
instance of the pre-freeze outline (core 1025.28 x 1534.68 um) and its
timing views, each written in a session of its own corner. The frozen
instance finished routing after the top had started, so the top still
carries the earlier one. Its database, views and GDS were copied by hand to
build/mbe_instant_prefreeze, and the top's GDS was streamed again with that
instance's GDS, since make would have taken the frozen one. The run was

.. code-block:: sh

   signoff run signoff/babbitt_mbe.toml -j 6 -D instance=build/mbe_instant_prefreeze

.. image:: route_top.png

The picture, made by ``flow/layout_image.py`` from the top's final DEF,
shows the four instances as their abstracts along the south edge and the
routed strip above them.

Flow
----

The flow's own extraction after routing gave +0.662 ns of setup and
-0.030 ns of hold slack. The ECO stage added one hold buffer and 27
buffers for slew and capacitance, and rerouted 63 nets. Its antenna check
found two nets, which one more round of repair and routing cleared. The
last extraction read +0.665 ns and -0.047 ns, so the ECO's hold repair did
not reach the boundary paths below.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, crossings
     - PASS
   * - bench, coverage, mutants, gatesim (24 of 24)
     - PASS
   * - placement, macros, grid, routing, antenna, power, ir
     - PASS
   * - parasitics, corners, constrained, exceptions, sdc
     - PASS
   * - slack
     - FAIL, setup met everywhere, hold short at the typical and fast corners
   * - electrical
     - FAIL, capacitance on eight buffers and 81 ports without a buffer
   * - clocks
     - FAIL, port skew of one register and clock slew on two pins
   * - lvs
     - ERROR, the instance's GDS has no passing run of its own
   * - drc, levels, goals, record
     - not finished when this record was written

::

   fail hold/func/fast_1p32V_m40C: -0.073632 ns (at least 0), u_inst3/smp_pix[27] to u_acc.sample[117]$_DFF_P_/D; 7 of 11551 endpoints miss, by 0.2213 ns in all
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place9671/X 678.3 fF (at most 600), place9639/X 668 fF (at most 600)
   fail port_buffers: 81 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
   fail port_skew/func/slow_1p08V_125C/clk: 0.75872 ns (at most 0.5), u_acc.px_valid$_DFF_PN0_/CLK at 4.845, mean 4.086; 1 of 171 port registers over
   fail slew/func/typ_1p20V_25C: 208.16 ps (at most 150), u_acc.return_miss[3]$_DFF_PN0_/CLK; 2 of 5904 pins over
   error inside/mbe_instant: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Causes and next steps
---------------------

* **Hold at the boundary.** The misses run from one instance's sample
  outputs into the accumulator's first registers, where the instance's
  clock-to-output at the fast corner is short and the top's registers are
  clocked late. The next ECO repairs hold with the margin of the flow
  stages (0.05 ns) on these endpoints.
* **Capacitance.** Eight placement buffers of the top drive long strip
  wires. As in the instance, the flow's repair judges them by estimates.
* **Port buffers, port skew and clock slew.** As in the instance, the flow
  inserts no port buffers, and one output register and two clock pins need
  the tree's leaves adjusted after the tree.
* **lvs and levels.** These follow once the top is rebuilt on the frozen
  instance, whose own run passed drc and lvs.

The flat timing of this top, in the record *Flat timing across the instance boundary*, fails and is not
yet understood.

Run on the signed-off instance
------------------------------

We rebuilt the top with ``make top`` on the views of the instance that
passed its own run (flow of commit "Flat timing annotates every loaded
driver and compares the boundary with the views; apb_pready bounded in
shift mode", which holds every build input of this run), and ran
``signoff run signoff/babbitt_mbe.toml -j 8 --record`` with patience 8.
It took 6,984 s, most of it in drc, and ended with ``SIGNOFF FAIL
babbitt_mbe (not signed off): 29 passed; failed: electrical``. It wrote the
top's rows of runs/signoff.csv.

::

   FAIL  electrical   17 of 19 items passed, 210 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef.g_row_2[2].u_cg.u_gate/GATE 2.714 ns (at most 2.507), _35705_/Y 2.713 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - hold slack, worst over corners and modes
     - -0.074 ns (fast)
     - +0.002 ns (fast), +0.097 ns (typical)
   * - setup slack
     - met
     - +0.356 ns (func, slow)
   * - port skew
     - 0.759 ns (limit 0.5)
     - 0.250 ns
   * - clock slew at the typical corner
     - 208 ps (limit 150)
     - 84.7 ps
   * - capacitance, port buffers
     - 8 drivers over, 81 ports without a buffer
     - PASS
   * - lvs, levels, drc, goals
     - no verdict
     - PASS, 0 DRC violations
   * - placed cells, utilization, power
     -
     - 36,621, 81.2%, 106.6 mW

The one miss is the enable of a clock gate in ``u_coef``, driven by an
sg13g2_nor4_1 over 330 um. The ECO's ``repair_design`` judges slew on
placement estimates with a 20% margin, and this net came out under that
estimate and over the limit with the slow corner's extraction. It stands in
signoff/pending. The fix, a slew repair on the extracted parasitics in the
ECO stage, changes a stamped input of both levels and needs both rebuilt,
which this round did not have the time for.

With the slew row in signoff/pending, ``signoff run signoff/babbitt_mbe.toml
-j 4 --only electrical --out build/signoff_top_electrical`` ended with
``SIGNOFF PARTIAL babbitt_mbe: open: electrical``, so nothing else fails
under that check. A full run with the row in place was not made.

The slew repair on the extracted parasitics went into the ECO stage, and
both levels were rebuilt with it from a clean checkout in release 1.0. The
ECO upsized this driver to sg13g2_nor4_2, the worst slew fell to 1.885 ns,
and the top ended with SIGNOFF PASS (run record *Release 1.0*).
