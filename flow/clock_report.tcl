if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
source flow/common.tcl
if {[llength $corners] != 1} {
  error "clock_report: give one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]
set count 10
if {[info exists ::env(COUNT)]} {
  set count $::env(COUNT)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock_report: missing or empty file $path"
  }
  return $path
}

# DATABASE AND PARASITICS
# Sign-off writes its SPEF with another hierarchy divider than the flow's,
# so the divider is taken from the file.
if {![info exists ::env(DATABASE)]} {
  error "clock_report: give the database in DATABASE"
}
set database [need_file $::env(DATABASE)]
read_db $database
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc [need_file constraints/$design.sdc]
if {[info exists ::env(SPEF)]} {
  set parasitics [need_file $::env(SPEF)]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# Half the perimeter of the pins, routed or not
proc net_length {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Wire repair splits a long net into segments joined by repeaters, which it
# names wireN and max_lengthN. A leaf is the net that a clock tree cell
# drives with all its repaired segments.
proc is_wire_repeater {inst} {
  return [expr {[is_repeater $inst] && [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]}]
}

proc leaf_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_wire_repeater [$driver getInst]]} {
      return $net
    }
    set above [input_net [$driver getInst]]
    if {$above eq "NULL"} {
      return $net
    }
    set net $above
  }
}

# Nets, sinks and repeaters of a leaf below its root net
proc leaf_members {root} {
  set nets [list $root]
  set sinks {}
  set repeaters {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      set below [output_net $inst]
      if {[is_wire_repeater $inst] && $below ne "NULL"} {
        lappend repeaters $inst
        lappend nets $below
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks $repeaters]
}

proc driver_name {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getName]
  }
  if {[llength [$net getBTerms]]} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  return "no driver"
}

# Centre of an instance or a port in um
proc center {object} {
  global dbu
  set box [$object getBBox]
  return [format "%.0f %.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_center {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  return [center [lindex [$net getBTerms] 0]]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# HEADER
set lines {}
lappend lines "Clock arrivals of $design, mode $::env(SIGNOFF_MODE), corner $corner"
lappend lines "database: $database"
lappend lines "parasitics: $parasitics"
lappend lines ""

# The views give the instance's mean latency from its clock pin, as one
# figure (release 1.0) or as pairs of clock transition and latency.
set latency_file $views_dir/mbe_instant_${corner}_clock.tcl
if {$design eq "babbitt_mbe"} {
  source [need_file $latency_file]
}

proc instance_latency {pin} {
  global instance_clock_latency corner
  set points $instance_clock_latency($corner)
  if {[llength $points] == 1} {
    return [expr {$points * 1e-9}]
  }
  set slew [get_property $pin slew_max]
  set index 0
  while {$index < [llength $points] - 4 && $slew > [lindex $points [expr {$index + 2}]]} {
    incr index 2
  }
  lassign [lrange $points $index [expr {$index + 3}]] x0 y0 x1 y1
  return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) * 1e-9}]
}

# CLOCKS
set clocks {}
foreach clock [sta::all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [sta::get_name $clock]
  }
}
if {![llength $clocks]} {
  error "clock_report: the constraints define no clock"
}

foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "clock_report: clock $clock reaches no register of $design"
  }
  set arrivals {}
  dict for {pin times} $pins {
    if {![dict exists $times $corner]} {
      error "clock_report: no arrival at [sta::get_full_name $pin] at corner $corner"
    }
    lappend arrivals [list [dict get $times $corner] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [dict get $means $corner]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]

  lappend lines "CLOCK $clock"
  lappend lines "registers of $design: [llength $arrivals]"
  lappend lines "arrival span: [ns [expr {$latest - $earliest}]] ns"
  lappend lines "insertion delay: min [ns $earliest] ns, mean [ns $mean] ns, max [ns $latest] ns"
  lappend lines "from the mean: [ns [expr {$earliest - $mean}]] ns to +[ns [expr {$latest - $mean}]] ns"

  # Instance clock pins, named as the clock
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "mbe_instant"} {
      continue
    }
    set iterm [$inst findITerm $clock]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$clock"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
      error "clock_report: no arrival of $clock at [$inst getName]/$clock"
    }
    set arrival [dict get $times $clock $corner]
    set latency [instance_latency $pin]
    lappend lines "instance [$inst getName]: $clock pin at [ns $arrival] ns, its registers' mean at\
      [ns [expr {$arrival + $latency}]] ns, [ns [expr {$arrival + $latency - $mean}]] ns from the top's mean"
  }

  # Longest leaf
  set roots {}
  foreach entry $arrivals {
    set iterm [sta::sta_to_db_pin [lindex $entry 1]]
    dict set roots [leaf_root [$iterm getNet]] 1
  }
  set longest ""
  set longest_length -1.0
  foreach root [dict keys $roots] {
    lassign [leaf_members $root] nets sinks repeaters
    set length 0.0
    foreach net $nets {
      set length [expr {$length + [net_length $net]}]
    }
    if {$length > $longest_length} {
      set longest [list $root $nets $sinks $repeaters]
      set longest_length $length
    }
  }
  lassign $longest root nets sinks repeaters
  set repeater_names {}
  foreach inst $repeaters {
    lappend repeater_names [$inst getName]
  }
  lassign [driver_center $root] driver_x driver_y
  set reach 0.0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  lappend lines "leaf nets: [dict size $roots]"
  lappend lines [format "longest leaf: %s from %s at %.0f,%.0f um, %.0f um of pin spans, farthest sink %.0f um away, %d sinks, %d repeaters %s" \
    [$root getName] [driver_name $root] $driver_x $driver_y $longest_length $reach \
    [llength $sinks] [llength $repeaters] $repeater_names]

  # Outlying registers
  set shown [expr {min($count, [llength $arrivals])}]
  foreach {title range} [list latest [lreverse [lrange $arrivals end-[expr {$shown - 1}] end]] \
                              earliest [lrange $arrivals 0 [expr {$shown - 1}]]] {
    lappend lines "$shown $title registers (ns from the mean, location in um, leaf driver):"
    foreach entry $range {
      lassign $entry time pin
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [leaf_root [$iterm getNet]]
      lappend lines [format "  %+.3f  %-40s %-10s %s" [expr {($time - $mean) * 1e9}] \
        [sta::get_full_name $pin] [string map {" " ,} [center [$iterm getInst]]] [driver_name $leaf]]
    }
  }
  lappend lines ""
}

set report [join $lines \n]
puts $report
if {[info exists ::env(REPORT)]} {
  set stream [open $::env(REPORT) w]
  puts $stream $report
  close $stream
}
