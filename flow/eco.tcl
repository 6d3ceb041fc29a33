# Sign-off times hold at the typical corner too, so the patch is made with
# all three corners loaded.
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) {slow fast typ}
}
source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint 7_route.odb

# PARASITICS
# They come from a session of their own, since extraction drops the
# router's patches from the database that it reads. Each corner reads its
# own extraction at the sign-off RC.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build_dir/7_route_$corner.spef
}
read_sdc constraints/$design.sdc

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "extracted: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_before $hold_before]

# REPAIR
# A margin below the flow's keeps the patch small. Only new and resized
# cells may move: the rest are locked around legalization.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Timing is repaired on the extracted parasitics. Slew and capacitance are
# repaired after it on placement estimates with a margin, because
# repair_design judges wires by estimates only: on the SPEF alone it left
# an SRAM output at 78 fF against its 64 fF limit. The global route's own
# estimates are not usable while it is open for the patch.
remove_fillers
global_route -start_incremental

# DRIVERS NEAR THEIR LIMITS
# Sign-off's extraction reads about 11% more slew on long wires than ours
# (2.714 against 2.437 ns on the top's worst net, 0.540 against 0.490 ns on
# the instance's). A driver whose pins reach 85% of their slew or
# capacitance limit on the routed parasitics is therefore upsized here,
# before estimates replace them, since a larger cell has the larger limit.
# The repair on placement estimates below left a buf_1 of the top driving
# 945 um of wire at 301.7 fF against its 300 fF. A driver with no larger
# cell of its kind, such as an a221oi, gets a buffer halfway to the middle
# of its loads instead.
set drivers {}
foreach {check section} {slew "max slew" capacitance "max capacitance"} {
  set limit_report $reports_dir/eco_$check.rpt
  report_check_types -max_$check -max_count 200 -digits 4 > $limit_report
  set report [open $limit_report]
  set lines [split [read $report] "\n"]
  close $report
  if {[lsearch -exact $lines $section] < 0} {
    error "$limit_report has no $section section"
  }
  foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit value]} {
      continue
    }
    if {$value < 0.85 * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set library [[ord::get_db] getLibs]
set slew_buffers 0
foreach name [dict keys $drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set larger {}
  if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> kind size]} {
    foreach lib $library {
      foreach candidate [$lib getMasters] {
        if {[regexp "^${kind}_(\[0-9\]+)\$" [$candidate getName] -> other] && $other > $size
            && ($larger eq {} || $other < [lindex $larger 1])} {
          set larger [list [$candidate getName] $other]
        }
      }
    }
  }
  if {$larger eq {}} {
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set net [get_nets -of_objects $output]
    lassign [center_of $inst] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      error "eco: $name ($master) is near its limit, has no larger cell and drives no cell pin"
    }
    foreach load $loads {
      lassign [center_of [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    set buffer slew_buffer_[incr slew_buffers]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_out
    puts [format "eco: %s (%s) has no larger cell, %s placed at (%.1f, %.1f) um" $name $master $buffer $x $y]
    continue
  }
  replace_cell $name [lindex $larger 0]
  puts "eco: $name upsized from $master to [lindex $larger 0] near its limit"
}

repair_timing -setup -setup_margin 0.02 -skip_last_gasp
# A second pass sizes cells up to a margin of 0.05 ns, which covers the
# reroute of the repaired nets: that moved the instance's worst path by
# 24 ps after a repair to 0.02 ns. It inserts no buffer, since buffering to
# this margin stopped with RSZ-0074 on a net whose global route had been
# cut by the detailed routes.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 2
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are rerouted
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
set route_arguments [list -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
detailed_route {*}$route_arguments

# Rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route {*}$route_arguments
  incr rounds
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {![design_is_routed]} {
  error "$design has unrouted nets after the patch"
}

# NET NAMES
# insert_buffer gives a buffer and its new net the same name when both are
# asked for alike, and a SPEF reader then takes the net's inner nodes for
# pins of the buffer. Every net that shares its name with a cell is renamed
# here, after the last read of the routed parasitics.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from their cells"

write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
