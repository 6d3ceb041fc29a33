Babbitt-MBE integration
=======================

Babbitt-MBE is the motion-blur engine of one effects channel, and the
processor carries two of them. Each engine is delivered as one hard block,
``babbitt_mbe``, which holds four placed copies of the hardened instant engine
``mbe_instant`` and the top logic in a strip above them. The block takes fill
beats and raster timing at its west edge, gives pixels at its east edge, and
has its APB, clocks, resets and scan at its north edge. Its function, ports
and registers are given in the *Babbitt-MBE specification* and the notes
*Babbitt-MBE interface*.

These notes give what the processor's top level needs to place, connect,
start and test the two engines.

Block
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell
     - ``babbitt_mbe``, LEF class BLOCK
   * - kit
     - IHP SG13G2, standard cells and RM_IHPSG13_2P_256x32_c2_bm_bist SRAM
   * - outline at RTL freeze
     - 4315.20 x 2158.38 um, width to height 2:1 (*Babbitt-MBE specification*, section RTL freeze)
   * - signal layers
     - Metal1 to TopMetal1, pins on Metal3 (west, east) and Metal4 (north)
   * - supply layer
     - TopMetal2, power only
   * - obstruction
     - Metal1 to TopMetal1 over the whole outline but the south margin, TopMetal2 between the supply straps' ends (x 20.16 um to 4295.04 um, see Power)
   * - clocks
     - ``clk`` 137.5 MHz, ``pclk`` 50 MHz, asynchronous to each other

Pins and budgets
----------------

Every budget is the delay outside the block, counted from the clock edge
that the block's own registers see at their mean arrival. Holds are judged
with 0 ns outside. Each input is driven by sg13g2_buf_4 and each output
carries 10 fF. The delays come from the constraints of the block, which the
notes *Babbitt-MBE timing constraints and scan chains* derive.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - input, outside (ns)
     - output, outside (ns)
   * - fill bus, from the tile prefetcher
     - ``fill_valid``, ``fill_pix[119:0]``, ``fill_addr[7:0]``, ``fill_inst[1:0]``, ``fill_ready``
     - west
     - ``clk``
     - 3.3
     - 3.3
   * - raster timing, from the video timing generator
     - ``rt_vs``, ``rt_hs``, ``rt_de``
     - west
     - ``clk``
     - 4.0
     -
   * - pixel stream, to the keyer
     - ``px_valid``, ``px_data[29:0]``
     - east
     - ``clk``
     - 
     - 2.9
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - north
     - ``pclk``
     - 8.0
     - 8.0
   * - scan chains 0 to 10
     - ``scan_in[10:0]``, ``scan_out[10:0]``
     - north
     - ``clk``
     - 20% of the period
     - 20% of the period
   * - scan chains 11 and 12
     - ``scan_in[12:11]``, ``scan_out[12:11]``
     - north
     - ``pclk``
     - 20% of the period
     - 20% of the period
   * - resets
     - ``rst_n``, ``presetn``
     - north
     - none
     - see below
     -
   * - scan enable
     - ``scan_en``
     - north
     - ``clk`` and ``pclk`` in test, none in function
     - 20% of the shift period in test
     -
   * - test mode
     - ``test_mode``
     - north
     - none
     - static in each mode
     -

The resets are asynchronous. Each is bounded from its pin by one period of
its own clock, 7.2727 ns for ``rst_n`` and 20 ns for ``presetn``, with the
clock latency left out and no hold check. ``scan_en`` and ``test_mode`` are
0 in mode ``func``. In mode ``shift`` ``test_mode`` is 1 and ``scan_en``
switches between shift and capture with the scan ports' budget. Neither may
change while the clocks run at the functional rate.

The fill bus and the pixel stream assume that the prefetcher and the keyer
abut the west and east edges. Raster timing has 0.7 ns more, because its
source stands across the die.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty setup / hold
   * - ``clk``
     - 7.2727 ns
     - 40 ns
     - 0.22 / 0.05 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns

Cells and nets are derated by 5% early and late. The block has its own
clock trees, so the processor delivers each clock to one pin. The table
gives the arrival of each clock at the top's own registers, counted from
the clock pin. The block's ports are registered at the top, so the budgets
at its pins count from about that mean.
These figures come from ``flow/clock_report.tcl`` on the final top of
release 1.3 (build A of commit 21b8eec), with sign-off's SPEF at each corner
(run record *Release 1.0*, section Release 1.3). Release 1.2 had ``clk`` at a
mean of 4.166, 2.662 and 1.850 ns and ``pclk`` at 2.262, 1.442 and 0.992 ns
at the slow, typical and fast corners. The instance's sg13g2_buf_8 leaves
of release 1.3 make ``clk`` 0.42 ns later at the slow corner (run record
*Instance area*).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - mean (ns)
   * - ``clk``
     - slow
     - 4.405
     - 4.756
     - 4.590
   * - ``clk``
     - typical
     - 2.813
     - 3.038
     - 2.932
   * - ``clk``
     - fast
     - 1.954
     - 2.110
     - 2.038
   * - ``pclk``
     - slow
     - 2.276
     - 2.607
     - 2.445
   * - ``pclk``
     - typical
     - 1.455
     - 1.659
     - 1.558
   * - ``pclk``
     - fast
     - 0.999
     - 1.140
     - 1.071

The mean of each instance's registers stands within 0.083 ns of the top's
``clk`` mean at every corner.

The registers of the prefetcher, the timing generator and the keyer that
meet the block's ports must be clocked at the block's mean arrival, that is
the edge at the ``clk`` pin plus the mean above, for the budgets to hold. A
neighbour clocked earlier or later moves the same time from one side of the
boundary to the other.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are horizontal TopMetal2 straps of 4.0 um, one of each net every
50 um, which run across the block from 20.16 um inside its west edge to
20.16 um inside its east edge. Below them the block carries its own grid
down to the cell rails and the SRAMs (*Babbitt-MBE floorplan and power
grid*, section Power grid).

The specification allows a static IR drop of 3% on each rail and splits it
between the two levels (*Babbitt-MBE specification*, section Power grid).
Each level is judged as the processor feeds it. The top's analysis takes
its current from the west and east ends of the TopMetal2 straps alone, and
the instance's from the TopVia2 arrays where the top's straps cross its
TopMetal1 straps, 837 points on VDD and 896 on VSS. Both lists are written
from ``flow/pdn_straps.tcl``, which the grid itself reads. The figures are
those of release 1.3 (build A of commit 21b8eec, run record *Release 1.0*,
section Release 1.3), at the typical corner of the ``ir`` check and, in
runs of their own, at the slow corner's 1.08 V and the fast corner's
1.32 V:

.. list-table::
   :header-rows: 1

   * - level
     - share of each rail
     - at 1.2 V
     - typical, VDD / VSS
     - slow, worst rail
     - fast, worst rail
   * - instance
     - 2.0%
     - 24 mV
     - 0.84 mV (0.070%) / 0.79 mV (0.066%)
     - 0.75 mV (0.069%)
     - 0.94 mV (0.072%)
   * - top logic
     - 1.0%
     - 12 mV
     - 4.49 mV (0.374%) / 4.37 mV (0.364%)
     - 4.06 mV (0.376%)
     - 5.02 mV (0.380%)
   * - block
     - 3.0%
     - 36 mV
     - at most 6.0 mV
     -
     -

The two shares take the whole 3%, and the specification leaves none of it
to the processor's grid. The drop that the processor's grid adds up to the
strap ends lies outside the block's 36 mV, in the processor's own supply
budget.

The straps stop 20.16 um short of the west and east edges. The hand-off
abstract cuts its TopMetal2 obstruction back to the extent of the supply
pins (``flow/handoff_physical.tcl``, section TOPMETAL2 OBSTRUCTION), that is
from x = 20.16 um to 4295.04 um of the 4315.20 um die. TopMetal2 is
therefore open in both 20.16 um margins, and the processor's straps can run
in from the west and the east and meet the strap ends there, at the heights
that the abstract gives for the pins. TopMetal2 is the kit's last metal, so
the ends are the only place where a grid can join the straps.

The processor's grid must deliver the currents below at the strap ends
(``flow/strap_currents.py`` on the runs above). The block draws 113.99 mW in
the workload of the typical corner, 93.50 mW at the slow and 140.40 mW at
the fast corner, and the west ends carry slightly more, since the strip's
logic lies nearer the west edge.

.. list-table::
   :header-rows: 1

   * - corner
     - net
     - west ends
     - east ends
     - one strap end
     - drop along a strap, end to its lowest point
   * - typical
     - VDD
     - 48.10 mA
     - 46.89 mA
     - 0.62 to 4.13 mA
     - 2.76 to 3.81 mV
   * - typical
     - VSS
     - 48.13 mA
     - 46.87 mA
     - 0.58 to 3.74 mA
     - 2.63 to 3.70 mV
   * - slow
     - VDD
     - 43.89 mA
     - 42.69 mA
     - 0.57 to 3.76 mA
     - 2.52 to 3.47 mV
   * - slow
     - VSS
     - 43.92 mA
     - 42.66 mA
     - 0.53 to 3.41 mA
     - 2.40 to 3.37 mV
   * - fast
     - VDD
     - 53.84 mA
     - 52.52 mA
     - 0.70 to 4.62 mA
     - 3.09 to 4.25 mV
   * - fast
     - VSS
     - 53.87 mA
     - 52.49 mA
     - 0.65 to 4.19 mA
     - 2.95 to 4.14 mV

There are 42 VDD straps and 43 VSS straps, 4.0 um wide at a pitch of
50 um. The lowest point of each strap lies near the middle of the die
(x = 1905 to 2145 um in the workload). The largest strap currents and drops are on the
straps through the instances' middle row, because the top's analysis
feeds each instance's current into its pins where the analysis joins them,
which is that row. The per-side totals do not depend on this, but the
figures for one strap end are upper figures. The densities in TopMetal2
and TopVia2 stay below 7% of the kit's DC limits.

A memory test accesses every bank in every cycle for 37 us. With the
activity of the bench's memory test run, release 1.3 draws 27.74 mW in
each instance and 128.47 mW in the block at the typical corner (160.26 mW
at the fast corner), against 113.99 mW in the workload. The worst rail
drops 0.072% in the instance and 0.366% at the top (0.074% and 0.377% at
the fast corner), within their shares of 2.0% and 1.0%. The largest
current at one strap end is 5.17 mA on ``VDD`` at the typical corner and
5.87 mA at the fast corner. The worst current density is 54.2% of the
kit's limit at the fast corner, a Metal1 piece in a cell's supply pin
judged at the minimum width, and 8.7% in TopVia2 (run record *Release
1.0*, section Release 1.3, ``make ir-memtest`` and
``make current-density-memtest``).

Placement
---------

The rules below follow from the pin sides and the budgets.

* Each engine abuts its own prefetcher at the west edge and its own keyer at
  the east edge. The raster timing may come from farther away.
* Both engines keep the orientation R0, or one of them is mirrored about its
  x axis (MX), which moves its north pins to the south edge. Any other
  orientation moves the fill and pixel pins away from their neighbours.
* The two engines stand one above the other, with a channel beside each
  edge that carries pins. On the north edge, 111 pins leave on Metal4. A
  channel of 30 um holds 71 horizontal tracks at 0.42 um on each of Metal3
  and Metal5, which is enough for all of them to turn east or west.
* Nothing is placed over the block. Its abstract obstructs Metal1 to
  TopMetal1 over the whole outline but the south margin of 18.9 um, and
  TopMetal2 between the ends of the supply straps. TopMetal2 is thus open in
  the 20.16 um margins at the west and east edges as well, where the
  processor's straps meet the block's (see Power).
* The origin lies on a multiple of 0.48 um in x and 0.42 um in y, so that
  every pin stays on the routing tracks that the block was built with.
* ``clk`` leaves the north edge within 40 um of its middle, and the APB
  pins within 300 um of it.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own clock domain, and each must stay
asserted for at least 200 ns, which is 10 ``pclk`` periods or 28 ``clk``
cycles. Both clocks must run while either reset is asserted. The length
covers the synchronizers and lets a four-phase handshake that the reset cuts
return to idle on the other side (*Babbitt-MBE specification*, section
Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clears
     - keeps
   * - ``rst_n``
     - ``clk``
     - every valid and control flop in ``clk`` and the ``clk`` side of both
       crossings. The working configuration and the accumulator's settings
       return to the register map's reset values, and the instance
       coefficients are cleared.
     - the SRAM contents, the APB slave and the shadow registers
   * - ``presetn``
     - ``pclk``
     - the APB slave, the shadow registers, the status registers and the
       ``pclk`` side of both crossings
     - the core, which runs on with its working configuration

The transfer and holding registers of the crossings have no reset, so the
receiving side takes a complete set or nothing. At the pins the resets show
as below (notes *Babbitt-MBE interface*, sections Top-level ports, Fill bus
and Register map).

.. list-table::
   :header-rows: 1

   * - signal
     - while the reset is asserted
     - after the release
   * - ``fill_ready``
     - low from the fall of ``rst_n``
     - high from the third rising ``clk`` edge after ``rst_n`` rises, or the
       fourth when ``rst_n`` rises close to an edge
   * - ``px_valid``, ``px_data``
     - zero
     - zero until the first pixel
   * - STATUS bit CORE_RESET
     - set as ``rst_n`` falls
     - clear from the second rising ``pclk`` edge after ``rst_n`` rises
   * - ``apb_pready``
     - low from the fall of ``presetn``
     - high from the second rising ``pclk`` edge after ``presetn`` rises

At power-up the processor asserts both resets, starts both clocks and holds
both resets for at least 200 ns with the clocks running. The specification
sets no order for the two releases, and the testbench releases them
together. The first APB access waits for ``apb_pready``. COMMIT is refused
while CORE_RESET is set, so software reads STATUS before its first COMMIT
(see Programming). The core takes fill beats and raster strobes only while
``fill_ready`` is high, and every sample is a miss until ``mbe_coef`` loads
the instance coefficients at the next ``rt_vs``.

Later, either reset may be asserted alone, again with both clocks running.

* ``rst_n`` drops the pixels in flight, and a pixel whose ``rt_de`` came
  while ``fill_ready`` was low is never produced. Fill beats accepted in the
  4 cycles before ``rst_n`` falls may be lost, so the prefetcher sends them
  again. The banks keep every earlier beat. If a set has been committed
  since the last ``presetn``, the core takes it again after the reset, and
  it applies from the first field boundary at least 1 us after ``rst_n``
  rises. A commit that is pending when ``rst_n`` falls stays pending and
  completes after the reset.
* ``presetn`` leaves the core and the pixel stream running. It returns the
  shadow registers to their reset values and clears COMMITTED, SNAP_COUNT,
  MISS_COUNT0 to 3 and the miss flags, so software must commit again. A
  commit transfer that ``presetn`` cuts delivers the complete set or
  nothing, and so does a status transfer that either reset cuts.

The top-level testbench holds each reset at its minimum length, alone and
together (*Babbitt-MBE specification*, section Resets). The run record
*Four-state simulation* starts from unknown reset pins, holds both resets
low for 28 ``clk`` cycles and finds no unknown output after the release. It
runs no reset of one domain alone.

Programming
-----------

Software programs the engine over APB. The slave answers with no wait
state, and a transfer is judged on the state of its setup cycle. The
register map, with its reset values, is defined in the notes *Babbitt-MBE
interface*, section Register map. The registers used below are:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - use
   * - 0x000
     - ID
     - 31:0, reads 0x4D42_4501
     - identification
   * - 0x004
     - CONTROL
     - bit 0 COMMIT
     - write 1 to send the shadow set to the core
   * - 0x008
     - STATUS
     - bit 0 CORE_RESET, bit 1 COMMIT_PENDING, bit 2 COMMITTED, bits 7:4
       MISS_FLAG
     - polled, a miss flag is cleared by writing 1 to it
   * - 0x00C
     - SNAP_COUNT
     - 31:0
     - status snapshots since ``presetn``
   * - 0x010 to 0x01C
     - MISS_COUNT0 to 3
     - 31:0
     - misses of instance k in the last complete field
   * - 0x020
     - BACKGROUND
     - 29:0, {Y, Cb, Cr}
     - shadow
   * - 0x024
     - CLIP
     - 9:0 lo, 25:16 hi
     - shadow
   * - 0x030 to 0x03C
     - INSTANT0 to 3
     - 15:0, t_k
     - shadow
   * - 0x040 to 0x04C
     - WEIGHT0 to 3
     - 11:0, w_k
     - shadow
   * - 0x050 to 0x05C
     - ORIGIN0 to 3
     - 15:0 ox_k, 31:16 oy_k
     - shadow
   * - 0x080 to 0x0A0
     - HPREV0 to 8
     - 31:0, h00 to h22
     - shadow
   * - 0x0C0 to 0x0E0
     - HCUR0 to 8
     - 31:0, h00 to h22
     - shadow

A new set is sent as follows.

#. Read STATUS. Shadow writes need COMMIT_PENDING clear, and COMMIT needs
   both COMMIT_PENDING and CORE_RESET clear.
#. Write the shadow registers that change. The others keep their values.
#. Write 1 to CONTROL bit 0. This sets COMMITTED and COMMIT_PENDING.
#. Poll STATUS until COMMIT_PENDING clears. A set whose COMMIT_PENDING reads
   clear before ``rt_vs``, or that was committed at least 1 us before it,
   applies at that field boundary. A later one applies at the next
   boundary, and a set never applies in part.

After each ``rt_vs`` software can read SNAP_COUNT, MISS_COUNT0 to 3 and the
miss flags. A change of SNAP_COUNT between two reads shows a new snapshot.
A miss flag stays set until it is written with 1. A W1C leaves set every
flag that a snapshot sets at the end of the W1C's setup cycle or later,
whether or not the flag was set before, so no snapshot's misses are
cleared before a read has seen them.

PSLVERR is raised for:

* an address outside the map, or with bits 1:0 nonzero;
* a write to ID, SNAP_COUNT or MISS_COUNT0 to 3;
* a write to a shadow register while COMMIT_PENDING is set;
* a COMMIT while COMMIT_PENDING or CORE_RESET is set.

A refused write changes nothing, and a read at a mapped address never
fails.

After ``presetn`` the shadow registers are back at their reset values and
COMMITTED is clear, while the core goes on with the set it holds. Software
must write its set and commit again. Otherwise a later ``rst_n`` returns the
core to the reset values with no set to repeat. After ``rst_n`` alone
software need not act. Shadow writes are accepted during the reset unless a
transfer is pending, and once the core is out of reset COMMIT_PENDING is set
until the repeat of the last committed set has completed (*Babbitt-MBE
specification*, section Configuration crossing).

Scan and test
-------------

Every flop of the block is a scan flop, on one of 13 chains that start and
end at the north edge (*Babbitt-MBE specification*, section Scan).

.. list-table::
   :header-rows: 1

   * - port
     - mode ``func``
     - mode ``shift``
   * - ``test_mode``
     - 0
     - 1, which bypasses the reset synchronizers, so ``rst_n`` and
       ``presetn`` reset the flops directly, and selects the banks'
       test-mode read data
   * - ``scan_en``
     - 0
     - 1 to shift, which selects every flop's scan input, turns every clock
       gate on and holds the banks disabled; 0 for the capture cycle
   * - ``scan_in[12:0]``
     - unused
     - chain inputs
   * - ``scan_out[12:0]``
     - toggle with the last flop of each chain
     - chain outputs
   * - ``clk``, ``pclk``
     - 137.5 MHz and 50 MHz
     - both carry the 25 MHz shift clock (40 ns)

The chains below were traced on the placed and again on the final databases
(run record *Scan shift simulation*, and the notes *Babbitt-MBE timing
constraints and scan chains*, section Scan chains). Chain 2k + j of the
block is chain j of ``u_instk``. No chain mixes the clocks, so none needs a
lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - flops each
   * - 0 to 7
     - ``clk``
     - chains 0 and 1 of ``u_inst0`` to ``u_inst3``
     - 1,535
   * - 8, 9, 10
     - ``clk``
     - the top's own ``clk`` flops
     - 1,338
   * - 11, 12
     - ``pclk``
     - the top's ``pclk`` flops
     - 984

These are the lengths of release 1.3, whose memory test adds 49 flops to
each instance. Chains 0 to 7 are the longest
and set the shift cycles of each load, so one load at 40 ns takes
1,535 x 40 ns = 61.40 us, against 60.44 us in release 1.2. In release 1.1
all ``pclk`` flops were on chain 11, whose 1,942 flops took 77.68 us a load.

For the capture cycle ``scan_en`` falls and ``test_mode`` stays high, as in
the scan shift simulation. Sign-off times this cycle in mode ``shift``,
which holds only ``test_mode`` and leaves ``scan_en`` free. The shift and the
capture paths are timed there for setup and hold at the 40 ns shift clock,
at both levels.

* In test mode each bank returns its write data XORed with its read
  address as read data (*Babbitt-MBE specification*, section Cache), so the
  512 flops that capture SRAM read data (480 for the function and, from
  release 1.3, 32 for bits 31:30 of the memory test) take defined values
  from the loaded pattern. No flop needs a mask for the SRAMs.
* The paths between ``clk`` and ``pclk`` keep no hold check in any mode
  (notes *Babbitt-MBE timing constraints and scan chains*, section
  Exceptions), and at the slow corner ``pclk`` reaches its registers 1.9 ns
  before ``clk`` (section Clocks). A capture must pulse one clock at a time, or mask
  the flops that receive a crossing (the receiving registers of
  ``u_cfg_cdc``, ``u_stat_cdc`` and ``u_mbist_cdc``). Their setup is bounded by one ``clk``
  period in both modes.
* Every output but ``apb_pready`` comes from a flop, so ``fill_ready``,
  ``px_valid``, ``px_data``, ``apb_prdata`` and ``apb_pslverr`` toggle with
  the shifted data, and ``apb_pready`` follows ``presetn``. The prefetcher,
  the keyer and the APB master must ignore the block in test mode.
* In test mode the reset pins reach the flops directly, around the
  synchronizers. Change ``rst_n`` and ``presetn`` only with both clocks
  stopped.
* The banks are neither written nor read while ``test_mode`` is high, in
  shift or capture. The memory test controller's ``BIST_EN`` register may
  take any value from the chain meanwhile.
* Leave test mode only with ``rst_n`` and ``presetn`` low, and hold them low
  for their minimum length after ``test_mode`` falls, so that the reset
  clears a memory test that the last load left running before any bank
  access is let through. Then reload the tiles.

What remains untested by scan is the macros themselves. Their arrays, read
paths and input pins as the macro sees them are observed by no flop. The
memory test reaches the arrays and read paths (section SRAM test). No ATPG has been
run, so there are no patterns, no fault coverage figure and no measured test
time.

What has been run is the scan shift simulation through all 13 chains, with
the banks modelled so that an unwritten word or a read in the cycle of a
write to its word returns unknown. It predicts every captured read-data bit
from the loaded pattern and the clock gates' loaded enables. It passed at
both levels (run record *Scan shift simulation*, section Test-mode read
and thirteen chains), and again on the final databases of the present
release (section Present release). It has no delays, runs one seed with
the resets released, and pulses both clocks together in the capture, so
the crossing receivers are checked for unknowns only. The shift and
capture paths are timed in mode ``shift`` by sign-off.

SRAM test
---------

Each instance holds four RM_IHPSG13_2P_256x32_c2_bm_bist macros, 16 in the
block, and a memory test controller that tests its four banks in parallel
through the macros' BIST ports (*Babbitt-MBE specification*, section Memory
test). The processor runs the test of all 16 banks over APB.

1. Check that MEMTEST_STATUS shows BUSY clear, then write 1 to bit 0 of
   MEMTEST_CONTROL (START). A START while BUSY or CORE_RESET is set gets
   PSLVERR.
2. Poll MEMTEST_STATUS until DONE is set. On an idle block ``fill_ready`` is
   low for 5,136 ``clk`` cycles (37.35 us at 137.5 MHz), and the crossings
   add a few ``pclk`` periods at each end.
3. Read FAIL, bits 31:16 of MEMTEST_STATUS. Bit 16 + 4 k + b set means
   that bank b of instance ``u_instk`` returned a wrong word at least once.
   A part with any FAIL bit set has a faulty bank.
4. Fill all four tiles again before the next field. The test leaves test
   patterns in every bank.

The test is March C- run twice, on a solid and on a checkerboard data
background, 5,120 operations in all. It finds stuck-at and transition faults
of every cell, address decoder faults and coupling faults between words.
It leaves untested port A's read path, port B's write path, the bit masks,
the macros' functional input pins behind their BIST multiplexers, coupling
between bits of one word, faults that need a retention pause, and the
``DLY`` pins, which are tied high. The design's own bench flags a bank with
each of six kinds of fault in each bank position and no other bank (run
record *Memory test bench*). Those runs use a bank model of the project's
own, not a faulty macro.

While the test runs the core takes no fill beat and no raster strobe, and
pixels taken before it come out as usual (notes *Babbitt-MBE interface*,
section Memory test). A core reset ends a test without a result, and
``test_mode`` high holds any new test off.

The wrappers tie the BIST pins that the test does not use.

.. list-table::
   :header-rows: 1

   * - pins, ports A and B
     - driven by
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - the controller's ``BIST_EN`` register, high only during a test
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_ADDR``, ``A_BIST_DIN``
     - the controller's test writes, held low in test mode
   * - ``B_BIST_MEN``, ``B_BIST_REN``, ``B_BIST_ADDR``
     - the controller's test reads, held low in test mode
   * - ``A_BIST_CLK``, ``B_BIST_CLK``
     - ``clk``, on the net of the port's own clock pin
   * - ``A_BIST_BM[31:0]``
     - all ones
   * - ``A_BIST_REN``, ``B_BIST_WEN``, ``B_BIST_DIN``, ``B_BIST_BM``
     - 0
   * - ``A_DLY``, ``B_DLY``
     - 1, as the kit's datasheet asks
   * - ``A_BM[31:0]``
     - all ones, since every write is a full word
   * - ``A_REN``, ``B_WEN``, ``B_DIN[31:0]``, ``B_BM[31:0]``
     - 0, because port A only writes and port B only reads
   * - ``A_DOUT[31:0]``
     - open

The tie cells and the buffers of the BIST nets stand in the banks'
channels (*Babbitt-MBE floorplan and power grid*, section Bank row).

Hand-off files
--------------

``make handoff`` writes the files into build/handoff, one folder for each
level. runs/handoff_manifest.rst lists each file with its size and sha256,
the commit and the databases that it was written from, and the sign-off run
that judged it.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``babbitt_mbe.gds``
     - the layout, with the four instances, the standard cells and the SRAMs merged in
   * - ``babbitt_mbe.lef``
     - the abstract: outline, pins, supply straps and obstructions
   * - ``babbitt_mbe_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``babbitt_mbe.v``
     - the final netlist, without fill cells
   * - ``babbitt_mbe_pg.v``
     - the final netlist with supply connections for LVS
   * - ``babbitt_mbe_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at maximum, nominal and minimum RC
   * - ``babbitt_mbe_func.sdc``, ``babbitt_mbe_shift.sdc``
     - the constraints of each mode
   * - ``mbe_instant/``
     - the same files for the instance, which the top's netlists and GDS need
   * - ``rtl/ihp/``, ``rtl/sky130/``
     - the SRAM and clock-gate wrappers of both kits
   * - ``sky130/``
     - the sky130 reference netlist and its record
   * - ``integration.rst``, ``manifest.rst``
     - these notes and the manifest

Every timing view is written in a session with its one corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses above it. A view holds the functional
and the scan arcs alike. The instance's abstract and views are those that
the top was built and judged with.

The extraction takes the kit's nominal rules with the technology LEF's via
resistances, and the maximum and minimum RC scale every capacitance by 1.12
and 0.88, as sign-off does. The netlists leave out the fill cells, which
hold no devices. The timing netlist also leaves out the decap cells, and
the LVS netlist keeps them.

The abstract carries no antenna figures. Every input of the block meets an
antenna diode inside it, and the outputs are driven by port buffers of the
block. The block's GDS, with the instances' and banks' own metal and gates,
passes the kit's antenna deck made strict, so that a diode or driver counts
only from the metal that joins it (``make antenna-top``, section Present
release). The processor's router sees no driver behind an output pin, so
its flow should put a diode beside each gate that an output of the block
drives, as our flow does at the top for the instances' outputs.

The constraints of the block count every port budget from the mean clock
arrival at its registers, which a procedure of the sign-off command
(``at_mean_arrival``) measures in the loaded layout. A stand-alone file
cannot call it, so we read the constraints of each mode once in a session
with the final database and all three corners loaded, and write out what
was read with ``write_sdc``. Each
budget then names as its reference pin the register clock pin nearest the
mean arrival at every corner, so one file serves every corner, and the
figures hold in any tool that reads the netlist. The head of each file
gives the mean arrival that the reference pins stand for.

Checks of the views
-------------------

``flow/handoff_check.py`` reads every view once, and ``make handoff`` fails
when one cannot be read or does not give the sign-off figures again.

* OpenSTA reads each level's netlist with its SPEF and SDC, and at the top
  with the instance's Liberty, one mode and corner a session. Its worst
  setup and hold slack must equal those of the level's sign-off run within
  the record tolerance, 2% of the period (0.145 ns). Every loaded net must
  be annotated.
* OpenSTA reads each level's Liberty in a wrapper, and compares every port
  path with the netlist, both timed from the clock port. Ports with a
  bound that ignores clock latency are left out, since a view folds the
  latency into its arcs. These are the resets and ``apb_pready``, which
  ``presetn`` reaches without a register in test mode.
* KLayout reads each LEF against the technology LEF and each GDS. The LEF's
  pins must equal the netlist's ports and the two supplies, every signal pin
  must touch the outline, and the GDS must have one top cell of the LEF's
  size with a label for every pin. The top's GDS must hold the instance
  layout that the hand-off delivers.
* Each run also makes three bad inputs from the hand-off files (an SDC with
  a shorter period, a LEF without one pin, and a GDS cut to half its
  length), and each must fail its check.

The Liberty views are measured, not only modelled. For each level and
corner, ``write_timing_model`` writes the model, and a derated session of
the netlist with its SPEF measures every check and every clock-to-output
delay, which are written into the model (*Babbitt-MBE timing constraints and
scan chains*, section Timing views of the instance). The top's own views are
made the same way from the hand-off's netlist and SPEF.

* **Checks** (setup, hold, recovery, removal) hold the derated delays of the
  netlist, and are tables of the clock and the data transition at the pin.
  A reader applies no derate to them.
* **Clock-to-output delays** are nominal, since the reader derates them.
  Each output has two arcs from its clock, one written for the late path
  and one for the early path, so that the reader's larger and smaller value
  give the late and the early arrival of the netlist. Where the two paths
  are the same the arcs are equal.
* **Combinational arcs**, from ``presetn`` and ``test_mode`` to
  ``apb_pready``, and the arcs of ``rst_n``, ``scan_en`` and ``test_mode``
  at the top, which reach both clocks, are the model's own. Their paths
  carry bounds that ignore clock latency, which no view can hold.
* The instance's views state its transition budgets as each input's
  ``max_transition``, and hold only within them. The top's views state no
  budget, and their checks are measured for edges up to 0.15 ns at the slow
  corner, 0.10 ns at the typical and 0.08 ns at the fast corner.

The read-back compares every port path of each view with the netlist, in
both modes at the three corners, with the delivered constraints. A view may
show at most 0.010 ns more slack than its netlist and at most 0.145 ns
less. The same bounds hold between the top's timing with the instance's
views and flat timing of the routed top, on every path across the
instance pins. Section Present release gives the results of the present
hand-off.

Present release
---------------

The present hand-off is release 1.6, the build of commit f602182, and both
levels are signed off. It differs from release 1.5 in the top's APB slave
alone. A W1C of STATUS now leaves every miss flag that a snapshot sets at
the end of its setup cycle or later, also when the flag was set before
(see Programming). The instance is the same bytes as in release 1.5, and
the top was laid out again from synthesis by the same flow and
constraints. The runs below ended with SIGNOFF PASS (run record *Release
1.0*, section Release 1.6).

.. list-table::
   :header-rows: 1

   * - level
     - build A, sign-off run
     - antenna check of the GDS
   * - ``mbe_instant``
     - SIGNOFF PASS, 28 checks
     - no fault
   * - ``babbitt_mbe``
     - SIGNOFF PASS, 29 checks
     - no fault

Build A's runs wrote the record, which commit f602182 holds, and so left the
record check out. Every own check passed in build A, among them the scan
shift simulation through all 13 chains with all 512 captured read-data
bits as predicted. A second build folder of the same stage inputs gave the
same DEF, netlists, routing guides, SPEF and GDS at both levels and the
same instance views.

The hand-off files were written from build A's databases and sign-off
runs. The *Hand-off manifest* lists them with their checksums and gives
the read-back of every view. The misses of the view comparisons stay in
the pending list under ``handoff_views``, and none of them has been
traced.

Figures elsewhere in these notes that name release 1.3, such as the clock
arrivals and the supply currents, were measured on release 1.3's top. The
run record gives release 1.6's. The ``clk`` arrival span over the top's
registers is 0.412 ns at the slow corner, and its mean is 4.623 ns.

These items also stay open:

* The top's analysis of the drop puts each instance's current into its
  pins where it joins them, so the currents given for one strap end are
  upper figures (see Power).
* The memory test's fault runs use a bank model of our own, not a faulty
  macro, and the checkerboard's column order was read from the macro's
  netlist, not from its layout.
* No ATPG has been run (see Scan and test).
* Both levels exceed the plan's cell estimates, with 22,770 synthesized
  cells in the instance against about 18,000 and 25,428 at the top against
  about 15,000 (build A's sign-off record). RECIP_BITS 16 is the lowest
  value that keeps every integer sample position exact (*Babbitt-MBE
  specification*, section Sizes).
