Timing views
============

The top's sign-off times the four instances by their Liberty views, and
the processor's will time the block by its own. In release 1.0 both kinds
of view described a different boundary from the one that the netlists
have. This record gives the causes, the method of release 1.1, the trials
on the release 1.0 databases and the result of release 1.1.

Causes
------

We read the boundary of the release 1.0 databases, rebuilt from a clean
checkout of commit 7561a93 (run record *Release 1.0*, section Release 1.1
baseline), and found four causes.

* **Slow edges at the instance pins.** One buffer of the strip drove the
  same input of several instances along the row. ``flow/instance_pins.tcl``
  on the top's sign-off parasitics found 574 of the 708 instance inputs
  above 0.15 ns at the slow corner, the worst at ``u_inst1/scan_en``:

  ::

     instance pins: worst transition 1.1683 ns at u_inst1/scan_en from place10543/X (sg13g2_buf_1), 574 of 708 above budget (slow)

* **Delay cells behind the inputs.** Each data input of the instance went
  through a ``sg13g2_dlygate4sd3_1`` to its register, 168 delay cells within
  two cells of an input in all. Hold repair put them there because the
  input registers were clocked 0.12 to 0.25 ns after the mean arrival at
  the fast corner, from which the hold budget of 0 ns counts. At the fast
  corner the hold path from ``rs_de`` read as follows, the first line being
  the reference register at the mean:

  ::

              0.015    0.000    1.003 ^ u_cache.bypass_pix_16[1][12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.004    0.028    0.235    1.240 v hold14606/X (sg13g2_dlygate4sd3_1)
              0.055    0.004    1.207 ^ rs_de_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                0.126   slack (MET)

  A delay cell's delay grows with the edge that drives it, so the slow
  edges of the strip stretched these cells at the top.
* **Parasitics of the flow.** The views were written from the flow's own
  nominal extraction for all three corners, while sign-off extracts each
  corner at its own RC.
* **The model's arcs.** ``write_timing_model`` writes each setup and hold
  arc as one number without the derates, and a clock-to-output arc from the
  late path alone. The release 1.0 read-back found 173 of 412 instance and
  343 of 540 top port paths more than 0.145 ns from the netlist at the slow
  corner, up to +0.411 ns at ``apb_paddr[1]`` (runs/handoff_manifest.rst
  of release 1.0).

Method
------

The constraint notes (*Babbitt-MBE timing constraints and scan chains*,
sections Transition budgets of the instance and Timing views of the
instance) describe the fix. In short:

* The instance's constraints give transition budgets at its pins, and the
  top gives each instance input a buffer of its own beside the pin.
* The instance's input registers are fed from an earlier net of their
  branch (specification, section Clock tree), so that the hold budget needs
  no delay cell at the fast corner.
* The views stage extracts at each corner's sign-off RC.
* ``flow/view_arcs.tcl`` measures every check and clock-to-output arrival on
  the derated netlist with its SPEF, and ``flow/view_liberty.py`` writes
  them into the model. The top's views in the hand-off are made the same
  way.

Trials on the release 1.0 databases
-----------------------------------

We first ran the new steps on the rebuilt release 1.0 instance at the slow
corner, with ``flow/handoff_sta.tcl`` on the netlist with its SPEF and on
the view in a wrapper, both under the instance's function-mode budgets
counted from the clock port with sg13g2_buf_4 drivers. Each step removed
one part of the difference:

.. list-table::
   :header-rows: 1

   * - view
     - port paths
     - view less netlist, inputs
     - view less netlist, outputs
   * - checks measured, one output row at the clock budget, looked up at the load alone
     - 412
     - -3 to +3 ps
     - -57 to +51 ps
   * - output rows at three clock transitions
     - 412
     - -3 to +3 ps
     - -12 to +10 ps
   * - output rows matched at the load plus the pin's capacitance
     - 412
     - -2.5 to +2.5 ps
     - -2.5 to +2.5 ps

The last 10 ps of the outputs came from the lookup. The timer indexes an
output table by the external load plus the view pin's own capacitance, the
instance's wire behind the pin (7.1 fF at ``smp_pix[16]``), while the first
version matched its rows at the external load.

On the rebuilt release 1.0 top, with the sign-off parasitics and the
release 1.0 instance views, the top's own view made the same way gave 540
port paths within -6.0 to +5.5 ps of the netlist at the slow corner in
function mode. ``rst_n``, ``presetn`` and ``apb_pready`` were left out, as
the read-back leaves them out, since their bounds ignore clock latency. At
``apb_pready`` the late and early paths from ``pclk`` differ by 1.98 ns, so
one arc for both sides would have been optimistic by that much for hold.
Every output therefore gets one arc for each side.

These trials were sessions by hand on copies of the databases, not make
targets, and only the slow corner in function mode was run. The release
1.1 results below come from ``make handoff``.

Release 1.1
-----------

``make handoff`` on the release 1.1 databases (run record *Release 1.0*,
section Release 1.1) read every view back. Every netlist, SPEF and SDC gave
the sign-off slack within 1 ps. Both views agreed with their netlists
within the bounds on every port path, in both modes at all three corners:

.. list-table::
   :header-rows: 1

   * - view
     - port paths
     - view less netlist, slow / typical / fast, func (ns)
   * - ``mbe_instant``
     - 412
     - -0.0028 to +0.0028 / -0.0021 to +0.0019 / -0.0015 to +0.0013
   * - ``babbitt_mbe``
     - 540
     - -0.0104 to +0.0097 / -0.0091 to +0.0082 / -0.0080 to +0.0073

Before, at the slow corner, 173 of 412 and 343 of 540 port paths were more
than 0.145 ns apart. ``rst_n``, ``presetn`` and ``apb_pready`` are not
compared, since their bounds ignore clock latency.

On the paths across the instance pins, the top's timing with the views
against flat timing:

::

   boundary, func  slow 1550 paths, 0 beyond bounds, views at most +0.0071 ns and at least -0.0103 ns from flat timing
   boundary, func  typ  1552 paths, 0 beyond bounds, views at most +0.0079 ns and at least -0.0161 ns from flat timing
   boundary, func  fast 1552 paths, 28 beyond bounds, views at most +0.0132 ns and at least -0.0136 ns from flat timing

The shift mode gave the same. Before, 1,431 of 1,585 paths lay outside the
bounds at the slow corner in function mode. The 28 paths beyond the bound
are setup paths out of ``u_inst2`` at the fast corner, with more than
4.6 ns of slack, between +0.0106 and +0.0132 ns. Flat timing reaches the
top's pin after the instance's output 7.6 ps later than the view's arc
gives, and the capture side adds 3 ps. We have not traced why this one
instance's outputs differ at the fast corner alone. The views of the three
attempts above agree with the instance's own netlist within 1.5 ps there.
The paths stay in the pending list as ``handoff_views``.

The delay cells behind the instance inputs fell from 168 in each instance
to one, behind ``rst_n``. Its removal checks reach every register of the
instance, and the latest of them is clocked after the mean from which the
hold budget of ``rst_n`` counts, so this cell stays. Hold repair also
buffered some paths behind the input registers, inside the instance,
which we did not count.

Not checked: the views were not compared for edges beyond the budgets, and
the top's views state no budget of their own.
