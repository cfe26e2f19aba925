#!/usr/bin/env python3
import csv
import json
import math
import os
import re
import sys
from collections import Counter

CLOCK_PORTS = ("core_clk", "hclk")
TOLERANCE = 0.001
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

KINDS = ("clock network", "registers", "combinational logic", "SRAMs", "other")
CLOCK, REGISTER, LOGIC, SRAM, OTHER = KINDS

UNIT_NAME = re.compile(r"(lanes\[\d+\]|image_banks\[\d+\]|u_(?:ingress|route|dispatch|image_xbar|egress|regs|cdc|ahb"
                       r"|core_reset_sync|ingress_buffer_\d+|egress_buffer_\d+|route_table|descriptor_bank_\d+"
                       r"|image_bank_\d+))\.")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_slgcp")
CLOCK_BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap)")
OTHER_CELL = re.compile(r"sg13g2_(tiehi|tielo|antenna|fill|decap)")

# Pin directions of the kit's cells. An SRAM pin is an input unless it is A_DOUT.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INPUT_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "D1", "A_N", "B_N", "C_N", "D_N",
              "S", "S0", "S1", "SCE", "SCD", "CLK", "RESET_B", "SET_B", "GATE", "GATE_N"}


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def off_by(value, reference):
    return abs(value - reference) > TOLERANCE * abs(reference)


# POWER TABLE
def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise Failure(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path} line {number} has {len(fields)} fields, not 6: {line[:120]}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number}: a power is not a number: {line[:120]}")
        if not all(math.isfinite(value) for value in watts):
            raise Failure(f"{path} line {number}: a power is not finite: {line[:120]}")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    check = (report.get("checks") or {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass")
    items = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not run:
        raise Failure(f"{path}: the power check does not name its run, mode and corner")
    return {"figures": figures, "run": run.group(1), "mode": run.group(2), "corner": run.group(3),
            "annotated": items.get("annotated", ""), "notes": check.get("notes", []),
            "verdict": report.get("verdict", "?"), "name": report.get("name", "?")}


# NETLIST
STATEMENT = re.compile(r"\s*((?:\\\S*\s|[^;\\])*);")
TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bodhBODH][\w?]+|\d+)|([()\[\]{},.:=])|(\S))")


class Netlist:
    def __init__(self):
        self.names = []
        self.cells = []
        self.pins = []  # per instance: [(pin, net, is_output)]
        self.net_ids = {}
        self.inputs = set()
        self.outputs = set()

    def net(self, name):
        return self.net_ids.setdefault(name, len(self.net_ids))


def tokens_of(body, text, position):
    found = []
    for token in TOKEN.finditer(body):
        escaped, word, number, mark, stray = token.groups()
        if stray:
            where = line_of(text, position + token.start(5))
            raise Failure(f"line {where}: unexpected '{stray}' in: {' '.join(body.split())[:120]}")
        found.append(escaped or word or number or mark)
    return found


def references(tokens, at, text, position):
    """Net names of one connection or assignment, from tokens[at], and the index after them."""
    def one(at):
        name = tokens[at]
        if "'" in name:
            return None, at + 1
        at += 1
        while at < len(tokens) and tokens[at] == "[":
            if at + 2 >= len(tokens) or tokens[at + 2] != "]":
                raise Failure(f"line {line_of(text, position)}: a bit select is not closed")
            name += f"[{tokens[at + 1]}]"
            at += 3
        return name, at

    if tokens[at] == "{":
        names, at = [], at + 1
        while True:
            name, at = one(at)
            names.append(name)
            if tokens[at] == "}":
                return names, at + 1
            if tokens[at] != ",":
                raise Failure(f"line {line_of(text, position)}: a concatenation is not closed")
            at += 1
    name, at = one(at)
    return [name], at


def direction(cell, pin, text, position):
    if cell.startswith("RM_IHPSG13_"):
        return pin == "A_DOUT"
    if pin in OUTPUT_PINS:
        return True
    if pin in INPUT_PINS:
        return False
    raise Failure(f"line {line_of(text, position)}: pin {pin} of {cell} has no known direction")


def read_netlist(path):
    text = read_text(path)
    netlist = Netlist()
    position = 0
    ended = False
    while True:
        statement = STATEMENT.match(text, position)
        if not statement:
            break
        start, position = statement.start(1), statement.end()
        tokens = tokens_of(statement.group(1), text, start)
        try:
            head = tokens[0]
            if head == "module":
                pass
            elif head in ("input", "output", "wire"):
                bits = [None]
                names = tokens[1:]
                if names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    names = names[5:]
                if not names or any(token != "," for token in names[1::2]):
                    raise Failure(f"line {line_of(text, start)}: can't read '{' '.join(tokens)[:120]}'")
                for name in names[::2]:
                    for bit in bits:
                        full = name if bit is None else f"{name}[{bit}]"
                        if head == "input":
                            netlist.inputs.add(full)
                        elif head == "output":
                            netlist.outputs.add(full)
            elif head == "assign":
                target, at = references(tokens, 1, text, start)
                if tokens[at] != "=":
                    raise Failure(f"line {line_of(text, start)}: an assignment without '='")
                source, at = references(tokens, at + 1, text, start)
                if at != len(tokens) or len(target) != 1 or target[0] not in netlist.outputs or len(source) != 1:
                    raise Failure(f"line {line_of(text, start)}: an assignment that is not of one net to an output port")
            elif re.fullmatch(r"(sg13g2|RM_IHPSG13)_\w+", head) and tokens[2] == "(" and tokens[-1] == ")":
                netlist.names.append(tokens[1])
                netlist.cells.append(head)
                connections = []
                at = 3
                while at < len(tokens) - 1:
                    if tokens[at] != "." or tokens[at + 2] != "(":
                        raise Failure(f"line {line_of(text, start)}: a connection of {tokens[1]} is not .PIN(net)")
                    pin = tokens[at + 1]
                    output = direction(head, pin, text, start)
                    at += 3
                    if tokens[at] != ")":
                        names, at = references(tokens, at, text, start)
                        connections += [(pin, netlist.net(name), output) for name in names if name is not None]
                    if tokens[at] != ")":
                        raise Failure(f"line {line_of(text, start)}: a connection of {tokens[1]} is not closed")
                    at += 1
                    if tokens[at] == ",":
                        at += 1
                netlist.pins.append(connections)
            else:
                raise Failure(f"line {line_of(text, start)}: can't read '{' '.join(tokens)[:120]}'")
        except IndexError:
            raise Failure(f"line {line_of(text, start)}: a statement ends early: {' '.join(tokens)[:120]}")
    rest = text[position:].split()
    if rest != ["endmodule"]:
        raise Failure(f"line {line_of(text, position)}: can't read '{' '.join(rest)[:120]}' at the end")
    if not netlist.names:
        raise Failure(f"{path} holds no instance")
    if len(set(netlist.names)) != len(netlist.names):
        raise Failure(f"{path} names an instance twice")
    return netlist


# KINDS
def connectivity(netlist):
    count = len(netlist.net_ids)
    driver = [None] * count
    loads = [[] for _ in range(count)]
    for index, connections in enumerate(netlist.pins):
        for pin, net, output in connections:
            if output:
                if driver[net] is not None:
                    raise Failure(f"net {net_name(netlist, net)} has two drivers")
                driver[net] = index
            else:
                loads[net].append((index, pin))
    return driver, loads


def net_name(netlist, net):
    return next(name for name, number in netlist.net_ids.items() if number == net)


def clock_network(netlist, loads):
    """Instances reached from the clock ports through buffers, inverters and clock gates."""
    outputs = [[net for _, net, output in connections if output] for connections in netlist.pins]
    reached = set()
    missing = [port for port in CLOCK_PORTS if port not in netlist.net_ids]
    if missing:
        raise Failure(f"the netlist has no clock port {', '.join(missing)}")
    waiting = [netlist.net_ids[port] for port in CLOCK_PORTS]
    while waiting:
        net = waiting.pop()
        for index, pin in loads[net]:
            cell = netlist.cells[index]
            through = (CLOCK_BUFFER_CELL.match(cell) and pin == "A") or (CLOCK_GATE_CELL.match(cell) and pin == "CLK")
            if through and index not in reached:
                reached.add(index)
                waiting.extend(outputs[index])
    return reached


def kind_of(name, cell, clocked):
    if cell.startswith("RM_IHPSG13_"):
        return SRAM
    if clocked:
        return CLOCK
    if OTHER_CELL.match(cell) or name.startswith("eco_"):
        return OTHER
    if REGISTER_CELL.match(cell):
        return REGISTER
    if cell.startswith("sg13g2_"):
        return LOGIC
    raise Failure(f"instance {name} is of the cell {cell}, which is neither the kit's standard cell nor its SRAM")


def unit_of(name):
    found = UNIT_NAME.match(name)
    return found.group(1) if found else None


# UNITS BY CONNECTIVITY
def reach(roots, step):
    """{net: frozenset of endpoints} for the roots and every net behind them. step(net) gives the
    net's own endpoints and the nets to follow. A net met again on its own path adds nothing."""
    memo = {}
    loops = 0
    for root in roots:
        if root in memo:
            continue
        path = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            ends, following = step(net)
            if not expanded:
                path.add(net)
                stack.append((net, True))
                for other in following:
                    if other in path:
                        loops += 1
                    elif other not in memo:
                        stack.append((other, False))
                continue
            path.discard(net)
            parts = [memo[other] for other in following if memo.get(other)]
            if not ends and len(parts) == 1:
                memo[net] = parts[0]
            else:
                merged = set(ends)
                for part in parts:
                    merged |= part
                memo[net] = frozenset(merged)
    return memo, loops


def majority(endpoints, units):
    counts = Counter(units[index] for index in endpoints)
    if not counts:
        return None
    return min(counts.items(), key=lambda item: (-item[1], item[0]))[0]


def assign_units(netlist, kinds, driver, loads):
    """Unit of each instance, and how it was found: name, forward, backward or None."""
    count = len(netlist.names)
    named = [unit_of(name) for name in netlist.names]
    outputs = [[net for _, net, output in connections if output] for connections in netlist.pins]
    inputs = [[net for _, net, output in connections if not output] for connections in netlist.pins]
    gates = {index for index in range(count) if kinds[index] == CLOCK and CLOCK_GATE_CELL.match(netlist.cells[index])}

    # Registers, SRAMs and clock gates end a trace, and count when their name gives a unit.
    def is_end(index, pin):
        if named[index] is None:
            return False
        if kinds[index] in (REGISTER, SRAM):
            return True
        return index in gates and pin == "GATE"

    def forward(net):
        ends, following = [], []
        for index, pin in loads[net]:
            if is_end(index, pin):
                ends.append(index)
            elif kinds[index] == LOGIC:
                following.extend(outputs[index])
        return ends, following

    def backward(net):
        index = driver[net]
        if index is None:
            return [], []
        if kinds[index] in (REGISTER, SRAM) and named[index] is not None:
            return [index], []
        if kinds[index] == LOGIC:
            return [], inputs[index]
        return [], []

    units = list(named)
    how = ["name" if unit else None for unit in named]
    unnamed = [index for index in range(count) if named[index] is None and kinds[index] in (REGISTER, LOGIC)]
    ahead, loops_ahead = reach([net for index in unnamed for net in outputs[index]], forward)
    for index in unnamed:
        endpoints = set()
        for net in outputs[index]:
            endpoints |= ahead.get(net, frozenset())
        unit = majority(endpoints, named)
        if unit:
            units[index], how[index] = unit, "forward"
    left = [index for index in unnamed if how[index] is None]
    behind, loops_behind = reach([net for index in left for net in inputs[index]], backward)
    for index in left:
        startpoints = set()
        for net in inputs[index]:
            startpoints |= behind.get(net, frozenset())
        unit = majority(startpoints, named)
        if unit:
            units[index], how[index] = unit, "backward"
    for index in range(count):
        if kinds[index] in (CLOCK, OTHER):
            units[index], how[index] = None, None
    return units, how, loops_ahead + loops_behind


# REPORT
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "0.0"


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [f" {cell}" if str(cell) else "" for cell in row]
        lines.append(f"   * -{cells[0]}")
        lines.extend(f"     -{cell}" for cell in cells[1:])
    return lines + [""]


def main():
    if len(sys.argv) != 3:
        print("usage: power_breakdown.py SIGNOFF_FOLDER OUTPUT_FOLDER")
        return 2
    folder, output = sys.argv[1:]
    try:
        return breakdown(folder, output)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1


def breakdown(folder, output):
    table_path = os.path.join(folder, "power", "instances.tsv")
    report_path = os.path.join(folder, "report.json")
    netlist_path = os.path.join(folder, "layout", "final.v")
    for path in (table_path, report_path, netlist_path):
        if not os.path.isfile(path):
            raise Failure(f"can't read {path}: no such file")
    report = read_report(report_path)
    figures = report["figures"]
    rows = read_instances(table_path)
    try:
        netlist = read_netlist(netlist_path)
    except Failure as error:
        raise Failure(f"{netlist_path}: {error}")

    # Sums
    failures = []
    # The timer sums each instance in single precision, so its parts may miss its total by a few parts in 1e8.
    uneven = [name for name, (_, internal, switching, leakage, total) in rows.items()
              if abs(internal + switching + leakage - total) > 1e-6 * max(abs(internal), abs(switching), abs(leakage), abs(total))]
    for name in uneven[:10]:
        cell, internal, switching, leakage, total = rows[name]
        failures.append(f"{name} ({cell}): internal, switching and leakage add up to {(internal + switching + leakage) * 1e3:.6g} mW, "
                        f"its total is {total * 1e3:.6g} mW")
    if len(uneven) > 10:
        failures.append(f"{len(uneven) - 10} more instances whose parts do not add up to their total")
    sums = [sum(row[column] for row in rows.values()) for column in range(1, 5)]
    for label, value, figure in zip(("internal", "switching", "leakage", "total"), sums,
                                    ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")):
        if off_by(value * 1e3, figures[figure]):
            failures.append(f"{label} power of the instances is {value * 1e3:.4f} mW, report.json's {figure} is "
                            f"{figures[figure]:.4f} mW (more than {TOLERANCE:.1%} apart)")

    # Instances
    listed = set(netlist.names)
    missing = [name for name in netlist.names if name not in rows]
    if missing:
        failures.append(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    unlisted = [name for name, row in rows.items() if name not in listed and not PHYSICAL_CELL.match(row[0])]
    if unlisted:
        failures.append(f"{len(unlisted)} instances with power are not in the netlist, such as {unlisted[0]}")
    for name, cell in zip(netlist.names, netlist.cells):
        if name in rows and rows[name][0] != cell:
            failures.append(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")
            break
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1
    print(f"pass  {sums[3] * 1e3:.3f} mW over {len(rows)} instances, report.json's power_mw {figures['power_mw']:.3f} mW "
          f"(within {TOLERANCE:.1%}), and each instance's parts add up to its total")

    # Kinds
    driver, loads = connectivity(netlist)
    clocked = clock_network(netlist, loads)
    kinds = [kind_of(name, cell, index in clocked) for index, (name, cell) in enumerate(zip(netlist.names, netlist.cells))]
    stray_gates = sum(1 for index, cell in enumerate(netlist.cells) if CLOCK_GATE_CELL.match(cell) and index not in clocked)
    units, how, loops = assign_units(netlist, kinds, driver, loads)

    by_name = {name: index for index, name in enumerate(netlist.names)}
    entries = []  # (name, cell, kind, unit, how, internal, switching, leakage, total)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        index = by_name.get(name)
        if index is None:
            entries.append((name, cell, OTHER, None, None, internal, switching, leakage, total))
        else:
            entries.append((name, cell, kinds[index], units[index], how[index], internal, switching, leakage, total))

    # Table 1
    grand = sums[3]
    kind_rows = []
    for kind in KINDS:
        chosen = [entry for entry in entries if entry[2] == kind]
        parts = [sum(entry[column] for entry in chosen) for column in range(5, 9)]
        kind_rows.append([kind, f"{len(chosen):,}"] + [milliwatts(value) for value in parts] + [percent(parts[3], grand)])
    kind_rows.append(["total", f"{len(entries):,}"] + [milliwatts(value) for value in sums] + ["100.0"])

    def power_of(test):
        return sum(entry[8] for entry in entries if test(entry))

    spare_flops = power_of(lambda entry: entry[2] == OTHER and REGISTER_CELL.match(entry[1]))
    spares = power_of(lambda entry: entry[0].startswith("eco_"))
    regrouped = {
        "clock": power_of(lambda entry: entry[2] == CLOCK),
        "sequential": power_of(lambda entry: entry[2] == REGISTER) + spare_flops,
        "combinational": power_of(lambda entry: entry[2] in (LOGIC, OTHER)) - spare_flops,
        "macro": power_of(lambda entry: entry[2] == SRAM),
    }
    made_of = {
        "clock": "clock network",
        "sequential": "registers and the spare flops",
        "combinational": "combinational logic and other, less the spare flops",
        "macro": "SRAMs",
    }
    group_rows = [[group, f"{figures[group + '_power_mw']:.3f}", milliwatts(watts),
                   f"{watts * 1e3 - figures[group + '_power_mw']:+.3f}", made_of[group]] for group, watts in regrouped.items()]
    group_rows += [[label, f"{figures[figure]:.3f}", milliwatts(value), f"{value * 1e3 - figures[figure]:+.3f}", "all instances"]
                   for label, figure, value in zip(("internal", "switching", "leakage", "total"),
                                                   ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), sums)]

    # Table 2
    table = {}
    for name, cell, kind, unit, found, internal, switching, leakage, total in entries:
        if kind == CLOCK:
            key = "clock network"
        elif kind == OTHER:
            key = "other cells"
        else:
            key = unit or "unassigned"
        line = table.setdefault(key, {"cells": 0, REGISTER: 0.0, LOGIC: 0.0, SRAM: 0.0, "total": 0.0, "name": 0.0, "connectivity": 0.0})
        line["cells"] += 1
        line["total"] += total
        if kind in (REGISTER, LOGIC, SRAM):
            line[kind] += total
            if found == "name":
                line["name"] += total
            elif found in ("forward", "backward"):
                line["connectivity"] += total
    design_units = sorted((key for key in table if key not in ("clock network", "other cells", "unassigned")),
                          key=lambda key: -table[key]["total"])
    order = design_units + [key for key in ("clock network", "other cells", "unassigned") if key in table]
    unit_rows = []
    for key in order:
        line = table[key]
        if key in ("clock network", "other cells"):
            unit_rows.append([key, f"{line['cells']:,}", "", "", "", milliwatts(line["total"]), percent(line["total"], grand), "", ""])
            continue
        unit_rows.append([key, f"{line['cells']:,}", milliwatts(line[REGISTER]), milliwatts(line[LOGIC]), milliwatts(line[SRAM]),
                          milliwatts(line["total"]), percent(line["total"], grand),
                          percent(line["name"], line["total"]), percent(line["connectivity"], line["total"])])
    unit_total = sum(line["total"] for line in table.values())
    if off_by(unit_total * 1e3, figures["power_mw"]):
        raise Failure(f"the units add up to {unit_total * 1e3:.4f} mW, report.json's power_mw is {figures['power_mw']:.4f} mW")
    unit_rows.append(["total", f"{sum(line['cells'] for line in table.values()):,}", milliwatts(sum(line[REGISTER] for line in table.values())),
                      milliwatts(sum(line[LOGIC] for line in table.values())), milliwatts(sum(line[SRAM] for line in table.values())),
                      milliwatts(unit_total), "100.0", "", ""])

    counted = Counter(entry[4] for entry in entries if entry[2] in (REGISTER, LOGIC, SRAM))
    powered = Counter()
    for entry in entries:
        if entry[2] in (REGISTER, LOGIC, SRAM):
            powered[entry[4]] += entry[8]
    clock_buffers = sum(1 for entry in entries if entry[2] == CLOCK and CLOCK_BUFFER_CELL.match(entry[1]))
    clock_gates = sum(1 for entry in entries if entry[2] == CLOCK and CLOCK_GATE_CELL.match(entry[1]))
    sram_branch = sum(1 for entry in entries if entry[2] == CLOCK and entry[0].startswith("sram_clock_"))

    # Document
    text = ["Power breakdown of the routed layout", "====================================", ""]
    text += [f"We split the power that sign-off measured on the routed layout of ``{report['name']}`` "
             f"(``{folder}``, verdict {report['verdict']}, power check passed) by the kind of cell and by the "
             f"design's units. The instances add up to {sums[3] * 1e3:.3f} mW, and report.json gives "
             f"{figures['power_mw']:.3f} mW.", ""]
    text += ["By kind", "-------", ""]
    text += rst_table("Power by kind of cell (mW)", ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], kind_rows)
    text += ["Sign-off groups an instance as clock when one of its outputs carries a clock, as sequential when it is a "
             "register, as macro when it is an SRAM, and as combinational otherwise. Its clock group is therefore our "
             "clock network, and its sequential group holds our registers and the spare flops. Ties, antenna diodes, fill "
             "and the other spare cells fall into its combinational group. The table below regroups our kinds in that way.", ""]
    text += rst_table("Sign-off's groups against the kinds (mW)", ["Group", "Sign-off", "From the kinds", "Difference", "Made of"], group_rows)
    text += [f"The spare cells (``eco_*``) draw {spares * 1e3:.3f} mW, {spare_flops * 1e3:.3f} mW of it in their flops, "
             "which are clocked although nothing reads them. The other cells are made up as follows.", ""]
    other_rows = []
    for label, test in (("spare cells", lambda entry: entry[0].startswith("eco_spare_")),
                        ("revision field and other ``eco_*`` cells", lambda entry: entry[0].startswith("eco_") and not entry[0].startswith("eco_spare_")),
                        ("ties", lambda entry: not entry[0].startswith("eco_") and re.match(r"sg13g2_tie", entry[1])),
                        ("antenna diodes", lambda entry: not entry[0].startswith("eco_") and re.match(r"sg13g2_antenna", entry[1])),
                        ("fill and decap", lambda entry: not entry[0].startswith("eco_") and PHYSICAL_CELL.match(entry[1]))):
        chosen = [entry for entry in entries if entry[2] == OTHER and test(entry)]
        other_rows.append([label, f"{len(chosen):,}", f"{sum(entry[8] for entry in chosen) * 1e3:.4f}"])
    if sum(int(row[1].replace(",", "")) for row in other_rows) != sum(1 for entry in entries if entry[2] == OTHER):
        raise Failure("an instance of the other kind is neither a spare, a tie, an antenna diode nor fill")
    text += rst_table("Other cells (mW)", ["Part", "Cells", "Total"], other_rows)
    text += ["By unit", "-------", ""]
    text += rst_table("Power by unit (mW)", ["Unit", "Cells", "Registers", "Combinational", "SRAM", "Total", "Share (%)",
                                             "By name (%)", "By connectivity (%)"], unit_rows)
    text += [f"Of the registers, combinational cells and SRAMs, {counted['name']:,} cells ({powered['name'] * 1e3:.3f} mW) "
             f"take their unit from their name, {counted['forward']:,} ({powered['forward'] * 1e3:.3f} mW) from the "
             f"registers and SRAMs that they reach going forward, {counted['backward']} "
             f"({powered['backward'] * 1e3:.3f} mW) from those that drive them, and {counted[None]} "
             f"({powered[None] * 1e3:.3f} mW) stay unassigned.", ""]
    text += ["Assumptions", "-----------", ""]
    notes = "; ".join(report["notes"]) if report["notes"] else "none"
    annotated = re.match(r"([\d.]+) %.* of (\d+) pins", report["annotated"])
    annotated = f"{annotated.group(1)}% of {int(annotated.group(2)):,} pins" if annotated else "an unstated share of the pins"
    text += [f"* Activity is that of the testbench run ``{report['run']}`` in mode {report['mode']}, annotated on "
             f"{annotated}. Sign-off's note: {notes}.",
             f"* The corner is ``{report['corner']}``, with the parasitics of sign-off's extraction.",
             f"* The clock network holds the {clock_buffers} buffers and inverters and the {clock_gates} clock gates "
             f"reached from {' and '.join(CLOCK_PORTS)} through buffer and inverter inputs and clock gate clock pins, "
             f"the {sram_branch} SRAM clock branch buffers among them. The power at the clock pins of the registers "
             "and SRAMs stays with those cells."
             + (f" {stray_gates} clock gates are not reached and count as combinational logic." if stray_gates else ""),
             "* Registers are the scan flops, flops and latches of the kit, and SRAMs its single-port macro.",
             "* Other cells are ties, antenna diodes, fill and the spare cells (``eco_*``), whether used or not.",
             "* A register, combinational cell or SRAM takes the unit of its instance name. One whose name gives no unit "
             "takes the unit that most of the registers, SRAMs and clock gate enables reached first from its outputs "
             "through combinational cells belong to (ties go to the first name in order). If it reaches none, it takes "
             "the unit that most of the registers and SRAMs driving its inputs through combinational cells belong to."
             + (f" The traces met {loops} loops, which add nothing." if loops else ""),
             f"* The grand total must equal report.json's power_mw within {TOLERANCE:.1%}.", ""]

    os.makedirs(output, exist_ok=True)
    with open(os.path.join(output, "breakdown.rst"), "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(output, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "cells", "register_mw", "combinational_mw", "sram_mw", "total_mw", "share_pct",
                         "by_name_mw", "by_connectivity_mw"])
        for key in order:
            line = table[key]
            writer.writerow([key, line["cells"], f"{line[REGISTER] * 1e3:.4f}", f"{line[LOGIC] * 1e3:.4f}", f"{line[SRAM] * 1e3:.4f}",
                             f"{line['total'] * 1e3:.4f}", f"{100 * line['total'] / grand:.2f}",
                             f"{line['name'] * 1e3:.4f}", f"{line['connectivity'] * 1e3:.4f}"])
    print(f"pass  {len(design_units)} units, {counted[None]} cells unassigned ({powered[None] * 1e3:.3f} mW); "
          f"written to {os.path.join(output, 'breakdown.rst')} and units.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
