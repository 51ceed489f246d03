#!/usr/bin/env python3
import argparse
import re
import sys

from layout import FLOP, CheckError, Netlist, read_def, read_lef

FANOUT_LIMIT = 32                 # sinks of one datapath register, through buffers and inverters
SHOWN = 10
RESET_PART = {"rst", "reset"}     # whole parts of a reset register's name, between underscores, dots and brackets

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--scope", default="*", help="instance name prefix of the registers judged, or *")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def run(lines):
    _, macros, _ = read_lef(args.lef)
    block = read_def(args.def_path)
    netlist = Netlist(block, macros)
    lines.append(f"level {block['design']}, {args.def_path}, registers {args.scope}")

    # SINKS OF EACH REGISTER
    datapath = []
    control = []
    for name, entry in block["components"].items():
        if not FLOP.match(entry["master"]) or not (args.scope == "*" or name.startswith(args.scope)):
            continue
        net = netlist.output_net(name)
        loads = netlist.loads(net) if net else []
        sinks = [(i, p) for i, p in loads if i == "PIN" or p != "SI"]
        clock = [(i, p) for i, p in sinks if i != "PIN" and netlist.pin(i, p)["use"] == "CLOCK"]
        enable = [(i, p) for i, p in sinks if i != "PIN" and netlist.master(i).startswith("ICG") and p == "ENA"]
        if clock or enable or RESET_PART & set(re.split(r"[^A-Za-z0-9]+", name)):
            control.append((len(sinks), name))
        else:
            datapath.append((len(sinks), name))
    if not datapath:
        raise CheckError(f"no registers match {args.scope}")

    # WORST REGISTERS
    datapath.sort(reverse=True)
    control.sort(reverse=True)
    lines.append(f"datapath registers {len(datapath)}, worst {datapath[0][0]} sinks (limit {FANOUT_LIMIT})")
    lines.append("sinks  register")
    lines += [f"{count:5d}  {name}" for count, name in datapath[:SHOWN]]
    lines.append(f"clock, clock-gate enable and reset registers {len(control)}, not judged")
    lines += [f"{count:5d}  {name}" for count, name in control[:SHOWN]]
    over = [name for count, name in datapath if count > FANOUT_LIMIT]
    if over:
        lines.append(f"FAIL {len(over)} of {len(datapath)} datapath registers drive more than {FANOUT_LIMIT} sinks, "
                     f"such as {over[0]}")


lines = []
try:
    run(lines)
except (CheckError, OSError) as error:
    lines.append(f"FAIL cannot check: {error}")
failed = any(line.startswith("FAIL") for line in lines)
lines.append("FAIL fanout check" if failed else "PASS fanout check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
