#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from layout import CheckError, clean, read_settings, shape_transform

# PLAN
SIDES = [
    ("west", ["ray_*", "pair_*"]),
    ("east", ["shader_*", "result_*"]),
    ("north", ["fill_*"]),
    ("south", ["ahb_*", "clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in", "scan_out"]),
]
SUPPLY_LAYERS = ["M8", "M9"]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGE_TOLERANCE = 0.001            # um between a pin shape and its die edge

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_path", required=True, help="routed layout that the abstract was written from")
parser.add_argument("--settings", required=True)
parser.add_argument("--pins", required=True, help="pin listing to write")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines = []


def read_layout(path):
    """Die, design name and pins of a DEF, without its components and nets."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not design or not section:
        raise CheckError(f"{path} has no DESIGN, UNITS, rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for statement in (s.strip() for s in section.group(1).split(";")):
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                              r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(v) for v in corners)
                px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                ax, ay = shape_transform(orient, x1, y1)
                bx, by = shape_transform(orient, x2, y2)
                shapes.append((layer, (px + min(ax, bx)) / scale, (py + min(ay, by)) / scale,
                               (px + max(ax, bx)) / scale, (py + max(ay, by)) / scale))
        pins[clean(name.group(1))] = {"direction": direction.group(1) if direction else "INPUT",
                                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return design.group(1), tuple(int(v) / scale for v in die.groups()), pins


def read_abstract(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    kind = re.search(r"CLASS (\w+)", body)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, pin_body = pin.groups()
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                shapes.append((layer, *(float(v) for v in rect.groups())))
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if rect:
                obstructions.setdefault(layer, []).append(tuple(float(v) for v in rect.groups()))
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "class": kind.group(1) if kind else None, "pins": pins, "obstructions": obstructions}


def edge_of(shapes, width, height):
    x1 = min(s[1] for s in shapes)
    y1 = min(s[2] for s in shapes)
    x2 = max(s[3] for s in shapes)
    y2 = max(s[4] for s in shapes)
    distance = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(distance, key=distance.get)
    position = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
    return side, distance[side], position


def run():
    settings = read_settings(args.settings, ["hor_pin_layers", "ver_pin_layers"])
    side_layers = {"west": settings["hor_pin_layers"].split(), "east": settings["hor_pin_layers"].split(),
                   "north": settings["ver_pin_layers"].split(), "south": settings["ver_pin_layers"].split()}
    design, die, layout_pins = read_layout(args.def_path)
    macro = read_abstract(args.lef, design)
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    lines.append(f"abstract {args.lef} of {design}, layout {args.def_path}")
    if macro["class"] != "BLOCK":
        failures.append(f"macro class is {macro['class']}, must be BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        failures.append(f"size {macro['size']} differs from the die {width:.3f} x {height:.3f}")
    lines.append(f"outline {width:.3f} x {height:.3f} um")

    # SIGNAL PINS
    wanted = {n for n, p in layout_pins.items() if p["use"] not in ("POWER", "GROUND")}
    present = {n for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(wanted - present):
        failures.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(present - wanted):
        failures.append(f"pin {name} of the abstract is not a pin of the layout")
    listing = []
    counts = {}
    for name in sorted(present & wanted):
        pin = macro["pins"][name]
        if pin["direction"] != layout_pins[name]["direction"]:
            failures.append(f"pin {name} is {pin['direction']} in the abstract, {layout_pins[name]['direction']} in the layout")
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        side, distance, position = edge_of(pin["shapes"], width, height)
        layers = sorted({s[0] for s in pin["shapes"]})
        base = name.split("[")[0]
        plan_side = next((s for s, patterns in SIDES if any(fnmatch.fnmatchcase(base, p) for p in patterns)), None)
        if distance > EDGE_TOLERANCE:
            failures.append(f"pin {name} is {distance:.3f} um inside the {side} edge")
        if plan_side is None:
            failures.append(f"pin {name} has no edge in the plan")
        elif side != plan_side:
            failures.append(f"pin {name} is on the {side} edge, must be {plan_side}")
        for layer in layers:
            if layer not in side_layers[side]:
                failures.append(f"pin {name} is on {layer}, the {side} edge takes {' or '.join(side_layers[side])}")
        listing.append((side, position, name, pin["direction"], ",".join(layers)))
        count = counts.setdefault(side, {})
        for layer in layers:
            count[layer] = count.get(layer, 0) + 1
    lines.append(f"signal pins {len(present)} in the abstract, {len(wanted)} in the layout")
    for side in ("west", "east", "north", "south"):
        members = sorted(entry for entry in listing if entry[0] == side)
        if not members:
            continue
        layer_text = ", ".join(f"{n} on {layer}" for layer, n in sorted(counts[side].items()))
        lines.append(f"{side:6s} {len(members):4d} pins ({layer_text}) from {members[0][1]:.3f} to {members[-1][1]:.3f} um")

    # SUPPLY PINS
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use.lower()} pin {name}")
            continue
        layers = {s[0] for s in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            shapes = [s for s in pin["shapes"] if s[0] == layer]
            if not shapes:
                failures.append(f"supply pin {name} has no shape on {layer}")
            else:
                lines.append(f"supply pin {name} on {layer}: {len(shapes)} straps")
        for layer in sorted(layers - set(SUPPLY_LAYERS)):
            failures.append(f"supply pin {name} has shapes on {layer}, outside {' and '.join(SUPPLY_LAYERS)}")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED_LAYERS:
        rects = macro["obstructions"].get(layer, [])
        covered = any(r[0] <= 0.001 and r[1] <= 0.001 and r[2] >= width - 0.001 and r[3] >= height - 0.001
                      for r in rects)
        if not covered:
            failures.append(f"no obstruction over the whole block on {layer}")
    routing = [layer for layer in macro["obstructions"] if re.fullmatch(r"M\d+", layer)]
    lines.append("obstructions on " + " ".join(routing))

    with open(args.pins, "w") as listing_file:
        listing_file.write("edge   position_um  direction  layer  pin\n")
        for side, position, name, direction, layers in sorted(listing):
            listing_file.write(f"{side:6s} {position:11.3f}  {direction:9s}  {layers:5s}  {name}\n")


try:
    run()
except CheckError as error:
    failures.append(str(error))
for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append("FAIL abstract check" if failures else "PASS abstract check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
shown = lines if len(lines) <= 40 else lines[:39] + [f"... {len(lines) - 40} more lines in {args.report}", lines[-1]]
print("\n".join(shown))
sys.exit(1 if failures else 0)
