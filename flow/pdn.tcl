source flow/common.tcl
source flow/pdn_straps.tcl
load_checkpoint 2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "mbe_instant"} {

  # CELL GRID
  # Rails join the TopMetal1 straps, which are the block's supply pins. The
  # straps stand at 37.8 um so that every SRAM supply bar is crossed.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer $instance_strap_layer -width $instance_strap_width \
    -pitch $instance_strap_pitch -offset $instance_strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # BANK GRID
  # The kit's cell grid never reaches an SRAM. Its supplies are Metal4 bars,
  # which lie east to west in the upright banks, the shortest 47 um long.
  # The cell grid's TopMetal1 straps cross every bar and are joined to it by
  # via stacks, and Metal5 straps over each bank tie them together. Straps
  # of this grid's own on TopMetal1 cut the cell grid's straps over the
  # banks, and check_power_grid then found the rails open.
  define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
  add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

} else {

  # CELL GRID
  # TopMetal2 carries power only and holds the top's supply pins. The strip's
  # TopMetal1 straps stand at 37.8 um, as in the instance: at 75.6 um the
  # grid check reported the rails of one net as open although every via
  # stack is in place.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer $instance_strap_layer -width $instance_strap_width \
    -pitch $instance_strap_pitch -offset $instance_strap_offset
  add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # INSTANCE GRID
  # Each instance brings its own TopMetal1 supply pins. The top's TopMetal2
  # straps run over it and are joined to those pins, with no straps added.
  define_pdn_grid -name instances -macro -cells mbe_instant -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid instances -layers {TopMetal1 TopMetal2}
}

pdngen
write_db $build_dir/3_pdn.odb
