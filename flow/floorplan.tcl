source flow/common.tcl
load_checkpoint 1_synth.v

# Flops become scan flops here, since on this kit scan_replace fails once
# the power grid is built. The chains are stitched after global placement.
scan_replace

# Buffers from synthesis are removed before the outline is sized, so that
# the cell area counts logic only. Repair puts back what the wires need.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

# Instances of one master, in the order of their names
proc insts_of_master {master} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend named [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}
}

# OUTLINE, MACROS AND PIN SIDES
if {$design eq "mbe_instant"} {
  source flow/floorplan_instance.tcl
} else {
  source flow/floorplan_top.tcl
}

# TRACKS
# The kit's own track file is off the cells' grid. Vertical tracks on the
# site pitch and horizontal tracks on 0.42 um match the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# TIE CELLS
set tielo [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 2 [lindex $tielo 0]
repair_tie_fanout -separation 2 [lindex $tiehi 0]

# PINS
# A placement of the logic alone gives the pin placer its positions.
global_placement -skip_io -density 0.55
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 10

report_design_area
write_db $build_dir/2_floorplan.odb
