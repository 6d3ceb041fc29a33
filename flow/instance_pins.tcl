# Transitions at the instance inputs of the top, against the budgets of the
# instance's constraints. The ECO stage sources this file and calls the
# procedure. Alone, it reads DATABASE with SPEF at the one corner of
# CORNERS and writes REPORT:
#   DESIGN=babbitt_mbe CORNERS=slow DATABASE=... SPEF=... REPORT=... openroad -exit flow/instance_pins.tcl
source constraints/mbe_instant_budgets.sdc

# Worst transition at each instance input, with its driver. With several
# corners loaded the slew is the largest of them and is held to the slow
# budget, the largest.
proc report_instance_pins {path corner} {
  global input_transition_budget clock_transition_budget
  set rows {}
  foreach pin [get_pins -quiet u_inst*/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver [expr {$drivers eq "" ? "port" : "[get_full_name [lindex $drivers 0]] ([get_property [get_cells -of_objects [lindex $drivers 0]] ref_name])"}]
    set budget $input_transition_budget($corner)
    if {[string match */clk [get_full_name $pin]]} {
      set budget $clock_transition_budget($corner)
    }
    lappend rows [list $slew $budget [get_full_name $pin] $driver]
  }
  if {![llength $rows]} {
    error "report_instance_pins: no instance input pin found"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over [llength [lsearch -all -inline -exact [lmap row $rows {expr {[lindex $row 0] > [lindex $row 1]}}] 1]]
  set stream [open $path w]
  puts $stream [format "instance inputs %d, corner %s, above budget %d" [llength $rows] $corner $over]
  puts $stream [format "%-10s %-10s %-36s %s" transition budget pin driver]
  foreach row [lrange $rows 0 19] {
    lassign $row slew budget name driver
    puts $stream [format "%-10.4f %-10.4f %-36s %s" $slew $budget $name $driver]
  }
  close $stream
  lassign [lindex $rows 0] slew budget name driver
  puts [format "instance pins: worst transition %.4f ns at %s from %s, %d of %d above budget (%s)" \
    $slew $name $driver $over [llength $rows] $corner]
  return $over
}

if {[info exists ::env(DATABASE)]} {
  source flow/common.tcl
  if {[llength $corners] != 1} {
    error "instance_pins.tcl reports one corner per session, CORNERS is '$corners'"
  }
  foreach file [list $::env(DATABASE) $::env(SPEF)] {
    if {![file isfile $file] || [file size $file] == 0} {
      error "missing or empty file $file"
    }
  }
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc constraints/$design.sdc
  report_instance_pins $::env(REPORT) $corners
}
