#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from layout import CheckError

CHAIN_LIMIT = 500                 # flops a chain
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, choices=["rtu_tile", "rtu_top"])
parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, and the tile's at the top")
parser.add_argument("--tile-chains", required=True, help="the tile's chain record")
parser.add_argument("--top-chains", help="the top's chain record")
parser.add_argument("--cells", required=True, help="cell models written from the kit's Liberty")
parser.add_argument("--clock-gate", required=True, help="model of the LVT clock gate of drive 1")
parser.add_argument("--model", action="append", default=[], help="further models, such as the SRAMs'")
parser.add_argument("--package", required=True)
parser.add_argument("--bench", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

SIMULATE = os.environ.get("CHECK_SIMULATE")


def read_record(path):
    """Chain index to (length, end cell) from the scan stitch's record."""
    chains = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read chain record {path}: {error.strerror}")
    for index, length, end in re.findall(r"^chain (\d+) length (\d+) end (\w+)$", text, re.M):
        chains[int(index)] = (int(length), end)
    if not chains:
        raise CheckError(f"no chains in {path}")
    return chains


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def modules_of(text):
    return set(re.findall(r"^\s*module\s+\\?([\w$]+)", text, re.M))


def masters_of(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", text, re.M)) - {"module", "input", "output"}


def scan_ports(text, design):
    """Width of scan_in in the design's module of a netlist."""
    body = re.search(rf"^module {design}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        return None
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body.group(1), re.M)
    return int(width.group(1)) + 1 if width else None


lines = [f"design {args.design}, netlists {', '.join(args.netlist)}"]
table_rows = []
try:
    if not SIMULATE:
        raise CheckError("CHECK_SIMULATE names no simulator")
    os.makedirs(args.out, exist_ok=True)

    # CHAIN TABLE
    # The stitch ends a chain of odd length in an inverter, so scan_out should equal scan_in, delayed by the
    # chain's length. The table states the polarity that the record implies, and the simulation confirms it.
    netlists = {path: read_text(path) for path in args.netlist}
    chains = scan_ports(netlists[args.netlist[0]], args.design)
    if chains is None:
        raise CheckError(f"no module {args.design} with a scan_in bus in {args.netlist[0]}")
    tile_record = read_record(args.tile_chains)
    tile_chains = len(tile_record)
    record = {}
    owner = {}
    if args.design == "rtu_tile":
        record = tile_record
        owner = {index: "tile" for index in record}
    else:
        if not args.top_chains:
            raise CheckError("the top needs its chain record")
        top_record = read_record(args.top_chains)
        tile_ports = chains - len(top_record)
        if tile_ports <= 0 or tile_ports % tile_chains:
            raise CheckError(f"{chains} scan ports and {len(top_record)} top chains leave {tile_ports} "
                             f"for tiles of {tile_chains} chains")
        if sorted(tile_record) != list(range(tile_chains)):
            raise CheckError(f"the tile's record does not number its chains from 0 to {tile_chains - 1}")
        for index in range(tile_ports):
            record[index] = tile_record[index % tile_chains]
            owner[index] = f"u_tile{index // tile_chains} chain {index % tile_chains}"
        for index, entry in top_record.items():
            if index in record:
                raise CheckError(f"top chain {index} sits on a tile's scan port")
            record[index] = entry
            owner[index] = "top"
    missing = sorted(set(range(chains)) - set(record))
    if missing:
        raise CheckError(f"{len(missing)} scan ports have no chain in the record, first scan_in[{missing[0]}]")
    table = f"{args.out}/chains.hex"
    with open(table, "w") as out:
        for index in range(chains):
            length, end = record[index]
            invert = (length + (end == "inverter")) % 2
            out.write(f"{2 * length + invert:x}\n")

    # CELL MODELS
    # Liberty carries no clock gate, so each gate size gets a copy of the project's own model under its name.
    # Taps have no function and get empty modules.
    sources = [args.cells, args.clock_gate, *args.model]
    known = set()
    for path in sources:
        known |= modules_of(read_text(path))
    for text in netlists.values():
        known |= modules_of(text)
    needed = set()
    for text in netlists.values():
        needed |= masters_of(text)
    gate_model = read_text(args.clock_gate)
    gate_name = re.search(r"^module\s+(\w+)", gate_model, re.M).group(1)
    extra = []
    for master in sorted(needed - known):
        if CLOCK_GATE.match(master):
            path = f"{args.out}/{master}.sv"
            with open(path, "w") as out:
                out.write(re.sub(rf"\b{gate_name}\b", master, gate_model))
            extra.append(path)
        elif PHYSICAL.match(master):
            path = f"{args.out}/{master}.v"
            with open(path, "w") as out:
                out.write(f"module {master};\nendmodule\n")
            extra.append(path)
        else:
            raise CheckError(f"no simulation model for {master}")

    # SIMULATION
    files = [args.package, *sources, *extra, *args.netlist, *args.bench]
    with open(f"{args.out}/files.f", "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    bench = os.path.splitext(os.path.basename(args.bench[-1]))[0]
    command = f"{SIMULATE} -f {args.out}/files.f --top {bench} +chains={table}"
    result = subprocess.run(shlex.split(command), capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(f"{args.out}/simulation.log", "w") as out:
        out.write(log)
    if result.returncode:
        tail = " / ".join(log.strip().splitlines()[-3:])
        raise CheckError(f"simulation exited {result.returncode}: {tail}")

    # RESULTS
    seen = {}
    for index, length, invert, compared, errors, first in re.findall(
            r"^SCAN chain (\d+) length (\d+) invert (\d) compared (\d+) errors (\d+) first_error (-?\d+)$", log, re.M):
        seen[int(index)] = (int(length), int(invert), int(compared), int(errors), int(first))
    summary = re.search(r"^SCAN \d+ of \d+ chains shift wrong after (\d+) cycles$", log, re.M)
    if not summary:
        raise CheckError("the simulation ended without its summary")
    held = "scan_en high" if args.design == "rtu_tile" else "scan_en and test_mode high"
    lines.append(f"{chains} chains shifted for {summary.group(1)} cycles with {held}")
    table_rows = [f"{'chain':>5} {'flops':>5} {'inverts':>7} {'compared':>8} {'errors':>6}  path"]
    wrong = []
    for index in range(chains):
        if index not in seen:
            wrong.append(f"chain {index} was not simulated")
            continue
        length, invert, compared, errors, first = seen[index]
        table_rows.append(f"{index:5d} {length:5d} {'yes' if invert else 'no':>7} {compared:8d} {errors:6d}  "
                          f"{owner[index]}")
        if length > CHAIN_LIMIT:
            wrong.append(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        if compared == 0:
            wrong.append(f"chain {index} had no bit compared")
        elif errors:
            wrong.append(f"chain {index} ({owner[index]}) gave {errors} of {compared} bits wrong, the first "
                         f"in cycle {first}")
    longest = max(length for length, _ in record.values())
    lines.append(f"longest chain {longest} flops (limit {CHAIN_LIMIT})")
    lines.append(f"{chains - len({item.split()[1] for item in wrong})} of {chains} chains shift correctly")
    lines.extend(f"FAIL {item}" for item in wrong)
except CheckError as error:
    lines.append(f"FAIL cannot check: {error}")
failed = any(line.startswith("FAIL") for line in lines)
lines.append("FAIL scan shift" if failed else "PASS scan shift")
with open(args.report, "w") as report:
    report.write("\n".join(lines[:2] + table_rows + lines[2:]) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
