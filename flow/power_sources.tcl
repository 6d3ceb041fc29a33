source flow/pdn_straps.tcl

set database build/babbitt_mbe/8_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set out_dir signoff
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend nets [$net getName]
  }
}
set nets [lsort $nets]

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# TOP STRAPS
# Every TopMetal2 wire of a supply net must be one of the straps that the
# definition gives, so that its two ends are where the processor feeds it.
set core [$block getCoreArea]
set half_pitch [expr {round($top_strap_pitch * $dbu / 2)}]
set first [expr {[$core yMin] + round($top_strap_offset * $dbu)}]
set width [expr {round($top_strap_width * $dbu)}]
foreach name $nets {
  set straps($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $top_strap_layer} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] - [$box yMin] != $width || ($middle - $first) % $half_pitch != 0} {
        error "$name $top_strap_layer wire ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]]) is no strap of the definition in flow/pdn_straps.tcl"
      }
      lappend straps($name) [list [$box xMin] [$box xMax] $middle]
    }
  }
  if {[llength $straps($name)] == 0} {
    error "$name has no $top_strap_layer strap in $database"
  }
  set straps($name) [lsort -integer -index 2 $straps($name)]
}

# INSTANCE LANDING POINTS
# The top joins each instance's TopMetal1 straps only through the TopVia2
# arrays under its own straps. Each array's centre is taken in the
# instance's coordinates.
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbe_instant"} {
    continue
  }
  # The floorplan places every instance upright, and the points below
  # are moved into the instance by its location alone.
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient], R0 is expected"
  }
  lappend instances $inst
}
if {[llength $instances] == 0} {
  error "$database holds no instance of mbe_instant"
}
foreach name $nets {
  foreach inst $instances {
    set landings([$inst getName],$name) {}
  }
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne $instance_strap_layer || [[$via getTopLayer] getName] ne $top_strap_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $instances {
        set outline [$inst getBBox]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} {
          continue
        }
        lassign [$inst getLocation] origin_x origin_y
        lappend landings([$inst getName],$name) [list [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
      }
    }
  }
}

# Each landing point must lie on a TopMetal1 pin of the same net, and
# every crossing of a top strap with such a pin must have its array.
set master [[lindex $instances 0] getMaster]
foreach name $nets {
  set pins($name) {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ne [[$block findNet $name] getSigType]} {
      continue
    }
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq $instance_strap_layer} {
          lappend pins($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach inst $instances {
  lassign [$inst getLocation] origin_x origin_y
  foreach name $nets {
    set found [lsort -unique $landings([$inst getName],$name)]
    set expected {}
    foreach pin $pins($name) {
      lassign $pin x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      foreach strap $straps($name) {
        lassign $strap west east middle
        set y [expr {$middle - $origin_y}]
        if {$x + $origin_x > $west && $x + $origin_x < $east && $y - $width / 2 >= $y1 && $y + $width / 2 <= $y2} {
          lappend expected [list $x $y]
        }
      }
    }
    set expected [lsort -unique $expected]
    foreach point $found {
      if {$point ni $expected} {
        error "[$inst getName] $name: TopVia2 array at ([microns [lindex $point 0]], [microns [lindex $point 1]]) lies on no crossing of a top strap with a pin"
      }
    }
    set missing {}
    foreach point $expected {
      if {$point ni $found} {
        lappend missing "([microns [lindex $point 0]], [microns [lindex $point 1]])"
      }
    }
    puts "[$inst getName] $name: [llength $found] landing points"
    if {[llength $missing]} {
      puts "[$inst getName] $name: [llength $missing] crossings without an array, at [join $missing]"
    }
    set points([$inst getName],$name) $found
  }
}

# Every instance is fed at the points common to all of them. A point that
# one instance lacks would only raise that instance's drop, so the common
# points bound the drop of each.
foreach name $nets {
  set reference [[lindex $instances 0] getName]
  set common $points($reference,$name)
  foreach inst [lrange $instances 1 end] {
    if {$points([$inst getName],$name) ne $points($reference,$name)} {
      puts "$name: [$inst getName] is fed at other points than $reference"
    }
    set kept {}
    foreach point $common {
      if {$point in $points([$inst getName],$name)} {
        lappend kept $point
      }
    }
    set common $kept
  }
  puts "$name: [llength $common] landing points common to all instances"
  set instance_points($name) [lsort -integer -index 0 [lsort -integer -index 1 $common]]
}

# FRAGMENTS
proc write_sources {path layer points_of comment} {
  global nets database
  upvar $points_of points
  set stream [open $path w]
  puts $stream "# Generated by flow/power_sources.tcl from $database"
  puts $stream "# with 'make power-sources'. Do not edit."
  foreach line $comment {
    puts $stream "# $line"
  }
  puts $stream "\[power\]"
  foreach name $nets {
    puts $stream "sources.$name = \["
    foreach point $points($name) {
      puts $stream "  \[\"$layer\", [microns [lindex $point 0]], [microns [lindex $point 1]]\],"
    }
    puts $stream "\]"
  }
  close $stream
  puts "wrote $path"
}

foreach name $nets {
  set ends($name) {}
  foreach strap $straps($name) {
    lassign $strap west east y
    lappend ends($name) [list $west $y] [list $east $y]
  }
}
write_sources $out_dir/babbitt_mbe.sources.toml $top_strap_layer ends {
  "The west and east ends of the top's straps, where the processor's grid"
  "meets them."
}
write_sources $out_dir/mbe_instant.sources.toml $instance_strap_layer instance_points {
  "The centres of the top's TopVia2 arrays on the instance's straps, in the"
  "instance's coordinates."
}
