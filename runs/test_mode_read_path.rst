Test-mode read path
===================

Release 1.2 puts the test-mode multiplexer of each bank wrapper between the
macro's ``B_DOUT`` and the read-data capture flops ``u_cache.capture_pix``
(*Babbitt-MBE specification*, section Cache, Test-mode read). We timed that
path at the slow corner before and after the change with
``flow/read_path.tcl``, which reports the worst setup slack over the paths
through the banks' outputs in mode ``func``::

    DESIGN=mbe_instant DATABASE=build/mbe_instant/4_place.odb \
      openroad -exit -no_init -threads 2 flow/read_path.tcl
    DESIGN=mbe_instant DATABASE=build/mbe_instant/8_final.odb \
      SPEF=build/mbe_instant/views/mbe_instant_slow.spef \
      openroad -exit -no_init -threads 2 flow/read_path.tcl

A placed database is timed on placement estimates with ideal clocks, and a
routed one on the slow-corner SPEF of the views stage with propagated
clocks. Each run finds the 120 capture flops of one instance as endpoints.

.. list-table::
   :header-rows: 1

   * - build
     - database
     - worst slack (ns)
     - worst path
   * - release 1.1 (commit 7f2455f)
     - placed, sha256 ``d88583681266``
     - +0.446
     - ``B_DOUT[11]`` of bank 1, read-data buffer, one repeater, flop
   * - release 1.1
     - routed, sha256 ``9704e0312b8a``
     - +0.833
     - the same, with the flop's clock 0.365 ns after the macro's
   * - development build of commit d786fbb
     - placed, sha256 ``6e3b23aa4a02``
     - -0.258
     - ``B_DOUT[0]`` of bank 1, read-data buffer, two repeaters,
       ``sg13g2_nor2_1`` and ``sg13g2_a21oi_1``
   * - development build of commit d786fbb
     - routed, sha256 ``234bc37c15aa``
     - +0.404
     - ``B_DOUT[13]`` of bank 1, read-data buffer, ``sg13g2_nor2_1`` driving
       59 fF at 0.763 ns, ``sg13g2_a21oi_1``
   * - release 1.2, build A (commit c6b4698)
     - placed, sha256 ``17ae5165c81c``
     - -0.258
     - the same as the development build
   * - release 1.2, build A
     - routed, sha256 ``005050eb89ab``
     - +0.402
     - ``B_DOUT[13]`` of bank 1, as in the development build

Synthesis maps the multiplexer as a NOR and an AND-OR-invert, so the
macro's output passes two gates where it passed a wire. After routing the
path lost 0.43 ns, most of it in the NOR gate that drives the wire up the
bank's channel, where the read-data buffer used to drive it. The path keeps
0.40 ns at the slow corner in the release 1.2 build, where the instance's
worst setup slack is +0.186 ns on a path of the mapping unit.

Release 1.3
-----------

Release 1.3 widens the capture to bits 31:30 and adds the memory test's
ports at every bank. ``flow/read_path.tcl`` now also times every BIST input
of the banks other than the clocks in mode ``func`` at the slow corner. We
ran it on build A's routed instance (commit 63b53be, ``8_final.odb`` sha256
``99bdf2e674e5``, the same bytes as the development build's) with the
views stage's slow SPEF, as above.

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst slack (ns)
     - worst path
   * - bank read data to the capture flops
     - 128
     - +0.348
     - ``B_DOUT[2]`` of bank 1, read-data buffer, ``sg13g2_nor2_2``,
       ``sg13g2_a21oi_2``, one repeater
   * - controller to the BIST inputs
     - 216
     - +2.565
     - ``u_mbist.enable_delay[1]`` to ``A_BIST_EN`` of bank 1, under the
       bound of one ``clk`` period
   * - controller to the BIST inputs, other than ``*_BIST_EN``
     - 208
     - +3.010
     - ``u_mbist.bist_read`` to ``B_BIST_MEN`` of bank 3

The 216 endpoints are every BIST input that logic drives: the write
address, data, enables and select of port A and the read address, enables
and select of port B. The other 392 BIST inputs, the bit masks, port A's
read enable and port B's data and write enable, are tied. The read path
keeps 0.348 ns, 0.054 ns less than release 1.2, with the macro's clock
0.255 ns ahead of the capture flop's.
