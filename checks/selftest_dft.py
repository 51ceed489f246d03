#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-chains", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--top-netlist", required=True, help="a top netlist with its tiles as instances")
parser.add_argument("--top-chains", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--sram", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
LAYOUT = os.environ.get("CHECK_LAYOUT")
SIMULATE = os.environ.get("CHECK_SIMULATE")
OUT = args.out
if not LAYOUT or not SIMULATE:
    sys.exit("FAIL CHECK_LAYOUT and CHECK_SIMULATE must name the layout tool and the simulator")
os.makedirs(OUT, exist_ok=True)


def write(name, text):
    path = f"{OUT}/{name}"
    with open(path, "w") as out:
        out.write(text)
    return path


def plain_name(recorded):
    """A flop's name as the chain record writes it, without the record's escapes."""
    return recorded.replace("\\[", "[").replace("\\]", "]")


def instance(text, name):
    """Start and end of one cell instance in a netlist."""
    found = re.search(rf" \\?{re.escape(name)}\s+\(", text)
    if not found:
        sys.exit(f"FAIL no instance {name} in the netlist")
    return found.start(), text.index(");", found.start()) + 2


def rewire(text, name, pin, net):
    start, end = instance(text, name)
    block, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"FAIL no pin {pin} on {name}")
    return text[:start] + block + text[end:]


def chain_members(path, chain):
    text = open(path).read()
    body = re.search(rf"^chain {chain} length \d+ end \w+\n((?:  .*\n)+)", text, re.M)
    return [line.strip() for line in body.group(1).splitlines()]


def spef_index(text, net):
    found = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not found:
        sys.exit(f"FAIL no net {net} in the SPEF")
    return found.group(1)


def scale_net(text, net, factor):
    """The SPEF with one net's capacitances and resistances multiplied."""
    index = spef_index(text, net)
    start = text.index(f"*D_NET *{index} ")
    end = text.index("*END", start)

    def scaled(match):
        return f"{match.group(1)}{float(match.group(2)) * factor:g}"

    block = re.sub(r"^(\d+ \S+(?: \S+)? )(\S+)$", scaled, text[start:end], flags=re.M)
    return text[:start] + block + text[end:]


def drop_net(text, net):
    index = spef_index(text, net)
    start = text.index(f"*D_NET *{index} ")
    end = text.index("*END", start) + len("*END\n")
    return text[:start] + text[end:]


# TILE NETLIST EDITS
tile = open(args.tile_netlist).read()
cut_flop = plain_name(chain_members(args.tile_chains, 4)[200])
enable_flop = plain_name(chain_members(args.tile_chains, 7)[100])
end_cell = re.search(r"^ (INVx\d+_ASAP7_75t_L) (scan_end_5) \(", tile, re.M)
first_cell = re.search(r"^ (NAND2xp\d+_ASAP7_75t_\w+|NAND2x\d+_ASAP7_75t_\w+) ", tile, re.M)
netlists = {
    "si_tied": rewire(tile, cut_flop, "SI", "1'b0"),
    "se_tied": rewire(tile, enable_flop, "SE", "1'b0"),
    "end_buffer": tile.replace(end_cell.group(0), f" BUFx2_ASAP7_75t_L {end_cell.group(2)} (", 1),
    "unknown_cell": tile.replace(first_cell.group(0), " NAND2xq9_ASAP7_75t_L ", 1),
}
netlist_paths = {name: write(f"{name}.v", text) for name, text in netlists.items()}
record = open(args.tile_chains).read()
long_record = write("chains_long.txt", re.sub(r"^chain 3 length (\d+)",
                                              lambda m: f"chain 3 length {int(m.group(1)) + 1}", record, flags=re.M))

# TOP NETLIST EDIT
# Scan output 3 of u_tile2 is left unconnected at the top, so top chain 27 loses its end.
top = open(args.top_netlist).read()
start = top.index(" u_tile2 (")
outputs = re.compile(r"\.scan_out\(\{([^}]*)\}\)", re.S).search(top, start)
bits = [bit.strip() for bit in outputs.group(1).split(",")]
bits[-1 - 3] = "selftest_open"
top_open = top[:outputs.start(1)] + ", ".join(bits) + top[outputs.end(1):]
top_open_path = write("top_tile_open.v", top_open)

# TIMING INPUTS
# The net into chain 5's end cell loses its parasitics, and the clock root or one leaf net of the tree is made
# much heavier.
spef = open(args.tile_spef).read()
start, end = instance(tile, "scan_end_5")
end_net = re.search(r"\.A\(([^)]*)\)", tile[start:end]).group(1).strip()
leaf_net = re.search(r"^\*\d+ (clknet_leaf\S*)$", spef, re.M).group(1)
spef_paths = {
    "spef_short": write("short.spef", drop_net(spef, end_net)),
    "spef_root": write("root.spef", scale_net(spef, "clk", 400.0)),
    "spef_leaf": write("leaf.spef", scale_net(spef, leaf_net, 60.0)),
}
sdc = open("constraints/rtu_tile.sdc").read()
fast_sdc = write("fast.sdc", sdc.replace("set period 709", "set period 600", 1))
listed = write("pending_listed", "check-flat-timing   tile timed at 600 ps on purpose\n")
unlisted = write("pending_unlisted", "rtu_tile:ir   another miss\n")

# CASES
scan = [sys.executable, "-B", f"{HERE}/scan_shift.py", "--cells", args.cells,
        "--clock-gate", "tb/models/ICGx1_ASAP7_75t_L.sv", "--package", "rtl/rtu_pkg.sv",
        "--bench", "tb/scan_shift_checker.sv"]
tile_scan = [*scan, "--design", "rtu_tile", "--bench", "tb/scan_shift_tile_tb.sv"]
top_scan = [*scan, "--design", "rtu_top", "--bench", "tb/scan_shift_top_tb.sv", "--tile-chains", args.tile_chains,
            "--top-chains", args.top_chains, *[item for path in args.sram for item in ("--model", path)]]


def scan_case(number, netlist, chains=args.tile_chains):
    return [*tile_scan, "--netlist", netlist, "--tile-chains", chains, "--out", f"{OUT}/scan{number}"]


def timing(script, spef=args.tile_spef, sdc_path="constraints/rtu_tile.sdc", pending=unlisted, corners="SS FF"):
    return (f"CHECK_DESIGN=rtu_tile CHECK_NETLISTS={args.tile_netlist} CHECK_TOP_SPEF={spef} CHECK_TILE_SPEF= "
            f"CHECK_SDC={sdc_path} CHECK_PENDING={pending} CHECK_CORNERS='{corners}' {LAYOUT} {HERE}/{script}.tcl")


cases = [
    ("tile scan as routed", scan_case(0, args.tile_netlist), None),
    ("SI of a chain 4 flop tied low", scan_case(1, netlist_paths["si_tied"]), r"chain 4 \(tile\) gave \d+ of \d+ bits wrong"),
    ("SE of a chain 7 flop tied low", scan_case(2, netlist_paths["se_tied"]), r"chain 7 \(tile\) gave \d+ of \d+ bits wrong"),
    ("chain 5 ends in a buffer", scan_case(3, netlist_paths["end_buffer"]), r"chain 5 \(tile\) gave \d+ of \d+ bits wrong"),
    ("record one flop longer", scan_case(4, args.tile_netlist, long_record), r"chain 3 \(tile\) gave \d+ of \d+ bits wrong"),
    ("cell without a model", scan_case(5, netlist_paths["unknown_cell"]), r"no simulation model for NAND2xq9"),
    ("netlist missing", scan_case(6, f"{OUT}/absent.v"), r"cannot read"),
    ("top with its tiles", [*top_scan, "--netlist", args.top_netlist, "--netlist", args.tile_netlist,
                            "--out", f"{OUT}/scan7"], None),
    ("u_tile2 scan_out[3] open at the top", [*top_scan, "--netlist", top_open_path, "--netlist", args.tile_netlist,
                                             "--out", f"{OUT}/scan8"], r"chain 27 \(u_tile2 chain 3\) gave \d+ of \d+ bits wrong"),
    ("tile timing", timing("flat_timing"), None),
    ("clock period 600 ps", timing("flat_timing", sdc_path=fast_sdc), r"negative slack not listed"),
    ("600 ps listed as pending", timing("flat_timing", sdc_path=fast_sdc, pending=listed), None),
    ("one net missing in the SPEF", timing("flat_timing", spef=spef_paths["spef_short"]),
     r"loaded drivers have no parasitics"),
    ("SPEF missing", timing("flat_timing", spef=f"{OUT}/absent.spef"), r"FAIL no file"),
    ("tile clock tree", timing("clock_tree", corners="SS"), None),
    ("clock root net 400 times heavier", timing("clock_tree", spef=spef_paths["spef_root"], corners="SS"),
     r"insertion delay \S+ ps is over 640 ps"),
    ("one clock leaf net 60 times heavier", timing("clock_tree", spef=spef_paths["spef_leaf"], corners="SS"),
     r"skew \S+ ps is over 120 ps"),
]

# RUN
lines = []
wrong = 0
for number, (title, command, expected) in enumerate(cases):
    report = f"{OUT}/case{number}.rpt"
    if isinstance(command, list):
        result = subprocess.run(command + ["--report", report], capture_output=True, text=True,
                                env={**os.environ, "CHECK_SIMULATE": SIMULATE})
    else:
        result = subprocess.run(f"CHECK_REPORT={report} {command}", shell=True, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected is None:
        good = result.returncode == 0
        verdict = "passes" if good else "WRONG, fails"
    else:
        found = re.search(expected, output) if result.returncode else None
        good = found is not None
        verdict = f"fails: {found.group(0)}" if good else f"WRONG, exit {result.returncode}, no '{expected}'"
    wrong += not good
    lines.append(f"{title:40s} {verdict}")
lines.append(f"{len(cases) - wrong} of {len(cases)} cases as expected")
lines.append("FAIL scan and timing selftest" if wrong else "PASS scan and timing selftest")
with open(f"{OUT}/selftest.rpt", "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if wrong else 0)
