set ::env(CORNERS) slow
set ::env(SIGNOFF_MODE) func
source flow/common.tcl

# DATABASE AND PARASITICS
# A placed database is timed on placement estimates with ideal clocks, a
# routed one on its slow-corner SPEF with the clock tree propagated.
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$design.sdc

# READ PATH
# Bank B_DOUT through the test-mode multiplexer to the capture flops
set banks [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $banks] == 0} {
  error "read path: no $sram in the database"
}
set read_data [get_pins -of_objects $banks -filter "direction == output"]
set paths [find_timing_paths -through $read_data -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "read path: no timed path from the banks' read data"
}
# A later report frees the path ends, so their properties are read first.
set worst [lindex $paths 0]
set summary [format "read path: %d endpoints, worst slack %.3f ns at %s" [llength $paths] \
  [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
report_checks -through $read_data -path_delay max -digits 3 -fields {slew cap fanout}

# BIST PINS
# Every BIST input of the banks but the clocks, which share the ports' nets
set bist_pins [get_pins -of_objects $banks -filter "direction == input"]
set bist_inputs {}
foreach pin $bist_pins {
  if {[regexp {/[AB]_BIST_} [get_full_name $pin]] && ![regexp {_BIST_CLK$} [get_full_name $pin]]} {
    lappend bist_inputs $pin
  }
}
if {[llength $bist_inputs] == 0} {
  error "read path: no BIST input pin on the banks"
}
set paths [find_timing_paths -to $bist_inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "read path: no timed path to the banks' BIST pins"
}
set worst [lindex $paths 0]
set bist_summary [format "BIST pins: %d pins, %d timed endpoints, worst slack %.3f ns at %s" [llength $bist_inputs] \
  [llength $paths] [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
report_checks -to $bist_inputs -path_delay max -digits 3 -fields {slew cap fanout}
puts $summary
puts $bist_summary
