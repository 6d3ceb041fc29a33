Babbitt-MBE specification
=========================

Babbitt-MBE is the motion-blur engine of one effects channel. For every output
pixel it maps the pixel back into the source at four instants inside the
field, takes a bilinear sample at each instant from a 32x32 source tile, and
sums the four samples with shutter weights. It runs at 137.5 MHz on IHP
SG13G2, one pixel per clock, and is built as a top level (``babbitt_mbe``)
holding four placed copies of one hardened instant engine (``mbe_instant``,
``u_inst0`` to ``u_inst3``). The same RTL is synthesized for sky130 as a
reference, and only the memory and clock-gate wrappers differ.

Ports and registers are specified in the notes *Babbitt-MBE interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - top
     - ``mbe_apb``
     - APB3 slave and register file in ``pclk``
   * - top
     - ``mbe_cfg_cdc``
     - configuration crossing from ``pclk`` to ``clk``
   * - top
     - ``mbe_stat_cdc``
     - status crossing from ``clk`` to ``pclk``
   * - top
     - ``mbe_coef``
     - per-field coefficient interpolation and origin folding, weights
   * - top
     - ``mbe_fill``
     - fill distributor
   * - top
     - ``mbe_acc``
     - weighted accumulator, rounding and clipping
   * - instance
     - ``mbe_map``, ``mbe_recip``
     - incremental homogeneous coordinates and reciprocal
   * - instance
     - ``mbe_cache``, ``mbe_sram_2p``
     - four 256x32 banks holding one tile
   * - instance
     - ``mbe_filt``
     - bilinear filter
   * - top
     - ``mbe_mbist_cdc``
     - memory test start and result crossings
   * - instance
     - ``mbe_mbist``
     - memory test controller of the instance's four banks
   * - both
     - ``mbe_sync``, ``mbe_rst_sync``, ``mbe_cg``
     - synchronizer, reset synchronizer, clock gate wrappers

Function
--------

All arithmetic below is on integers. A value in Qm.n is stored as the integer
value times 2^n. ``>>`` is an arithmetic shift right (rounding towards minus
infinity), and "mod 2^k" keeps the low k bits as a two's complement number.

Raster counting
~~~~~~~~~~~~~~~

Every instance counts the output position from the raster strobes. In each
cycle the strobes act in the order vs, hs, de:

* ``rt_vs``: x = 0, y = 0, and the line is marked empty. This is the field
  boundary.
* ``rt_hs``: x = 0. If the line holds a pixel, y = y + 1 and the line is marked
  empty.
* ``rt_de``: the pixel at (x, y) enters the engine, then x = x + 1 and the line
  is marked as holding a pixel.

Loading the last coefficient of a field (index 8, h'22) also restarts the
count. At the instance ports a load in cycle t acts as an ``rs_vs`` in cycle
t + 1, so a pixel in cycle t still uses the old coefficients and count. A legal raster never
asserts ``rt_vs`` and ``rt_de`` in the same cycle.

The additions below use the coefficients held at the time of each pixel.
Positions therefore follow the formulas only when no coefficient has changed
since the last restart, which holds when a set is loaded with no pixel between
its first load and the load of index 8. ``mbe_coef`` loads each set in the
vertical blanking (see Per-field state).

Coefficients
~~~~~~~~~~~~

The nine elements of H_prev and H_cur are signed Q16.16 (32 bits), in the
order h00, h01, h02, h10, h11, h12, h20, h21, h22, so that
X = h00 x + h01 y + h02, Y = h10 x + h11 y + h12, W = h20 x + h21 y + h22.
The instant t_k is unsigned Q0.16 and the tile origin (ox_k, oy_k) is a pair
of signed 16-bit integers in source pixels.

At each field boundary ``mbe_coef`` computes, for every instant k and element
e::

    h_k[e] = prev[e] + ((t_k * (cur[e] - prev[e])) >> 16)

in 33-bit arithmetic. The result lies between prev and cur, so it fits 32
bits. The origin is then folded into the first two rows, so that the instance
works in tile-relative coordinates::

    h_k'[0j] = (h_k[0j] - ox_k * h_k[2j]) mod 2^32     for j = 0, 1, 2
    h_k'[1j] = (h_k[1j] - oy_k * h_k[2j]) mod 2^32
    h_k'[2j] = h_k[2j]

Instance ``u_instk`` evaluates instant k. It takes h_k' with ORIGINk,
samples the tile written by the fill beats with ``fill_inst`` = k, its
sample takes weight w_k, and its misses count in MISS_COUNTk.

``mbe_coef`` has one pipelined multiplier and forms a folded element in two
passes, first f = prev[ij] - o h_k[2j] and then
(t_k (cur[ij] - prev[ij]) + f 2^16) >> 16 taken mod 2^32. Because f 2^16 has
no bits below 2^16, this is the same integer as the formulas above.

We fold the origin before the division, not after it, because the
reciprocal's error scales with the coordinate that it multiplies. Subtracting
the origin from an absolute u = X/W moved integer positions by up to 0.05
pixel at RECIP_BITS 14. With tile-relative X and Y the error is bounded by the
tile size (see Precision).

Homogeneous coordinates
~~~~~~~~~~~~~~~~~~~~~~~

The instance forms X, Y and W in Q24.16, 40 bits, by adding coefficients
sign-extended to 40 bits, so that for the pixel (x, y)::

    Xi = (h'00 x + h'01 y + h'02) mod 2^40

and alike for Yi and Wi. The additions are incremental: one add per pixel and
one per line, and no multiply.

Reciprocal
~~~~~~~~~~

Let RB = RECIP_BITS and S = RB / 2 (integer division). A pixel is a miss if
Wi <= 0. Otherwise let e be the position of the leading one of Wi (0 to 38)
and::

    m  = floor(Wi * 2^RB / 2^e)          m in [2^RB, 2^(RB+1))
    Xn = floor(Xi * 2^RB / 2^e)
    Yn = floor(Yi * 2^RB / 2^e)

The coordinate is far, and the pixel a miss, if Xi >= 2^(e+8) or
Xi < -2^(e+8) (alike for Yi). A coordinate that is not far gives
Xn in [-2^(RB+8), 2^(RB+8)), RB + 9 bits. A far coordinate lies outside the
tile as well, so the far test changes no result at the ports. It only bounds
the width of Xn and Yn.

The seed table has 2^S entries, indexed by i = the S bits of m below its
leading one. For entry i, with the interval's centre c = 1 + (2i + 1) / 2^(S+1)::

    r0[i] = round(2^RB / c)
    sq[i] = round(r0[i]^2 / 2^RB)

where round() takes halves upwards. One Newton step then gives::

    r = 2 r0 - ((m * sq + 2^(RB-1)) >> RB)

The step is r0 (2 - m r0) written as 2 r0 - m r0^2, which needs one multiply
instead of two dependent ones. For every m at RB 14 to 20, r lies between
2^(RB-1) and 2^RB, so it needs no limit. The table stores 2 r0 - sq in place
of r0, and the multiply takes only the bits of m below its leading one. The
result is the same integer.

Sample position
~~~~~~~~~~~~~~~

The position is rounded to 8 fraction bits before the miss check::

    u = (Xn * r + 2^(2 RB - 9)) >> (2 RB - 8)
    ui = u >> 8,  fu = u mod 256

and alike v, vi, fv. The sample is a miss when W <= 0, a coordinate is far,
ui < 0, ui > 31, ui = 31 with fu != 0, or the same for v. The right column
(lower row) of the footprint carries weight only when fu (fv) is nonzero, so
every tile pixel can be sampled at integer positions.

Cache
~~~~~

Tile pixel (row, column) lies in bank b = 2 row[0] + column[0] at word
{row[4:1], column[4:1]}. A fill beat with ``fill_addr`` = {quad row, quad
column} writes the same word in all four banks, slice b of ``fill_pix`` going
to bank b. Bits 31:30 of a word are written as zero. The footprint of a sample
is::

    TL = (vi, ui)       TR = (vi, (ui + 1) mod 32)
    BL = ((vi + 1) mod 32, ui)   BR = ((vi + 1) mod 32, (ui + 1) mod 32)

Its four pixels lie in four different banks, so the footprint is read in one
cycle.

Test-mode read
~~~~~~~~~~~~~~

While ``test_mode`` is high, each bank wrapper ``mbe_sram_2p`` returns its
write data XORed with its read address in place of the macro's read data::

    read_data = write_data ^ {4{read_address}}

Both operands come straight from scan flops. The write data is bank b's
fill write register ``write_pix[b]`` with bits 31:30 zero, and the read
address is bank b's stage 14 register ``read_address[b]``. At a rising edge
of ``pipe_clk`` with ``test_mode`` high, the read-data capture flops of bank b
therefore take::

    capture_pix[b] = write_pix[b] ^ {read_address[b][5:0], {3{read_address[b]}}}

The read address is a stage 14 register and the capture flops are stage 16,
so at the edge that takes a sample into stage 16 the address register already
holds the next cycle's address. In a run of back-to-back samples the capture
flops of one sample therefore carry the read address of the sample after it.

The wrapper also holds both of the macro's ports disabled while ``scan_en``
is high, so that a shift neither writes nor reads a bank. With
``test_mode`` low the read data is the macro's and the function is
unchanged.

The rule costs the functional read path one 2:1 multiplexer between the
macro's ``B_DOUT`` and the capture flop, and the enables one AND gate each.
The XOR leg hangs off the functional path. What scan leaves unobserved is the
macro itself: its array, its read path and its input pins as the macro sees
them. Scan observes only the flops that drive those pins. The memory test
(section Memory test) reaches the arrays and read paths through the
macros' BIST ports.

Bilinear filter
~~~~~~~~~~~~~~~

For each 10-bit component::

    top    = TL (256 - fu) + TR fu
    bottom = BL (256 - fu) + BR fu
    sample = (top (256 - fv) + bottom fv + 2^15) >> 16

The sample is at most 1023, so it needs no limit. A missed sample leaves the
instance as zero with its miss flag set. The filter interpolates
horizontally within each bank row pair (banks 0 and 1, banks 2 and 3) and
then vertically, taking the odd bank row as the top row when vi is odd. The
bank steering is folded into the operand selects, and the result equals the
formula above.

Accumulator
~~~~~~~~~~~

The weights w_k are unsigned Q2.10 (1024 is full weight). A missed sample is
replaced by the background colour. With samples (Y_k, Cb_k, Cr_k)::

    Y  = (sum w_k Y_k + 512) >> 10
    Cb = 512 + ((sum w_k (Cb_k - 512) + 512) >> 10)
    Cr = 512 + ((sum w_k (Cr_k - 512) + 512) >> 10)

Chroma is weighted about 512, so weights that do not sum to 1.0 change
brightness but never tint grey. The accumulator computes the chroma sum as
sum w_k C_k - 512 sum w_k, which is the same integer. The sums are wide
enough never to wrap. Each component is then limited to the clip limits. A
value below ``lo`` gives ``lo``, otherwise a value above ``hi`` gives
``hi``. The limits reset to 4 and 1019, which keeps the timing reference
codes out of the video.

The four instances run in step, so ``px_valid`` follows the valid of
``u_inst0`` alone. The misses of each instance are counted from its own valid
and miss flags.

Pixels are packed {Y[29:20], Cb[19:10], Cr[9:0]} everywhere.

Precision
~~~~~~~~~

The errors of u, in units of 2^-RB, are one from truncating Xn, and at most
``|u|`` times the sum of one from truncating m, one from rounding sq, one from the
Newton step's rounding and 2^(RB-2S-2) from the seed. For a hit ``|u| < 32``, so
at RB = 16 the error stays below 0.39 of the 2^-8 step, and an integer
position rounds to itself. At RB = 14 it can reach 1.5 steps, and a sample
at an integer position on the last column can become a miss. We therefore
accept RECIP_BITS from 16 to 20 only, although the stage counts hold from 14.

The mapping unit's testbench (tests/unit/map) checks the reciprocal for every
mantissa and compares the positions of 142,401 mapped pixels with the exact
quotient. Its default run at RECIP_BITS 14, 16 and 20 passed with these
figures, where the worst error includes the 0.5 step of rounding:

.. list-table::
   :header-rows: 1

   * - RECIP_BITS
     - worst error (2^-8 steps)
     - integer positions rounded elsewhere
   * - 14
     - 1.456
     - 2,058 of 47,859
   * - 16
     - 0.746
     - 0 of 48,363
   * - 20
     - 0.510
     - 0 of 48,363

Per-field state
~~~~~~~~~~~~~~~

The field boundary (``rt_vs``) travels down the pipeline with the pixels.
Each per-field setting changes only once the boundary has passed the stage
that uses it, so pixels never mix two fields' settings:

.. list-table::
   :header-rows: 1

   * - setting
     - changes
   * - working configuration in ``clk``
     - as the boundary leaves stage 1
   * - instance coefficients
     - as ``mbe_coef`` loads them, see below
   * - background
     - as the boundary enters stage 22
   * - weights
     - as the boundary enters stage 23
   * - status snapshot and miss counters
     - as the boundary enters stage 23
   * - clip limits
     - as the boundary enters stage 25

The background is substituted as the samples enter stage 22. No pixel
travels with the boundary, so this gives the same pixels as a switch at
stage 23 for any legal raster. A set that the configuration crossing
delivers in the cycle where the boundary leaves stage 1 waits for the next
boundary.

``mbe_coef`` starts 8 cycles after the boundary enters stage 1 and runs 20
fixed slots for each instant. Counting the cycle in which the boundary is in
stage 1 as cycle 0, the coefficient bus loads in cycles 16 to 95, each
instance's index 8 last. The first ``rt_de`` of a field must come at least
512 cycles after its ``rt_vs``. A boundary that comes while ``mbe_coef``
runs restarts it, so the instances hold a partial load until the full reload
that follows.

Pipeline and latency
--------------------

Nothing stalls, so the latency is constant. A pixel whose ``rt_de`` is high at
the west pins in cycle d leaves with ``px_valid`` high at the east pins in
cycle d + 26. The stages below are counted by register, the SRAM's own input
register included.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - register
   * - 1
     - top
     - west port register
   * - 2
     - top
     - strip register
   * - 3
     - instance
     - instance input register
   * - 4
     - map
     - X, Y, W of the pixel
   * - 5
     - map, recip
     - leading one of W, m, far flags
   * - 6
     - map, recip
     - seed lookup (2 r0 - sq and sq), 3 m for the radix-4 multiply, Xn and Yn
   * - 7, 8, 9
     - recip
     - Newton step: partial products of m sq, their rounded sum, the subtraction
   * - 10, 11, 12
     - map
     - coordinate multiplies Xn r and Yn r: partial products, two half sums,
       the sum with the rounding constant
   * - 13
     - map
     - miss check, tile position and fractions
   * - 14
     - cache
     - bank word addresses at the macros, read enable for a valid hit only
   * - 15
     - cache
     - SRAM read (the macro's input register), bypass compare
   * - 16
     - cache
     - capture flops at the macros, bypass data
   * - 17, 18
     - filt
     - horizontal products with the bank steering in the operand selects,
       then horizontal sums
   * - 19, 20
     - filt
     - vertical products, then vertical sum and rounding
   * - 21
     - instance
     - instance output register
   * - 22
     - top
     - strip return register, background substituted for misses
   * - 23
     - acc
     - weight products and rounding constant in carry-save form, nine vectors
   * - 24
     - acc
     - sum, shift by 10
   * - 25
     - acc
     - clip
   * - 26
     - top
     - east port register

The same stage count holds at RECIP_BITS 14, 16 and 20, because RECIP_BITS
changes only widths. Of the 29 cycles allowed, 3 are held for closure.

Fill path
~~~~~~~~~

A fill beat accepted at the west pins in cycle c is registered at the west
port (stage 1), in the strip (2), at the instance input (3) and at the macro
(4), and the macro writes it at the edge that ends cycle c + 4. The read of a
sample whose ``rt_de`` was at the pins in cycle d happens at the edge that
ends cycle d + 14. A read and a write of the same word at the same edge return
the written data through a registered bypass, since the macro gives no defined
result. A sample therefore sees every fill accepted up to cycle d + 10 and no
later one (FILL_TO_SAMPLE = 10). The banks are read only for valid samples
that are not misses.

Resets
------

Both resets are active low, asserted asynchronously and released through
``mbe_rst_sync`` (two flops) in their own domain. In test mode the
synchronizer is bypassed so that the pin resets the flops directly. Both
clocks must run while a reset is asserted.

* ``rst_n`` alone resets the core. Every valid and control flop in ``clk``
  and the ``clk`` side of both crossings are cleared. The working
  configuration and the accumulator's pending and current settings return to
  the register map's reset values, not to zero. The instance coefficients are
  cleared, so every sample is a miss until ``mbe_coef`` loads a set at the
  next field boundary. The SRAM contents are kept.
* ``presetn`` alone resets the APB slave, the shadow registers, the status
  registers and the ``pclk`` side of both crossings. The core keeps running on
  its working configuration.
* Transfer and holding registers have no reset, so a receiver takes a
  complete, stable set or nothing.

A core reset drops the pixels in flight and may drop the fill beats just
before it. The core takes no fill beat and no raster strobe until
``fill_ready`` is high again. The interface notes give the cycles at the
ports.

Each reset must stay asserted for at least 200 ns, which is 10 ``pclk``
periods or 28 ``clk`` cycles. That is long enough for the reset synchronizers
and for a four-phase handshake that the reset cuts to return to idle on the
other side (two synchronizer stages and one register, about 3 ``pclk``
periods), so the next transfer after the reset starts from idle on both
sides. The testbench holds ``presetn`` for 10 ``pclk`` periods and ``rst_n``
for 28 ``clk`` cycles, alone and together.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Software writes the shadow registers and sets COMMIT. COMMIT copies the
shadow set into the transfer register and starts a four-phase handshake
(request and acknowledge each through ``mbe_sync``). The core copies the
transfer register on the request and loads it into the working configuration
when the next field boundary leaves stage 1. The rules:

* COMMIT is refused with PSLVERR while a transfer is pending
  (COMMIT_PENDING) or the core is in reset (CORE_RESET, which is set as soon
  as ``rst_n`` falls). A COMMIT whose setup cycle ends as ``rst_n`` falls is
  either refused or accepted, since one flop takes both the answer and the
  write, and an accepted one completes after the reset.
* Shadow writes are refused while a transfer is pending. During a core reset
  they are accepted unless a transfer is pending.
* An accepted commit is never cancelled. A core reset during its transfer
  leaves the request standing, and the core takes it after the reset.
* The transfer register holds the last committed set. A ``pclk`` flag
  (COMMITTED in STATUS) is cleared by ``presetn`` and set by an accepted
  COMMIT. When the core leaves reset and COMMITTED is set, the transfer is
  repeated. The repeat may send a set that the core has just taken again,
  which changes nothing.
* After ``presetn`` COMMITTED is clear, so nothing is repeated until software
  commits again. The core goes on with the set it holds. Software must commit
  again after ``presetn``, because the shadow registers are back at their
  reset values.

Status crossing
~~~~~~~~~~~~~~~

When the boundary enters stage 23 the core copies the four miss counters into
the holding register, clears the counters and starts a four-phase handshake.
The ``pclk`` side copies the holding register into MISS_COUNT0 to 3, adds one
to SNAP_COUNT (which wraps at 2^32) and sets the sticky miss flag of each
instance whose count is nonzero. The snapshot lands at the third rising
``pclk`` edge after the boundary enters stage 23, or the fourth when the
edges come close, and the handshake is idle again within 30 ``clk``
cycles. A boundary that comes while the request or the synchronized
acknowledge of the previous transfer is high drops its snapshot. The
counters are cleared at every boundary, also when the snapshot is dropped.
Boundaries at least 30 ``clk`` cycles apart therefore never drop a
snapshot. The raster rules allow closer ones, with no ``rt_de`` between
them, and the second of such a pair may lose its snapshot.

Memory test
-----------

Each instance holds a memory test controller, ``mbe_mbist``, that tests
its four banks in parallel through the macros' BIST ports, in mode ``func``
at 137.5 MHz. Software starts the test of all 16 banks at once over APB
and reads one fail flag for each bank (notes *Babbitt-MBE interface*,
section Memory test). The test destroys the tiles.

Algorithm
~~~~~~~~~

The controller runs March C- twice, first on a solid and then on a
checkerboard data background. With v the value of an operation and g one
for the checkerboard, every bit of the word at address a is::

    d(a) = v ^ (g & (a[0] ^ a[2]))

The macro's netlist decodes the row from address bits 7:2 and, inside the
four columns of each bit, the column from bits 1:0. Neighbouring cells of a
row therefore differ in a[0] and neighbouring rows in a[2], so the second
background is a checkerboard in the array. The column order inside each
group was read from the macro's netlist and not from its layout. All 32
bits of a word are written and compared. Each pass has six elements, with
w for a write and r for a read that expects the value given:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations on each word
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - down
     - r0

"Up" runs from word 0 to word 255 and "down" from 255 to 0. Every
operation takes one cycle, and a cycle either writes through port A or
reads through port B, so no word is read and written in one cycle. A pass
is 10 x 256 = 2,560 operations, and the test is 5,120. The test detects in
every bank, for each of the four bank positions:

* stuck-at and transition faults of every cell,
* address decoder faults, two addresses that reach one word among them,
* inversion, idempotent and state coupling faults between two words.

``B_DOUT`` holds the word of the last read, so a read that reaches no word
returns the word before it. In the solid pass that word has the expected
value. The checkerboard pass alternates the value between consecutive
addresses and catches it.

What stays untested:

* port A's read path and ``A_DOUT``, and port B's write path, which the
  function does not use,
* the bit masks, since every write is a full word with ``A_BIST_BM`` all
  ones,
* the macros' functional input pins and the functional leg of their input
  multiplexers, which the BIST port replaces during the test (scan observes
  only the flops that drive those pins),
* coupling between bits of one word, since every write gives all 32 bits
  one value,
* faults that show only after a retention pause, only with both ports on
  one word in one cycle, or only with other data backgrounds,
* ``A_DLY`` and ``B_DLY``, tied high.

Sequence in an instance
~~~~~~~~~~~~~~~~~~~~~~~

The instance's memory test pins are ``mt_start`` in, and ``mt_busy`` and
``mt_fail[3:0]`` out, all registered inside the instance.

1. A pulse on ``mt_start`` starts a test unless one runs or ``test_mode`` is
   high. ``mt_busy`` rises and ``mt_fail`` clears.
2. The controller waits until no sample is in stages 3 to 16 and no fill
   write in stages 3 and 4, so that every read and write of the function
   has reached the banks. From then on the function's bank enables are
   held off until ``BIST_EN`` has fallen.
3. It raises the banks' ``A_BIST_EN`` and ``B_BIST_EN`` and runs both passes.
   Flag ``mt_fail[b]`` is set at the first read of bank b whose captured
   word differs from d(a) in any bit, and holds until the next start or
   reset.
4. It drops the ``*_BIST_EN`` pins and then ``mt_busy``.

``test_mode`` only blocks a start. A test that runs on into test mode goes
on with every bank access held off by the wrappers, so its flags mean
nothing, and the block is reset on leaving test mode in any case (see Bank
access rule).

A test on an idle instance runs for a fixed number of cycles, given in the
table below. The pipeline clock ``pipe_clk`` runs while ``mt_busy`` is high,
so that the read-data capture flops of stage 16 take every test read. Bits
31:30 of each bank, which the function writes as zero and never reads, have
capture flops of their own for the test.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` cycles from ``mt_start`` at the instance pin to ``mt_busy``
       falling there, idle instance
     - 5,129, the 5,120 operations and 9 cycles of start, drain and
       ``BIST_EN`` changes
   * - ``clk`` cycles with ``fill_ready`` low for one test on an idle block
       (``FIGURE mbist_cycles``)
     - 5,136
   * - further ``clk`` cycles with ``fill_ready`` low after traffic, while
       the samples in flight leave stage 16 (step 2)
     - up to 10
   * - time at 137.5 MHz, ``fill_ready`` low
     - 37.35 us

The banks hold the last pattern of the checkerboard pass after a test, and
an unknown mix of both passes after a test that a reset cut short. Either
way the tiles must be filled again before the next field.

Bank access rule
~~~~~~~~~~~~~~~~

The kit's datasheet allows no read or write of a port in the cycle before
or after its ``BIST_EN`` changes, and the macro's Liberty has no timing
check on ``BIST_EN``. The design keeps this rule in every case:

* Let E be the last rising edge of ``clk`` at which a port's ``BIST_EN`` has
  its old value. Neither the port's functional enable ``MEN`` nor its
  ``BIST_MEN`` is high at edges E - 1, E and E + 1.
* ``BIST_EN`` comes from a register of the controller, two ``clk`` edges
  behind the controller's state, so that it changes only at a clock edge.
  Its two registers have no reset. They follow the state through the
  clock, which runs during a reset (section Resets).
* Both enables of both ports are forced low while ``test_mode`` or
  ``scan_en`` is high, in both kits' wrappers. In test mode no bank is read
  or written, so ``BIST_EN`` may follow the shifted data, and ``test_mode``
  rising stops the accesses at once without a change of ``BIST_EN``.
* ``rst_n`` clears the controller's access registers at once, and
  ``BIST_EN`` falls two edges later.
* ``test_mode`` falls only while ``rst_n`` is low, and ``rst_n`` stays low
  for its minimum length after that. The last scan load may leave the
  controller running with ``BIST_EN`` high, and the reset clears it before
  the wrappers let any access through.

An assertion in ``mbe_sram_2p`` of both kits checks the rule at the
macro's pins in every simulation of the RTL. It records a breach in
registers that synthesis removes and reports it at the end of the
simulation, since Icarus refuses concurrent assertions and synthesis
refuses immediate ones in clocked code. ``BIST_EN`` is a timed endpoint, bounded
by one ``clk`` period in both modes (notes *Babbitt-MBE timing constraints
and scan chains*, section Exceptions).

Wrapper interface
~~~~~~~~~~~~~~~~~

``mbe_sram_2p`` gains one interface in both kits, and the macro's port A
takes the test writes and port B the test reads, as in the function.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - IHP macro
     - sky130 macro
   * - ``bist_enable``
     - 1
     - ``A_BIST_EN`` and ``B_BIST_EN``
     - selects the inputs below in place of the functional ones
   * - ``bist_write``
     - 1
     - ``A_BIST_MEN`` and ``A_BIST_WEN``
     - port 0 select and write enable
   * - ``bist_read``
     - 1
     - ``B_BIST_MEN`` and ``B_BIST_REN``
     - port 1 select
   * - ``bist_address``
     - 8
     - ``A_BIST_ADDR`` and ``B_BIST_ADDR``
     - ``addr0`` and ``addr1``
   * - ``bist_data``
     - 32
     - ``A_BIST_DIN``
     - ``din0``

On the IHP macro each ``*_BIST_CLK`` is on the net of its port's own clock
pin, since the Liberty gives the ``B_DOUT`` arcs from ``B_CLK`` only, and
``A_BIST_BM`` is all ones. The other BIST inputs are tied low. Both
wrappers keep the one-cycle read, the test-mode read data and the enables
held off while ``scan_en`` is high (section Cache). ``read_data`` is defined
in the cycle after a read only: the IHP macro then holds the last word, the
sky130 macro drives unknown. The wrapper also takes ``rst_n``, which only
its assertion uses.

Crossings and control
~~~~~~~~~~~~~~~~~~~~~

``mbe_mbist_cdc`` at the top follows the rule of the configuration and
status crossings, a request and acknowledge through ``mbe_sync`` and a
word that stays unchanged while the request is up:

* An accepted START raises a ``pclk`` request. The ``clk`` side takes it,
  drops ``fill_ready``, so that the core takes no fill beat and no raster
  strobe, and pulses ``mt_start`` of all four instances four cycles later,
  when the west port and strip registers are empty.
* The ``clk`` side registers every instance's ``mt_busy`` and ``mt_fail``
  before any logic, since they come from up to 2 mm along the strip. When
  every ``mt_busy`` has risen and fallen again, it copies the 16 flags into
  a holding register, raises ``fill_ready`` and sends the holding register
  by a second handshake. The ``pclk`` side copies it into FAIL and sets
  DONE, if the START that asked for it is still pending there.
* A level ``testing`` runs in ``clk`` from taking the start until the result
  handshake has returned to idle, and reaches ``pclk`` through ``mbe_sync``.
  That synchronizer is reset with the core's reset view and not by
  ``presetn``, so that it shows a running test in the first transfer after
  ``presetn``. BUSY is the pending START or the synchronized ``testing``.

A core reset during a test ends it without a result, and cancels a START
that the core has not taken. A core reset after the test has ended may
still let its result land, complete. ``presetn`` during a test clears the
pending START, DONE and FAIL on the ``pclk`` side, while BUSY stays high
from the synchronized ``testing``. The core's test runs to its end, its
result is acknowledged and dropped, and a new START is refused until the
handshakes are idle, so it cannot meet the old result. The notes
*Babbitt-MBE interface* give the cases at the pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - domain
   * - ``clk``
     - 7.2727 ns
     - 0.22 / 0.05 ns
     - all but the APB slave
   * - ``pclk``
     - 20 ns
     - 0.6 / 0.05 ns
     - APB slave, shadow, transfer and status registers

The clocks are asynchronous. In mode ``func`` scan_en = 0 and test_mode = 0.
In mode ``shift`` test_mode = 1, scan_en is free and both clock ports carry
the 25 MHz shift clock (40 ns), so that sign-off times the shift and the
capture cycle of a scan pattern, setup and hold. A capture pulses one clock at
a time, or the pattern masks the receivers of the crossings, since the paths
between ``clk`` and ``pclk`` keep no hold check. Every register group with a common enable is
gated by an ``mbe_cg`` (IHP sg13g2_slgcp_1, sky130 sky130_fd_sc_hd__sdlclkp_1)
whose test enable is ``scan_en``. In the instance, for example, the fill
write registers at the macros are clocked only while the stage 3 copy of
``fw_en`` is high. The instance's gates take their enables from registers,
never from a port, because a gate sits early in the clock tree while the port budgets
count from the registers' mean clock arrival.

The constraints of both levels, their port budgets and exceptions are given
in the notes *Babbitt-MBE timing constraints and scan chains*. Between the
levels, each instance port is one cross-boundary stage of 5.7 ns, split as
1.5 ns inside the instance and 4.2 ns in the top. The instance's
constraints therefore give 5.1 ns outside its inputs and 5.0 ns outside its
outputs.

Clock tree
----------

Port budgets count from the mean clock arrival of a clock's registers, and
every register on a port path must lie within 0.5 ns of that mean at each
corner (3% of the period or 500 ps, with macros). The flow builds each tree
with the tree builder and then balances it in the steps below, on placement
estimates at the slow corner.

At the top, the ungated registers of ``clk`` (75) and ``pclk`` (50) lie
along the whole strip. The tree builder clusters a net's sinks only from
200 sinks up, so it gave them no leaf buffers, and leaf nets of up to
2.3 mm with eight repeaters reached them. Before the tree builder runs, the
flow therefore clusters them by eight at most within 50 um, each cluster
under an sg13g2_buf_8 at its centre, and the tree builder takes each of
these leaf buffers as one sink and leaves the net below it alone.


* **Register branch.** Where a clock reaches registers and clock gates
  alike, the tree builder gives the ungated registers a branch of their
  own. In the instance that branch (191 registers, the pin registers among
  them) came 0.556 ns before the gated registers. The flow delays the
  branch's root by whole sg13g2_buf_16 until its mean arrival lies within
  60 ps of the mean of the other registers. That took six buffers.
* **Gate and cluster branches.** At the top, every clock gate and every
  cluster's leaf buffer starts a branch. The tree builder sets its delay
  chains before the long wires are repeated, and the branch means then
  spread from 0.23 ns before to 0.41 ns after the mean. A branch more than
  60 ps early gets whole buffers in front of it. A branch more than 60 ps
  late moves to a net above the same gate or port whose arrival, with the
  wire to it, comes nearest the mean, within 400 um, or within 800 um
  through one buffer.
* **Instance clock pins.** At the top, an instance's registers are clocked
  at the arrival A at its ``clk`` pin plus the instance's own mean latency L
  from that pin. The Liberty view carries only the earliest and the latest
  latency (``min_clock_tree_path``, ``max_clock_tree_path``), and the tree
  builder balances the pin against the latest. The views stage therefore
  writes L beside each view, at three clock transitions at the pin, and the
  flow takes L at each pin's own transition. It puts buffers in front of
  each ``clk`` pin until A + L lies within 60 ps of the mean M of the top's
  own registers.
* **Port registers.** A port register more than 0.4 ns before the mean gets
  a buffer in front of its clock pin. One more than 0.4 ns after it is fed
  from an earlier net of the tree below the same clock gate, through a
  chain of buffers placed towards it.
* **Input registers of the instance.** The registers behind the instance's
  data inputs are fed from an earlier net of their branch, in groups by
  leaf, until each lies between 0.40 and 0.22 ns before the mean at the
  slow corner, aiming at 0.3 ns. Their hold budget of 0 ns from the mean
  then needs no delay cell at the fast corner, where the derates take
  0.11 ns, and they stay within the 0.5 ns window at every corner.

A path from a top register to an instance port register is then launched at
M + d_top and captured at A + L + d_inst, where d_top and d_inst are the two
registers' offsets from their own level's mean. Its clock skew is
(A + L - M) + d_inst - d_top. The first term is held to 60 ps on placement
estimates by the instance pin step, and routing moved it by up to 0.13 ns
in release 1.0. The top's registers lie within about 0.15 ns of their mean
after the cluster and branch steps. An instance's input registers lie 0.22
to 0.40 ns before its mean, and its other port registers within 0.4 ns of
it. A path into an instance's input register therefore sees a skew of
about -0.6 to 0 ns, which costs setup and gives hold, and a path out of an
instance stays within about 0.7 ns and is centred on zero. The hold margin
that these leave at the boundary is repaired by the flow with every
sign-off corner loaded. The figures of the routed levels are in the run
record *Clock tree balance*.

Scan
----

Every flop is a scan flop. The top has 13 chains. Chains 0 to 7 pass through
the instances (chain 2k + j through chain j of ``u_instk``), chains 8 to 10
cover the top's own ``clk`` flops and chains 11 and 12 its ``pclk`` flops. The
scan ports are declared in the RTL with the outputs tied low, and the flow's
scan stage stitches the chains after global placement. Each clock's flops are
ordered in a serpentine by location and cut into chains of equal length.
No chain mixes the clocks, so no lockup latch is needed, and no chain ends on
a synchronizer's first stage.

Release 1.1 had 12 chains, with all 1,942 ``pclk`` flops on chain 11. That
chain set the shift time of a pattern 30% above the average chain. Release
1.2 splits the ``pclk`` flops over chains 11 and 12, so that the longest chain
of the block is an instance chain. The scan stage fails any chain of either
level that is longer than the instance's longest chain plus 2%, which the
instance's own scan stage reports. In release 1.3 that bound is 1,565
flops, from the instance's longest chain of 1,535.

The lengths follow the flop count of each clock, so they differ between the
clocks. The memory test adds 49 flops to each instance: 40 in the controller, 8
capture flops for bits 31:30 of the banks and the ``mt_start`` input
register. The scan stage of
release 1.3 gave these lengths on the placed databases:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - instance 0, 1
     - ``clk``
     - 1,535 each, from 1,510 and 1,511 in release 1.2
   * - top 8, 9, 10
     - ``clk``
     - 1,338 each, from 1,320 and 1,321
   * - top 11 and 12
     - ``pclk``
     - 984 each, from 971, and 1,942 on chain 11 in release 1.1

An instance chain of 1,535 flops is the longest and sets the number of shift
cycles of one load.

Floorplan
---------

The outlines are derived in the notes *Babbitt-MBE floorplan and power
grid*, and fixed at RTL freeze (see below).

.. list-table::
   :header-rows: 1

   * - item
     - instance
     - top
   * - aspect
     - portrait, core height to width at most 1.5:1
     - 2:1
   * - sized from
     - the routed instance's cell area and the four banks, at 52%
       utilization
     - four instances, three channels of 20.16 um and two margins
   * - pins
     - all on the north edge
     - ``fill_*`` and ``rt_*`` west, ``px_*`` east, APB, clocks, resets and
       test north

In the instance, the four banks stand upright in one row along the south
edge from the west corner. Banks 0 and 2 are turned by R90 and banks 1 and
3 by MXR90, so the pin edges of each pair face a channel of 96 um that
opens northwards onto the logic. The channels and the strip east of the
row hold no placed logic, only the banks' tie cells, repair buffers and
one buffer for each read-data bit, placed 12 um off the bank's pin edge so
that the bank's pin drives no more than its 64 fF. No
cell is placed within 10 um east or west of a bank or 5 um north of it. The
mapping unit, the filter and the pin registers sit in the north region above
the row.

At the top, the four instances stand in one row on the south edge, 20.16 um
apart, ``u_inst0`` at the west. The strip of top logic above them holds
every top register, so no signal crosses a channel between two instances.

Power grid
----------

The grid is described in the notes *Babbitt-MBE floorplan and power grid*.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
   * - instance
     - Metal1
     - cell rails
   * - instance
     - Metal5
     - 2.0 um at 40 um, over the banks
   * - instance
     - TopMetal1
     - 2.2 um at 37.8 um, which are the instance's supply pins and cross
       every Metal4 supply bar of the banks
   * - top
     - TopMetal1
     - 2.2 um at 37.8 um, in the strip
   * - top
     - TopMetal2
     - 4.0 um at 50 um, power only, joining the instances' TopMetal1 pins

The static IR-drop budget of 3% per rail is split 2.0% inside the instance
and 1.0% at the top.

Sizes
-----

RECIP_BITS is 16. The run record *Cell counts against reciprocal precision*
synthesized both levels at RECIP_BITS 14 to 20:

.. list-table::
   :header-rows: 1

   * - RECIP_BITS
     - instance cells
     - top cells
   * - 14
     - 20,156
     - 25,309
   * - 16
     - 21,958
     - 25,309
   * - 18
     - 24,228
     - 25,309
   * - 20
     - 27,493
     - 25,309

Every value is above the estimates of 18,000 cells per instance and 15,000
at the top in the *Babbitt-MBE requirements* (section Requirements, item Size).
RECIP_BITS 16 is the lowest value that keeps every integer position exact
(see Precision), so it is the accepted value nearest to the estimate.

RTL freeze
----------

The RTL is frozen with RECIP_BITS at 16 and with the outlines below. A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded with it.

The instance outline comes from the routed instance of the run record
*Instance clock tree, routing and GDS*, whose cells (with the clock tree,
repair buffers, tie cells and diodes, without filler) took 464,675 um2 next
to the banks' 385,067 um2. At 52% utilization with the banks the core needs
1,634,119 um2. At an aspect of 1.5:1 that is 1043.7 um wide, which is
rounded up to 2,175 sites, and the height is rounded down to whole rows so
that the aspect stays within 1.5:1.

.. list-table::
   :header-rows: 1

   * - item
     - instance
     - top
   * - core
     - 1044.00 x 1564.92 um (414 rows), height to width 1.499:1
     - 4274.88 x 2120.58 um
   * - margins, die to core
     - 4.80 um (10 sites) in x, 3.78 um (one row) in y
     - 20.16 um in x, 18.90 um in y
   * - die
     - 1053.60 x 1572.48 um
     - 4315.20 x 2158.38 um, width to height 1.999:1
   * - channels
     - 96.00 um between the banks of a pair
     - 20.16 um between instances (at most 30 um)
   * - utilization with the banks
     - 52.0% at the cell area above
     - 

The top is four instances, three channels and two margins wide, and half
as high, rounded to whole rows. Its strip above the instances is then
548.10 um high. The routed runs recorded before the freeze used the earlier
instance core of 1025.28 x 1534.68 um, which the cells filled to 54%.

Area of the memory test
~~~~~~~~~~~~~~~~~~~~~~~

The outline stays as frozen, so the memory test is paid for inside it. The
controller, its capture flops and the wrappers' gating add 5,616 um2 at
synthesis. Release 1.2 already stood at 52.46%, so the instance takes the
area back where the flow spent it without need (run record *Instance
area*):

* one tie-high cell for up to eight ``RESET_B`` pins of flops without
  reset, where ``repair_tie_fanout`` left one cell for each pin,
* sg13g2_buf_8 clock-tree leaves in place of sg13g2_buf_16, whose registers
  saw at most 43 ps of slew against the 150 ps limit.

Release 1.3 measures 51.43% (cells 455,197 um2), under the 52% of the
outline.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 change the RTL for test, with the outlines,
RECIP_BITS, the clocks, the modes and every port of the top other than the
scan ports kept.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - test-mode read data in ``mbe_sram_2p`` of both kits, and the banks'
       enables held off while ``scan_en`` is high (section Cache)
     - the integration notes of release 1.1 asked pattern generation to mask
       the 480 flops that capture SRAM read data, since they took the
       macros' unknown output in a capture
   * - ``TOP_CHAINS`` 13, with one more ``scan_in`` and ``scan_out`` pair
       (section Scan)
     - chain 11 of release 1.1 (1,942 ``pclk`` flops) set the shift time
       30% above the average chain
   * - memory test controller ``mbe_mbist`` in each instance, its
       crossings at the top, two registers and the ``mt_`` pins of the
       instance (section Memory test), release 1.3
     - the block had no memory test access, so the processor could not
       test the 16 banks and a part could not be screened in production

Verification
------------

The top-level testbench checks the ports against the reference model's cases
in the runs that the design file (designs/babbitt_mbe.json) lists. The
test-mode testbench (tb/babbitt_mbe_test_mode_tb.sv) holds ``test_mode`` high
and ``scan_en`` low and checks every read-data capture flop against section
Cache, Test-mode read, through the pixel output. Sign-off's coverage and
mutant checks count it at both levels as an extra bench. The mapping unit's
testbench runs at RECIP_BITS 14, 16 and 20.

The memory test has three runs of the design's own bench, so they count at
a release. One runs a test on fault-free banks with the pin and APB cases
of the interface notes. The other two run one test for each fault that
their arguments name, with the fault in bank k of instance k, and expect
exactly those four FAIL bits. The banks are then the project's own model
of the IHP macro (tb/sram_fault_model.sv), which sign-off's macro
configuration names and which matches the kit's model on every pin that the
design drives. It carries one fault of six kinds: a bit stuck at 0 or at 1,
a bit that cannot rise or cannot fall, two addresses that reach one word,
and a write that inverts a bit of the next word. The model also checks the
bank access rule at the macro's pins, so netlist runs check it too. The
sky130 gate-level bench uses a model of the same faults for that kit's
macro.

Verilator starts every flop at zero, so the testbench starts with both
resets released and asserts them after 100 ns. This gives the reset
synchronizers an output edge. Flops behind a stopped clock gate are reset
only by that edge in simulation, so the power-up state of the flops is not
simulated.
