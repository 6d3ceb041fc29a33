`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule UNUSEDPARAM -file "*/mbe_pkg.sv"
