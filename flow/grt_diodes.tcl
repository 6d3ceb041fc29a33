set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

# BLOCK INPUTS
# Each sits on the core's edge nearest its pin and is moved into a row by
# the legalizer.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4 * $dbu)}]
  add_diode $net $x $y
}

# PINS OF HARDENED BLOCKS
# A block's own wire, inside its layout, counts toward the antenna ratio of
# the gates behind its pins, and check_antennas does not see it. Each input
# therefore gets a diode just outside the pin, and each gate that an output
# drives gets one beside it. An input driven by a tie cell is left alone,
# since the tie sits beside the pin and its diffusion joins the net there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[$pin xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $dbu}]
      } elseif {[$pin xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - 3 * $dbu}]
      } elseif {[$pin yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + $dbu}]
      } else {
        set y [expr {[$outline yMin] - 5 * $dbu}]
      }
      add_diode $net $x $y
      continue
    }
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT" || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      set location [[$sink getInst] getLocation]
      add_diode $net [lindex $location 0] [lindex $location 1]
    }
  }
}
puts "port diodes: $diodes"
detailed_placement
global_connect
