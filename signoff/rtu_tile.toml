include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/1_synth.v"
def = "build/rtu_tile/final.def"
gds = "build/rtu_tile/final.gds"

# TILE BENCH
# The top's bench cannot see res_first, which the arbiter does not read, so the tile also has a bench of its own.
[[extra_bench]]
top = "rtu_tile_tb"
files = ["tb/rtu_tile_tb.sv"]
plusargs = ["+test=tile", "+test=tile +verilator+rand+reset+2"]

# MACROS
# The top's bench tests the tile where it stands, so the top's SRAMs are needed for its simulation only.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.sdc"]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["step_*", "ray_*"]          # from the feeder output registers in the spine
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rst_n"]                    # from the top's reset synchronizer
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_*"]                    # to the arbiter's hop register at the spine centre
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]    # chain ends, also timed in functional mode
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]               # a quarter of the shift period on each side, as at the top
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
