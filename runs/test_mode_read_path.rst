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
