Clock tree balance
==================

The first sign-off runs failed the port-skew item at both levels. The
instance's port registers were clocked up to 0.571 ns before the mean
arrival (0.5 ns allowed with macros), and at the top ``u_acc.px_valid`` was
clocked 0.759 ns after it. Flat timing of the routed top also showed about
2 ns of skew on the paths across the instance boundary. We read the clock
paths of the routed databases of those runs at the slow corner and found
three causes.

* **Ungated registers early in the instance.** The tree builder gives the
  registers of a clock that also reaches clock gates a branch of their own
  (``clkbuf_regs_0_clk``). Most of the instance's registers sit behind the
  gates, so the mean follows them, and the ungated branch, which holds the
  pin registers, arrived about 0.59 ns before it.
* **Lone registers late at the top.** ``u_acc.px_valid`` and a few others
  stood far from their leaf. The tree builder repeats its wires only beyond
  about 1.5 mm here, so their leaf wire with its repeaters added about
  0.7 ns, and its slew broke the clock-slew limit at two pins.
* **Instance pins balanced to the latest path.** The instance's Liberty view
  carries only the earliest and latest latency from its ``clk`` pin (1.075
  and 2.724 ns at the slow corner), and the tree builder balanced each
  instance pin against the latest. The instance's registers then came on
  average about 0.3 ns before the top's.

Fix
---

``flow/cts.tcl`` repeats every clock wire beyond 400 um after the tree is
built, and ``flow/cts_balance.tcl`` then balances the tree on placement
estimates at the slow corner, as the specification's section Clock tree
describes: the register branch is delayed at its root, each instance clock
pin is delayed until the instance's mean latency meets the top's mean, and
port registers beyond 0.4 ns of the mean are trimmed. The views stage
writes the instance's mean latency beside each view
(``views/mbe_instant_CORNER_clock.tcl``). A trimmed register is moved only
to a net below the same clock gate.

Two faults of the first versions were found in trial runs and fixed before
the runs below. Feeding a late register from any tree buffer could have
moved an ungated register under a clock gate, so a feed must now have the
same gate or port above it. And a net created with the name of its buffer
made the SPEF reader take the net's inner nodes for pins of the buffer
(STA-1652, 399 warnings in the instance's views session), so the ECO stage
now renames such nets.

Results at the clock tree stage
-------------------------------

Placement estimates, slow corner, from the logs of the builds that the
sign-off runs below judged (``make instance``, ``make top``, eight threads,
flow of commit "Flow: port and read-data buffers, clock tree balanced at
the register branch, instance pins and port registers, three-corner ECO").

.. list-table::
   :header-rows: 1

   * - level, clock
     - step
     - before
     - after
     - buffers
   * - instance ``clk``
     - register branch (191 registers)
     - 0.556 ns before the others
     - 0.008 ns after
     - 6
   * - instance ``clk``
     - port registers (201)
     -
     - 2.263 to 2.843 ns around a mean of 2.529 ns
     - 10
   * - top ``clk``
     - instance pins
     - registers 0.297 to 0.387 ns before the top's mean
     - within 16 ps
     - 13
   * - top ``clk``
     - port registers (166)
     -
     - 4.205 to 4.696 ns around a mean of 4.444 ns
     - 8
   * - top ``pclk``
     - port registers (908)
     -
     - 1.984 to 2.260 ns around a mean of 2.159 ns
     - 0

The routed figures at each corner are those of the sign-off runs, in the
run records *Instance sign-off* and *Top sign-off*.

Release 1.1
-----------

The top's ``clk`` registers arrived over 1.269 ns in the rebuild of release
1.0 (run record *Release 1.0*, section Release 1.1 baseline), and its port
skew at ``clk`` was 0.479 ns in release 1.0 itself. ``flow/clock_report.tcl``
reads a routed top with its SPEF at one corner and gives, for each clock,
the arrival span and insertion delay over the top's own registers, the
offset of each instance's registers from the top's mean, the longest leaf
net with its repeaters, and the earliest and latest registers. It fails on
a missing database or SPEF and on a database whose clocks reach no
register. On the rebuild of release 1.0:

::

   clk    arrival span 1.269 ns, insertion delay 4.022 / 4.392 / 5.291 ns
   longest leaf: clknet_4_10_0_clk_regs from clkbuf_4_10_0_clk_regs at 2109,1601 um,
     2670 um of pin spans, farthest sink 2266 um away, 5 sinks, 8 repeaters
   +0.454  u_fill.fw_en[3]$_DFF_PN0_/CLK   (fast corner, from the mean)

Two causes, from the tree builder's own lines in the clock tree stage:

* **No leaf buffers for the ungated registers.** The tree builder clusters
  a net's sinks only from 200 sinks up, and the top's ungated registers are
  75 on ``clk`` and 50 on ``pclk``, spread along the strip. Each leaf of
  their tree drove about five registers across a region of 923 x 126 um,
  and the repair of long clock wires then put repeaters into those nets::

     [INFO CTS-0011]  Clock net "clk_regs" for registers has 75 sinks.
     [INFO CTS-0098] Clock net "clk_regs"  Sinks 82  Leaf buffers 0  Average sink wire length 2077.16 um

* **Gate branches balanced before the wires were repeated.** The clock gates
  and instance pins are the tree's macro sinks, clustered by four over
  3145 um. The tree builder sets its delay chains on its own estimates, and
  the repeaters added after it moved the branches' means from 0.234 ns
  before to 0.407 ns after the mean, with no step of ours to bring them
  back::

     [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 3145.0 um.

The fix, in ``flow/cts.tcl`` and ``flow/cts_balance.tcl``, clusters the
ungated registers under leaf buffers before the tree builder runs and
balances every gate and cluster branch to the mean (specification,
section Clock tree). We judged it first on the release 1.0 placement and
instance views, taken to a routed top by the flow's route and ECO stages
and timed by ``signoff run --only clocks,slack,electrical``. Three trials
came before it: leaf buffers that the tree builder took for its own
skipped the whole clock (``CTS-0105``), moves planned while the netlist
changed stopped the timer (``EST-0104``), and direct taps within 400 um
alone left four late clusters without a tap.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - rebuild of release 1.0
     - fix on the release 1.0 placement
   * - ``clk`` arrival span, clock tree stage
     - 1.282 ns
     - 0.315 ns
   * - ``clk`` arrival span, routed
     - 1.269 ns
     - 0.274 ns
   * - ``clk`` insertion delay, routed, least / mean / most
     - 4.022 / 4.392 / 5.291 ns
     - 4.364 / 4.522 / 4.638 ns
   * - ``pclk`` arrival span, routed
     - 0.488 ns
     - 0.350 ns
   * - instances' registers from the top's mean, routed
     - +0.035, +0.032, +0.007, -0.134 ns
     - +0.037, +0.011, -0.085, -0.118 ns
   * - longest leaf net, routed
     - 2670 um of pin spans, 8 repeaters
     - 634 um, no repeater
   * - port skew ``clk``, slow / typical / fast
     - 0.250 / 0.160 / 0.112 ns
     - 0.145 / 0.096 / 0.054 ns
   * - port skew ``pclk``, slow / typical / fast
     - 0.158 / 0.105 / 0.060 ns
     - 0.110 / 0.064 / 0.040 ns
   * - ``clock_skew_ns`` of sign-off
     - 1.269
     - 0.350, set by ``pclk``
   * - setup / hold slack of sign-off
     - +0.356 / +0.002 ns
     - +0.191 / +0.023 ns

The instances' registers stay up to 0.13 ns from the top's mean after
routing, against the 60 ps that the instance pin step holds on placement
estimates, and no step corrects them on the routed database.

Release 1.3
-----------

Sign-off gives the port skew for each mode, corner and clock as the text
of its items, with the register farthest from the mean arrival, its
arrival and the mean. Its ``clock_skew_ns`` equals the latest less the
earliest clock-pin arrival of sign-off's own timing session at the slow
corner, for the clock with the wider span. It is a span over all register
clock pins and not a launch and capture pair. We read both in the sign-off
runs of release 1.2 (build B of commit fd5fcb1, run record *Release 1.0*,
section Release 1.2) and of release 1.1, and traced their registers on
copies of build B's databases.

Top port skew
~~~~~~~~~~~~~

The top's port skew of 0.259 ns in release 1.2, quoted as the port skew at
``clk``, is the ``pclk`` figure of mode ``shift`` at the slow corner:

::

   port_skew/shift/slow_1p08V_125C/pclk  0.25917 ns (at most 1.2), u_stat_cdc.snap_count[4]$_DFF_PN0_/CLK at 2.521, mean 2.262; 0 of 1942 port registers over

.. list-table::
   :header-rows: 1

   * - port skew, slow corner
     - release 1.1
     - release 1.2, build B
   * - ``port_skew_ns``
     - 0.086 ns, ``pclk``, func
     - 0.259 ns, ``pclk``, shift
   * - ``clk``, func
     - 0.073 ns, ``u_fill.port_valid`` at 4.882, mean 4.808
     - 0.089 ns, ``u_coef.cf_load[3]`` at 4.077, mean 4.166
   * - ``pclk``, func
     - 0.086 ns, ``u_apb.g_shadow[7].value[10]`` at 2.365, mean 2.278
     - 0.057 ns, ``u_apb.miss_flag[3]`` at 2.319, mean 2.262
   * - ``clk``, shift
     - 0.073 ns, 172 port registers
     - 0.169 ns, ``u_cfg_cdc.working[723]`` at 3.997, 3,962 port registers
   * - ``pclk``, shift
     - 0.086 ns, 909 port registers
     - 0.259 ns, ``u_stat_cdc.snap_count[4]`` at 2.521, 1,942 port registers

In release 1.1 mode ``shift`` held ``scan_en`` at 1 by case analysis.
Since commit d786fbb it leaves ``scan_en`` free, with input delays against
both clocks, so that sign-off times the capture cycle. Every scan flop is
then a port register in mode ``shift``, and the figure there spans nearly
the whole tree. In function mode both clocks stay at 0.06 to 0.09 ns, as in
release 1.1. The release 1.1 record quoted the ``clk`` figure of 0.073 ns,
while ``port_skew_ns`` was 0.086 ns, so ``port_skew_ns`` of release 1.2 no
longer compares with it.

The worst register is ``u_stat_cdc.snap_count[4]$_DFF_PN0_``, with
``snap_count[5]`` at the same 2.521 ns, against the ``pclk`` mean of
2.262 ns. These two are the latest ``pclk`` sinks, and the next latest in
build B arrives at 2.418 ns. Their clock net comes from
``clknet_5_30_0_u_stat_cdc.status_clk`` through two sg13g2_buf_8 repair
buffers, ``max_length19794`` and ``wire19793``. In release 1.1 they hung
on another leaf (``clknet_5_29_0``) behind one such buffer, ``wire19756``,
and arrived at 2.407 ns. We did not find which stage added the second
buffer, nor why the pair changed leaf. They are port registers only through
``scan_en``, with at least 25.8 ns of slack at ``pclk`` registers, and the
second buffer costs nothing in function mode. The figure stays well inside
the limit of 1.2 ns in mode ``shift``.

The same late pair moved the top's ``clock_skew_ns`` from 0.368 ns in
release 1.1 (``clk``, ``u_cfg_cdc.working[809]`` at 4.638 to
``u_cfg_cdc.receive[29]`` at 5.005 ns) to 0.409 ns (``pclk``,
``u_cfg_cdc.transfer[2]`` at 2.112 to ``u_stat_cdc.snap_count[4]`` at
2.521 ns).

Instance clock skew
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``clk``, slow corner
     - release 1.1
     - release 1.2, build B
   * - earliest register
     - ``fw_addr_q[2]`` at 2.147 ns
     - ``fw_pix_q[77]`` at 1.897 ns
   * - latest register
     - ``u_cache.write_pix[1][21]`` at 2.970 ns
     - ``u_map.line_first[0][104]`` at 2.722 ns
   * - mean arrival of the port budgets
     - 2.534 ns
     - 2.306 ns
   * - ``clock_skew_ns``
     - 0.822 ns
     - 0.826 ns

* ``fw_pix_q[77]$_DFF_P_`` is an input register, fed through
  ``input_feed_54`` from ``clknet_0_clk_regs``. It is clocked early on
  purpose, by the early feed that the specification's section Clock tree
  gives the input registers. Routed, it lies 0.409 ns before the mean,
  inside the 0.5 ns limit (function-mode port skew 0.4095 ns).
* ``u_map.line_first[0][104]$_DFF_P_`` hangs on
  ``clkbuf_leaf_4_u_map.raster_clk``, a leaf behind the mapping unit's
  clock gate, 0.416 ns after the mean. It is a port register only in mode
  ``shift``, through ``scan_en``, where it sets the instance's port skew of
  0.416 ns against the limit of 1.2 ns. The flow trims only the port
  registers of function mode, so it was left there.
* No data path joins the two in either direction. ``fw_pix_q[77]`` feeds
  ``u_cache.write_pix[2][17]`` and ``[2][8]``.

The span has not moved since release 1.1, while the whole tree arrives
about 0.23 ns earlier.

The development build of release 1.3, with the sources of commit 23a84f8,
passed the instance's sign-off run and gave:

.. list-table::
   :header-rows: 1

   * - instance, slow corner
     - release 1.2, build B
     - release 1.3, development build
   * - ``clock_skew_ns``
     - 0.826 ns
     - 0.869 ns
   * - ``port_skew_ns``
     - 0.416 ns, shift
     - 0.482 ns, shift, ``u_mbist.expect_value[1]`` at 2.884, mean 2.402 (at most 1.2)
   * - port skew, func
     - 0.4095 ns
     - 0.387 ns, ``cf_data_q[7]`` at 2.015, mean 2.402 (at most 0.5)

Release 1.3 takes sg13g2_buf_8 in place of sg13g2_buf_16 for the clock
tree's leaves, which moved the instance's clock (run record *Instance
area*, section Release 1.3). The latest port register in mode ``shift`` is
now one of the memory test controller, which release 1.2 did not have. We
did not trace the pair behind either figure of release 1.3, so the part
that the leaves play in them is not known.

Top tree fanout
~~~~~~~~~~~~~~~

The development build's top and build A of commit 63b53be both failed the
electrical check on fanout, in every mode and at every corner::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_acc.u_weight_cg.gated_clk/X 16 (at most 8)

Commit 63b53be had already kept the sg13g2_buf_8 leaves to the instance, so
those leaves were not the cause, as the development build's record had
read. The tree builder's log of that build shows the cause. The 63 weight
registers behind ``u_acc.u_weight_cg`` lie within 77 x 197 um, about 4 by
10 of its 18.9 um wire units. Its H-tree then has four levels of one wire
unit or less, and the builder places a buffer at none of the inner branch
points, so the root drove the 16 buffers of the last level::

   [INFO CTS-0027] Generating H-Tree topology for net u_acc.u_weight_cg.gated_clk.
   [INFO CTS-0028]  Total number of sinks: 63.
   ...
   [INFO CTS-0098] Clock net "u_acc.u_weight_cg.gated_clk"
   [INFO CTS-0099]  Sinks 64
   [INFO CTS-0102]  Path depth 2 - 2

The clock tree stage now looks at every net that a tree buffer drives,
after the tree is built. It splits the loads of a net above 8 along the
net's longer side into groups of at most eight, under one new sg13g2_buf_8
each at the group's centre, so that every load of the net gains the same
one stage. In release 1.3 it split that one net, into two groups of 8::

   tree fanout: clknet_0_u_acc.u_weight_cg.gated_clk split, 16 loads under 2 buffers

The instance has no such net, and its databases are the same bytes as
before. The top's worst slack after the stage's repair stayed at +0.054 ns
(setup) and +0.050 ns (hold) on placement estimates.
