# OUTLINE
# Four instances in one row along the south edge, the strip above them
# holding the top logic, and a 2:1 die. The channel between instances and
# the margin round the core are 42 sites, which keeps every instance on the
# site grid and so its pins on the top's tracks.
set instances [insts_of_master mbe_instant]
if {[llength $instances] != 4} {
  error "babbitt_mbe holds [llength $instances] instances of mbe_instant, four are expected"
}
set instance_master [[lindex $instances 0] getMaster]
set instance_width [expr {double([$instance_master getWidth]) / $dbu}]
set instance_height [expr {double([$instance_master getHeight]) / $dbu}]

set spacing [expr {42 * $site_width}]
set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set core_width [expr {4 * $instance_width + 3 * $spacing}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [snap [expr {$die_width / 2 - 2 * $margin_y}] $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set strip_height [expr {$core_height - $instance_height}]
if {$strip_height < 400} {
  error [format "the strip above the instances is %.1f um high, too low for the top logic" $strip_height]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# INSTANCES
# West to east in instant order, flush with the south edge of the core.
set x $margin_x
foreach inst $instances {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($margin_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $instance_width + $spacing}]
}

# Signals go up to TopMetal1, and TopMetal2 carries power only.
set signal_layers Metal2-TopMetal1

# KEEP-OUTS
# The halo clears the rows out of the channels between the instances.
cut_rows -halo_width_x 10.0 -halo_width_y 5.0

# PIN SIDES
# The fill bus and raster timing enter the strip from the west and the
# pixels leave it to the east. APB sits in the middle of the north edge,
# with the core clock at its centre.
set strip_bottom [expr {$margin_y + $instance_height + 10}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region left:$strip_bottom-$die_height -pin_names {fill_* rt_*}
set_io_pin_constraint -region right:$strip_bottom-$die_height -pin_names {px_*}
set_io_pin_constraint -region top:[expr {$middle - 300}]-[expr {$middle + 300}] -pin_names {apb_* pclk presetn}
set_io_pin_constraint -region top:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names {clk rst_n}
set_io_pin_constraint -region top:* -pin_names {scan_* test_mode}
