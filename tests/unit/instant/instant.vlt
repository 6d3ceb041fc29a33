`verilator_config

// Kit simulation models are taken as they are
lint_off -file "*/libs.ref/*"

// The scan chains are stitched by the flow, and the instance reset comes
// synchronized from the top, so these inputs have no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mbe_instant.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mbe_instant.sv" -match "*'scan_in'*"

// The package holds the sizes of every unit
lint_off -rule UNUSEDPARAM -file "*/rtl/mbe_pkg.sv"

// Port A's read data is not used, because port A only writes
lint_off -rule PINCONNECTEMPTY -file "*/rtl/ihp/mbe_sram_2p.sv" -match "*'A_DOUT'*"

// Clock and memory enables that the testbench checks cycle by cycle
public_flat_rd -module "mbe_instant" -var "pipe_enable"
public_flat_rd -module "mbe_instant" -var "fill_enable"
public_flat_rd -module "mbe_cache" -var "read_enable"
public_flat_rd -module "mbe_cache" -var "write_enable"
