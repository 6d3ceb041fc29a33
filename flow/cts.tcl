source flow/common.tcl
load_checkpoint 4_place.odb

# SRAM CLOCK PINS
# The banks take their clock ahead of the tree. Their read path starts
# with a 5.3 ns clock-to-output at the slow corner and their inputs ask for
# 1 ns of hold, while their input setup is negative, so an early clock
# helps all three. They leave the clock net here and get a branch of their
# own from the port once the tree is built. Each BIST clock pin goes with
# the clock pin of its port, since the macro switches to it while BIST_EN
# is high.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# REGISTER CLUSTERS
# The tree builder clusters the sinks of a clock net only from 200 sinks
# up. The top's ungated registers are fewer (75 of clk, 50 of pclk) and lie
# along the whole strip, so the leaves of their H-tree reached them over
# up to 2.3 mm of repeated wire. They are clustered here as the tree
# builder would cluster them, each group under a leaf buffer at its
# centre. The tree builder skips every net that holds a buffer of its own
# kind, so the leaf buffers are marked as netlist cells. It then takes
# each as one of its sinks, and is told to leave the net below alone.
set cluster_size 8
set cluster_diameter 50.0
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Groups of pins, each within the diameter, grown from the westmost pin
# left over
proc register_clusters {iterms} {
  global cluster_size cluster_diameter
  set left {}
  foreach iterm $iterms {
    lappend left [list $iterm {*}[pin_center $iterm]]
  }
  set left [lsort -real -index 1 $left]
  set clusters {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed seed_x seed_y
    set ranked {}
    foreach entry [lrange $left 1 end] {
      lassign $entry iterm x y
      lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] {*}$entry]
    }
    set members [list [lindex $left 0]]
    set x_min $seed_x
    set x_max $seed_x
    set y_min $seed_y
    set y_max $seed_y
    foreach entry [lsort -real -index 0 $ranked] {
      if {[llength $members] >= $cluster_size} {
        break
      }
      lassign $entry distance iterm x y
      set width [expr {max($x_max, $x) - min($x_min, $x)}]
      set height [expr {max($y_max, $y) - min($y_min, $y)}]
      if {$width + $height > $cluster_diameter} {
        continue
      }
      lappend members [lrange $entry 1 end]
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set taken {}
    foreach member $members {
      dict set taken [lindex $member 0] 1
    }
    set rest {}
    foreach entry $left {
      if {![dict exists $taken [lindex $entry 0]]} {
        lappend rest $entry
      }
    }
    set left $rest
    lappend clusters $members
  }
  return $clusters
}

set leaf_nets {}
if {$design eq "babbitt_mbe"} {
  foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isClocked] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
        lappend registers $iterm
      }
    }
    set index 0
    foreach members [register_clusters $registers] {
      set loads {}
      set x 0.0
      set y 0.0
      foreach member $members {
        lassign $member iterm px py
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr {$x + $px / [llength $members]}]
        set y [expr {$y + $py / [llength $members]}]
      }
      insert_buffer -net [get_nets $port] -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name clkbuf_cluster_${port}_$index -net_name clknet_cluster_${port}_$index
      set leaf_net [[lindex $members 0 0] getNet]
      [[$leaf_net getFirstOutput] getInst] setSourceType NETLIST
      lappend leaf_nets [$leaf_net getName]
      incr index
    }
    puts "$port: [llength $registers] ungated registers in $index clusters"
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves are
# clustered by eight at most. In the instance each leaf is an sg13g2_buf_8.
# The tree builder otherwise takes sg13g2_buf_16 for every leaf, whose
# registers then saw at most 43 ps of slew against the 150 ps limit. At the
# top, which has no area target, the same option gave the root of the
# weight registers' gated clock 16 leaves against the fanout limit of 8, so
# the top keeps the builder's own leaves.
if {[llength $leaf_nets]} {
  set_cts_config -skip_nets $leaf_nets
}
set leaf_options {}
if {$design eq "mbe_instant"} {
  set leaf_options {-sink_clustering_buffer sg13g2_buf_8}
}
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}$leaf_options \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers 100 \
  -repair_clock_nets

# TREE FANOUT
# Where a gated clock's sinks lie within a few wire units, the H-tree puts
# no buffer at its inner branch points. At the top the root of the weight
# registers' gated clock then drove 16 leaves against the kit's fanout
# limit of 8. The loads of such a net are split here along its longer
# side into groups of at most eight, each under a new buffer at its
# centre, so that every load gains the same one stage.
set tree_fanout 8
set wide_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $tree_fanout} {
      lappend wide_nets $net
    }
  }
}
set split_index 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_center $iterm]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set count [llength $loads]
  set groups [expr {($count + $tree_fanout - 1) / $tree_fanout}]
  if {$groups > $tree_fanout} {
    error "tree fanout: [$net getName] has $count loads, too many for one split"
  }
  set size [expr {($count + $groups - 1) / $groups}]
  set net_name [$net getName]
  for {set first 0} {$first < $count} {incr first $size} {
    set pins {}
    set x 0.0
    set y 0.0
    set members [lrange $loads $first [expr {$first + $size - 1}]]
    foreach member $members {
      lassign $member iterm px py
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set x [expr {$x + $px / [llength $members]}]
      set y [expr {$y + $py / [llength $members]}]
    }
    insert_buffer -net [sta::find_net $net_name] -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index
    incr split_index
  }
  puts "tree fanout: $net_name split, $count loads under $groups buffers"
}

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
