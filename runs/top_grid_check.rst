Top power grid check
====================

The first top placement stopped on ``check_power_grid``, which found the
Metal1 rails of VSS in the strip open, with the Metal2 to Metal4 pads of their
via stacks, while VDD passed. The grid was the one now in ``flow/pdn.tcl``
but with the strip's TopMetal1 straps at the instance's pitch of 75.6 um. The
placement ended with

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   FAIL grid VSS: PSM-0069

and the same grid alone, with the cells unplaced, gave

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (20.160um, 1576.040um) - (4220.160um, 1576.480um), layer: Metal1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (32.840um, 1576.115um) - (34.680um, 1576.405um), layer: Metal2.
   [ERROR PSM-0069] Check connectivity failed on VSS.

Diagnosis
---------

The database holds a via stack from Metal1 to TopMetal1 at every crossing of
a rail and a strap, 3,920 for VSS and 3,905 for VDD, with the same vias for
both nets (in the DEF, ``via1_2`` to ``via5_6`` at each stack), and 616 and
612 vias from TopMetal1 to TopMetal2 in the strip. A trace of our own, which
joins every shape and via of a net that overlap on one layer and starts from
the net's pins, reached all 48,034 VSS shapes and all 47,611 VDD shapes. We
ran it once as a throw-away script and did not keep it in the repository.

We then built the top grid alone on the floorplan, with the cells unplaced,
and ran ``check_power_grid`` on both nets while changing one setting at a
time:

.. list-table::
   :header-rows: 1

   * - change
     - VDD
     - VSS
   * - none (straps 75.6 um, offset 13.6 um)
     - pass
     - fail
   * - no macro grid on the instances
     - fails only at the instances' pins
     - fails only at the instances' pins
   * - grid starting with VDD instead of VSS
     - fail
     - pass
   * - TopMetal2 at 75.6 um or 100 um, or offset by 25 um
     - pass
     - fail
   * - macro grid with ``-grid_over_pg_pins`` or ``-grid_over_boundary``
     - pass
     - fail
   * - straps at 75.6 um, offsets 2, 3 and 7 um
     - fail
     - fail
   * - straps at 75.6 um, offsets 11 to 34 um
     - pass
     - fail
   * - straps at 75.6 um, offsets 51.4 and 60 um
     - fail
     - pass
   * - straps at 50.4 or 56.7 um
     - pass
     - fail
   * - straps at 30.24 or 45.36 um
     - fail
     - pass
   * - straps at 100.8 um
     - fail
     - fail
   * - straps at 41.58 um
     - pass
     - pass
   * - straps at 37.8 um, offsets 9.45, 11, 13.6, 29 and 34 um
     - pass
     - pass
   * - straps at 37.8 um, offsets 2, 5 and 7 um
     - pass
     - fail
   * - straps at 37.8 um, offsets 16 to 25 um
     - fail
     - pass

The net that fails follows the order of the nets and the position of the
straps, with nothing in the geometry to tell the passing grids from the
failing ones. We take it as a fault of the check when a macro grid joins
blocks from TopMetal2, not of the grid.

Fix
---

The strip's straps stand at 37.8 um, offset 13.6 um, which passed here and
then on the placed top (run record *Top placement*). The straps take 12% of
TopMetal1 in the strip instead of 6%.

Open
----

The check's verdict can change when the instance's width moves the
instances or when the grid changes, and a false failure would then stop the
top's placement and the sign-off grid check. The fault has not been reduced
to a small case for the tool's maintainers.
