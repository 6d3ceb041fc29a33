source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint 5_cts.odb

# LAYER CAPACITY
# Metal2 carries the pin escapes and fills up first, so the router keeps
# most of it free. These cuts took detailed routing on this kit to under
# half the time of one flat cut.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# PORT DIODES
# check_antennas judges a net only up to the edge of a hardened block,
# whether an SRAM bank or the instance's abstract, and not the block's own
# metal behind the pin. Every input of the design, every input of a
# hardened block and every gate that a block's output drives gets a diode
# beside it.
source flow/grt_diodes.tcl

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports_dir/grt_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
read_sdc constraints/$design.sdc

# REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose -report_file_name $reports_dir/grt_check.rpt
check_antennas -report_file $reports_dir/grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports_dir/grt_slack.rpt
report_worst_slack -min -digits 3 >> $reports_dir/grt_slack.rpt
report_tns -max -digits 3 >> $reports_dir/grt_slack.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 >> $reports_dir/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_drv.rpt
report_design_area
puts "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts "worst hold slack [format %.3f [sta::worst_slack -min]] ns"

write_guides $build_dir/6_grt.guide
write_db $build_dir/6_grt.odb
