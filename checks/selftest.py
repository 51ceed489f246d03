#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

from layout import REPEATER, Netlist, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="placed tile stage, without .def or .odb")
parser.add_argument("--out", required=True)
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
LAYOUT = os.environ.get("CHECK_LAYOUT")
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
CELLS = [f"{KIT}/asap7_tech_1x_201209.lef", f"{KIT}/asap7sc7p5t_28_L_1x_220121a.lef",
         f"{KIT}/asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAMS = [f"{KIT}/fakeram7_256x256.lef", f"{KIT}/fakeram_256x128.lef", f"{KIT}/fakeram7_256x32.lef"]
OUT = args.out
TOP = f"{OUT}/top"
if not LAYOUT:
    sys.exit("FAIL CHECK_LAYOUT names no layout tool")
os.makedirs(TOP, exist_ok=True)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def term(inst, pin):
    return f"( {escape(inst)} {pin} )"


def write(name, text):
    path = f"{OUT}/{name}"
    with open(path, "w") as out:
        out.write(text)
    return path


def lef_options(paths):
    return [item for path in paths for item in ("--lef", path)]


# GOOD INPUTS
tile_def = open(f"{args.tile}.def").read()
_, macros, _ = read_lef(CELLS)
tile = read_def(f"{args.tile}.def")
netlist = Netlist(tile, macros)
subprocess.run([sys.executable, "-B", f"{HERE}/top_fixture.py", TOP, f"{args.tile}.def", "rtl/rtu_pkg.sv"],
               check=True)
top_def = open(f"{TOP}/rtu_top.def").read()
tile_layers = write("layers.txt", "signal M2 M6\nclock M4 M6\n")


def chain_end(index):
    """The terminal that leads chain 'index' to its scan_out port, and the chain's last flop."""
    net = tile["pins"][f"scan_out[{index}]"]["net"]
    driver = next((i, p) for i, p in tile["nets"][net]["terminals"]
                  if i != "PIN" and netlist.pin(i, p)["direction"] == "OUTPUT")
    if REPEATER.match(netlist.master(driver[0])):
        entry = (driver[0], "A")
        net = netlist.net_of[entry]
        driver = next((i, p) for i, p in tile["nets"][net]["terminals"]
                      if i != "PIN" and netlist.pin(i, p)["direction"] == "OUTPUT")
        return entry, driver[0]
    return ("PIN", f"scan_out[{index}]"), driver[0]


def chain_start(index):
    net = tile["pins"][f"scan_in[{index}]"]["net"]
    return next((i, p) for i, p in tile["nets"][net]["terminals"] if p == "SI")


def rename(text, old, new):
    return re.sub(rf"(?<=[\s(]){re.escape(escape(old))}(?=\s)", escape(new), text)


def move_component(text, name, x, y, orient=None):
    pattern = rf"^(    - {re.escape(escape(name))} \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+ \) (\w+)"
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"FAIL no component {name} to move")
    placed = f"{match.group(1)}{int(x * 1000)} {int(y * 1000)} ) {orient or match.group(2)}"
    return text[:match.start()] + placed + text[match.end():]


def move_pin(text, name, x, y, orient):
    pattern = rf"(    - {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+ \) \w+"
    text, count = re.subn(pattern, rf"\g<1>{x} {y} ) {orient}", text, count=1)
    if count != 1:
        sys.exit(f"FAIL no pin {name} to move")
    return text


# TILE BAD INPUTS
rows = [int(n) for n in re.findall(r"^ROW ROW_(\d+) ", tile_def, re.M)]
die_top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", tile_def, re.M).group(1))
clk_x = int(re.search(r"- clk \+ NET clk [^;]*?\( (\d+) \d+ \) \w+ ;", tile_def).group(1))
end_terminal, last_flop = chain_end(0)
first_flop = chain_start(1)
inner = sorted(n for n, c in tile["components"].items() if c["master"].startswith("SDFH")
               and not netlist.net_of[(n, "SI")].startswith("scan_in"))
inner = inner[len(inner) // 2]
bad = {
    "tile_utilization_over": re.sub(r"^ROW ROW_(\d+) .*\n", lambda m: "" if int(m.group(1)) >= len(rows) // 2
                                    else m.group(0), tile_def, flags=re.M),
    "tile_utilization_under": re.sub(r"^(ROW .* DO )(\d+)", lambda m: m.group(1) + str(2 * int(m.group(2))),
                                     tile_def, flags=re.M),
    "tile_pin_edge": move_pin(tile_def, "step_valid", 60000, die_top, "S"),
    "tile_clock_middle": move_pin(tile_def, "clk", clk_x + 20000, 42, "N"),
    "tile_supply_layer": re.sub(r"(- VDD \+ NET VDD [^;]*?)LAYER M6", r"\1LAYER M5", tile_def, count=1),
    "tile_chain_cut": tile_def.replace(term(inner, "SI"), "", 1),
    "tile_chain_long": tile_def.replace(term(*first_flop), "", 1).replace(term(*end_terminal), term(*first_flop), 1),
    "tile_chain_count": re.sub(r"^    - scan_(in|out)\[11\] \+ NET [^;]*;\n", "", tile_def, flags=re.M),
    "tile_chain_synchronizer": rename(tile_def, last_flop, "u_ready_sync.stage1$_DFF_P_"),
    "tile_routed": re.sub(r"^(    - scan_in\[0\] [^;]*?) \+ USE SIGNAL ;",
                          r"\1 + ROUTED M5 ( 0 0 ) ( 0 2000 ) + USE SIGNAL ;", tile_def, count=1, flags=re.M),
    "tile_section_missing": re.sub(r"^NETS \d+ ;.*?^END NETS\n", "", tile_def, flags=re.M | re.S),
}
paths = {name: write(f"{name}.def", text) for name, text in bad.items()}
rtl = f"{OUT}/rtl"
shutil.rmtree(rtl, ignore_errors=True)
shutil.copytree("rtl", rtl)
with open(f"{rtl}/rtu_ready_probe.sv", "w") as probe:
    probe.write("module rtu_ready_probe (input logic clk, input logic rst_n, input logic a, output logic b);\n"
                "  rtu_sync u_ready_sync (.clk(clk), .rst_n(rst_n), .async_in(a), .sync_out(b));\nendmodule\n")
wide_settings = write("rtu_tile_wide.tcl", open("flow/rtu_tile.tcl").read().replace("M2-M6", "M2-M7"))
widen = write("widen.tcl", f"read_db {args.tile}.odb\nset_routing_layers -signal M2-M7 -clock M4-M6\n"
                          f"write_db {OUT}/wide.odb\n")
if subprocess.run(f"{LAYOUT} {widen}", shell=True, capture_output=True).returncode:
    sys.exit("FAIL cannot write the database with wider routing layers")

# TOP BAD INPUTS
top_bad = {
    "top_base": top_def,
    "top_sram_r180": move_component(top_def, "u_setup.u_store", 75.0, 108.0, "S"),
    "top_sram_die_edge": move_component(top_def, "u_ray_in.u_ray_store", 5.0, 108.0),
    "top_sram_macro": move_component(top_def, "u_setup.u_store", 60.0, 108.0),
    "top_tile_orientation": re.sub(r"(- u_tile5 rtu_tile [^;]*\)) FS", r"\1 N", top_def),
    "top_channel": re.sub(r"(- u_tile3 rtu_tile \+ PLACED \( )(\d+)",
                          lambda m: m.group(1) + str(int(m.group(2)) + 10000), top_def),
    "top_cell_in_tile": move_component(top_def, "u_feeder0.u_gate0", 200.0, 250.0),
    "top_cell_in_halo": move_component(top_def, "u_feeder1.u_gate1", 54.0, 150.0),
    "top_pin_side": move_pin(top_def, "ray_valid", 760000, 150000, "W"),
}
top_paths = {name: write(f"top/{name}.def", text) for name, text in top_bad.items()}

# SLVT, FANOUT AND STAGE BAD INPUTS
flip = iter(range(len(tile["components"])))
slvt_def = re.sub(r"^(    - \S+ (?!TAPCELL)\w+_ASAP7_75t_)L ",
                  lambda m: m.group(1) + ("SL " if next(flip) % 2 else "L "), tile_def, flags=re.M)
registers = sorted((len(netlist.loads(netlist.output_net(n))), n) for n, c in tile["components"].items()
                   if c["master"].startswith("SDFH") and netlist.output_net(n))
keeper, donor = registers[-1][1], registers[-2][1]
statement = re.search(rf"^    - \S+ ([^;]*?){re.escape(term(donor, 'QN'))}([^;]*?) \+ USE SIGNAL ;\n", tile_def, re.M)
donated = (statement.group(1) + statement.group(2)).strip()
fanout_def = tile_def[:statement.start()] + tile_def[statement.end():]
fanout_def = fanout_def.replace(term(keeper, "QN"), f"{term(keeper, 'QN')} {donated}", 1)
# The overloaded register again, under a name with "first" in it, which is no reset name
first_def = re.sub(rf"(?<=[\s(]){re.escape(escape(keeper))}(?=\s)", lambda m: f"landing_first_{m.group(0)}",
                   fanout_def)
stage_missing = re.sub(r"(?<=\.)s3_", "x3_", tile_def)
far = re.sub(r"^(    - u_lane0\.s5_\S+ \S+ \+ PLACED \( )\d+ \d+", rf"\g<1>1080 {die_top - 2430}", tile_def, flags=re.M)
extra = {"slvt_over": slvt_def, "fanout_over": fanout_def, "fanout_first": first_def, "stages_missing": stage_missing,
         "stages_spread": far}
paths.update({name: write(f"{name}.def", text) for name, text in extra.items()})

# CASES
floorplan = [sys.executable, "-B", f"{HERE}/floorplan.py", *lef_options(CELLS), "--rtl", "rtl"]
tile_floorplan = [*floorplan, "--settings", "flow/rtu_tile.tcl", "--layers", tile_layers]
top_floorplan = [*floorplan, *lef_options(SRAMS + [f"{TOP}/rtu_tile.lef"]), "--settings", "flow/rtu_top.tcl",
                 "--layers", f"{TOP}/layers.txt"]
slvt = [sys.executable, "-B", f"{HERE}/slvt.py", *lef_options(CELLS)]
fanout = [sys.executable, "-B", f"{HERE}/fanout.py", *lef_options(CELLS)]
stages = f"{LAYOUT} {HERE}/stages.tcl"
layers = f"{LAYOUT} {HERE}/layers.tcl"
cases = [
    ("tile placed as built", tile_floorplan + ["--def", f"{args.tile}.def"], None),
    ("utilization over target", tile_floorplan + ["--def", paths["tile_utilization_over"]], r"already over 71%"),
    ("utilization under target", tile_floorplan + ["--def", paths["tile_utilization_under"]],
     r"with the buffer allowance stays under 68%"),
    ("same cells judged as routed", tile_floorplan + ["--def", paths["tile_routed"]],
     r"utilization \S+% is outside 68% to 71%"),
    ("signal pin on the north edge", tile_floorplan + ["--def", paths["tile_pin_edge"]],
     r"pin step_valid is on the north edge"),
    ("clock away from the middle", tile_floorplan + ["--def", paths["tile_clock_middle"]],
     r"clk is \+\d+\.\d+ um from the middle"),
    ("supply pin on M5", tile_floorplan + ["--def", paths["tile_supply_layer"]], r"power pins on M5, M6"),
    ("chain cut", tile_floorplan + ["--def", paths["tile_chain_cut"]], r"flops on no chain"),
    ("two chains joined", tile_floorplan + ["--def", paths["tile_chain_long"]], r"chain 0 holds 877 flops, over 500"),
    ("chain ports missing", tile_floorplan + ["--def", paths["tile_chain_count"]], r"11 scan_in and 11 scan_out ports"),
    ("chain ends on a synchronizer", [*floorplan[:-2], "--rtl", rtl, "--settings", "flow/rtu_tile.tcl", "--layers",
                                      tile_layers, "--def", paths["tile_chain_synchronizer"]],
     r"ends on u_ready_sync.stage1"),
    ("settings route on M7", [*floorplan, "--settings", wide_settings, "--layers", tile_layers,
                              "--def", f"{args.tile}.def"], r"settings route signal nets on M2-M7"),
    ("database routes on M7", f"CHECK_DB={OUT}/wide.odb CHECK_LAYERS={OUT}/layers_wide.txt {layers} && "
                              + " ".join(tile_floorplan[:-2] + ["--layers", f"{OUT}/layers_wide.txt",
                                                                "--def", f"{args.tile}.def",
                                                                "--report", f"{OUT}/wide.rpt"]),
     r"database routes signal nets on M2-M7"),
    ("NETS section missing", tile_floorplan + ["--def", paths["tile_section_missing"]], r"has no NETS section"),
    ("DEF missing", tile_floorplan + ["--def", f"{OUT}/absent.def"], r"cannot read DEF"),
    ("database missing", f"CHECK_DB={OUT}/absent.odb CHECK_LAYERS={OUT}/absent.txt {layers}", r"FAIL no database"),
    ("top meeting the plan", top_floorplan + ["--def", top_paths["top_base"]], None),
    ("SRAM turned R180", top_floorplan + ["--def", top_paths["top_sram_r180"]], r"SRAM u_setup.u_store is S"),
    ("SRAM pins facing the die edge", top_floorplan + ["--def", top_paths["top_sram_die_edge"]],
     r"u_ray_in.u_ray_store has its pins on its west edge, facing the die edge"),
    ("SRAM pins facing a macro", top_floorplan + ["--def", top_paths["top_sram_macro"]],
     r"u_setup.u_store has its pins on its west edge, facing u_ray_in.u_ray_store"),
    ("south tile not mirrored", top_floorplan + ["--def", top_paths["top_tile_orientation"]],
     r"tile u_tile5 in the south row is N, must be FS"),
    ("wide channel", top_floorplan + ["--def", top_paths["top_channel"]], r"between u_tile2 and u_tile3 is 15.40 um"),
    ("cell inside a tile", top_floorplan + ["--def", top_paths["top_cell_in_tile"]], r"inside u_tile0 or its halo"),
    ("cell inside an SRAM halo", top_floorplan + ["--def", top_paths["top_cell_in_halo"]],
     r"inside u_ray_in.u_ray_store or its halo"),
    ("ray pin on the east edge", top_floorplan + ["--def", top_paths["top_pin_side"]],
     r"pin ray_valid is on the east edge, must be west"),
    ("tile SLVT share", slvt + ["--def", f"{args.tile}.def"], None),
    ("half the cells SLVT", slvt + ["--def", paths["slvt_over"]], r"SLVT share \S+% is over 35%"),
    ("SLVT DEF missing", slvt + ["--def", f"{OUT}/absent.def"], r"cannot read DEF"),
    ("tile fanout", fanout + ["--def", f"{args.tile}.def"], None),
    ("two registers' loads on one", fanout + ["--def", paths["fanout_over"]], r"drive more than 32 sinks"),
    ("overloaded register named *_first_*", fanout + ["--def", paths["fanout_first"]], r"drive more than 32 sinks"),
    ("no feeder registers", fanout + ["--def", f"{args.tile}.def", "--scope", "u_feeder"], r"no registers match"),
    ("tile stages", f"CHECK_DESIGN={args.tile}.odb CHECK_SDC=constraints/rtu_tile.sdc {stages}", None),
    ("stage database missing", f"CHECK_DESIGN={OUT}/absent.odb CHECK_SDC=constraints/rtu_tile.sdc {stages}",
     r"FAIL no design"),
    ("stage s3 renamed", f"CHECK_DESIGN={paths['stages_missing']} CHECK_SDC=constraints/rtu_tile.sdc {stages}",
     r"stage s3 has no registers"),
    ("lane 0 stage s5 moved to a corner", f"CHECK_DESIGN={paths['stages_spread']} CHECK_SDC=constraints/rtu_tile.sdc "
                                          f"{stages}", r"stage slacks spread \S+ ps, over 100 ps"),
]

# RUN
lines = []
wrong = 0
for number, (title, command, expected) in enumerate(cases):
    report = f"{OUT}/case{number}.rpt"
    if isinstance(command, list):
        result = subprocess.run(command + ["--report", report], capture_output=True, text=True)
    else:
        result = subprocess.run(f"CHECK_REPORT={report} {command}", shell=True, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected is None:
        good = result.returncode == 0
        verdict = "passes" if good else "WRONG, fails"
    else:
        good = result.returncode != 0 and re.search(expected, output) is not None
        found = re.search(expected, output) if result.returncode else None
        verdict = f"fails: {found.group(0)}" if good else f"WRONG, exit {result.returncode}, no '{expected}'"
    wrong += not good
    lines.append(f"{title:36s} {verdict}")
lines.append(f"{len(cases) - wrong} of {len(cases)} cases as expected")
lines.append("FAIL checks selftest" if wrong else "PASS checks selftest")
with open(f"{OUT}/selftest.rpt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if wrong else 0)
