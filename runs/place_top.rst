Top placement
=============

We took ``babbitt_mbe`` through floorplan, power grid and placement with the
instance views of the run record *Instance placement*, and held the placed
database to the floorplan check. The netlist was the ``make synth`` output of
the working tree when "Mapping unit and reciprocal" was the latest commit.
The stages ran in a build folder of their own, with the repository's scripts
and constraints, as

.. code-block:: sh

   DESIGN=babbitt_mbe openroad -exit -no_init -threads 8 flow/floorplan.tcl
   DESIGN=babbitt_mbe openroad -exit -no_init -threads 8 flow/pdn.tcl
   DESIGN=babbitt_mbe openroad -exit -no_init -threads 8 flow/place.tcl
   flow/check_floorplan.py babbitt_mbe

and took 51 s, 2 s and 268 s.

.. image:: place_top.png

The picture, made by ``flow/layout_image.py`` from the placed DEF with the
instance's abstract, shows the four instances in the south of the die and the
top's cells in the strip above them. The grid's TopMetal2 straps run across
the whole die.

First run
---------

The first placement of the top, with the strip's TopMetal1 straps at the
instance's pitch of 75.6 um, stopped on the supply check:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [WARNING PSM-0038] Unconnected shape on net VSS at (20.160um, 1576.040um) - (4220.160um, 1576.480um), layer: Metal1.
   FAIL grid VSS: PSM-0069

The run record *Top power grid check* shows that this verdict is the tool's.
With the straps at 37.8 um the check passed, and that pitch is now in
``flow/pdn.tcl``.

Placement
---------

::

   scan chains: 5548 flops on 4 own chains, checked
   [INFO RSZ-0038] Inserted 1059 buffers in 32 nets.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   worst setup slack -2.961 ns
   total negative slack -25.018 ns

Every check of ``flow/place.tcl`` and of the floorplan check passed, and the
slew, capacitance and fanout report was empty. The target of -0.36 ns worst
placed slack is missed by three groups of paths:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - paths
     - cause
   * - -2.961 to -2.440
     - ``scan_en`` to the four instances' ``scan_en``
     - The instance's slow view asks for ``scan_en`` 5.10 ns before the clock, because the instance spends that on its own tree to 3,021 scan enables. The flow mode times ``scan_en`` as a ``clk`` input with nothing outside, and the top's tree to 5,548 flops and four instances takes 4.65 ns to reach ``u_inst0``.
   * - -2.676
     - ``test_mode`` to ``apb_pready``
     - A combinational path through a multiplexer (1.95 ns) under a ``set_max_delay`` of one ``clk`` period, with the port's 8 ns APB output delay behind it, so no placement can meet it.
   * - -0.645 to -0.567
     - ``u_acc.weight`` and ``u_acc.return_miss`` to ``u_acc.partial_23``
     - The first accumulator stage holds the background substitution and the weight products, 31 cells deep after repair. It is a stage of the RTL, not of the placement.

The first two groups are budgets of the test controls in the flow mode of the
constraints, and need a budget between the levels or a slower timing of the
test controls in that mode. The third needs the stage split in ``mbe_acc``.
Without the first two groups the worst slack is -0.645 ns.

Strip
-----

The strip has no placement regions, and the pin sides alone put the units in
the plan's order: ``mbe_fill`` centred at x = 191 um, ``mbe_apb`` at 1675,
``mbe_cfg_cdc`` at 1727, ``mbe_coef`` at 1882 and ``mbe_acc`` at 3056, of a
die 4240 um wide. The accumulator lies between the four instances' sample
pins and the pixel pins on the east edge.

Second run
----------

We put both fixes into one run. The flow mode of the constraints now bounds
``scan_en`` and ``test_mode`` by one shift period (40 ns), because they change
only while the clocks run at the shift rate. The first accumulator stage now
stops its row compression at nine vectors and leaves four levels of 3:2
compression to the sum stage. The views were also written without the
clock's driving cell. The run was ``make place-top`` at 8 threads on the
commit "Own flow to placement at both levels, CI, and the first placement
records", which placed the instance again first (+0.078 ns, unchanged).

::

   scan chains: 5904 flops on 4 own chains, checked
   [INFO RSZ-0038] Inserted 1156 buffers in 56 nets.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   worst setup slack 0.355 ns
   total negative slack 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - worst setup slack, slow corner, ideal clocks
     - -2.961 ns
     - +0.355 ns
   * - total negative slack
     - -25.018 ns
     - 0
   * - worst path
     - ``scan_en`` to ``u_inst0/scan_en``
     - ``u_acc.partial_23`` to ``u_acc.value_24`` (the sum stage)

The worst paths are now the accumulator's sum stage (+0.355 ns) and the
coefficient unit's adder stage ``u_coef.b_3`` to ``u_coef.sum_4``
(+0.479 ns). The picture above is of this run.

Not checked
-----------

* The instance views come from a placed instance with ideal clocks, so the
  instance's insertion delay is missing.
* Hold, the clock tree, routing and congestion.
