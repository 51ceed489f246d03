#!/usr/bin/env python3
import argparse
import sys

from layout import CheckError, read_def, read_lef

SLVT_LIMIT = 35.0                 # percent of the cells of a level

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# Physical-only cells (taps, fillers, decaps) are left out, so they cannot dilute the share.
try:
    _, macros, _ = read_lef(args.lef)
    block = read_def(args.def_path)
    counts = {"SL": 0, "L": 0, "other": 0}
    for name, entry in block["components"].items():
        master = macros.get(entry["master"])
        if master is None:
            raise CheckError(f"no LEF for {entry['master']} ({name})")
        if not master["class"].startswith("CORE") or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        flavour = entry["master"].rsplit("_", 1)[-1]
        counts[flavour if flavour in counts else "other"] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError(f"no standard cells in {args.def_path}")
    share = 100.0 * counts["SL"] / cells
    lines = [f"level {block['design']}, {args.def_path}",
             f"cells {cells}: SLVT {counts['SL']}, LVT {counts['L']}, other {counts['other']}",
             f"SLVT share {share:.1f}% (limit {SLVT_LIMIT:.0f}%)"]
    if share > SLVT_LIMIT:
        lines.append(f"FAIL SLVT share {share:.1f}% is over {SLVT_LIMIT:.0f}%")
except (CheckError, OSError) as error:
    lines = [f"FAIL cannot check: {error}"]
failed = any(line.startswith("FAIL") for line in lines)
lines.append("FAIL SLVT check" if failed else "PASS SLVT check")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
