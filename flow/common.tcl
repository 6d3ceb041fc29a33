set design $::env(DESIGN)
if {$design ni {mbe_instant babbitt_mbe}} {
  error "unknown design '$design'"
}
set build_dir build/$design
set reports_dir $build_dir/reports
set logs_dir $build_dir/logs
file mkdir $reports_dir $logs_dir

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set views_dir build/mbe_instant/views
if {[info exists ::env(INSTANCE_VIEWS)]} {
  set views_dir $::env(INSTANCE_VIEWS)
}

# CORNERS
# Setup and hold are timed at the slow corner, hold at the fast one as well.
# A timing view of the instance is written with its one corner alone
# (CORNERS=slow, fast or typ), so that its arcs are that corner's own.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

set liberty(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram}_slow_1p08V_125C.lib]

# The SRAM has no view at -40 C, so its fast view at -55 C stands in.
set liberty(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]

# The typical corner serves the instance's typical timing view only.
set liberty(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram}_typ_1p20V_25C.lib]

if {$design eq "babbitt_mbe"} {
  foreach corner {slow fast typ} {
    lappend liberty($corner) $views_dir/mbe_instant_$corner.lib
  }
}

foreach corner $corners {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}

# CHECKPOINTS
# A database carries its own technology and cell views, so the LEF files
# are read only with a netlist. The layer RC must follow the database read,
# because read_db replaces the layers that it refers to.
proc load_checkpoint {name} {
  global design build_dir platform_dir sram_dir sram views_dir

  set path $build_dir/$name
  if {![file exists $path]} {
    error "checkpoint $path does not exist"
  }

  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    if {$design eq "babbitt_mbe"} {
      read_lef $views_dir/mbe_instant.lef
    }
    read_verilog $path
    link_design $design
  }

  # The platform's dont-use cells stay out of repair. The clock gates that
  # mbe_cg instantiates are left in place.
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  source $platform_dir/setRC.tcl

  # SIGNOFF_MODE stays as the environment gives it. Unset, the SDC times
  # the flow's own mode, with the test controls free, so that shift paths
  # get hold repair too.
  read_sdc constraints/$design.sdc
}
