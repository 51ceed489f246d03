#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path", required=True, help="layout that the GDS was streamed from")
parser.add_argument("--empty", action="append", default=[], help="cells that may stay empty, such as SRAM abstracts")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failures = []
lines = [f"stream {args.gds}, layout {args.def_path}"]

# LAYOUT
try:
    text = open(args.def_path).read()
except OSError as error:
    sys.exit(f"FAIL cannot read DEF {args.def_path}: {error}")
design = re.search(r"^DESIGN (\S+)", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not design or not units or not die or not components:
    sys.exit(f"FAIL {args.def_path} has no DESIGN, UNITS, DIEAREA or COMPONENTS")
masters = set(re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M))
del text

# STREAM
layout = klayout.db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL cannot read GDS {args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design.group(1)]:
    failures.append(f"top cells {tops}, must be {design.group(1)} alone")
cells = {cell.name: cell for cell in layout.each_cell()}
empty = [name for name, cell in cells.items() if cell.is_empty()]
for name in sorted(masters - set(cells)):
    failures.append(f"cell {name} of the layout is not in the stream")
for name in empty:
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.empty):
        failures.append(f"cell {name} is empty")
lines.append(f"{len(cells)} cells, {len(masters)} masters in the layout, empty: {' '.join(sorted(empty)) or 'none'}")
for name in sorted(masters):
    cell = cells.get(name)
    if cell is not None and cell.child_instances() > 0:
        lines.append(f"block {name}: {cell.child_instances()} instances, "
                     f"{cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")

# OUTLINE
scale = float(units.group(1))
x1, y1, x2, y2 = (int(v) / scale for v in die.groups())
top = layout.cell(design.group(1)) if layout.has_cell(design.group(1)) else None
if top is not None:
    box = top.dbbox()
    lines.append(f"top {design.group(1)}: {box.width():.3f} x {box.height():.3f} um, die {x2 - x1:.3f} x {y2 - y1:.3f} um")
    if box.left < x1 - 0.001 or box.bottom < y1 - 0.001 or box.right > x2 + 0.001 or box.top > y2 + 0.001:
        failures.append(f"shapes reach outside the die: {box}")

for failure in failures:
    lines.append(f"FAIL {failure}")
lines.append("FAIL stream check" if failures else "PASS stream check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
