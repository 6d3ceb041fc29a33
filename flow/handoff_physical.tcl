source flow/handoff_kit.tcl

read_db $input_dir/8_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$input_dir/8_final.odb holds [$block getName], not $design"
}

# EXTRACTION
source flow/rc_corners.tcl
foreach corner {typ slow fast} {
  write_corner_spef $corner $out_dir/${design}_$corner.spef
}

# NETLISTS
# The timing netlist leaves out every cell without a signal pin (fill and
# decap). The LVS netlist leaves out the fill cells alone, because the
# decap cells hold transistors that LVS extracts from the layout.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set no_signal {}
set fill {}
dict for {name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend no_signal $name
    if {[string match sg13g2_fill_* $name]} {
      lappend fill $name
    }
  }
}
puts "cells without a signal pin: [lsort $no_signal]"
write_verilog -remove_cells $no_signal $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/${design}_pg.v

# ABSTRACT
# The instance's abstract is the one that the top was built with, so it is
# copied from the views folder. The top's is written here.
if {$design eq "babbitt_mbe"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # TOPMETAL2 OBSTRUCTION
  # The abstract obstructs TopMetal2 over the whole outline, but the top
  # holds nothing there except its supply straps, which are pins and stop
  # short of the west and east edges. The obstruction is cut back to the
  # straps' extent, so that the processor's straps can meet their ends.
  set stream [open $out_dir/$design.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set west {}
  set east {}
  set section ""
  set layer ""
  set obstruction {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$layer eq "TopMetal2" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      if {$section eq "pin"} {
        if {$west eq {} || $x1 < $west} { set west $x1 }
        if {$east eq {} || $x2 > $east} { set east $x2 }
      } elseif {$section eq "obs"} {
        lappend obstruction [list $index $y1 $y2]
      }
    }
  }
  if {$west eq {} || [llength $obstruction] != 1} {
    error "$out_dir/$design.lef: expected TopMetal2 supply pins and one TopMetal2 obstruction"
  }
  lassign [lindex $obstruction 0] index y1 y2
  lset lines $index "     RECT  $west $y1 $east $y2 ;"
  set stream [open $out_dir/$design.lef w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  puts "TopMetal2 obstruction cut back to x $west to $east"
}
