include = "signoff/rtu_top.limits.toml"
design = "design.json"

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
