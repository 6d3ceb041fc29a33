Babbitt-MBE floorplan and power grid
====================================

The engine is built in two levels. The instant engine ``mbe_instant`` is
placed and routed once as a hardened block with its four SRAM banks, and the
top ``babbitt_mbe`` places four copies of it (``u_inst0`` to ``u_inst3``) in
one row along its south edge, with all top logic in a strip above them. Both
outlines follow from the data flow: fill beats and raster timing enter at the
west, pixels leave at the east, and every instance faces the strip with its
north edge, so no signal crosses the channel between two instances.

The scripts are ``flow/floorplan.tcl`` (with ``flow/floorplan_instance.tcl``
and ``flow/floorplan_top.tcl``), ``flow/pdn.tcl`` and ``flow/place.tcl``,
followed by the clock tree, routing and ECO stages described below. They
find the banks by their master and the instances by theirs. The instance
outline is fixed in the script, and every other position below is computed
from it and from the macros' sizes.

Instance outline
----------------

The outline was fixed at RTL freeze from the routed instance of the run
record *Instance clock tree, routing and GDS*, and the specification's
section RTL freeze holds it. The cells of that instance, with the clock
tree, repair buffers, tie cells and diodes and without filler, were sized
for 52% utilization with the SRAMs. The aspect is portrait, height to width
at most 1.5:1. The width is rounded up to whole sites (0.48 um) and the
height down to whole rows (3.78 um), so that the aspect stays within 1.5:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells of the routed instance
     - 464,675 um2
   * - four SRAM banks, 702.83 x 136.97 um each
     - 385,067 um2
   * - core at 52%
     - 1,634,119 um2
   * - core, rounded to the site grid
     - 1044.00 x 1564.92 um (2,175 sites, 414 rows), 1.499:1
   * - die, with 4.80 um (10 sites) and 3.78 um (one row) margins
     - 1053.60 x 1572.48 um

The floorplan stage still turns every flop into its scan twin and removes
the buffers from synthesis, and it prints the netlist's cell area against
the fixed core. The routed runs recorded before the freeze used a core of
1025.28 x 1534.68 um, which the cells filled to 54%. The instance of the
run record *Instance sign-off*, fourth run, filled the frozen core to 52.2%
with the SRAMs.

Bank row
--------

The four banks stand upright in one row along the south edge of the core,
from its south-west corner, so that no short rows are left beside them. A
bank has all its signal pins on its south edge in its own orientation.
Turned by R90 its pins face east, and by MXR90 they face west, in both cases
with bit 0 at the south end. The banks form two facing pairs, each with a
channel between its pin edges, and bit i of both banks of a pair lies at the
same height. The banks are taken in the order of their instance names, which
the cache gives as ``u_cache.g_bank[b].u_sram.u_macro`` with
b = {row parity, column parity}.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - lower-left corner (um)
     - pin edge faces
   * - 0, even row, even column
     - R90
     - 4.80, 3.78
     - channel of banks 0 and 1
   * - 1, even row, odd column
     - MXR90
     - 237.77, 3.78
     - channel of banks 0 and 1
   * - 2, odd row, even column
     - R90
     - 384.34, 3.78
     - channel of banks 2 and 3
   * - 3, odd row, odd column
     - MXR90
     - 617.31, 3.78
     - channel of banks 2 and 3

Each channel is 200 sites (96.00 um) wide between the pin edges, and the
back edges of banks 1 and 2 stand 20 sites (9.60 um) apart. The banks block
every signal layer up to Metal4, so a bank net leaves its channel only
through its north end. Soft placement blockages therefore keep the placer's
logic out of both channels and out of the strip east of the row, and every
net of a bank comes down its channel from the north region. The channels
hold the tie cells of the banks' BIST, mask and unused pins, which the
placement stage makes again beside their pins, the buffers of repair, and
one sg13g2_buf_4 for each read-data bit. The placement stage puts that
buffer 12 um off the bank's pin edge, level with its pin, and marks it
do-not-touch, so that the bank's pin drives no more than its 64 fF and
later repair cannot remove it.

The row's first form lay the banks flat, stacked in two facing pairs with
channels open to the east, and the placer filled the channels and the logic
column beside them. Global routing then took the bank nets straight over
the banks, whose routing capacity is nil, and did not converge (run record
*Instance clock tree, routing and GDS*). The upright row with its channels
open to the north routes the same nets beside the banks.

Above the row, the north region is 862.09 um high and holds the pin
registers, the cache's address and data registers, ``mbe_filt`` and
``mbe_map`` with its multipliers.

The memory test controller ``mbe_mbist`` (release 1.3) is left to the
placer in the north region, where its nets pull it above the middle of the
row, between the two channels and next to the cache's read-data capture
flops that it compares. Its nets share the channels with the bank nets:

* the address (8 bits, to ``A_BIST_ADDR`` and ``B_BIST_ADDR`` of all four
  banks) and the four enables go down both channels to the control pins
  at mid-height of the pin edge, beside the functional address pins,
* the write data are two nets, the value of the even and of the odd bits,
  which fan out in each channel to the 32 ``A_BIST_DIN`` pins of each bank
  through the repair's buffers, where release 1.2 had tie cells,
* ``A_BIST_CLK`` and ``B_BIST_CLK`` are clock sinks on the banks' clock nets,
  and ``A_BIST_BM`` takes tie-high cells in place of tie-low ones.

Each channel so gains about 14 nets and loses nothing, against the 64
data nets and 16 address nets of the function that it already carries.
The placement and route records of release 1.3 give the congestion of the
channels.

Keep-outs and pins
------------------

Rows are cut 10 um east and west of every bank and 5 um north of it
(``cut_rows``), so no cell lies in that keep-out. Every instance
pin is on the north edge, vertical on Metal4, at least 2 um apart and at
least 10 um from the corners. The pin order is left to ``place_pins`` in the
floorplan stage, after a first global placement of the logic, so that each
pin sits above the logic that it serves.

Top outline
-----------

The width is four instances, three channels and two margins. The channels
and the margins are 42 sites (20.16 um) each, which keeps every instance on
the site grid and so its Metal4 pins on the top's tracks. The core height is
half the die width less the margins, rounded up to whole rows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instance, from its abstract
     - 1053.60 x 1572.48 um
   * - channel between instances
     - 20.16 um
   * - margin, die to core
     - 20.16 um in x, 18.90 um (five rows) in y
   * - die
     - 4315.20 x 2158.38 um (1.999:1)
   * - core
     - 4274.88 x 2120.58 um
   * - strip above the instances
     - 548.10 um high

The instances stand flush with the south edge of the core, ``u_inst0`` at the
west, each at x = 20.16 + k x 1073.76 um. Rows are cut 10 um from their sides
and 5 um above them, which clears the channels of rows, so every top cell is
in the strip. The runs recorded before the freeze (*Top placement* and the
first run of *Top sign-off*) had a die of 4240.32 x 2120.58 um.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span
   * - ``fill_*``, ``rt_*``
     - west
     - Metal3
     - the strip's height, from 10 um above the instances
   * - ``px_*``
     - east
     - Metal3
     - the strip's height, from 10 um above the instances
   * - ``apb_*``, ``pclk``, ``presetn``
     - north
     - Metal4
     - 600 um about the middle
   * - ``clk``, ``rst_n``
     - north
     - Metal4
     - 40 um about the middle
   * - ``scan_*``, ``test_mode``
     - north
     - Metal4
     - anywhere

The strip has no placement regions. In the first run of the run record *Top
placement*, on the outline before the freeze, the pin sides alone placed
the units in the order of the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - centre of its cells, x (um)
   * - ``mbe_fill``
     - 191
   * - ``mbe_apb``
     - 1675
   * - ``mbe_cfg_cdc``
     - 1727
   * - ``mbe_coef``
     - 1882
   * - ``mbe_acc``
     - 3056

The accumulator sits at three quarters of the width rather than at the east
end, between the sample pins of the four instances and the pixel pins, and
the fill distributor's strip registers spread east to the last instance.
Only cells that keep their unit's name are counted here.

Power grid
----------

The instance carries its grid on Metal5 and TopMetal1, and the top adds
TopMetal2, which carries power only.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width
     - pitch per net
     - role
   * - instance
     - Metal1
     - horizontal
     - 0.44 um
     - every row
     - cell rails
   * - instance
     - Metal5
     - horizontal
     - 2.0 um
     - 40.0 um, over the banks only
     - ties the TopMetal1 straps together over the banks
   * - instance
     - TopMetal1
     - vertical
     - 2.2 um
     - 37.8 um
     - straps, the block's supply pins, and via stacks down to the banks'
       Metal4 supply bars
   * - top
     - Metal1
     - horizontal
     - 0.44 um
     - every row
     - cell rails in the strip
   * - top
     - TopMetal1
     - vertical
     - 2.2 um
     - 37.8 um, in the strip
     - straps
   * - top
     - TopMetal2
     - horizontal
     - 4.0 um
     - 50.0 um, across the core
     - straps and the top's supply pins

A bank's supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 bars,
which lie east to west in the upright banks and are never reached by the
cell grid. The shortest, ``VDD!``, is 47 um long. The cell grid's TopMetal1
straps at 37.8 um cross every bar, and a macro grid on the banks adds the
via stacks from Metal4 to TopMetal1 and Metal5 straps over each bank. A
first try gave the macro grid TopMetal1 straps of its own, which cut the
cell grid's straps over the banks, and ``check_power_grid`` then found the
rails open. The rails join the TopMetal1 straps by via stacks. At the top, a
macro grid on ``mbe_instant`` adds only the vias from the top's TopMetal2
straps to each instance's TopMetal1 pins.

The top's TopMetal2 straps span the core, so they stop 20.16 um inside the
die's west and east edges.

The widths come from the kit's DC current limits with wide margin. A
TopMetal1 strap of 2.2 um carries 33 mA (15 mA/um), and the frozen instance
has 28 for VDD and 29 for VSS. A Metal5 strap of 2 um carries 4 mA
(2 mA/um), and each bank has 17 or 18 per net. A TopMetal2 strap of 4 um
carries 64 mA (16 mA/um). As an estimate, a bank takes 28 to 30 pJ a port
access at the slow corner, which is at most 8.3 mW at 137.5 MHz with both
ports busy, or 7 mA.

.. list-table::
   :header-rows: 1

   * - figure
     - instance
     - top
     - run record
   * - power under the workload
     - 21.38 mW
     - 106.46 mW
     - *Release 1.0*
   * - static IR drop, VDD and VSS
     - 0.60 mV and 0.63 mV
     - 1.05 mV and 0.84 mV
     - *Release 1.0*
   * - worst piece against the kit's DC current-density limit
     - 25.7%
     - 31.6%
     - *Release 1.0*

The worst piece at both levels is a cell's Metal1 supply pin, which the
current-density check judges at the layer's minimum width. The static
IR-drop budget of each level is in the specification's section Power grid.

The strip's straps stand at 37.8 um, like the instance's, first for a
reason of the tool. At 75.6 um, ``check_power_grid`` reported every rail of
the first net as open while the via stacks of both nets were identical and
a trace of the shapes found both nets whole. The verdict changed with the
pitch and the offset in no order that we could find. At 37.8 um the check
passed on the placed top. The run record *Top power grid check* gives the
trials.

Tracks and routing layers
-------------------------

The kit's track file puts Metal1 to Metal5 off the cells' pin grid. We use
vertical tracks on the site pitch of 0.48 um and horizontal tracks on
0.42 um on Metal1 to Metal5, and the kit's pitches on TopMetal1 (2.28 um) and
TopMetal2 (4.0 um). The floorplan stores the signal layers in the database,
Metal2 to Metal5 in the instance and Metal2 to TopMetal1 at the top.
Placement lowers the capacity of every signal layer by 30% for its
routability estimate. Global routing cuts Metal2 by 65%, Metal3 by 50% and
the layers above by 15%, because Metal2 carries the pin escapes and fills up
first.

Clock tree, routing and ECO
---------------------------

``make instance`` and ``make top`` run the stages below on each level after
placement. The placement stage has by then stitched the scan chains, put an
sg13g2_buf_4 at every switching port (the clock ports are left to the tree)
and the read-data buffers at the banks, and repeated every signal wire
longer than 1 mm.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - clock tree
     - ``flow/cts.tcl``
     - Takes the banks' clock pins off the clock net, builds the tree from
       an sg13g2_buf_16 root with sg13g2_buf_4 to sg13g2_buf_16 and leaf
       clusters of at most eight sinks, then gives the banks a branch of
       their own from an sg13g2_buf_16 beside the clock port, repeated
       every 200 um. Every clock wire longer than 400 um is repeated. The
       constraints are read again with the tree, ``flow/cts_balance.tcl``
       balances the arrivals, and setup (without buffering) and hold are
       repaired with a 0.05 ns margin.
   * - global route
     - ``flow/grt.tcl``
     - Puts an antenna diode at every input of the design, just outside
       every input pin of a bank or an instance that no tie cell drives,
       and beside every gate that a bank or an instance output drives
       (``flow/grt_diodes.tcl``). The antenna check of the flow stops at a
       block's pin, while the block's own metal behind the pin counts in
       the GDS. Routes globally, repairs slew, capacitance, setup and hold
       on the routed estimates, and repairs antennas.
   * - detailed route
     - ``flow/route.tcl``
     - Routes, repairs antennas and reroutes up to three times, and fills
       the free rows.
   * - extraction
     - ``flow/extract.tcl``
     - Extracts with the platform's rules and reads the SPEF back for every
       corner.
   * - ECO
     - ``flow/eco.tcl``
     - With the slow, fast and typical corners on the routed parasitics,
       upsizes every driver whose pins reach 85% of their slew or
       capacitance limit and gives one that has no larger cell of its kind
       a buffer halfway to its loads, then repairs setup and hold, and slew
       and capacitance on placement estimates with a 20% margin. Only new and resized cells move. The
       nets that they touch are rerouted, with up to three rounds of
       antenna repair.
   * - views
     - ``flow/views.tcl``
     - Writes the instance's Liberty view of each corner from the final
       database with its parasitics and built tree, the mean clock latency
       beside each view, and the abstract.

The tree is balanced in the three steps of the specification's section
Clock tree, on placement estimates at the slow corner. The run record
*Clock tree balance* gives the buffers and arrivals of both levels.

Checks
------

``flow/place.tcl`` stops with an error on a constraint that matches nothing
(a warning of the SDC read), an unconstrained endpoint or clocking fault
(``check_setup``), an illegal placement (``check_placement``), a macro that
is not fixed, lies outside the core, is off the 5 nm manufacturing grid or
overlaps another, a supply pin left without a net after ``global_connect``,
and a supply net that fails ``check_power_grid``. The run record
*Floorplan checks seen failing* gives the checks that have been seen failing
on a broken input.

``flow/check_floorplan.py`` reads a placed database and holds it to the
floorplan and scan targets:

.. list-table::
   :header-rows: 1

   * - check
     - instance
     - top
   * - aspect of the outline
     - core height to width 1.0 to 1.5
     - die width to height 2.0 (within 0.01)
   * - utilization with the SRAMs
     - 52% within 5 points
     -
   * - keep-outs
     - no cell within 10 um (x) or 5 um (y) of a macro
     - the same round each instance
   * - pin sides
     - every signal pin on the north edge
     - as in the table of ports, APB in the middle third of the north edge, ``clk`` within 2% of its middle
   * - macros
     - two facing pairs, R90 west of MXR90, in a row from the south-west corner of the core
     - ``u_inst0`` to ``u_inst3`` in R0 from west to east on the south edge
   * - channels between instances
     -
     - at most 30 um
   * - signal layers
     - up to Metal5
     - up to TopMetal1
   * - scan chains
     - ``INSTANCE_CHAINS`` complete chains, every flop a scan flop on one
     - ``TOP_CHAINS`` complete chains

On the placed instance of the frozen outline every check passed, with the
utilization at 49.0% (run record *Floorplan checks seen failing*, section
On the frozen floorplan). The window is wide because a placed database
still lacks the clock tree and the later repairs, which the frozen outline
holds. The chain counts come from ``rtl/mbe_pkg.sv``.

Status
------

Both levels have been built to GDS on the frozen outline, through the
clock tree, routing, extraction and ECO, and judged by sign-off, flat timing,
the scan shift simulation and the current-density check. In release 1.0,
built from a clean checkout, both levels ended with SIGNOFF PASS and every
own check passed (run record *Release 1.0*).

These are open:

* The top's TopMetal2 supply straps stop 20.16 um inside the west and east
  edges. The hand-off abstract cuts its TopMetal2 obstruction back to the
  straps' extent, so the processor's straps can meet them in the margins
  (the notes *Babbitt-MBE integration*, section Power). Since release 1.1
  the top's IR analysis feeds the straps at these ends alone, and the
  instance's at the TopVia2 arrays where the top's straps cross its own,
  both generated from ``flow/pdn_straps.tcl``, which the grid reads too.
  The top's run still puts each instance's whole current into its pins
  where the analysis joins them, so its TopMetal1 and TopVia2 currents are
  upper figures, and the instance's run holds every landing point at one
  voltage, while at the top they differ by up to about 0.7 mV across one
  instance.
* The fault of ``check_power_grid`` at a strap pitch of 75.6 um has not been
  reduced to a small case, and may show again when the grid or the
  instances' positions change.
* ``flow/check_floorplan.py`` has run on the top only before the freeze (run
  record *Top placement*). The sign-off target runs it on the instance
  alone, so the frozen top's floorplan has not been held to it.
* The unit positions in the strip have not been measured on the frozen
  outline.
