`verilator_config

// Kit simulation models are taken as they are
lint_off -file "*/libs.ref/*"

// The package holds the sizes of every unit
lint_off -rule UNUSEDPARAM -file "*/rtl/mbe_pkg.sv"

// Chains 8 to 11 cover the top's own flops and are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/rtl/babbitt_mbe.sv" -match "*'scan_in'*"

// The op tag travels whole, and its last stage needs only part of it
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mbe_coef.sv" -match "*'op_6'*"
