source flow/common.tcl
load_checkpoint 4_place.odb

# SRAM CLOCK PINS
# The banks take their clock ahead of the tree. Their read path starts
# with a 5.3 ns clock-to-output at the slow corner and their inputs ask for
# 1 ns of hold, while their input setup is negative, so an early clock
# helps all three. They leave the clock net here and get a branch of their
# own from the port once the tree is built.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves are
# clustered by eight at most.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -repair_clock_nets

# SRAM BRANCH
# One buffer beside the clock port drives the banks. Repair then puts
# repeaters along the wire down to the bank stack.
if {[llength $sram_clock_pins]} {
  set load_pins {}
  foreach iterm $sram_clock_pins {
    $iterm connect $clock_port_net
    lappend load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set port_box [[$block findBTerm clk] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {double([$port_box xMin]) / $dbu}]
  set y [expr {double([$core yMax]) / $dbu - 10.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$clock_port_net getName]] -load_pins $load_pins \
    -location [list $x $y] -buffer_name sram_clock_root -net_name sram_clock
  repair_clock_nets -max_wire_length 200
}

# LONG CLOCK WIRES
# The tree builder repeats its wires only beyond about 1.5 mm on this kit.
# A lone register of the top, far from its leaf, then saw 260 ps of clock
# slew at the slow corner, against 150 ps allowed at the typical one.
repair_clock_nets -max_wire_length 400
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# ARRIVAL BALANCE
source flow/cts_balance.tcl
if {$design eq "mbe_instant"} {
  source flow/cts_inputs.tcl
}
detailed_placement
estimate_parasitics -placement
read_sdc constraints/$design.sdc

# TIMING REPAIR
# Hold is repaired at both corners with a margin, since the extracted
# parasitics of the routed block move it again.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose -report_file_name $reports_dir/cts_check.rpt

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $reports_dir/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports_dir/cts_skew.rpt
report_clock_min_period >> $reports_dir/cts_skew.rpt
report_worst_slack -max -digits 3 > $reports_dir/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports_dir/cts_slack.rpt
report_tns -max -digits 3 >> $reports_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $reports_dir/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_drv.rpt
report_design_area
puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"

write_db $build_dir/5_cts.odb
