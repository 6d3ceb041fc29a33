# Port budgets count from the mean clock arrival of all registers, and
# sign-off holds every register on a port path within 0.5 ns of that mean at
# each corner. The tree builder balances its branches by estimate and left
# the ungated registers of the instance 0.55 ns early, and a few registers
# at the end of long leaf wires of the top 0.7 ns late. Both are mended
# here, on placement estimates at the slow corner, to within the margins
# below, since routing moves the arrivals again.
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
set feed_master [[ord::get_db] findMaster sg13g2_buf_8]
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
      # Candidate feeds: branch and leaf buffers of the tree with room for
      # more loads. The delay chains are left alone.
      set feeds {}
      foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
          continue
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
          continue
        }
        set room [expr {9 - [llength [$net getITerms]]}]
        set pin [sta::find_pin "[$inst getName]/X"]
        if {$room < 1 || $pin eq "NULL"} {
          continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock $slow_corner]} {
          continue
        }
        dict set feeds [$inst getName] [list $net [dict get $times $clock $slow_corner] {*}[inst_center $inst] $room [clock_source $net]]
      }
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
        for {set link 1} {$link <= $chain} {incr link} {
          # The net must not share the buffer's name, or a SPEF reader takes
          # the net's inner nodes for pins of the buffer.
          set name skew_feed_[incr added_buffers]
          set buffer [odb::dbInst_create $block $feed_master $name]
          set feed_net [odb::dbNet_create $block ${name}_clock]
          $feed_net setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $feed_net
          set x [expr {$fx + ($rx - $fx) * $link / $chain}]
          set y [expr {$fy + ($ry - $fy) * $link / $chain}]
          $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          $buffer setPlacementStatus PLACED
          set net $feed_net
        }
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
