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

Ports and registers are specified in the interface notes (doc/interface.rst).
This document gives the function, number formats, pipeline, resets, clocks,
floorplan and power grid.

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

Loading the last coefficient of a field also sets x = 0, y = 0 and marks the
line empty. A legal raster never asserts ``rt_vs`` and ``rt_de`` in the same
cycle.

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
Xn in [-2^(RB+8), 2^(RB+8)), RB + 9 bits.

The seed table has 2^S entries, indexed by i = the S bits of m below its
leading one. For entry i, with the interval's centre c = 1 + (2i + 1) / 2^(S+1)::

    r0[i] = round(2^RB / c)
    sq[i] = round(r0[i]^2 / 2^RB)

where round() takes halves upwards. One Newton step then gives::

    r = 2 r0 - ((m * sq + 2^(RB-1)) >> RB)

limited to the range 0 to 2^RB. The step is r0 (2 - m r0) written as
2 r0 - m r0^2, which needs one multiply instead of two dependent ones.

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

Bilinear filter
~~~~~~~~~~~~~~~

For each 10-bit component::

    top    = TL (256 - fu) + TR fu
    bottom = BL (256 - fu) + BR fu
    sample = (top (256 - fv) + bottom fv + 2^15) >> 16

The sample is at most 1023, so it needs no limit. A missed sample leaves the
instance as zero with its miss flag set.

Accumulator
~~~~~~~~~~~

The weights w_k are unsigned Q2.10 (1024 is full weight). A missed sample is
replaced by the background colour. With samples (Y_k, Cb_k, Cr_k)::

    Y  = (sum w_k Y_k + 512) >> 10
    Cb = 512 + ((sum w_k (Cb_k - 512) + 512) >> 10)
    Cr = 512 + ((sum w_k (Cr_k - 512) + 512) >> 10)

Chroma is weighted about 512, so weights that do not sum to 1.0 change
brightness but never tint grey. The sums are wide enough never to wrap. Each
component is then limited to the clip limits: a value below ``lo`` gives
``lo``, otherwise a value above ``hi`` gives ``hi``. The limits reset to 4
and 1019, which keeps the timing reference codes out of the video.

Pixels are packed {Y[29:20], Cb[19:10], Cr[9:0]} everywhere.

Precision
~~~~~~~~~

The errors of u, in units of 2^-RB, are one from truncating Xn, and at most
|u| times the sum of one from truncating m, one from rounding sq, one from the
Newton step's rounding and 2^(RB-2S-2) from the seed. For a hit |u| < 32, so
at RB = 16 the error stays below 0.39 of the 2^-8 step, and an integer
position rounds to itself. At RB = 14 it can reach 1.5 steps, and a sample
at an integer position on the last column can become a miss. We therefore
accept RECIP_BITS from 16 to 20 only, although the stage counts hold from 14.

Per-field state
~~~~~~~~~~~~~~~

The field boundary (``rt_vs``) travels down the pipeline with the pixels.
Each per-field setting changes only once the boundary has passed the stage
that uses it, so pixels never mix two fields' settings:

.. list-table::
   :header-rows: 1

   * - setting
     - changes when the boundary passes
   * - working configuration in ``clk``
     - the west port register (stage 1)
   * - instance coefficients (loaded by ``mbe_coef``)
     - the instance coordinate stage (stage 4), plus 4 cycles
   * - weights and background
     - the accumulator's first stage (stage 23)
   * - clip limits
     - the accumulator's third stage (stage 25)
   * - status snapshot and miss counters
     - the accumulator's first stage (stage 23)

``mbe_coef`` starts 8 cycles after the boundary enters stage 1 and loads each
instance's nine coefficients within 200 cycles. The first ``rt_de`` of a
field must therefore come at least 512 cycles after its ``rt_vs``. A new
configuration is taken at a boundary when its crossing has completed before
the boundary reaches stage 1.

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
     - recip
     - leading one of W, m, far flags
   * - 6
     - recip
     - seed lookup r0 and r0^2, Xn and Yn
   * - 7, 8, 9
     - recip
     - Newton step: m r0^2 in two stages, then the subtraction
   * - 10, 11, 12
     - map
     - coordinate multiplies Xn r and Yn r
   * - 13
     - map
     - rounding, miss check, tile position and fractions
   * - 14
     - cache
     - bank word addresses at the macros
   * - 15
     - cache
     - SRAM read (the macro's input register)
   * - 16
     - cache
     - capture flops at the macros, bypass data
   * - 17, 18
     - filt
     - bank steering and horizontal products, then horizontal sums
   * - 19, 20
     - filt
     - vertical products, then vertical sum and rounding
   * - 21
     - instance
     - instance output register
   * - 22
     - top
     - strip return register
   * - 23, 24, 25
     - acc
     - background and weight products, sum, round and clip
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
later one (FILL_TO_SAMPLE = 10).

Resets
------

Both resets are active low, asserted asynchronously and released through
``mbe_rst_sync`` (two flops) in their own domain. In test mode the
synchronizer is bypassed so that the pin resets the flops directly. Both
clocks must run while a reset is asserted.

* ``rst_n`` alone clears the core: every valid and control flop in ``clk``,
  the instance coefficients (so every sample is a miss until the next field
  boundary loads new ones), the working configuration, the miss counters and
  the ``clk`` side of both crossings. ``fill_ready`` and ``px_valid`` are low
  while it is asserted, and ``rt_*`` are ignored. The SRAM contents are kept.
  APB goes on, STATUS shows the core in reset, and COMMIT is refused.
* ``presetn`` alone clears the APB slave, the shadow registers, the status
  registers and the ``pclk`` side of both crossings. The core keeps running on
  its working configuration. ``apb_pready`` is low while it is asserted.
* Transfer and holding registers have no reset, so a receiver takes a
  complete, stable set or nothing.

Each reset must stay asserted for at least 10 ``pclk`` periods (200 ns, or 28
``clk`` cycles). That is long enough for the reset synchronizers and for a
four-phase handshake that the reset cuts to return to idle on the other side
(two synchronizer stages and one register, about 3 ``pclk`` periods), so the
next transfer after the reset starts from idle on both sides.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Software writes the shadow registers and sets COMMIT. COMMIT copies the
shadow set into the transfer register and starts a four-phase handshake
(request and acknowledge each through ``mbe_sync``). The core copies the
transfer register on the request and applies it at the next field boundary.
The rules:

* COMMIT is refused with PSLVERR while a transfer is pending or while STATUS
  shows the core in reset. Shadow writes are refused while a transfer is
  pending.
* An accepted commit is never cancelled. A core reset during its transfer
  leaves the request standing, and the core takes it after the reset.
* The transfer register holds the last committed set. A ``pclk`` flag
  (COMMITTED in STATUS) is cleared by ``presetn`` and set by an accepted
  COMMIT. When the core leaves reset and COMMITTED is set, the transfer is
  repeated, so a core reset alone leaves the engine on the last committed set
  from the next field boundary after the repeat.
* After ``presetn`` COMMITTED is clear, so nothing is repeated until software
  commits again. The core goes on with the set it holds. Software must commit
  again after ``presetn``, because the shadow registers are back at their
  reset values.

Status crossing
~~~~~~~~~~~~~~~

When the boundary passes stage 23 the core copies the four miss counters into
the holding register, clears the counters and starts a four-phase handshake.
The ``pclk`` side copies the holding register into MISS_COUNT0 to 3, counts
SNAP_COUNT and sets the sticky miss flag of each instance whose count is
nonzero. A boundary that comes while the previous status transfer is still
running (about 16 ``clk`` cycles) drops its snapshot. A legal raster never
does that.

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
In mode ``shift`` scan_en = 1, test_mode = 1 and both clock ports carry the
25 MHz shift clock (40 ns). Every register group with a common enable is
gated by an ``mbe_cg`` (IHP sg13g2_slgcp_1, sky130 sky130_fd_sc_hd__sdlclkp_1)
whose test enable is ``scan_en``.

Scan
----

Every flop is a scan flop. The top has 12 chains: chains 0 to 7 pass through
the instances (chain 2k + j through chain j of ``u_instk``), chains 8 to 10
cover the top's own ``clk`` flops and chain 11 its ``pclk`` flops. No chain
mixes the clocks, and no chain ends on a synchronizer's first stage. The
scan ports are declared in the RTL, with the outputs tied low until the
flow stitches the chains.
