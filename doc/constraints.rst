Babbitt-MBE timing constraints and scan chains
==============================================

Each level has one constraint file, ``constraints/babbitt_mbe.sdc`` for the
top and ``constraints/mbe_instant.sdc`` for the instance. Sign-off reads it
once for each mode and corner with ``SIGNOFF_MODE`` set to ``func`` or
``shift``. Our flow reads the same file with ``SIGNOFF_MODE`` unset, which
gives mode ``flow``. The top has two clocks, ``clk`` and ``pclk``, which are
asynchronous to each other. The instance has ``clk`` alone. Every port budget
counts from the mean clock arrival at the registers (``at_mean_arrival``), so
the delays below are what lies outside the pins, measured from the clock edge
that the block's own registers see.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - read by
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - sign-off
     - 7.2727 ns
     - 20 ns
     - 0, by case analysis
   * - ``shift``
     - sign-off
     - 40 ns
     - 40 ns
     - ``test_mode`` 1 by case analysis, ``scan_en`` free with the scan
       ports' budget
   * - ``flow``
     - every flow stage and the timing views
     - 7.2727 ns
     - 20 ns
     - free, timed as ``clk`` inputs with 0 ns outside and bounded by 40 ns

Mode ``shift`` leaves ``scan_en`` free, so that sign-off times the shift and
the capture cycle of a scan pattern together, setup and hold, at the shift
clock. Before release 1.2 it held ``scan_en`` at 1 and timed the shift alone.
Its ``scan_en`` takes the scan ports' budget, 20% of the shift period outside
the top's pin and 40% outside the instance's. At the top the port is
constrained against both clocks, since it reaches registers of both, and the
crossing bounds (section Exceptions) cover its paths from one clock's delay to
the other clock's registers. Those bounds are one ``clk`` period in each mode,
7.2727 ns in ``func`` and 40 ns in ``shift``.

In mode ``flow`` both settings of the scan flops' input select are timed at
once, so hold repair covers the shift paths as well as the functional ones.
``scan_en`` and ``test_mode`` change only while the clocks run at the shift
rate, so in this mode their paths are bounded by one shift period (40 ns)
rather than a ``clk`` cycle.

The flow reads the file before the clock tree with ideal clocks. Once the
tree is built, the clock tree stage sets ``::clock_tree_built`` to 1 and
reads the file again, which makes the clocks propagated and refers every
port delay to a reference pin on the tree at the mean arrival. It reads the
file once more after balancing the tree. Every later stage sets the variable
before its first read, and the extraction and ECO stages read the file
again after the SPEF.

Clocks and derates
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 0.22 ns
     - 0.05 ns
   * - ``pclk``
     - 0.6 ns
     - 0.05 ns

Cells and nets are derated by 5%, early and late. Every input is driven by
sg13g2_buf_4, and every output carries 10 fF. The clock ports have the same
driving cell, except in a session that writes timing views, which sets
``::writing_views`` before it reads the file. ``write_timing_model`` would
otherwise add the driver's delay into every arc of the view. That session
also sets the clocks' source latency to 0.

Stage budgets
-------------

We derive every budget from the same stage equation, with the kit's scan flop
(0.435 ns clock to output, 0.37 ns setup at the slow corner), the 0.22 ns
setup uncertainty and the 5% late derate (d = 1.05). A register-to-register
stage inside one level has

    (7.2727 - 0.22 - 0.37) / 1.05 - 0.435 = 5.93 ns

of logic and wire. A stage that crosses between the top and an instance has
two clock trees below their common point, and their derate costs about
0.2 ns more, which leaves 5.7 ns.

Port budgets of the top
-----------------------

The external delays are the specification's locked limits. Every such port
is registered at the pin, behind an sg13g2_buf_4 that the placement stage
puts at every switching port of both levels. The inside budget is the logic
and wire that the top has between the pin and its port register, from
(T - U - 0.37 - D) / d for an input and (T - U - D) / d - 0.435 for an
output, with T the period, U the setup uncertainty and D the external delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max / min
     - inside
   * - ``fill_valid``, ``fill_pix``, ``fill_addr``, ``fill_inst``
     - ``clk``
     - 3.3 / 0 ns
     - 3.22 ns
   * - ``fill_ready``
     - ``clk``
     - 3.3 / 0 ns
     - 3.14 ns
   * - ``rt_vs``, ``rt_hs``, ``rt_de``
     - ``clk``
     - 4.0 / 0 ns
     - 2.55 ns
   * - ``px_valid``, ``px_data``
     - ``clk``
     - 2.9 / 0 ns
     - 3.52 ns
   * - APB inputs
     - ``pclk``
     - 8.0 / 0 ns
     - 10.50 ns
   * - APB outputs
     - ``pclk``
     - 8.0 / 0 ns
     - 10.42 ns
   * - ``scan_in``, ``scan_out`` (chains 11 and 12 on ``pclk``), and ``scan_en`` in mode ``shift``
     - ``clk``, ``pclk``
     - 20% of the period / 0 ns
     -

The inside budgets are wide because the port registers stand at the pins.
What binds them is the clock check, which wants each port register within
0.5 ns of the mean arrival at every corner (3% of the period or 500 ps, since
both levels hold macros), so the port registers must sit on balanced leaves
of the tree. The flow trims them to 0.4 ns of the mean on placement
estimates (the specification's section Clock tree). The routed port skew
at ``clk`` was 0.356 ns in the instance and 0.479 ns at the top in release
1.0 (run record *Release 1.0*). The minimum delays of 0 ns mean that the
outside may change the data right at the clock edge, and hold repair at the
port registers allows for that. Shift mode keeps the same delays against its
40 ns clocks.

Port budgets of the instance
----------------------------

The top's outline is 4.32 x 2.16 mm. The four instances stand in a row
on its south edge, and the strip of top logic above them is 548 um
high. All instance pins are on the instance's north edge, facing the strip.
Every instance port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``
is registered just inside the instance, and the strip registers drive those
input registers directly, so each instance port is one cross-boundary stage
with 5.7 ns of logic and wire.

We split that stage as follows:

* The instance gets 1.5 ns, for the wire from its pin to the register next to
  it and one buffer.
* The top gets 4.2 ns, for the wire from a strip register to the pin. The
  longest such wire is about 2 mm, from the middle of the strip to the far
  corner of an outer instance. At the platform's signal wire RC (2.07 ohm and
  0.173 fF per um) an unbuffered millimetre has an RC delay of about 0.18 ns,
  so a buffered 2 mm route needs about 1 ns by estimate. The rest is margin
  for the top. Flat timing of the routed levels in release 1.0 found at least
  1.212 ns of setup slack on every path across the boundary (run record
  *Release 1.0*).

An input delay is what the top spends from the mean clock arrival to the
pin, 1.05 (0.435 + 4.2) + 0.2 = 5.07 ns. We write 5.1 ns, which leaves the
instance (7.2727 - 0.22 - 0.37 - 5.1) / 1.05 = 1.51 ns. An output delay is
what the top needs after the pin, 0.37 + 1.05 x 4.2 + 0.2 = 4.98 ns. We write
5.0 ns, which leaves the instance (7.2727 - 0.22 - 5.0) / 1.05 - 0.435 =
1.52 ns after its output register.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, max / min
     - instance's share
   * - ``cf_load``, ``cf_idx``, ``cf_data``, ``rs_vs``, ``rs_hs``, ``rs_de``, ``fw_en``, ``fw_addr``, ``fw_pix``, ``mt_start``
     - 5.1 / 0 ns
     - 1.51 ns
   * - ``smp_valid``, ``smp_pix``, ``smp_miss``, ``mt_busy``, ``mt_fail``
     - 5.0 / 0 ns
     - 1.52 ns
   * - ``rst_n``
     - 3.5 / 0 ns
     - 3.38 ns, recovery time included
   * - ``scan_in``, ``scan_out``
     - 40% of the period / 0 ns
     -

The memory test pins of release 1.3 take the budgets of the other control
pins. The instance registers ``mt_start``, ``mt_busy`` and ``mt_fail`` just
inside its pins, and at the other end the top's ``mbe_mbist_cdc`` drives and
takes them from ``clk`` registers in the strip, so they form the same
cross-boundary stage.

``rst_n`` of the instance comes from the top's reset synchronizer, so in
function mode its release is a timed ``clk`` path and the instance treats it
as a clocked input. The top has 3.5 ns for the synchronizer's clock to output,
the test-mode multiplexer and the distribution to four instances. The
instance has the rest of the cycle for its own reset tree.

The scan ports of the top take 20% of the period outside, those of the
instance 40%, so the top has 20% of the period for the wire from its north
edge to an instance's scan pins (1.45 ns at 7.2727 ns, 8 ns in shift). The
scan port budgets are not in the specification, which gives no tester
timing.

The minimum delays of 0 ns ask the top to keep each path at least as long as
the clock skew between a strip register and the instance register that it
feeds. The top's tree puts each instance's registers, at the instance's own
mean latency from its ``clk`` pin, on the mean of the top's registers, as
the specification's section Clock tree sets out.

Inside the instance the minimum budget is met by the clock, not by delay
cells. In release 1.0 the input registers were clocked 0.12 to 0.25 ns
after the mean arrival at the fast corner, where the 5% derates on about
1.1 ns of insertion take 0.11 ns and the registers' leaf wires near the
pins the rest. Hold repair then put a ``sg13g2_dlygate4sd3_1`` behind every
data input, and at the top a shared buffer drove these cells with slow
edges, which stretched one of them to 1.348 ns. The instance's tree now
feeds its input registers from an earlier net of their branch, so that
they lie about 0.3 ns before the mean at the slow corner and before it at
the fast corner too (specification, section Clock tree). The setup share
of 1.51 ns inside the instance is for one buffer and a short wire, so it
keeps its margin.

Transition budgets of the instance
----------------------------------

The timing views of the instance hold for a range of edges at its pins, so
the top must keep to that range. The budgets below are in
``constraints/mbe_instant_budgets.sdc`` and apply to every data input and
to ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - data inputs
     - ``clk``
   * - slow
     - 0.15 ns
     - 0.15 ns
   * - typical
     - 0.10 ns
     - 0.10 ns
   * - fast
     - 0.08 ns
     - 0.08 ns

In release 1.0, 574 of the 708 instance inputs of the top were above the
slow budget, up to 1.168 ns at ``u_inst1/scan_en``, because one buffer of the
strip drove the same input of several instances over the whole row (run
record *Release 1.1*, section Baseline). The top now gives every instance
input a ``sg13g2_buf_4`` of its own, placed just north of the pin. At the
slow corner that cell drives the pin's 4 to 6 fF with an edge of about
0.05 ns, so 0.15 ns leaves room for a few micrometres more wire or a weaker
cell. The faster corners scale with the cell delays. ``clk`` reaches each
instance from a leaf of the top's tree, whose edges release 1.0 measured
at 0.09 ns at the slow corner.

The budgets enter the flow in three places:

* The instance's own flow times its inputs with ``set_input_transition``
  at the budgets, the slow one for late paths and the fast one for early
  paths when both corners are loaded. Sign-off keeps the specification's
  ``sg13g2_buf_4`` as the driver of every input, since its port check asks
  for a driving cell, and a buffer gives faster edges than the budgets.
* Each timing view is characterized over edges from 0.02 ns up to its
  corner's budget, and states the budget as every input's
  ``max_transition``.
* The top's placement and ECO repair keep every instance pin within that
  ``max_transition``, sign-off's electrical check holds the top to it, and
  the extraction of the final top reports the worst pin
  (``reports/8_final_instance_pins.rpt``).

Timing views of the instance
----------------------------

The top's sign-off times the instances with their Liberty views, and the
processor will too. OpenSTA's ``write_timing_model`` writes each setup and
hold arc as one number, timed without the derates, and takes the
clock-to-output from the late paths only. In release 1.0 the views were
therefore up to 0.25 ns optimistic against the instance's netlist at the
slow corner. The views stage now works in three steps at each corner, in
sessions of its own:

#. It extracts the instance at the corner's sign-off RC, with the same
   rules and via resistances as sign-off, and writes the model and the
   abstract with ``write_timing_model`` and ``write_abstract_lef``.
#. ``flow/view_arcs.tcl`` times the final database with that SPEF and the
   constraints' derates, with no uncertainty and no exception, every input
   and output delay 0 against the clock edge at the clock port and
   ``scan_en`` free. For each input and edge, the setup arc is the period
   less the worst setup slack from the pin, and the hold arc is the worst
   hold slack with its sign turned. Both are measured on a grid of clock
   and data transitions (0.02 ns, half the budget, the budget). For each
   output and edge it takes the late and early arrival at the constraints'
   load of 10 fF, at each clock transition.
#. ``flow/view_liberty.py`` writes the checks into the model as tables of
   clock and data transition, and states the budgets. It moves each
   output's delay table so that, with the top's late derate, it gives the
   measured late arrival at the load plus the pin's own capacitance, since
   the timer looks the table up there. The model's load dependence and
   output transitions are kept.

The delay arcs are derated by the level that reads the view, and the
checks are not, which matches how OpenSTA applies ``set_timing_derate
-cell_delay``. A clock-to-output arc serves early and late paths alike,
and it is written for the late one. Its early side differs from the
netlist by the early derate of the gap between the nominal late and early
paths, which the views stage reports (0.3 ps at most on the release 1.0
instance). ``flow/handoff_check.py`` compares each view with its netlist in
both modes at the three corners, and the top's view-based timing with flat
timing on every boundary path. Either may show at most 0.010 ns more slack
than the netlist or flat timing, and at most 0.145 ns less.

The mean arrival that the budgets count from covers different registers at
each level:

.. list-table::
   :header-rows: 1

   * - run
     - registers in the mean
   * - the instance's own runs
     - every register of the instance. The SRAM banks are macros and stay
       out of it.
   * - the top's own runs
     - the top's own registers of each clock. Each instance is a block, and
       neither its pin nor its registers count.
   * - flat timing of the top
     - the top's own registers, as in the top's runs. The session stops the
       clock at each instance's clock input while the constraints are read,
       so that the instances' registers stay out of the mean.

Exceptions
----------

Every exception has its reason in the file beside it. There is no clock
group and no full false path, so every path between the clocks and from
each asynchronous input keeps a bound. The table gives the top's
exceptions.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis 0 on ``scan_en``, ``test_mode``
     - func
     - function mode holds scan shift and the reset bypass off
   * - case analysis 1 on ``test_mode``
     - shift
     - shift mode lets the reset pins act directly and leaves ``scan_en`` free, so that shift and capture are timed together
   * - ``set_max_delay`` 40 ns from ``scan_en``, ``test_mode``
     - flow
     - both change only while the clocks run at the 40 ns shift rate. The hold check stays, against their 0 ns input delay
   * - ``set_max_delay -ignore_clock_latency`` 7.2727 ns and ``set_false_path -hold`` from ``rst_n`` (top)
     - all
     - asynchronous input. In function mode it reaches only the core's reset synchronizer and the one that shows the core's reset state in ``pclk``, in test mode every flop that it resets, within one ``clk`` cycle
   * - the same with 20 ns from ``presetn``, ending at the registers
     - all
     - the same for ``pclk``
   * - ``set_max_delay -ignore_clock_latency`` 20 ns and ``set_min_delay -ignore_clock_latency`` 0 ns from ``presetn`` to ``apb_pready``
     - all (the path exists in shift and flow only)
     - outside function mode ``apb_pready`` follows ``presetn`` through the bypass of the APB reset synchronizer, with no register between. The pin-to-pin path keeps a setup bound of one ``pclk`` period less the 8 ns output delay and a hold bound at the output's 0 ns minimum delay, so no false path covers it
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (7.2727 ns, 40 ns in shift) and ``set_false_path -hold`` from ``pclk`` to ``clk``
     - all
     - configuration transfer register, commit request, status acknowledge, and the memory test's start request and result acknowledge. The core copies the word only after the request has passed both stages of ``mbe_sync``, so one ``clk`` period keeps every bit settled a cycle before it is taken
   * - the same from ``clk`` to ``pclk``
     - all
     - status holding register, status request and commit acknowledge, and the memory test's result holding register of 16 fail flags, result request, start acknowledge and ``testing`` level, on the same handshake rule

We bound both directions of the crossing by one period of the faster clock,
because the receiving side takes a word at least one of its own cycles after
the request has left the second synchronizer stage.

The instance has its case analysis, the same 40 ns bound on ``scan_en`` and
``test_mode`` in mode ``flow``, and one bound of its own:

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay`` of one ``clk`` period (7.2727 ns, 40 ns in shift) and ``set_min_delay`` 0 ns to ``A_BIST_EN`` and ``B_BIST_EN`` of every bank
     - all
     - the banks' Liberty has no timing check on either pin, so without the bound the path from the memory test controller's register would be untimed. The datasheet allows no read or write of a port in the cycle before or after its ``BIST_EN`` changes, and the register changes only at a ``clk`` edge, so a change that settles within one period has settled before the next edge, which has no access either. The minimum bound gives the timer the early side of the same path

The bound is one cycle, as for any register-to-register path of ``clk``, so
it relaxes nothing and needs no proof. A pin without a check is no endpoint
for OpenSTA, so without the bound the path would go untimed and
``check_setup`` would not list it as unconstrained either. OpenSTA reads the
bound with a warning that the pin is not a valid endpoint (STA-1551), and
then times the pin as an internal path endpoint, setup and hold.

The other BIST inputs of the banks are checked for setup and hold against
``A_BIST_CLK`` and ``B_BIST_CLK``, which the Liberty declares as clock pins.
Both stand on the net of their port's own clock pin in the netlist, so the
timer takes them as sinks of ``clk`` with no exception. They must stay on
that net through the clock tree, because the Liberty gives ``B_DOUT`` its
arcs from ``B_CLK`` alone, and a test read clocked at another arrival would
not be the read that the timer checks.

In mode ``shift`` the instance's ``scan_en`` is timed as a scan input. Its
``rst_n`` is a timed ``clk`` input and needs no exception.

Scan chains
-----------

Every flop is a scan flop. Synthesis maps flops to plain kit flops, the
floorplan stage swaps them for their scan twins (``scan_replace``, before the
power grid), and ``flow/scan_chains.tcl`` stitches the chains after global
placement. Every IHP scan flop (sg13g2_sdfrbp, sg13g2_sdfrbpq, sg13g2_sdfbbp)
has a reset pin, so reset flops need no multiplexer. The chains are:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - what they hold
     - flops each
   * - instance
     - 0, 1
     - ``clk``
     - all the instance's flops, in two halves
     - 1,535 each
   * - top
     - 0 to 7
     - ``clk``
     - chain 2k + j is chain j of ``u_instk``, connected in the RTL
     - 1,535
   * - top
     - 8, 9, 10
     - ``clk``
     - the top's ``clk`` flops, in three equal parts
     - 1,338 each
   * - top
     - 11, 12
     - ``pclk``
     - the top's ``pclk`` flops, in two equal parts
     - 984 each

The lengths are those that the scan stage gave on the placed databases of
release 1.3, the same as in its development build. Release 1.2 had 1,510 and 1,511
flops in the instance chains, 1,320 and 1,321 on chains 8 to 10 and 971 on
chains 11 and 12. Release 1.1 had all 1,942 ``pclk`` flops on chain 11.

The script traces each flop's clock back to its port through buffers,
inverters and clock gates, and stops with an error on any other cell, on a
flop without scan and on a clock that has no chain. It orders each clock's
flops in a serpentine over bands of eight rows from the north edge, where the
scan ports are, and cuts the order into chains of equal length. A
synchronizer's second stage is moved right behind its first stage, and a cut
never falls right after a first stage. A first stage then drives only its own
second stage, on both inputs, and no chain ends on one. Each scan enable goes
to ``scan_en``. The RTL ties ``scan_out`` low, so the script rips the tie and
drives the port from the chain's last flop through a buffer.

No chain mixes clocks or edges, so no lockup latch is needed. Chain lengths
are set by the number of flops of each clock, so the ``pclk`` chains and
chains 8 to 10 differ in length. The instances' chains, of 1,535 flops, are
the longest and set the number of shift cycles. The script fails the stage
when a chain is longer than the specification's bound, the instances'
longest chain plus 2%, rounded down (1,541 flops in release 1.2 and
1,565 in release 1.3). The
instance's stage writes its chain lengths to ``reports/scan_chains.tsv`` in
its build folder, and the top's stage reads them there, so the bound
follows the instance.

After stitching, the script walks every chain from ``scan_in`` to
``scan_out`` and prints its length, first and last flop and the clocks of its
flops. It fails the stage when a chain mixes clocks, ends on a
synchronizer's first stage, ends at the wrong port or forks, when a flop is
on no chain or on two, when a scan enable does not come from ``scan_en``,
when a top chain from 0 to 7 does not pass exactly its instance chain, or
when the chains of one clock differ by more than one flop.

Status
------

Both levels have been built to GDS on the frozen outlines and timed with
propagated clocks and extracted parasitics, in sign-off and flat. In
release 1.0 both levels ended with SIGNOFF PASS (run record *Release
1.0*). The port budgets and the reference pins that
``at_mean_arrival`` chooses after the tree have been used in those runs.
On the release databases, flat timing of the top passed in both modes at
both corners, and the scan shift simulation passed on all 14 chains, the
instance's 2 and the top's 12 (run record *Release 1.0*).

These are open:

* In release 1.1 the top's port skew at ``clk`` is 0.073 ns, and the views
  agree with the netlists within the bounds of section Timing views of the
  instance. 28 boundary paths out of ``u_inst2`` at the fast corner read up
  to 0.013 ns more slack with the views than flat, and stay listed as
  ``handoff_views`` (run record *Timing views*).
* We have not checked that a read of the file after the tree replaces the
  reference pins of an earlier read rather than adding to them. Sign-off
  reads the file once in each session.
* The constraints of the memory test (the ``mt_*`` budgets, the bound on
  ``A_BIST_EN`` and ``B_BIST_EN`` and the crossings of ``mbe_mbist_cdc``)
  passed the sign-off runs of release 1.3 at both levels. The worst path to
  a ``*_BIST_EN`` pin keeps 2.565 ns under its bound at the slow corner
  (run record *Test-mode read path*, section Release 1.3).
* Flat timing of the top reads the top's file alone. That file cannot name
  the banks, since the top's own runs see each instance as a view, so flat
  timing leaves ``A_BIST_EN`` and ``B_BIST_EN`` untimed. The instance's own
  sign-off times them.
