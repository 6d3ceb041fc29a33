Babbitt-MBE interface
=====================

These notes give what is seen at the ports and registers of ``babbitt_mbe``
and of the instance ``mbe_instant``. Number formats and the pipeline are in
the *Babbitt-MBE specification*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``pclk`` in test
     - north
     - 0 in function, 1 to shift and 0 to capture in test
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in function, 1 in test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - ``clk`` or ``pclk``
     - north
     - scan chains (chains 11 and 12 in ``pclk``)
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - west
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - west
     - high while the core is out of reset, see Fill bus
   * - ``fill_pix``
     - in
     - 120
     - ``clk``
     - west
     - one 2x2 quad, (even, even) in the low 30 bits, then (even, odd), (odd, even), (odd, odd)
   * - ``fill_addr``
     - in
     - 8
     - ``clk``
     - west
     - {quad row[3:0], quad column[3:0]}
   * - ``fill_inst``
     - in
     - 2
     - ``clk``
     - west
     - instance k that takes the beat
   * - ``rt_vs``, ``rt_hs``, ``rt_de``
     - in
     - 1 each
     - ``clk``
     - west
     - field start, line start, active pixel
   * - ``px_valid``
     - out
     - 1
     - ``clk``
     - east
     - one pulse for every ``rt_de``, 26 cycles later
   * - ``px_data``
     - out
     - 30
     - ``clk``
     - east
     - {Y, Cb, Cr}, holds the last pixel while ``px_valid`` is low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1:0 must be zero
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``pclk``
     - north
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - ready, error

Every output is driven by a register, except that ``apb_pready`` follows
``presetn`` through the reset synchronizer's bypass when ``test_mode`` is
high. ``px_data`` and ``px_valid`` are zero after ``rst_n``.

Fill bus
--------

A beat is taken in every cycle with ``fill_valid`` and ``fill_ready`` high and
written to instance ``fill_inst`` at word ``fill_addr`` of all four banks.
``fill_ready`` is high while the core is out of reset and runs no memory
test, so the bus never waits in normal operation. A beat outside the fill window is still written.

``fill_ready`` falls with ``rst_n`` and rises at the first ``clk`` edge after
the core's reset synchronizer releases. That is the third rising edge after
``rst_n`` rises, or the fourth when ``rst_n`` rises too close to an edge, and
the testbench allows 4. The raster strobes are taken only in cycles with
``fill_ready`` high as well, so the core takes no input while it is in
reset. A core reset may drop beats accepted in the 4 cycles before it.

The fill window of a field boundary is counted at the pins. With L the cycle
of the old field's last ``rt_de`` and F the cycle of the new field's first
``rt_de``, the window runs from cycle L + 11 to cycle F + 10. Every pixel of
the old field reads the old tile, and every pixel of the new field reads the
new one. In general a pixel whose ``rt_de`` was in cycle d sees exactly the
fills accepted up to cycle d + 10. A fill and a sample on the same word at
the same SRAM edge (fill in cycle d + 10) return the fill data.

The minimum vertical blanking, from L to F, is 2,048 cycles. It holds a full
reload of the four tiles (1,024 beats) with room for the coefficient load and
the pipeline depth. ``rt_vs`` must come after L and at least 512 cycles before
F.

Pixel stream
------------

``px_valid`` is high in cycle d + 26 for each ``rt_de`` in cycle d, and
``px_data`` carries that pixel. There is no ready. A pixel whose ``rt_de``
came while ``fill_ready`` was low is never produced, and a core reset drops
the pixels in flight.

APB
---

The slave answers with no wait state. ``apb_pready`` is low from the fall of
``presetn`` until the second rising ``pclk`` edge after ``presetn`` rises, so
no transfer is accepted while the slave is in reset, and an access in the
first cycle after that completes normally. A transfer whose access phase
meets ``apb_pready`` low, because its setup cycle fell in that time or
``presetn`` came during its access phase, waits. It completes in the first
cycle with ``apb_pready`` high and is judged on the state of the cycle
before it. ``apb_pslverr`` is valid in the
cycle with ``apb_psel``, ``apb_penable`` and ``apb_pready`` high. Both
``apb_pslverr`` and ``apb_prdata`` are zero in the cycle after any ``pclk``
cycle with ``apb_psel`` low, and address, direction and write data are
ignored while ``apb_psel`` is low. A refused
write changes nothing.

``apb_prdata``, ``apb_pslverr`` and the decision to write are registered at
the end of the setup cycle. A transfer therefore reads and is judged on the
state of its setup cycle, and a change in its access cycle is seen by the
next transfer. The decision is held in the flop that drives
``apb_pslverr``, so a write takes effect exactly when it is answered OKAY,
also when CORE_RESET rises at the edge that ends its setup cycle.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D42_4501
     - identification
   * - 0x004
     - CONTROL
     - W
     - 0
     - bit 0 COMMIT (write 1), reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - see below
     - bit 0 CORE_RESET, bit 1 COMMIT_PENDING, bit 2 COMMITTED, bits 7:4 MISS_FLAG (W1C)
   * - 0x00C
     - SNAP_COUNT
     - RO
     - 0
     - status snapshots taken since ``presetn``, wrapping at 2^32
   * - 0x010 to 0x01C
     - MISS_COUNT0 to 3
     - RO
     - 0
     - misses of instance k in the last complete field, saturating at 2^32 - 1
   * - 0x020
     - BACKGROUND
     - RW shadow
     - {64, 512, 512}
     - bits 29:0, {Y, Cb, Cr}
   * - 0x024
     - CLIP
     - RW shadow
     - lo 4, hi 1019
     - bits 9:0 lo, bits 25:16 hi
   * - 0x030 to 0x03C
     - INSTANT0 to 3
     - RW shadow
     - 0x0000, 0x4000, 0x8000, 0xC000
     - bits 15:0 t_k, Q0.16
   * - 0x040 to 0x04C
     - WEIGHT0 to 3
     - RW shadow
     - 256 each
     - bits 11:0 w_k, Q2.10
   * - 0x050 to 0x05C
     - ORIGIN0 to 3
     - RW shadow
     - 0
     - bits 15:0 ox_k, bits 31:16 oy_k, signed
   * - 0x080 to 0x0A0
     - HPREV0 to 8
     - RW shadow
     - identity
     - h00 to h22, Q16.16
   * - 0x0C0 to 0x0E0
     - HCUR0 to 8
     - RW shadow
     - identity
     - h00 to h22, Q16.16
   * - 0x100
     - MEMTEST_CONTROL
     - W
     - 0
     - bit 0 START (write 1), reads 0
   * - 0x104
     - MEMTEST_STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bits 31:16 FAIL, bit 16 + 4 k + b for bank b
       of instance k

Identity is 0x0001_0000 in elements 0, 4 and 8 and zero elsewhere. Unused
bits of a register read as zero and ignore writes. After ``presetn`` STATUS
reads CORE_RESET as the core's state, and the other bits zero.

PSLVERR is raised for:

* an address that is not in the map, or with bits 1:0 nonzero;
* a write to ID, SNAP_COUNT, MISS_COUNT or MEMTEST_STATUS;
* a write to a shadow register while COMMIT_PENDING is set;
* a COMMIT while COMMIT_PENDING or CORE_RESET is set;
* a START while BUSY or CORE_RESET is set.

CORE_RESET is set asynchronously when ``rst_n`` falls and clears at the
second rising ``pclk`` edge after ``rst_n`` rises. COMMIT_PENDING is set from
an accepted COMMIT until the handshake has returned to idle, and while the
repeat of the last committed set after a core reset is owed and the core is
out of reset. It clears at most 12 ``pclk`` periods after the COMMIT's
access cycle, or after CORE_RESET clears for the repeat. When the core
reset met a commit transfer, that transfer completes before the repeat is
sent, and COMMIT_PENDING clears at most 24 ``pclk`` periods after
CORE_RESET clears.
During a core reset with no transfer pending, shadow writes
are therefore accepted.

Reads never fail at a mapped address. A write of 0 to CONTROL bit 0 or to
MEMTEST_CONTROL bit 0 is accepted and does nothing.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill and sample on one word, same SRAM edge
     - the sample reads the fill data
   * - fill in cycle d + 11 or later against a sample from cycle d
     - the sample reads the old data
   * - COMMIT completing near a field boundary
     - the whole new set applies at that boundary or at the next one, never a mix
   * - status read in the ``pclk`` cycle that a snapshot lands
     - the read returns the old value; a snapshot between two reads shows as a change of SNAP_COUNT
   * - W1C of a miss flag that a snapshot sets at the end of the W1C's
       setup cycle or later, whether or not the flag was set before
     - the flag stays set
   * - APB access while ``presetn`` or its synchronizer is asserted
     - waits until ``apb_pready`` is high
   * - COMMIT whose setup cycle ends after ``rst_n`` has fallen, or while
       STATUS shows the core in reset
     - PSLVERR
   * - COMMIT whose setup cycle ends as ``rst_n`` falls
     - either PSLVERR with nothing changed, or OKAY with the commit pending
       until it completes after the core reset
   * - ``rst_n`` falling in the access cycle of an accepted COMMIT, or while
       a commit transfer is pending
     - the commit stays pending and completes after the core reset, and the
       repeat may send the same set again
   * - configuration set received in the cycle where the field boundary
       leaves stage 1
     - it applies at the next boundary
   * - field boundary while the previous status transfer runs
     - its snapshot is dropped, SNAP_COUNT does not change, and the miss
       counters are cleared all the same
   * - ``presetn`` while a commit transfer is pending
     - the core takes the complete set or nothing; COMMITTED is cleared
   * - either reset during a status transfer
     - the ``pclk`` side takes the complete snapshot or nothing

While the core is out of reset, it takes the set of an accepted COMMIT at
the third rising ``clk`` edge after the end of the COMMIT's access cycle, or
the fourth when the edges come close. The set applies from the first
boundary whose ``rt_vs`` is in the cycle that this edge ends or in a later
one, so software that commits at least 1 us before ``rt_vs`` is sure of the
boundary. Reading COMMIT_PENDING clear before ``rt_vs`` gives the same
assurance. After a core reset the last committed set applies from the
first boundary at least 1 us after ``rst_n`` rises.

Memory test
-----------

A write of 1 to MEMTEST_CONTROL bit 0 (START) tests all 16 banks at once
(*Babbitt-MBE specification*, section Memory test). Software then polls
MEMTEST_STATUS until DONE is set and reads FAIL, where a set bit names a
bank that returned a wrong word. A test on an idle block keeps
``fill_ready`` low for the cycles that the specification gives, about
37 us, and the crossings add a few ``pclk`` periods at each end. After
traffic, ``fill_ready`` stays low up to 10 cycles longer, while the samples
in flight leave stage 16. BUSY stays high a few ``pclk`` periods after DONE
rises, so software waits for BUSY to clear before the next START.

At the pins, while a test runs and after it:

* ``fill_ready`` falls within 4 ``pclk`` periods and 3 ``clk`` cycles of the
  end of the START's access cycle and stays low until the test has ended.
  The core takes no fill beat and no raster strobe meanwhile, as during a
  core reset.
* Pixels whose ``rt_de`` was taken before ``fill_ready`` fell come out with
  the constant latency of 26 cycles and their tile's data. A ``rt_de`` while
  ``fill_ready`` is low gives no pixel, so ``px_valid`` stays low from the
  26th cycle after the fall until 26 cycles after the first ``rt_de`` taken
  again.
* An ``rt_vs`` while ``fill_ready`` is low is not taken. The raster count,
  the coefficient load, the status snapshot and SNAP_COUNT wait for the
  first field boundary after the test, and no miss is counted during it.
* After the test the banks hold test patterns. The processor must fill all
  four tiles again before the first field that it shows, as after power-up.
* BUSY is set from the accepted START until the result has landed and both
  handshakes are idle. DONE is set when the result lands and cleared by the
  next START and by ``presetn``. FAIL is valid while DONE is set, holds the
  last result otherwise and is cleared by ``presetn``.

Special cases:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while BUSY is set
     - PSLVERR, the running test goes on
   * - START while CORE_RESET is set
     - PSLVERR
   * - START whose setup cycle ends as ``rst_n`` falls
     - either PSLVERR with nothing changed, or OKAY with DONE cleared and the
       test ended by the reset without a result
   * - COMMIT during a test
     - accepted as always; the set applies at the first field boundary
       taken after the test
   * - ``rst_n`` during a test, or before the core has taken the START
     - the test ends without a result and the banks hold a mix of
       patterns; BUSY is clear from the first rising ``pclk`` edge after
       ``rst_n`` falls, DONE stays clear, and ``fill_ready`` follows the
       reset
   * - ``rst_n`` after the test has ended and before DONE is set
     - the result may still land, complete, and set DONE
   * - ``presetn`` during a test
     - DONE and FAIL clear; the core finishes its test with ``fill_ready``
       low and its result is dropped; BUSY reads high in the first
       transfer after ``presetn`` and until the core's handshakes are idle,
       so a START meanwhile gets PSLVERR
   * - ``presetn`` after an accepted START and before the core has taken it
     - the test may run or not; if it runs, ``fill_ready`` is low for it,
       BUSY reads high until it ends, and its result is dropped
   * - fill beat offered while ``fill_ready`` is low
     - not taken; the prefetcher holds it
   * - fill beat or sample taken before ``fill_ready`` fell
     - reaches its bank before the test's first access, so no fill write
       or sample read ever meets a test access on one bank
   * - ``test_mode`` high
     - no test starts; a running one goes on with every bank access held
       off, so its FAIL means nothing; ``rst_n`` must be low when
       ``test_mode`` falls (section Scan and test)

Instance ports
--------------

All instance ports are on the north edge and, except ``clk``, ``rst_n``,
``scan_en`` and ``test_mode``, registered inside the instance. The top
drives ``fw_addr`` and ``fw_pix`` of all four instances from one strip
register and ``fw_en`` and ``cf_load`` separately for each.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 2, 2
     - test
   * - ``cf_load``, ``cf_idx``, ``cf_data``
     - in
     - 1, 4, 32
     - coefficient load h'[cf_idx] = cf_data, indices 0 to 8
   * - ``rs_vs``, ``rs_hs``, ``rs_de``
     - in
     - 1 each
     - raster strobes, two stages behind the pins
   * - ``fw_en``, ``fw_addr``, ``fw_pix``
     - in
     - 1, 8, 120
     - fill write, two stages behind the pins
   * - ``smp_valid``, ``smp_pix``, ``smp_miss``
     - out
     - 1, 30, 1
     - sample, 19 cycles after ``rs_de``
   * - ``mt_start``
     - in
     - 1
     - memory test start, one cycle
   * - ``mt_busy``, ``mt_fail``
     - out
     - 1, 4
     - memory test running, and the fail flag of each bank

The instance follows these rules at its ports, cycles counted there:

* A load of ``cf_idx`` 9 to 15 is ignored.
* A load of index 8 in cycle t restarts the raster count as an ``rs_vs`` in
  cycle t + 1 would. A pixel in cycle t uses the old coefficients and count.
* Positions follow the specification only when no coefficient has changed
  since the last restart, that is when a set is loaded with no ``rs_de``
  between its first load and the load of index 8.
* Reset clears the coefficients and the homogeneous accumulators, so every
  sample is a miss until a set is loaded.
* A fill in cycle c is written at the edge that ends cycle c + 2. A sample
  whose ``rs_de`` is in cycle t reads the banks at the edge that ends cycle
  t + 12 and sees the fills up to cycle t + 10. ``fw_addr`` and ``fw_pix`` are
  taken only in a cycle with ``fw_en`` high.
* ``smp_miss`` is high only with ``smp_valid``. ``smp_pix`` is zero on a
  miss, holds while ``smp_valid`` is low and has no reset.
* A pulse on ``mt_start`` in cycle t starts a memory test unless one runs or
  ``test_mode`` is high, and ``mt_busy`` rises in cycle t + 2. On an idle
  instance ``mt_busy`` falls 5,129 cycles after ``mt_start``. ``mt_fail`` is
  cleared with the start and final once ``mt_busy`` has fallen.
* No ``fw_en``, ``rs_de``, ``rs_vs`` or ``cf_load`` may come from the cycle of
  ``mt_start`` until ``mt_busy`` has fallen. A fill in that time is lost, and
  a sample reads no bank and gives undefined data. The banks cannot be
  reached around a ``BIST_EN`` change either way.


Scan and test
-------------

With ``test_mode`` high the block is in test. ``scan_en`` high shifts every
chain by one bit at each edge of its clock, and ``scan_en`` low for one
cycle captures. Both clock ports then carry the 40 ns shift clock. The
chains are:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops each
   * - top
     - 0 to 7, chain 2k + j through chain j of ``u_instk``
     - ``clk``
     - 1,535
   * - top
     - 8, 9, 10
     - ``clk``
     - 1,338
   * - top
     - 11, 12
     - ``pclk``
     - 984
   * - instance
     - 0, 1
     - ``clk``
     - 1,535

One load of the block takes 1,535 shift cycles, set by the instances'
chains, and one load of an instance the same. The lengths are those that
the scan stage printed for release 1.3 (run record *Scan shift
simulation*).

In test mode each bank returns its write data XORed with its read address
in place of the macro's read data (*Babbitt-MBE specification*, section
Cache, Test-mode read), and ``scan_en`` high holds the banks disabled. The
capture flops of the read data therefore take values that the loaded
pattern sets.
