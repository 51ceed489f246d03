#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
ANONYMOUS = re.compile(r"^_\d+_$")
TOP = "rtu_top"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat gate-level netlist of the top")
parser.add_argument("--cells-report", help="synthesis cell report whose total must match")
parser.add_argument("--registers", metavar="PREFIX", help="also list the flops under this instance prefix by name")
args = parser.parse_args()


class ParseError(Exception):
    pass


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(body, first_line):
    line = first_line
    statement = []
    start = line
    for character in body:
        if not statement and character.isspace():
            line += character == "\n"
            start = line
            continue
        statement.append(character)
        line += character == "\n"
        if character == ";":
            yield start, "".join(statement)
            statement = []
    rest = "".join(statement).strip()
    if rest:
        raise ParseError(f"line {start}: statement without ';': {rest[:60]}")


def expand(expression, widths, line):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ParseError(f"line {line}: unbalanced concatenation {expression[:60]}")
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part, widths, line)
        return bits
    if re.fullmatch(r"\d*'[bB][01xzXZ]+", expression):
        return [None] * len(expression.split("'")[1][1:])
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise ParseError(f"line {line}: cannot read connection {expression[:60]}")
    name = match.group(1)
    if match.group(2) is None:
        if name not in widths:
            raise ParseError(f"line {line}: undeclared net {name}")
        high, low = widths[name]
    elif match.group(4) is None:
        return [f"{name}[{match.group(3)}]"]
    else:
        high, low = int(match.group(3)), int(match.group(4))
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = strip_comments(open(path).read())
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ParseError(f"expected one flat module, found {len(modules)}")
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    end = text.find("endmodule", header.end() if header else 0)
    if not header or end < 0:
        raise ParseError("no module header or no endmodule")
    first_line = text.count("\n", 0, header.end()) + 1

    widths = {}
    instances = []
    declaration = re.compile(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+);", re.S)
    instance = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;", re.S)
    for line, statement in split_statements(text[header.end():end], first_line):
        match = declaration.fullmatch(statement)
        if match:
            if match.group(1) == "inout":
                raise ParseError(f"line {line}: inout port {match.group(5).strip()}")
            span = (int(match.group(3)), int(match.group(4))) if match.group(2) else (None, None)
            for name in match.group(5).split(","):
                widths[name.strip()] = span
            continue
        match = instance.fullmatch(statement)
        if not match:
            raise ParseError(f"line {line}: cannot read statement {statement[:60]!r}")
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            depth = 1
            position = pin.end()
            while depth:
                if position >= len(body):
                    raise ParseError(f"line {line}: unbalanced pin {pin.group(1)} of {name}")
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[pin.group(1)] = expand(body[pin.end():position - 1], widths, line)
        if not pins and body.strip():
            raise ParseError(f"line {line}: {name} connects by order, not by name")
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        raise ParseError("no instances")
    return instances


# UNITS
def unit_of(name):
    if ANONYMOUS.match(name):
        return None
    if "." not in name:
        return TOP
    first = name.split(".")[0]
    return TOP if first.endswith("_reset_sync") else first


def attribute(instances):
    units = []
    index = {}

    def bit(unit):
        if unit not in index:
            index[unit] = len(units)
            units.append(unit)
        return 1 << index[unit]

    driver = {}
    sinks = {}
    kind = []
    own = []
    for number, (master, name, pins) in enumerate(instances):
        standard = STANDARD_CELL.match(master)
        if standard and SEQUENTIAL.match(master):
            kind.append("register")
        elif standard:
            kind.append("logic")
            if not OUTPUT_PINS & pins.keys():
                raise ParseError(f"cell {name} ({master}) has no known output pin")
        else:
            kind.append("block")
        unit = unit_of(name)
        own.append(bit(unit) if unit and not name.startswith("u_tile") else 0)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if standard and pin in OUTPUT_PINS:
                    if net in driver and kind[driver[net]] != "block":
                        raise ParseError(f"net {net} has two drivers")
                    driver[net] = number
                else:
                    sinks.setdefault(net, []).append(number)
                    if not standard:
                        driver.setdefault(net, number)

    if len(units) < 3:
        raise ParseError("the registers carry no unit names, so the gates cannot be placed")

    # FANOUT AND FANIN OF THE LOGIC
    fanout = [set() for _ in instances]
    fanin = [set() for _ in instances]
    for net, readers in sinks.items():
        source = driver.get(net)
        if source is None:
            continue
        for reader in readers:
            if reader != source:
                fanout[source].add(reader)
                fanin[reader].add(source)

    logic = [number for number, entry in enumerate(kind) if entry == "logic"]
    waiting = {number: sum(1 for source in fanin[number] if kind[source] == "logic") for number in logic}
    order = [number for number in logic if waiting[number] == 0]
    for number in order:
        for reader in fanout[number]:
            if kind[reader] == "logic":
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    order.append(reader)
    if len(order) != len(logic):
        raise ParseError(f"{len(logic) - len(order)} logic cells lie on combinational loops")

    forward = [0] * len(instances)
    backward = [0] * len(instances)
    for number in order:
        for source in fanin[number]:
            backward[number] |= backward[source] if kind[source] == "logic" else own[source]
    for number in reversed(order):
        for reader in fanout[number]:
            forward[number] |= forward[reader] if kind[reader] == "logic" else own[reader]

    # ONE UNIT FOR EACH CELL
    # A gate belongs to the unit whose registers it feeds. A gate that feeds several units, or only ports and
    # tiles, belongs to the unit that drives it, such as a buffer tree of the kill broadcast.
    result = []
    for number, (master, name, pins) in enumerate(instances):
        if kind[number] != "logic":
            result.append(unit_of(name) if not name.startswith("u_tile") else "tiles")
            continue
        choices = [forward[number], forward[number] & backward[number], backward[number]]
        unit = "shared"
        for mask in choices:
            if mask and mask & (mask - 1) == 0:
                unit = units[mask.bit_length() - 1]
                break
        result.append(unit)
    return result


# TABLE
def family(unit):
    return re.sub(r"\d+$", "", unit)


def report(instances, result, expected):
    totals = {}
    for (master, name, pins), unit in zip(instances, result):
        entry = totals.setdefault(unit, {"cells": 0, "flops": 0, "gates": 0, "macros": 0})
        if STANDARD_CELL.match(master):
            entry["cells"] += 1
            entry["flops"] += bool(FLOP.match(master))
            entry["gates"] += bool(CLOCK_GATE.match(master))
        elif unit != "tiles":
            entry["macros"] += 1

    rows = {}
    for unit in sorted(totals):
        rows.setdefault(family(unit) if unit not in ("shared", "tiles") else unit, []).append(unit)
    print(f"{'unit':16s} {'instances':>9s} {'cells':>8s} {'flops':>7s} {'clock gates':>11s} {'srams':>6s}  each")
    grand = {"cells": 0, "flops": 0, "gates": 0, "macros": 0}
    for group in sorted(rows, key=lambda key: -sum(totals[unit]["cells"] for unit in rows[key])):
        if group == "tiles":
            continue
        members = rows[group]
        sums = {key: sum(totals[unit][key] for unit in members) for key in grand}
        for key in grand:
            grand[key] += sums[key]
        each = {tuple(totals[unit].values()) for unit in members}
        note = ""
        if len(members) > 1:
            note = "same in every instance" if len(each) == 1 else "cells " + " ".join(
                str(totals[unit]["cells"]) for unit in members)
        print(f"{group:16s} {len(members):9d} {sums['cells']:8d} {sums['flops']:7d} {sums['gates']:11d} "
              f"{sums['macros']:6d}  {note}")
    tiles = sum(1 for (master, name, pins), unit in zip(instances, result) if unit == "tiles")
    print(f"{'total':16s} {'':9s} {grand['cells']:8d} {grand['flops']:7d} {grand['gates']:11d} {grand['macros']:6d}")
    placed = grand["cells"] + grand["macros"] + tiles
    print(f"instances {placed} = {grand['cells']} cells + {grand['macros']} SRAMs + {tiles} tiles")
    if expected is not None and expected != placed:
        raise ParseError(f"the cell report counts {expected} cells, the netlist {placed}")


def list_registers(instances, prefix):
    groups = {}
    for master, name, pins in instances:
        if FLOP.match(master) and name.startswith(prefix):
            group = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))
            groups[group] = groups.get(group, 0) + 1
    if not groups:
        raise ParseError(f"no flops under {prefix}")
    print(f"flops under {prefix}: {sum(groups.values())}")
    for group in sorted(groups):
        print(f"{groups[group]:7d}  {group}")


def reported_cells(path):
    match = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells\s*$", open(path).read(), re.M)
    if not match:
        raise ParseError(f"no cell total in {path}")
    return int(match.group(1))


try:
    expected = reported_cells(args.cells_report) if args.cells_report else None
    instances = read_netlist(args.netlist)
    report(instances, attribute(instances), expected)
    if args.registers:
        list_registers(instances, args.registers)
except (ParseError, OSError) as error:
    print(f"FAIL {args.netlist}: {error}", file=sys.stderr)
    sys.exit(1)
