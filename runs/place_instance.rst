Instance placement
==================

We took ``mbe_instant`` from its synthesized netlist through floorplan, power
grid and placement, wrote its timing views and abstract, and held the placed
database to the floorplan check. The netlist was the ``make synth`` output of
the working tree when "Mapping unit and reciprocal" was the latest commit
(RECIP_BITS 16). The stages ran in a build folder of their own, with the
repository's scripts and constraints, as

.. code-block:: sh

   DESIGN=mbe_instant openroad -exit -no_init -threads 8 flow/floorplan.tcl
   DESIGN=mbe_instant openroad -exit -no_init -threads 8 flow/pdn.tcl
   DESIGN=mbe_instant openroad -exit -no_init -threads 8 flow/place.tcl
   DESIGN=mbe_instant CORNERS=slow openroad -exit -no_init -threads 8 flow/views.tcl   # and fast, typ
   flow/check_floorplan.py mbe_instant

and took 23 s, 2 s, 178 s and 9 s a view.

.. image:: place_instance.png

The picture, made by ``flow/layout_image.py`` from the placed DEF, shows cell
outlines, the Metal5 straps over the banks and the TopMetal1 straps. The
banks are the four blocks of Metal5 straps in the south-west corner, and
their two channels hold the cells at the pin edges.

Floorplan
---------

::

   Outline from cells 362383 um2 with an allowance of 20% and SRAMs 385067 um2: core 1576781 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1034.880 1546.020 ) um
   [INFO IFP-0101] Core BBox: (  4.800  3.780 ) ( 1030.080 1542.240 ) um
   [INFO RSZ-0042] Inserted 890 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 2840 tie sg13g2_tiehi instances.

The 3,730 tie cells are one for each tied input. After placement 1,401 of
them sat in the two channels, at the banks' BIST, mask and unused data pins,
and the rest beside the logic that they tie.

Placement
---------

::

   scan chains: 3021 flops on 2 own chains, checked
   [INFO RSZ-0038] Inserted 619 buffers in 82 nets.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Design area 792619 um^2 50% utilization.
   worst setup slack 0.078 ns
   total negative slack 0.000 ns

Timing-driven global placement worked on this kit with the chains stitched
after it. ``check_setup`` and the slew, capacitance and fanout report were
empty, and every check of ``flow/place.tcl`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1025.28 x 1538.46 um
   * - utilization with the SRAMs, placed
     - 50.2%
   * - worst setup slack, slow corner, ideal clocks
     - +0.078 ns (target no worse than -0.36 ns)
   * - total negative slack
     - 0
   * - scan chains
     - 2, of 1,510 and 1,511 flops
   * - cell area in the channels of banks 0/1 and 2/3
     - 31% and 36% of their area
   * - cell area in the logic column and the north region
     - 27% and 36%

The worst paths all run from the vertical fraction register
``u_filt.select_v_18`` into the vertical products ``u_filt.vertical``:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
   * - +0.078
     - ``u_filt.select_v_18[3]``
     - ``u_filt.vertical[2][40]``
   * - +0.086
     - ``u_filt.select_v_18[3]``
     - ``u_filt.vertical[0][40]``
   * - +0.141
     - ``u_filt.select_v_18[3]``
     - ``u_filt.vertical[2][39]``
   * - +0.380
     - ``u_filt.select_v_18[6]``
     - ``u_filt.vertical[0][19]``

Of the worst path's 6.59 ns, 2.65 ns is the buffer tree of six levels that
spreads one fraction bit to the three components' multipliers. A register
for each component in the RTL would take most of it away.

Views
-----

The views were written from this placement with ideal clocks, one corner a
session. The slow view gives ``smp_pix`` a clock-to-output of 0.40 to 1.73 ns
over its load range (0.17 to 0.71 ns fast), and ``scan_en`` a setup time of
5.10 ns, because the instance spreads it to 3,021 scan enables.

Not checked
-----------

* Hold, the clock tree, routing and congestion.
* Detailed placement moved one cell by 136 um, which we have not traced.
* An earlier run of the same scripts on the netlist of the previous
  synthesis gave -0.157 ns at ``u_filt.vertical``, so this margin is small
  and moves with the netlist.
