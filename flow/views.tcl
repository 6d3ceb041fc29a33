source flow/common.tcl

# With several corners in one session the fast view takes the slow
# clock-to-output, which hides hold misses at the top. Each corner is
# therefore written by a session of its own (CORNERS=slow, fast or typ).
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views.tcl writes one corner per session, CORNERS is '$corner'"
}

# The views come from the final database with the built tree, so that every
# arc carries the instance's own clock insertion delay. The constraints are
# the flow's, with the transition budgets of this corner at the pins.
set ::view_corner $corner
set ::clock_tree_built 1
source constraints/mbe_instant_budgets.sdc
load_checkpoint 8_final.odb
file mkdir $build_dir/views

# PARASITICS
# Extracted here at the corner's sign-off RC, as sign-off does
source flow/rc_corners.tcl
write_corner_spef $corner $build_dir/views/${design}_$corner.spef
read_spef $build_dir/views/${design}_$corner.spef
read_sdc constraints/$design.sdc

# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]

# MEAN CLOCK ARRIVAL
# The top balances its tree so that the instance's registers, at the mean
# arrival from the instance clock pin, meet the top's own registers. The
# Liberty view carries only the earliest and latest paths, so the mean
# is written beside it, as pairs of clock transition and mean on the grid
# of the view's arcs. The top's leaves drive the pin with faster edges than
# the budget, and the mean grows by about 60 ps from 0.045 to 0.15 ns.
set points {}
foreach slew [list 0.02 [expr {$clock_transition_budget($corner) / 2}] $clock_transition_budget($corner)] {
  set_input_transition $slew [get_ports clk]
  lappend points [format %.4f $slew] [format %.4f [mean_clock_arrival clk]]
}
set_input_transition $clock_transition_budget($corner) [get_ports clk]
set latency [open $build_dir/views/${design}_${corner}_clock.tcl w]
puts $latency "set instance_clock_latency($corner) {$points}"
close $latency

# MODEL AND ABSTRACT
# The model's check arcs are replaced by flow/view_liberty.py, from the
# measurements of flow/view_arcs.tcl.
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_${corner}_model.lib
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
