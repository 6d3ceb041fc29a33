source flow/handoff_kit.tcl

# With several corners in one session the fast view takes the slow
# clock-to-output, which hides hold misses at the level above. Each corner
# is therefore written by a session of its own.
set corner $::env(CORNER)
if {$corner ni {slow typ fast}} {
  error "handoff_liberty.tcl writes one corner per session, CORNER is '$corner'"
}
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $input_dir/8_final.odb
read_spef $out_dir/${design}_$corner.spef

# CONSTRAINTS
# The view is written in the flow's mode, with scan_en and test_mode free,
# so that it holds the functional and the scan arcs alike. Without the
# clock's driving cell, which write_timing_model would add into every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::writing_views 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_clock_latency -source 0 [all_clocks]

# The model's check arcs are replaced by flow/view_liberty.py, from the
# measurements of flow/view_arcs.tcl.
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL)
