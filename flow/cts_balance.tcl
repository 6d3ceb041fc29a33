# Port budgets count from the mean clock arrival of all registers, and
# sign-off holds every register on a port path within 0.5 ns of that mean at
# each corner. The tree builder balances its branches by estimate. It left
# the ungated registers of the instance 0.55 ns early, and the branches of
# the top's clock gates and leaf buffers up to 0.3 ns apart. Both are
# mended here, on placement estimates at the slow corner, to within the
# margins below, since routing moves the arrivals again.
set branch_margin 60e-12
set register_margin 400e-12
set feed_reach 1500.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $corners 0]

# Latencies at the slow corner as {pin seconds}, and their mean. Pins are
# named as in the database, whose names keep the netlist's escapes.
proc register_arrivals {clock} {
  global slow_corner timing_pins
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin times} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrivals $key [dict get $times $slow_corner]
    set timing_pins($key) $pin
  }
  return [list $arrivals [dict get $means $slow_corner]]
}

# Register clock pins below a clock net, through buffers and clock gates
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock gate or port above a clock net, through the tree's buffers. A
# register may only move to a net below the same gate.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc mean_of {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc inst_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set clocks {}
foreach clock [sta::all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [sta::get_name $clock]
  }
}
set added_buffers 0

# Candidate feeds of a clock: branch and leaf buffers of the tree with room
# for more loads, up to the given count, as {name {net arrival x y room
# source}}. The delay chains are left alone.
proc tree_feeds {clock loads} {
  global block slow_corner
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set room [expr {$loads + 1 - [llength [$net getITerms]]}]
    set pin [sta::find_pin "[$inst getName]/X"]
    if {$room < 1 || $pin eq "NULL"} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $slow_corner]} {
      continue
    }
    dict set feeds [$inst getName] [list $net [dict get $times $clock $slow_corner] {*}[inst_center $inst] $room \
      [clock_source $net]]
  }
  return $feeds
}

# A chain of sg13g2_buf_8 from a tree net towards a register at (rx, ry),
# link k placed at k / spans of the way. Returns the net at its end. The
# net must not share the buffer's name, or a SPEF reader takes the net's
# inner nodes for pins of the buffer.
proc feed_chain {prefix net fx fy rx ry links spans} {
  global block dbu added_buffers
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  for {set link 1} {$link <= $links} {incr link} {
    set name ${prefix}_[incr added_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set feed_net [odb::dbNet_create $block ${name}_clock]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed_net
    set x [expr {$fx + ($rx - $fx) * $link / $spans}]
    set y [expr {$fy + ($ry - $fy) * $link / $spans}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net $feed_net
  }
  return $net
}

# REGISTER BRANCHES
# Where a clock reaches registers and clock gates alike, the tree builder
# gives the registers a branch of their own (clkbuf_regs_0_*). Its root is
# delayed by whole buffers until the branch's mean arrival lies within
# the margin of the mean of the other registers.
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_0_* [$root getName]]} {
    continue
  }
  set clock [string range [$root getName] [string length clkbuf_regs_0_] end]
  if {$clock ni $clocks} {
    continue
  }
  for {set round 0} {$round < 16} {incr round} {
    lassign [register_arrivals $clock] arrivals mean
    set sinks {}
    foreach pin [branch_sinks [output_net $root]] {
      if {[dict exists $arrivals $pin]} {
        dict set sinks $pin 1
      }
    }
    set branch_times {}
    set other_times {}
    dict for {pin time} $arrivals {
      if {[dict exists $sinks $pin]} {
        lappend branch_times $time
      } else {
        lappend other_times $time
      }
    }
    if {![llength $branch_times] || ![llength $other_times]} {
      break
    }
    set gap [expr {[mean_of $other_times] - [mean_of $branch_times]}]
    puts [format "branch %s: %d registers, %.3f ns before the other %d" \
      [$root getName] [llength $branch_times] [expr {$gap * 1e9}] [llength $other_times]]
    if {$gap < $branch_margin} {
      break
    }
    set name branch_delay_${clock}_$round
    insert_buffer -net [sta::find_net [[output_net $root] getName]] -buffer_cell sg13g2_buf_16 \
      -location [inst_center $root] -buffer_name $name -net_name $name
    incr added_buffers
    estimate_parasitics -placement
  }
}

# GATE AND CLUSTER BRANCHES
# At the top every clock gate and every leaf buffer of the ungated
# registers starts a branch of its own. The tree builder balanced them on
# its own estimates, before wire repair put repeaters into its longer nets,
# and left their means 0.3 ns apart either way. A branch whose registers'
# mean lies more than the branch margin before the mean of all registers
# gets whole buffers in front of its root pin. One after it is moved to the
# tree net above the same gate or port whose arrival, with the wire to the
# root pin, comes nearest the mean. A tap beyond the reach of one repeated
# wire feeds the root through a buffer halfway, and the arrival through it
# is taken as the tap's plus the wire delay and one buffer step. Such a tap
# must come nearer the mean by half the branch margin than a direct one.
# Each round is planned on one timing update and then applied.
set buffer_step 100e-12
set wire_delay 0.4e-12
set tap_reach 400.0

proc branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return [$inst findITerm CLK]
    }
    if {[string match clkbuf_cluster_* [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {![string match sg13g2_buf_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc pin_arrival {name clock} {
  global slow_corner
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $slow_corner]} {
    return ""
  }
  return [dict get $times $clock $slow_corner]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {$design eq "babbitt_mbe"} {
  foreach clock $clocks {
    for {set round 0} {$round < 8} {incr round} {
      lassign [register_arrivals $clock] arrivals mean
      set branches {}
      dict for {pin time} $arrivals {
        set root [branch_root [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]]
        if {$root ne "NULL"} {
          dict lappend branches [iterm_name $root] $time
        }
      }

      # Tree nets with room for one more load
      set taps {}
      foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} {
          continue
        }
        set time [pin_arrival [$inst getName]/X $clock]
        if {$time ne ""} {
          dict set taps [$net getName] [list $net $time {*}[inst_center $inst] [clock_source $net]]
        }
      }

      set delays {}
      set moves {}
      dict for {root times} $branches {
        set offset [expr {[mean_of $times] - $mean}]
        if {abs($offset) < $branch_margin} {
          continue
        }
        set iterm [[$block findInst [file dirname $root]] findITerm [file tail $root]]
        if {$offset < 0} {
          set count [expr {max(1, round(-$offset / $buffer_step))}]
          lappend delays [list $iterm $count]
          puts [format "branch %s: %d registers %.3f ns before the mean, %d buffers" \
            $root [llength $times] [expr {-$offset * 1e9}] $count]
          continue
        }
        lassign [inst_center [$iterm getInst]] rx ry
        set target [expr {[pin_arrival $root $clock] - $offset}]
        set source [clock_source [$iterm getNet]]
        set below [output_net [$iterm getInst]]
        set best ""
        set best_error [expr {$offset - $branch_margin / 2}]
        dict for {name values} $taps {
          lassign $values net time fx fy tap_source
          set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
          set chain [expr {$distance > $tap_reach}]
          if {$tap_source ne $source || $distance > 2 * $tap_reach || $net eq [$iterm getNet] || $net eq $below} {
            continue
          }
          set error [expr {abs($time + $distance * $wire_delay + $chain * $buffer_step - $target) + $chain * $branch_margin / 2}]
          if {$error < $best_error} {
            set best $name
            set best_chain $chain
            set best_error $error
          }
        }
        if {$best eq ""} {
          puts [format "branch %s: %d registers %.3f ns after the mean, no earlier tree net in reach" \
            $root [llength $times] [expr {$offset * 1e9}]]
          continue
        }
        lassign [dict get $taps $best] net time fx fy
        lappend moves [list $iterm $net $fx $fy $best_chain]
        dict unset taps $best
        puts [format "branch %s: %d registers %.3f ns after the mean, moved to %s through %d buffers" \
          $root [llength $times] [expr {$offset * 1e9}] $best $best_chain]
      }

      foreach delay $delays {
        lassign $delay iterm count
        lassign [inst_center [$iterm getInst]] rx ry
        for {set link 0} {$link < $count} {incr link} {
          set name branch_delay_[incr added_buffers]
          insert_buffer -load_pins [list [sta::find_pin [iterm_name $iterm]]] -buffer_cell sg13g2_buf_8 \
            -location [list $rx [expr {$ry + 5.0}]] -buffer_name $name -net_name ${name}_clock
          [$iterm getNet] setSigType CLOCK
        }
      }
      foreach move $moves {
        lassign $move iterm net fx fy chain
        lassign [inst_center [$iterm getInst]] rx ry
        set net [feed_chain branch_feed $net $fx $fy $rx $ry $chain [expr {$chain + 1}]]
        $iterm disconnect
        $iterm connect $net
      }
      if {![llength $delays] && ![llength $moves]} {
        break
      }
      estimate_parasitics -placement
    }
  }
}

# INSTANCE CLOCK PINS
# An instance's registers are clocked at its pin's arrival plus the mean
# latency that its views give, while the tree builder balanced the pin
# against the latest path of the view. An instance clocked early gets
# whole buffers in front of its clock pin until its registers meet the mean
# of the top's own registers within the branch margin. One clocked late is
# left to timing repair and reported.
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mbe_instant"} {
    lappend instances $inst
  }
}
if {[llength $instances]} {
  # The views give the mean latency at a few clock transitions, and each
  # pin takes it at its own transition.
  source $views_dir/mbe_instant_${slow_corner}_clock.tcl
  proc instance_latency {pin} {
    global instance_clock_latency slow_corner
    set slew [get_property $pin slew_max]
    set points $instance_clock_latency($slow_corner)
    set index 0
    while {$index < [llength $points] - 4 && $slew > [lindex $points [expr {$index + 2}]]} {
      incr index 2
    }
    lassign [lrange $points $index [expr {$index + 3}]] x0 y0 x1 y1
    return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) * 1e-9}]
  }
  for {set round 0} {$round < 12} {incr round} {
    lassign [register_arrivals clk] arrivals mean
    set changed 0
    foreach inst $instances {
      set pin [sta::find_pin "[$inst getName]/clk"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set offset [expr {[dict get $times clk $slow_corner] + [instance_latency $pin] - $mean}]
      puts [format "instance %s: registers at %.3f ns from the mean of the top's registers" [$inst getName] [expr {$offset * 1e9}]]
      if {$offset > -$branch_margin} {
        continue
      }
      set iterm [$inst findITerm clk]
      set box [$iterm getBBox]
      set name instance_delay_[incr added_buffers]
      insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -load_pins [list $pin] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 5.0}]] \
        -buffer_name $name -net_name $name
      incr changed
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
}

# PORT REGISTERS
# Sign-off holds to the mean only the registers on the paths of the ports
# that carry budgets, so only those are trimmed. Clock, reset and test
# ports carry none.
set port_registers {}
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {rst_n presetn scan_en test_mode} && ![string match scan_in* $name]} {
    lappend budget_inputs $port
  }
}
set budget_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend budget_outputs $port
  }
}
foreach pin [concat [get_fanout -from $budget_inputs -endpoints_only -flat] \
    [get_fanin -to $budget_outputs -startpoints_only -flat]] {
  if {![catch {[sta::sta_to_db_pin $pin] getInst} inst] && $inst ne "NULL"} {
    dict set port_registers [$inst getName] 1
  }
}
puts "[dict size $port_registers] port registers"

# OUTLYING REGISTERS
# A port register clocked early gets a buffer in front of its clock pin,
# shared with the early registers of its leaf. One clocked late is fed from
# a tree net below the same clock gate that arrives earlier.
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach clock $clocks {
    lassign [register_arrivals $clock] arrivals mean

    set early {}
    set late {}
    dict for {pin time} $arrivals {
      if {![dict exists $port_registers [file dirname $pin]]} {
        continue
      }
      if {$time < $mean - $register_margin} {
        set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
        dict lappend early [$net getName] $pin
      } elseif {$time > $mean + $register_margin} {
        lappend late $pin
      }
    }

    dict for {net pins} $early {
      set loads {}
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lappend loads $timing_pins($pin)
        lassign [inst_center [$block findInst [file dirname $pin]]] px py
        set x [expr {$x + $px / [llength $pins]}]
        set y [expr {$y + $py / [llength $pins]}]
      }
      set name skew_delay_[incr added_buffers]
      insert_buffer -net [sta::find_net $net] -load_pins $loads -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr changed
    }

    if {[llength $late]} {
      set feeds [tree_feeds $clock 8]
      # The new buffers stand in a chain from the feed to the register, one
      # for every 400 um at least. The arrival through them is taken as the
      # feed's plus 0.4 ns for each millimetre of wire and 120 ps for each
      # buffer. A feed that comes too early gets as many buffers as bring it
      # nearest the mean.
      foreach pin $late {
        set register [$block findInst [file dirname $pin]]
        set clock_pin [$register findITerm [file tail $pin]]
        set source [clock_source [$clock_pin getNet]]
        lassign [inst_center $register] rx ry
        set best ""
        set best_error $register_margin
        dict for {feed values} $feeds {
          lassign $values net time fx fy room feed_source
          set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
          set arrival [expr {$time + $distance * 0.4e-12}]
          set chain [expr {max(int(ceil($distance / 400.0)), 1, round(($mean - $arrival) / 120e-12))}]
          set error [expr {abs($arrival + $chain * 120e-12 - $mean)}]
          if {$room < 1 || $feed_source ne $source || $distance > $feed_reach || $chain > 8 || $error >= $best_error} {
            continue
          }
          set best [list $feed $chain]
          set best_error $error
        }
        if {$best eq ""} {
          puts "no tree net below the same gate within $feed_reach um of $pin comes early enough"
          continue
        }
        lassign $best feed chain
        lassign [dict get $feeds $feed] net time fx fy room feed_source
        dict set feeds $feed [list $net $time $fx $fy [expr {$room - 1}] $feed_source]
        set feed_net [feed_chain skew_feed $net $fx $fy $rx $ry $chain $chain]
        $clock_pin disconnect
        $clock_pin connect $feed_net
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts "$added_buffers buffers added to balance the clock arrivals"

# UNLOADED TREE BUFFERS
# A leaf whose registers all moved to a new feed is left driving nothing,
# and is removed with the repeaters in front of it. cts_inputs.tcl moves
# registers too and calls it again.
proc remove_unloaded_buffers {} {
  global block
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} {
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "$removed unloaded clock buffers removed"
}
remove_unloaded_buffers

# RESULT
foreach clock $clocks {
  lassign [register_arrivals $clock] arrivals mean
  set times [dict values $arrivals]
  set port_times {}
  dict for {pin time} $arrivals {
    if {[dict exists $port_registers [file dirname $pin]]} {
      lappend port_times $time
    }
  }
  puts [format "clock %s: %d registers, mean %.3f ns, earliest %.3f ns, latest %.3f ns at the slow corner" \
    $clock [llength $times] [expr {$mean * 1e9}] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  if {[llength $port_times]} {
    puts [format "clock %s: %d port registers from %.3f ns to %.3f ns" $clock [llength $port_times] \
      [expr {[tcl::mathfunc::min {*}$port_times] * 1e9}] [expr {[tcl::mathfunc::max {*}$port_times] * 1e9}]]
  }
}
