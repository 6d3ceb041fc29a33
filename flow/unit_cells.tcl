set database $::env(DATABASE)
set cells_file $::env(CELLS)
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Names go out as the database holds them, escapes included. Lines split
# on blanks, and the reader fails on a line of the wrong length.
set out [open $cells_file w]

# DIE
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

# CELLS
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [$master getName] [$master getType] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
  incr cell_count
}

# NETS
# Supply nets are left out. Clock nets are kept with their type, so that
# the tree's cells can be told from the logic.
set net_count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]
  }
  puts $out [join [list net [$net getName] $type {*}[lsort -unique $members]]]
  incr net_count
}
puts $out "end $cell_count $net_count"
close $out
puts "wrote $cell_count cells and $net_count nets to $cells_file"
