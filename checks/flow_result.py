#!/usr/bin/env python3
import pathlib
import re
import sys


def worst_slack(path):
    text = path.read_text()
    slacks = [float(value) for value in re.findall(r"^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        if re.search(r"No paths found", text):
            raise SystemExit(f"FAIL {path}: no timed path")
        raise SystemExit(f"FAIL {path}: no endpoint line could be read")
    return min(slacks)


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{level}:{check}") or key.startswith(f"{level}:{check}:")
               for key in keys)


# Negative slack, router DRC violations and unrouted nets fail unless signoff/pending lists LEVEL:slack or
# LEVEL:routing.
def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: flow_result.py LEVEL REPORTS STAGE [PENDING]")
    level, reports, stage = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
    pending = pathlib.Path(sys.argv[4] if len(sys.argv) == 5 else "signoff/pending")
    keys = pending_keys(pending)
    misses = []

    # TIMING
    setup = worst_slack(reports / f"{stage}_ends.rpt")
    print(f"{level} {stage}: worst setup slack {setup:.1f} ps at the slow corner")
    if setup < 0 and not listed(keys, level, "slack"):
        misses.append(f"setup slack {setup:.1f} ps")
    hold_report = reports / f"{stage}_hold_ends.rpt"
    if hold_report.exists():
        hold = worst_slack(hold_report)
        print(f"{level} {stage}: worst hold slack {hold:.1f} ps at the fast corner")
        if hold < 0 and not listed(keys, level, "slack"):
            misses.append(f"hold slack {hold:.1f} ps")

    # ROUTING
    if stage in ("route", "eco", "port_eco"):
        drc_text = (reports / f"{stage}_drc.rpt").read_text()
        violations = len(re.findall(r"^\s*violation type", drc_text, re.M | re.I))
        result = (reports / f"{stage}_result.rpt").read_text()
        found = re.search(r"^unrouted nets (\d+)$", result, re.M)
        if not found:
            raise SystemExit(f"FAIL {reports / f'{stage}_result.rpt'}: no count of unrouted nets")
        unrouted = int(found.group(1))
        print(f"{level} {stage}: {violations} router DRC violations, {unrouted} unrouted nets")
        if (violations or unrouted) and not listed(keys, level, "routing"):
            misses.append(f"{violations} DRC violations and {unrouted} unrouted nets")

    if misses:
        raise SystemExit(f"FAIL {level}: " + ", ".join(misses) + f" not listed in {pending}")
    print(f"PASS {level} {stage}")


if __name__ == "__main__":
    main()
