#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import re
import sys

from layout import FLOP, SCAN_FLOP, CheckError, Netlist, package_values, read_def, read_lef, read_settings

# PLAN TARGETS
PLAN = {
    "rtu_tile": {"utilization": 68.0, "top_layer": "M6", "supply_layers": ["M6"], "chains": "TILE_SCAN_CHAINS"},
    "rtu_top": {"utilization": 62.0, "top_layer": "M7", "supply_layers": ["M8", "M9"], "chains": "SCAN_CHAINS",
                "tiles": 8, "srams": 13},
}
UTILIZATION_MARGIN = 3.0          # points over the target, routed
CHANNEL_LIMIT = 12.0              # um between neighbouring tiles of a row
CLOCK_TOLERANCE = 1.0             # um from the middle of the south edge
EDGE_TOLERANCE = 0.1              # um between a pin and its die edge
SNAP_TOLERANCE = 0.1              # um lost to site snapping in front of an SRAM
CHAIN_LIMIT = 500
TOP_SIDES = [
    ("west", ["ray_*", "pair_*"]),
    ("east", ["shader_*", "result_*"]),
    ("north", ["fill_*"]),
    ("south", ["ahb_*", "clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in", "scan_out"]),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--layers", required=True, help="routing layers read from the database")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines = []


def note(text):
    lines.append(text)


def miss(text):
    failures.append(text)


def overlaps(a, b):
    """Boxes that share area; abutting boxes and rounding below 1 nm do not count."""
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def layer_range(text):
    low, _, high = text.partition("-")
    return low, high or low


def run():
    routing, macros, sites = read_lef(args.lef)
    block = read_def(args.def_path)
    level = block["design"]
    if level not in PLAN:
        raise CheckError(f"no plan targets for {level}")
    plan = PLAN[level]
    names = ["utilization", "growth", "supply_pin_layer", "chain_limit", "signal_layers", "clock_layers"]
    if level == "rtu_top":
        names += ["halo_x", "halo_y", "sram_gap"]
    settings = read_settings(args.settings, names)
    components = block["components"]
    die = block["die"]
    note(f"level {level}, {args.def_path}")

    # CORE AND CELLS
    rows = block["rows"]
    unknown = {r[0] for r in rows} - set(sites)
    if unknown:
        raise CheckError(f"no LEF for site {unknown.pop()}")
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + (r[3] - 1) * r[5] + sites[r[0]][0] for r in rows),
            max(r[2] + (r[4] - 1) * r[6] + sites[r[0]][1] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    boxes = {}
    cells = []
    blocks = []
    for name, entry in components.items():
        if entry["master"] not in macros:
            raise CheckError(f"no LEF for {entry['master']} ({name})")
        master = macros[entry["master"]]
        if entry["status"] == "UNPLACED":
            miss(f"{name} is not placed")
            continue
        x, y = entry["x"], entry["y"]
        width, height = master["width"], master["height"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            blocks.append(name)
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cells.append(name)

    # UTILIZATION
    target = plan["utilization"]
    if abs(float(settings["utilization"]) * 100 - target) > 0.01:
        miss(f"settings utilization {settings['utilization']} is not the plan's {target / 100:.2f}")
    cell_area = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in cells)
    block_area = sum((boxes[n][2] - boxes[n][0]) * (boxes[n][3] - boxes[n][1]) for n in blocks)
    utilization = 100.0 * (cell_area + block_area) / core_area
    growth = float(settings["growth"])
    note(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    note(f"standard cells {len(cells)}, {cell_area:.1f} um2; macros {len(blocks)}, {block_area:.1f} um2")
    if block["routed_nets"]:
        note(f"utilization {utilization:.1f}% (routed, target {target:.0f}% to {target + UTILIZATION_MARGIN:.0f}%)")
        if not target <= utilization <= target + UTILIZATION_MARGIN:
            miss(f"utilization {utilization:.1f}% is outside {target:.0f}% to {target + UTILIZATION_MARGIN:.0f}%")
    else:
        projected = 100.0 * (cell_area * (1 + growth) + block_area) / core_area
        note(f"utilization {utilization:.1f}% (placed), {projected:.1f}% with the buffer allowance of "
             f"{growth * 100:.0f}% (target {target:.0f}% to {target + UTILIZATION_MARGIN:.0f}% when routed)")
        if utilization > target + UTILIZATION_MARGIN:
            miss(f"utilization {utilization:.1f}% is already over {target + UTILIZATION_MARGIN:.0f}%")
        if projected < target:
            miss(f"utilization {projected:.1f}% with the buffer allowance stays under {target:.0f}%")

    # KEEP-OUTS
    halo_x = float(settings.get("halo_x", 0))
    halo_y = float(settings.get("halo_y", 0))
    for name in blocks:
        x1, y1, x2, y2 = boxes[name]
        zone = (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)
        inside = [c for c in cells if overlaps(boxes[c], zone)]
        if inside:
            miss(f"{len(inside)} standard cells inside {name} or its halo, such as {inside[0]}")
    note(f"keep-outs: halo {halo_x} x {halo_y} um around {len(blocks)} macros")

    # TILES
    if "tiles" in plan:
        tiles = [n for n in blocks if components[n]["master"] == "rtu_tile"]
        if len(tiles) != plan["tiles"]:
            miss(f"{len(tiles)} tiles placed, the plan has {plan['tiles']}")
        middle = (die[1] + die[3]) / 2
        for row, orient in (("north", "N"), ("south", "FS")):
            members = sorted((n for n in tiles if ((boxes[n][1] + boxes[n][3]) / 2 > middle) == (row == "north")),
                             key=lambda n: boxes[n][0])
            if len(members) != plan["tiles"] // 2:
                miss(f"{len(members)} tiles in the {row} row, the plan has {plan['tiles'] // 2}")
            for name in members:
                if components[name]["orient"] != orient:
                    miss(f"tile {name} in the {row} row is {components[name]['orient']}, must be {orient}")
            for west, east in zip(members, members[1:]):
                channel = boxes[east][0] - boxes[west][2]
                note(f"channel {west} to {east}: {channel:.2f} um")
                if channel > CHANNEL_LIMIT:
                    miss(f"channel between {west} and {east} is {channel:.2f} um, over {CHANNEL_LIMIT:.0f} um")

    # SRAMS
    if "srams" in plan:
        srams = [n for n in blocks if components[n]["master"].startswith("fakeram")]
        if len(srams) != plan["srams"]:
            miss(f"{len(srams)} SRAMs placed, the plan has {plan['srams']}")
        gap = float(settings["sram_gap"])
        for name in srams:
            entry = components[name]
            if entry["orient"] not in ("N", "FN"):
                miss(f"SRAM {name} is {entry['orient']}, must be N (R0) or FN (MY)")
                continue
            master = macros[entry["master"]]
            sides = set()
            for pin in master["pins"].values():
                if pin["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                for x1, y1, x2, y2 in pin["rects"]:
                    sides.add("west" if x1 <= 0.001 else "east" if x2 >= master["width"] - 0.001 else "inner")
            if len(sides) != 1 or "inner" in sides:
                raise CheckError(f"{entry['master']} has signal pins on {sorted(sides)}, not on one side edge")
            side = sides.pop()
            if entry["orient"] == "FN":
                side = {"west": "east", "east": "west"}[side]
            x1, y1, x2, y2 = boxes[name]
            reach = gap - SNAP_TOLERANCE
            front = (x1 - reach, y1, x1, y2) if side == "west" else (x2, y1, x2 + reach, y2)
            blocked = [n for n in blocks if n != name and overlaps(boxes[n], front)]
            if front[0] < core[0] or front[2] > core[2]:
                miss(f"SRAM {name} has its pins on its {side} edge, facing the die edge")
            elif blocked:
                miss(f"SRAM {name} has its pins on its {side} edge, facing {blocked[0]}")
        note(f"SRAMs: {len(srams)}, each R0 or MY with {gap} um of logic in front of its pins")

    # PINS
    sides = {}
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            miss(f"pin {name} is not placed")
            continue
        x1 = min(s[1] for s in pin["shapes"])
        y1 = min(s[2] for s in pin["shapes"])
        x2 = max(s[3] for s in pin["shapes"])
        y2 = max(s[4] for s in pin["shapes"])
        distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        side = min(distance, key=distance.get)
        if distance[side] > EDGE_TOLERANCE:
            miss(f"pin {name} is {distance[side]:.2f} um inside the die")
        sides[name] = side
        if name == "clk":
            offset = (x1 + x2) / 2 - (die[0] + die[2]) / 2
            note(f"clk is {offset:+.3f} um from the middle of the {side} edge")
            if side != "south":
                miss(f"clk is on the {side} edge")
            elif abs(offset) > CLOCK_TOLERANCE:
                miss(f"clk is {offset:+.3f} um from the middle of the south edge, over {CLOCK_TOLERANCE} um")
    if "clk" not in sides:
        miss("no placed clk pin")
    for name, side in sides.items():
        wanted = "south"
        if level == "rtu_top":
            base = name.split("[")[0]
            wanted = next((s for s, patterns in TOP_SIDES if any(fnmatch.fnmatchcase(base, p) for p in patterns)), None)
            if wanted is None:
                miss(f"pin {name} has no side in the plan")
                continue
        if side != wanted:
            miss(f"pin {name} is on the {side} edge, must be {wanted}")
    note(f"signal pins: {len(sides)} on their edges")

    # SUPPLY PINS
    layer = settings["supply_pin_layer"]
    if layer not in plan["supply_layers"]:
        miss(f"settings put the supply pins on {layer}, the plan on {' or '.join(plan['supply_layers'])}")
    supplies = {pin["use"]: [] for pin in block["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in block["pins"].items():
        if pin["use"] in supplies:
            supplies[pin["use"]] += [s[0] for s in pin["shapes"]]
    for use in ("POWER", "GROUND"):
        found = set(supplies.get(use, []))
        if not found:
            miss(f"no {use.lower()} pin shapes")
        elif found != {layer}:
            miss(f"{use.lower()} pins on {', '.join(sorted(found))}, settings say {layer}")
    note(f"supply pins on {layer}")

    # ROUTING LAYERS
    top = routing.index(plan["top_layer"])
    database = {}
    try:
        for line in open(args.layers):
            kind, low, high = line.split()
            database[kind] = (low, high)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the database's routing layers from {args.layers}: {error}")
    for kind in ("signal", "clock"):
        low, high = layer_range(settings[f"{kind}_layers"])
        if low not in routing or high not in routing or routing.index(high) > top:
            miss(f"settings route {kind} nets on {low}-{high}, the plan allows M1-{plan['top_layer']}")
        if database.get(kind) != (low, high):
            miss(f"database routes {kind} nets on {'-'.join(database.get(kind, ('none',)))}, settings say {low}-{high}")
    note(f"routing layers: signal {settings['signal_layers']}, clock {settings['clock_layers']}")

    # SCAN CHAINS
    scan_chains(level, plan, settings, Netlist(block, macros))


def rtl_synchronizers(level):
    first = []
    exempt = []
    files = glob.glob(f"{args.rtl}/*.sv")
    if not files:
        raise CheckError(f"no RTL in {args.rtl}")
    for path in files:
        text = open(path).read()
        for kind, instance in re.findall(r"^\s*(rtu_sync|rtu_reset_sync)\b(?:\s*#\s*\(.*?\))?\s*(\w+)\s*\(",
                                         text, re.M | re.S):
            first.append(re.compile(rf"(^|\.){instance}\.stage1(\[|\$|$)"))
            if kind == "rtu_reset_sync" and path.endswith(f"/{level}.sv"):
                exempt.append(instance + ".")
    return first, exempt


def package_value(name):
    values = package_values(f"{args.rtl}/rtu_pkg.sv")
    if name not in values:
        raise CheckError(f"rtu_pkg does not define {name}")
    return values[name]


def scan_chains(level, plan, settings, netlist):
    components = netlist.block["components"]
    if int(settings["chain_limit"]) > CHAIN_LIMIT:
        miss(f"settings allow {settings['chain_limit']} flops a chain, the plan {CHAIN_LIMIT}")
    count = package_value(plan["chains"])
    inputs = sorted(int(m.group(1)) for p in netlist.block["pins"] if (m := re.match(r"scan_in\[(\d+)\]$", p)))
    outputs = sorted(int(m.group(1)) for p in netlist.block["pins"] if (m := re.match(r"scan_out\[(\d+)\]$", p)))
    if len(inputs) != count or inputs != outputs:
        miss(f"{len(inputs)} scan_in and {len(outputs)} scan_out ports, {plan['chains']} is {count}")
    first_stages, exempt = rtl_synchronizers(level)
    on_chain = {}
    lengths = []
    for index in inputs:
        net = netlist.block["pins"][f"scan_in[{index}]"]["net"]
        length = 0
        hops = []
        passed = set()
        last = None
        end = None
        while True:
            loads = netlist.loads(net) if net in netlist.block["nets"] else []
            steps = [(i, p) for i, p in loads if i != "PIN" and
                     ((SCAN_FLOP.match(netlist.master(i)) and p == "SI") or
                      (netlist.macros[netlist.master(i)]["class"].startswith("BLOCK") and p.startswith("scan_in[")))]
            ports = [p for i, p in loads if i == "PIN" and p.startswith("scan_out[")]
            if len(steps) + len(ports) > 1:
                miss(f"chain {index} forks after {length} flops")
                break
            if ports:
                end = ports[0]
                break
            if not steps:
                break
            inst, pin = steps[0]
            if pin == "SI":
                if inst in on_chain:
                    miss(f"chain {index} meets {inst} of chain {on_chain[inst]} again")
                    break
                on_chain[inst] = index
                length += 1
                last = inst
                net = netlist.output_net(inst)
            else:
                if (inst, pin) in passed:
                    miss(f"chain {index} passes {inst} {pin} twice")
                    break
                passed.add((inst, pin))
                hops.append(inst)
                net = netlist.net_of.get((inst, "scan_out" + pin[len("scan_in"):]))
        lengths.append(length)
        through = f" through {', '.join(hops)}" if hops else ""
        note(f"chain {index}: {length} flops{through}, ends at {end or 'nothing'}")
        if end != f"scan_out[{index}]":
            miss(f"chain {index} ends at {end or 'no port'} after {length} flops, not at scan_out[{index}]")
        if length > CHAIN_LIMIT:
            miss(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")
        if last and any(p.search(last) for p in first_stages):
            miss(f"chain {index} ends on {last}, the first stage of a synchronizer")

    # FLOPS OFF THE CHAINS
    exempted = 0
    lost = []
    for name, entry in components.items():
        if not FLOP.match(entry["master"]) or name in on_chain:
            continue
        if any(name.startswith(prefix) for prefix in exempt) and not SCAN_FLOP.match(entry["master"]):
            exempted += 1
        else:
            lost.append(name)
    if lost:
        miss(f"{len(lost)} flops on no chain, such as {lost[0]}")
    note(f"scan: {len(inputs)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
         f"{len(on_chain)} flops on chains, {exempted} reset synchronizer flops exempt")


try:
    run()
except (CheckError, OSError) as error:
    miss(f"cannot check: {error}")
for failure in failures:
    note(f"FAIL {failure}")
note("FAIL floorplan check" if failures else "PASS floorplan check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
