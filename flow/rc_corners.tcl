# Extraction as sign-off does it, shared by the views stage and the
# hand-off. The caller has read the final database and set platform_dir.

# VIA RESISTANCE
# The database keeps the via resistances that the flow's setRC.tcl gives
# for its estimates, 2 ohm a cut on Via1 to Via4. Extraction takes the
# technology LEF's values instead, as sign-off does.
set tech [ord::get_db_tech]
set layer NULL
set stream [open $platform_dir/lef/sg13g2_tech.lef]
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END } $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    $layer setResistance $ohms
    puts "via resistance [$layer getName] $ohms ohm"
  }
}
close $stream
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] < 1.0} {
    error "cut layer [$layer getName] has no resistance from the technology LEF"
  }
}

# EXTRACTION
# The kit's rules are nominal only. Maximum and minimum RC take every
# capacitance times 1.12 and 0.88, for the slow and the fast corner. The
# factors of adjust_rc apply to the extracted values, not to the last
# adjustment.
set rc_factor(typ) 1.0
set rc_factor(slow) 1.12
set rc_factor(fast) 0.88
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

proc write_corner_spef {corner path} {
  global rc_factor
  adjust_rc -cc_factor $rc_factor($corner) -gndc_factor $rc_factor($corner)
  write_spef $path
  # The writer stamps the date, which would make two equal extractions differ
  exec sed -i {s/^\*DATE .*/*DATE ""/} $path
}
