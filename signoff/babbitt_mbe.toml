include = ["signoff/babbitt_mbe.limits.toml", "signoff/babbitt_mbe.sources.toml"]
design = "designs/babbitt_mbe.json"
patience = 8

[files]
synth = "build/babbitt_mbe/1_synth.v"
odb = "build/babbitt_mbe/8_final.odb"
gds = "build/babbitt_mbe/8_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_fault_model.sv"

# The instance's build folder, which a run may name with -D instance=FOLDER
[vars]
instance = "build/mbe_instant"

[[macro]]
name = "mbe_instant"
lef = "$instance/views/mbe_instant.lef"
gds = "$instance/8_final.gds"
lib = { slow = "$instance/views/mbe_instant_slow.lib", fast = "$instance/views/mbe_instant_fast.lib", typical = "$instance/views/mbe_instant_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/babbitt_mbe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/babbitt_mbe.sdc"]
# PORTS IN SHIFT MODE
# The specification's budgets hold in function mode. Shift mode keeps the
# same delays against the 40 ns shift clock.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rt_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "px_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN, CLOCKS, RESETS AND TEST CONTROLS
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and are stitched after global placement, and the RTL ties scan_out low"

# CROSSINGS
# Mode shift comes first here, since its reset bypass is not a crossing of
# function: with test_mode high the reset pins reach every flop that they
# reset, in both clocks, around the synchronizers.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in test mode mbe_rst_sync passes each reset pin straight to the flops that it resets, in both clocks; the tester changes the resets only with the clocks stopped, and sign-off bounds each reset pin by one period of its own clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset pin is released through mbe_rst_sync in the domain that it resets. rst_n also passes one in pclk, the core reset view, which rst_n sets at once and pclk releases. The view drives STATUS bit CORE_RESET, the refusal of COMMIT and START, which the pslverr flop alone takes once a transfer, the repeat of the configuration set and the reset of the memory test's testing synchronizer. A reset lasts at least 10 pclk periods, so a flop that misses the view's rise at one edge takes it at the next"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_stat_cdc.request", "u_stat_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each through mbe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer", "u_stat_cdc.holding"]
reason = "transfer and holding registers stay unchanged while a transfer is pending, and the receiver copies them on its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_cdc.start_request", "u_mbist_cdc.start_acknowledge", "u_mbist_cdc.result_request", "u_mbist_cdc.result_acknowledge", "u_mbist_cdc.testing"]
reason = "four-phase request and acknowledge of the memory test's start and result crossings, and the level that shows a test running in pclk, each through mbe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_cdc.holding"]
reason = "the holding register of the 16 fail flags stays unchanged while the result request is up, and pclk copies it on its synchronized request"

# TEST-MODE BENCH
# The bank capture registers in test mode, seen through the pixel output
[[extra_bench]]
top = "babbitt_mbe_test_mode_tb"
files = ["tb/babbitt_mbe_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]
