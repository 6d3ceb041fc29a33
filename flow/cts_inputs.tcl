# Each data input of the instance is registered just inside its pin, and its
# hold budget counts from the mean clock arrival with 0 ns outside. Clocked
# at the mean, those registers needed a delay cell behind every input,
# since at the fast corner the derates and their long leaf wires put them up
# to 0.25 ns after the mean. Delayed data then grew with the slew that the
# top drove into the pin. The input registers are therefore fed from an
# earlier net of their own branch, so that on placement estimates at the
# slow corner they lie 0.3 ns before the mean. Scaled to the fast corner
# that is about 0.14 ns, more than the derates take, and the window of
# 0.5 ns that sign-off allows around the mean still holds at both corners,
# with 0.1 ns left for routing to move them.
# It uses the procedures of cts_balance.tcl.
set input_lead 300e-12
set input_margin 80e-12
set input_floor 100e-12

# INPUT REGISTERS
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {rst_n scan_en test_mode} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set input_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![catch {[sta::sta_to_db_pin $pin] getInst} inst] && $inst ne "NULL"} {
    dict set input_registers [$inst getName] 1
  }
}
puts "[dict size $input_registers] input registers"

proc input_register_times {} {
  global input_registers
  lassign [register_arrivals clk] arrivals mean
  set times {}
  dict for {pin time} $arrivals {
    if {[dict exists $input_registers [file dirname $pin]]} {
      dict set times $pin $time
    }
  }
  return [list $times $mean]
}

# FEEDS
# A late group of input registers on one leaf net moves as a whole to a
# chain of buffers from an earlier tree net below the same clock source.
# The arrival through the chain is estimated as in cts_balance.tcl, 0.4 ns
# for each millimetre of wire and 120 ps for each buffer.
set moved 0
for {set round 0} {$round < 4} {incr round} {
  lassign [input_register_times] times mean
  set target [expr {$mean - $input_lead}]
  set late {}
  set early {}
  dict for {pin time} $times {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
    if {$time > $target + $input_margin} {
      dict lappend late [$net getName] $pin
    } elseif {$time < $target - $input_floor} {
      dict lappend early [$net getName] $pin
    }
  }
  puts [format "round %d: of %d input registers, %d later than %.3f ns and %d earlier than %.3f ns" $round \
    [dict size $times] [tcl::mathop::+ 0 {*}[lmap pins [dict values $late] {llength $pins}]] \
    [expr {($target + $input_margin) * 1e9}] [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] \
    [expr {($target - $input_floor) * 1e9}]]
  if {![dict size $late] && ![dict size $early]} {
    break
  }

  # A group that a chain brought too early gets a buffer in front of it
  dict for {net pins} $early {
    set x 0.0
    set y 0.0
    set loads {}
    foreach pin $pins {
      lappend loads $timing_pins($pin)
      lassign [inst_center [$block findInst [file dirname $pin]]] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set name input_delay_[incr added_buffers]
    insert_buffer -net [sta::find_net $net] -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name $name -net_name ${name}_clock
  }

  set feeds [tree_feeds clk 7]

  dict for {leaf pins} $late {
    set rx 0.0
    set ry 0.0
    foreach pin $pins {
      lassign [inst_center [$block findInst [file dirname $pin]]] px py
      set rx [expr {$rx + $px / [llength $pins]}]
      set ry [expr {$ry + $py / [llength $pins]}]
    }
    set source [clock_source [$block findNet $leaf]]
    set best ""
    set best_error 1.0
    dict for {feed values} $feeds {
      lassign $values net time fx fy room feed_source
      if {$room < 1 || $feed_source ne $source || $net eq [$block findNet $leaf]} {
        continue
      }
      set distance [expr {abs($fx - $rx) + abs($fy - $ry)}]
      set arrival [expr {$time + $distance * 0.4e-12}]
      set chain [expr {max(int(ceil($distance / 400.0)), 1, round(($target - $arrival) / 120e-12))}]
      set error [expr {abs($arrival + $chain * 120e-12 - $target)}]
      if {$chain > 8 || $error >= $best_error} {
        continue
      }
      set best [list $feed $chain]
      set best_error $error
    }
    if {$best eq "" || $best_error > $input_margin} {
      puts "no tree net below $source comes early enough for the input registers on $leaf"
      continue
    }
    lassign $best feed chain
    lassign [dict get $feeds $feed] net time fx fy room feed_source
    dict set feeds $feed [list $net $time $fx $fy [expr {$room - 1}] $feed_source]
    set feed_net [feed_chain input_feed $net $fx $fy $rx $ry $chain $chain]
    foreach pin $pins {
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      $iterm disconnect
      $iterm connect $feed_net
      incr moved
    }
  }
  estimate_parasitics -placement
}

remove_unloaded_buffers
estimate_parasitics -placement

# RESULT
lassign [input_register_times] times mean
set values [dict values $times]
puts [format "%d moves: %d input registers from %.3f ns to %.3f ns, mean of all registers %.3f ns at the slow corner" \
  $moved [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
  [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [expr {$mean * 1e9}]]
