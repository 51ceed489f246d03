include = "signoff/rtu_top.limits.toml"
design = "design.json"
# The clock, SDC and exception audit of the top ran past its 60 minutes at the default patience in top-signoff-5,
# single-threaded beside no other run, so every time-out is doubled.
patience = 6

[files]
synth = "build/rtu_top/1_synth.v"
def = "build/rtu_top/final.def"
gds = "build/rtu_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.sdc"]

# PORTS
# The scan ports serve only scan. In functional mode scan_en holds the scan inputs off and nothing outside
# samples scan_out, so they keep a nominal tenth of the period outside; shift mode times them at the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]

# hresetn is released synchronously to hclk, as on the AHB-Lite bus, so it keeps the budget of the bus inputs.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rtu_tile"
lef = "build/rtu_top/views/rtu_tile.lef"
gds = "build/rtu_tile/final.gds"
lib = { slow = "build/rtu_top/views/rtu_tile_SS.lib", typical = "build/rtu_top/views/rtu_tile_TT.lib", fast = "build/rtu_top/views/rtu_tile_FF.lib" }
report = "build/signoff/rtu_tile/report.json"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every transfer is taken as a 32-bit word transfer at its word address"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike and IDLE and BUSY are both ignored, so only htrans[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable registers hold two bits (STATUS bits 1:0 and CONTROL bit 0), so the upper write data is ignored"

[[allow]]
what = "unread_input"
names = ["shader_rsp_data[19]", "shader_rsp_data[20]", "shader_rsp_data[21]", "shader_rsp_data[22]", "shader_rsp_data[23]", "shader_rsp_data[24]", "shader_rsp_data[25]", "shader_rsp_data[26]", "shader_rsp_data[27]", "shader_rsp_data[28]", "shader_rsp_data[29]", "shader_rsp_data[30]", "shader_rsp_data[31]"]
reason = "bits 31:19 of the shader response are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_west_reset_sync.stage1", "u_west_reset_sync.stage2",
  "u_north_reset_sync.stage1", "u_north_reset_sync.stage2", "u_east_reset_sync.stage1", "u_east_reset_sync.stage2"]
reason = "the core reset is asserted at once and released through two-flop synchronizers beside the spine and at each port edge"

# Synthesis builds the scan bypass of the core synchronizer as a mux with a consensus term, so that the raw reset
# cannot pulse its output. That term is an arc from the raw reset to every register, clock gate enable and tile reset
# pin that the synchronized core reset clears, in the core units, the core half of the register block and the result
# port, which test_mode held low does not cut, although with test_mode low the output equals the second stage.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slot_table.*", "u_alpha.*", "u_arbiter.*", "u_feeder*", "u_fill.*", "u_pair_queue.*", "u_ray_in.*", "u_setup.*",
  "u_regs.*", "u_tile*", "result_*"]
reason = "with test_mode low the bypass mux passes only the synchronizer's second stage; the raw reset reaches these endpoints through the mux's consensus term alone, which cannot change its output"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_regs.fabric_released"]
reason = "each domain's reset is seen in the other through two flops, so that either reset clears both halves of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "four-phase handshake between the fabric and core halves of the register block, each level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_word", "u_regs.request_write", "u_regs.request_data"]
reason = "the request fields are held while request is high, and the core half reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
to = ["u_regs.ahb_hrdata"]
reason = "the response is held while acknowledge is high, and the fabric half takes it only once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "rtu_reset_sync"
text = ["assign sync_rst_n = test_mode ? async_rst_n : stage2;"]
reason = "test_mode is high only in scan test, where the reset pin drives the logic directly, and the bench runs in functional mode"
