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
     - 1, by case analysis
   * - ``flow``
     - every flow stage and the timing views
     - 7.2727 ns
     - 20 ns
     - free, timed as ``clk`` inputs with 0 ns outside and bounded by 40 ns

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
   * - ``scan_in``, ``scan_out`` (chain 11 on ``pclk``)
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
   * - ``cf_load``, ``cf_idx``, ``cf_data``, ``rs_vs``, ``rs_hs``, ``rs_de``, ``fw_en``, ``fw_addr``, ``fw_pix``
     - 5.1 / 0 ns
     - 1.51 ns
   * - ``smp_valid``, ``smp_pix``, ``smp_miss``
     - 5.0 / 0 ns
     - 1.52 ns
   * - ``rst_n``
     - 3.5 / 0 ns
     - 3.38 ns, recovery time included
   * - ``scan_in``, ``scan_out``
     - 40% of the period / 0 ns
     -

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
the specification's section Clock tree sets out. The top's sign-off run
times the boundary with the instance's Liberty views. Those views are not
exact at the boundary. ``write_timing_model`` writes their setup and hold
check arcs at nominal delay, without the 5% derates, and the run record
*Flat timing across the instance boundary* lists where else they differ.
Flat timing of the routed top is therefore the check of the boundary. In
release 1.0 its tightest crossing hold was +0.017 ns, at the fast corner
(run record *Release 1.0*).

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
   * - case analysis 1 on ``scan_en``, ``test_mode``
     - shift
     - shift mode selects the scan inputs and lets the reset pins act directly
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
   * - ``set_max_delay -ignore_clock_latency`` 7.2727 ns and ``set_false_path -hold`` from ``pclk`` to ``clk``
     - all
     - configuration transfer register, commit request and status acknowledge. The core copies the word only after the request has passed both stages of ``mbe_sync``, so one ``clk`` period keeps every bit settled a cycle before it is taken
   * - the same from ``clk`` to ``pclk``
     - all
     - status holding register, status request and commit acknowledge, on the same handshake rule

We bound both directions of the crossing by one period of the faster clock,
because the receiving side takes a word at least one of its own cycles after
the request has left the second synchronizer stage.

The instance has only its case analysis and the same 40 ns bound on
``scan_en`` and ``test_mode`` in mode ``flow``. Its ``rst_n`` is a timed
``clk`` input and needs no exception.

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
     - 1,510 and 1,511
   * - top
     - 0 to 7
     - ``clk``
     - chain 2k + j is chain j of ``u_instk``, connected in the RTL
     - 1,510 (j = 0) and 1,511 (j = 1)
   * - top
     - 8, 9, 10
     - ``clk``
     - the top's ``clk`` flops, in three equal parts
     - 1,320, 1,321 and 1,321
   * - top
     - 11
     - ``pclk``
     - the top's ``pclk`` flops
     - 1,942

The lengths are those that the run record *Scan shift simulation* traced,
on the placed and again on the final databases.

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
are set by the number of flops of each clock, so chain 11 and chains 8 to 10
differ in length. Chain 11, over the top's 1,942 ``pclk`` flops, is the
longest and sets the number of shift cycles.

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

* The instance's timing views leave the 5% derates out of their setup and
  hold check arcs, so the top's sign-off is optimistic at the boundary and
  flat timing is its check there.
* The top's port skew at ``clk`` is 0.479 ns against its 0.5 ns limit, at
  ``u_coef.cf_load[3]``. It was 0.250 ns in the top built before the ECO
  stage's slew margin. The register's leaf net runs about 1.3 mm from its
  leaf buffer through four repeaters (run record *Release 1.0*), and why
  the tree clustered it there has not been traced.
* We have not checked that a read of the file after the tree replaces the
  reference pins of an earlier read rather than adding to them. Sign-off
  reads the file once in each session.
