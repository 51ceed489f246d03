#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH, from the slowest corner to the fastest")
parser.add_argument("--lef", required=True, help="abstract whose pins the models must have")
parser.add_argument("--cell", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines = []


def groups(text, keyword):
    """Name and body of each group such as pin("name") { ... }, found by counting braces."""
    found = []
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]+)"?\s*\)\s*\{{', text):
        depth, at = 1, match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def first_value(body, table):
    match = re.search(rf"{table}\(\w+\)\s*\{{\s*values\(\"([-\d.e]+)", body)
    return float(match.group(1)) if match else None


# ABSTRACT PINS
try:
    lef = open(args.lef).read()
except OSError as error:
    sys.exit(f"FAIL cannot read LEF {args.lef}: {error}")
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
    use = re.search(r"USE (\w+)", body)
    direction = re.search(r"DIRECTION (\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    lef_pins[name] = direction.group(1).lower() if direction else None

# MODELS
insertion = {}
lines.append(f"{'corner':6s} {'pins':>5s} {'setup':>6s} {'hold':>6s} {'out arcs':>8s}  clock insertion ps (min to max)")
for entry in args.lib:
    corner, _, path = entry.partition("=")
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        continue
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not library or library.group(1) != f"{args.cell}_{corner}":
        failures.append(f"{path} names its library {library.group(1) if library else 'nothing'}, "
                        f"must be {args.cell}_{corner}")
    cells = groups(text, "cell")
    if [name for name, _ in cells] != [args.cell]:
        failures.append(f"{path} holds cells {[name for name, _ in cells]}, must be {args.cell} alone")
        continue
    body = cells[0][1]
    supplies = {name for name, _ in groups(body, "pg_pin")}
    if supplies != {"VDD", "VSS"}:
        failures.append(f"{corner} model has supply pins {sorted(supplies)}, must be VDD and VSS")
    pins = dict(groups(body, "pin"))
    for name in sorted(set(lef_pins) - set(pins)):
        failures.append(f"{corner} model lacks pin {name}")
    for name in sorted(set(pins) - set(lef_pins)):
        failures.append(f"{corner} model has pin {name}, which the abstract lacks")
    setup = hold = outputs = 0
    for name, pin_body in pins.items():
        direction = re.search(r"direction : (\w+);", pin_body)
        direction = direction.group(1) if direction else None
        if name in lef_pins and direction != lef_pins[name]:
            failures.append(f"{corner} model has {name} as {direction}, the abstract as {lef_pins[name]}")
        if direction == "input" and not re.search(r"\bcapacitance : [\d.]+;", pin_body):
            failures.append(f"{corner} model gives input {name} no capacitance")
        types = re.findall(r"timing_type : (\w+);", pin_body)
        setup += "setup_rising" in types
        hold += "hold_rising" in types
        outputs += direction == "output" and ("rising_edge" in types or "combinational" in types)
    clock_text = []
    for clock in args.clock:
        pin_body = pins.get(clock, "")
        tree = {}
        for kind in ("min", "max"):
            arc = re.search(rf"timing_type : {kind}_clock_tree_path;(.*?)\n      \}}", pin_body, re.S)
            tree[kind] = first_value(arc.group(1), "cell_rise") if arc else None
        if not re.search(r"clock : true;", pin_body) or None in tree.values():
            failures.append(f"{corner} model has no clock tree path at {clock}")
            continue
        insertion.setdefault(clock, []).append((corner, tree["max"]))
        clock_text.append(f"{clock} {tree['min']:.1f} to {tree['max']:.1f}")
    if not setup or not hold or not outputs:
        failures.append(f"{corner} model has {setup} setup, {hold} hold and {outputs} output arcs")
    lines.append(f"{corner:6s} {len(pins):5d} {setup:6d} {hold:6d} {outputs:8d}  {', '.join(clock_text)}")

# CORNERS
# Each model must come from its own corner, so the insertion delay falls from the slow corner to the fast one.
for clock, values in insertion.items():
    for (slow, slower), (fast, faster) in zip(values, values[1:]):
        if faster >= slower:
            failures.append(f"{clock} insertion {faster:.1f} ps at {fast} is not below {slower:.1f} ps at {slow}")

for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append("FAIL model check" if failures else "PASS model check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
