yosys -import

set design $::env(DESIGN)
set kit $::env(KIT)
set build_dir $::env(BUILD_DIR)
set package $::env(PACKAGE)
file mkdir $build_dir/reports

# KIT
if {$kit eq "ihp-sg13g2"} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set stdcell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set macro_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  set wrapper_dir rtl/ihp
  set cell_prefix sg13g2_
  # sg13g2_slgcp_1 is on the platform's list, so that no clock gate is
  # inferred. The instances that mbe_cg makes in the RTL stay as they are.
  set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set tie_high {sg13g2_tiehi L_HI}
  set tie_low {sg13g2_tielo L_LO}
  set buffer {sg13g2_buf_1 A X}
  set driver sg13g2_buf_4
  set load_ff 6.0
  set netlist $build_dir/1_synth.v
  set stat_report $build_dir/reports/synth_stat.txt
} elseif {$kit eq "sky130"} {
  set stdcell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  # The SRAM has a typical view only, so its area and timing are estimates.
  set macro_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  set wrapper_dir rtl/sky130
  set cell_prefix sky130_fd_sc_hd__
  set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
  set tie_high {sky130_fd_sc_hd__conb_1 HI}
  set tie_low {sky130_fd_sc_hd__conb_1 LO}
  set buffer {sky130_fd_sc_hd__buf_4 A X}
  set driver sky130_fd_sc_hd__buf_1
  set load_ff 5.0
  set netlist $build_dir/1_synth_sky130.v
  set stat_report $build_dir/reports/synth_sky130_stat.txt
} else {
  error "unknown kit $kit"
}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# CELLS AND MACROS AS BLACK BOXES
read_liberty -lib -overwrite $stdcell_lib
read_liberty -lib -overwrite $macro_lib

# RTL
set sources [list $package]
foreach file [lsort [glob rtl/*.sv $wrapper_dir/*.sv]] {
  if {[file tail $file] ne "mbe_pkg.sv"} {
    lappend sources $file
  }
}

# The IHP top takes each instance as a hardened partition with its ports
# only. The sky130 reference is synthesized whole, with each instance kept
# as a module of its own, so that equal registers of the four copies are
# not merged and the counts compare with the IHP levels.
set slang_args {}
if {$design eq "babbitt_mbe" && $kit eq "ihp-sg13g2"} {
  lappend slang_args --blackboxed-module mbe_instant
}
if {$design eq "babbitt_mbe" && $kit eq "sky130"} {
  lappend slang_args --keep-hierarchy
}
read_slang --top $design {*}$slang_args {*}$sources
hierarchy -check -top $design

if {$design eq "babbitt_mbe" && $kit eq "sky130"} {
  set instances [tee -q -s result.string select -list-mod mbe_instant*]
  if {[llength $instances] != 4} {
    error "the sky130 reference holds [llength $instances] instance modules, four are expected"
  }
  setattr -mod -set keep_hierarchy 1 {*}$instances
}

# COARSE
synth -top $design -flatten -run :fine

# FINE
synth -top $design -flatten -run fine:check -extra-map +/choices/kogge-stone.v

# Registers are named after the nets that they drive, so that the
# equivalence check and the scan stage find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*
opt_clean

# FLOPS
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
# Each kit writes a file of its own, since make runs the IHP and sky130
# syntheses of the top side by side in one build folder.
set constraints $build_dir/abc_$kit.constr
set file [open $constraints w]
puts $file "set_driving_cell $driver"
puts $file "set_load $load_ff"
close $file

# ABC maps for delay against the clock period. It inserts no buffers,
# because repair after placement buffers against real wires, and the cell
# count then holds logic only.
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS) -constr $constraints

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer
opt_clean -purge
check -assert -mapped

# REPORTS
tee -o $stat_report stat -top $design -liberty $stdcell_lib -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist

# CELL COUNT
# Kit cells alone, without macros and hardened instances. The netlist is
# written by now, so the reference's instances are flattened for the count.
setattr -mod -unset keep_hierarchy *
flatten
set text [tee -q -s result.string stat -liberty $stdcell_lib $design/t:$cell_prefix*]
if {![regexp {(\d+)\s+\S+\s+cells\n} $text -> cells] || ![regexp {Chip area for [^\n]*: ([0-9.]+)} $text -> area]} {
  error "no cell count in the statistics of $design"
}
set file [open [file rootname $stat_report].summary w]
puts $file "cells $cells"
puts $file "area_um2 $area"
close $file
