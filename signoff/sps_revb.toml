include = ["signoff/sps.limits.toml", "build/sps_revb/frozen_except.toml"]
name = "sps_revb"
design = "design.json"

patience = 3

[files]
synth = "build/sps/1_synth.v"
def = "build/sps_revb/7_final.def"
gds = "build/sps_revb/7_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["build/sps_revb/sps_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sps_revb/sps_revb.sdc"]

# No cell of revision A may move but those that the ECO lists in the included file, written
# from its own DEF: cells that its timing repair sized up, or that had to make way for a pin.
[frozen]
start = "build/sps/7_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]"]
reason = "no register has a field in bit 31, so a write's top bit is never stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_acknowledge", "u_register_port.port_open"]
reason = "the four-phase handshake's request into clk and acknowledge back into reg_clk, and the port's open state into clk, which the core reset waits for, each through sps_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_register_port.u_core_running_sync.first_stage"]
modes = ["func"]
reason = "the core reset is sampled in reg_clk through sps_sync, so that the register port closes at a reg_clk edge before the core reset asserts"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset_sync.first_stage", "u_register_reset_sync.second_stage", "u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the register port reset, asserted asynchronously and released through its reset synchronizer. With rst_n low it also asserts the core reset at once, which the core's synchronizer releases"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset, asserted once the register port has closed and released through its synchronizer in clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the wait for the register port, so that scan controls every reset: both resets reach the core's and the register port's flops straight from their pins, and the tester holds them steady through shift and capture. scan_en is free in this mode, so the search follows the functional paths too"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_wdata", "u_register_port.request_write"]
reason = "address, write and data are held from the request's launch until its acknowledge, and the core reads them only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data"]
to = ["u_register_port.read_data"]
reason = "the core holds its read data from the access until the request falls, and reg_clk loads it only when the synchronized acknowledge rises"

# Revision B's own port budgets, tighter than the locked ones.
[[timing.port]]
name = "dd_*"
modes = ["func"]
input_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "cand_valid"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "cand_data*"
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 25
