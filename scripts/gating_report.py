#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

REGISTER_CELL = re.compile(r"sg13g2_df")
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = re.compile(r"RM_IHPSG13_")
SMALLEST_GROUP = 16
LARGEST_CONE = 2000
TIME_SLACK_NS = 0.0005
WINDOW, RUN = 0, 1

CROSSING = "crossing unit"
RESET_SYNC = "reset synchronizer"
SYNC = "synchronizer"
CAPTURE = "SRAM capture register"
EVERY_EDGE = "no load condition in the RTL (loads on every edge)"
COUNTER = "no load condition in the RTL (can invert its own value, as a counter does)"
SHARED = "load condition left as a multiplexer"
PER_BIT = "a load condition of its own for each bit, none shared"
NEVER = "never loads after reset"

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
NET = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|1'b([01])$")
INSTANCE_LINE = re.compile(r"  ([A-Za-z_][A-Za-z0-9_]*) +(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\($")
PIN_LINE = re.compile(r"    \.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
DECLARATION_LINE = re.compile(r"  (input|output|wire) +(\[\d+:\d+\] +)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) *;$")
ASSIGN_LINE = re.compile(r"  assign +(\S+(?: \])?) *= *(\S+(?: \])?) *;$")


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def net_of(text):
    text = text.strip()
    match = NET.match(text)
    if not match or match.end() != len(text.rstrip()):
        return None
    if match.group(3) is not None:
        return "1'b" + match.group(3)
    return match.group(1) or match.group(2)


def reference(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# KIT CELLS
def read_models(paths):
    pins = {}
    module = None
    for path in paths:
        for line in read_text(path).split("\n"):
            found = re.match(r"\s*(module|primitive|endmodule|endprimitive)\b\s*(\w*)", line)
            if found:
                module = found.group(2) if found.group(1) == "module" else None
                if module:
                    pins.setdefault(module, {})
                continue
            found = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                for name in found.group(2).split(","):
                    pins[module][name.strip()] = found.group(1)
    return pins


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    if "".join(tokens) != text.replace(" ", ""):
        return None
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = both()
        while peek() == "+":
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() == "*" or (peek() and (peek() in "!(" or re.match(r"\w", peek()))):
            if peek() == "*":
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = single()
        while peek() == "^":
            take()
            node = ("xor", node, single())
        return node

    def single():
        token = take() if peek() else ")"
        if token == "!":
            node = ("not", single())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    try:
        node = either()
    except (ValueError, IndexError):
        return None
    return node if position[0] == len(tokens) else None


def smt_of(node, operand):
    if node[0] == "pin":
        return operand(node[1])
    if node[0] == "const":
        return "true" if node[1] else "false"
    if node[0] == "not":
        return f"(not {smt_of(node[1], operand)})"
    return f"({node[0]} {smt_of(node[1], operand)} {smt_of(node[2], operand)})"


def read_liberty(path):
    text = read_text(path)
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, (start, cell) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        inputs, outputs = [], []
        for number, pin in enumerate(pins):
            section = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', section)
            function = re.search(r'function\s*:\s*"([^"]*)"', section)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output" and function:
                outputs.append((pin.group(1), function.group(1)))
        if len(outputs) == 1:
            node = parse_function(outputs[0][1])
            if node and all(name in inputs for name in re.findall(r"[A-Za-z_]\w*", outputs[0][1])):
                functions[cell] = (inputs, outputs[0][0], node)
    if not functions:
        raise Failure(f"{path}: no cell function read")
    return functions


# NETLIST
def read_netlist(path, models):
    text = read_text(path)
    lines = text.split("\n")
    cells = {}
    aliases = {}
    unread = []
    top = None
    current = None
    in_header = False
    for number, line in enumerate(lines, 1):
        if current is not None:
            found = PIN_LINE.match(line)
            if found:
                value = found.group(2).strip()
                parts = [part for part in value[1:-1].split(",")] if value.startswith("{") and value.endswith("}") else [value]
                nets = [net_of(part) for part in parts]
                if None in nets:
                    unread.append((number, line))
                    continue
                current["pins"][found.group(1)] = nets
                continue
            if line.strip() == ");":
                current = None
                continue
            unread.append((number, line))
            continue
        if in_header:
            if line.rstrip().endswith(");"):
                in_header = False
            continue
        if not line.strip() or re.match(r"\s*/\*.*\*/\s*$", line) or re.match(r"\s*//", line) or line.strip() == "endmodule":
            continue
        found = re.match(r"module +(\w+)\s*\(", line)
        if found:
            if top is not None:
                unread.append((number, line))
            top = found.group(1)
            in_header = not line.rstrip().endswith(");")
            continue
        if DECLARATION_LINE.match(line):
            continue
        found = INSTANCE_LINE.match(line)
        if found:
            name = found.group(2).lstrip("\\")
            if name in cells:
                unread.append((number, line))
            current = {"type": found.group(1), "pins": {}, "line": number}
            cells[name] = current
            continue
        found = ASSIGN_LINE.match(line)
        if found and net_of(found.group(1)) and net_of(found.group(2)):
            aliases[net_of(found.group(1))] = net_of(found.group(2))
            continue
        unread.append((number, line))
    if top is None:
        unread.append((0, "no module"))
    unknown = sorted({cell["type"] for cell in cells.values() if cell["type"] not in models})
    for cell_type in unknown:
        unread.append((0, f"cell {cell_type} is in no model file"))
    drivers = {}
    for name, cell in cells.items():
        directions = models.get(cell["type"], {})
        for pin, nets in cell["pins"].items():
            if pin not in directions:
                unread.append((cell["line"], f"{name}: pin {pin} is not a pin of {cell['type']}"))
            elif directions[pin] == "output":
                for bit, net in enumerate(nets):
                    drivers[net] = (name, pin, bit)
    return {"cells": cells, "aliases": aliases, "drivers": drivers, "unread": unread}


# RTL TOP
def read_rtl_top(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    keywords = {"module", "if", "for", "while", "case", "assign", "always", "begin", "end", "else", "wire", "reg",
                "input", "output", "genvar", "generate", "endgenerate", "localparam", "parameter", "function", "task"}
    instances = {}
    for found in re.finditer(r"(?m)^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(", text):
        if found.group(1) not in keywords and found.group(2) not in keywords:
            instances.setdefault(found.group(2), found.start())
    labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", text))
    return instances, labels


def read_rtl_gates(paths):
    names = set()
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        names.update(re.findall(r"\b" + GATE_CELL + r"\s+(\w+)\s*\(", text))
    return names


def unit_of(name, instances, labels):
    parts = name.split(".")
    if parts[0] in instances and len(parts) > 1:
        return parts[0]
    label = re.match(r"(\w+)\[\d+\]$", parts[0])
    if label and label.group(1) in labels and len(parts) > 2 and parts[1] in instances:
        return parts[0] + "." + parts[1]
    return None


def folded(unit):
    found = re.search(r"\[(\d+)\]|_(\d+)$", unit)
    if not found:
        return unit, None
    mark = "[N]" if found.group(1) else "_N"
    return unit[:found.start()] + mark + unit[found.end():], int(found.group(1) or found.group(2))


def fold_label(pattern, indices):
    indices = sorted(set(index for index in indices if index is not None))
    if not indices:
        return pattern
    if len(indices) > 2 and indices == list(range(indices[0], indices[-1] + 1)):
        span = f"{indices[0]}..{indices[-1]}"
    else:
        span = ",".join(map(str, indices))
    return pattern.replace("[N]", f"[{span}]") if "[N]" in pattern else pattern[:-1] + span


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def group_name(instance):
    return re.sub(r"\[\d+\]$", "", register_name(instance))


# STRUCTURE
class Design:
    def __init__(self, netlist, functions):
        self.cells = netlist["cells"]
        self.drivers = netlist["drivers"]
        self.aliases = netlist["aliases"]
        self.functions = functions

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def through_buffers(self, net):
        inverted = False
        for _ in range(64):
            net, driver = self.driver(net)
            if driver is None:
                return net, None, inverted
            name, pin, bit = driver
            cell = self.cells[name]
            function = self.functions.get(cell["type"])
            if function and len(function[0]) == 1 and function[2] in (("pin", "A"), ("not", ("pin", "A"))):
                inverted ^= function[2][0] == "not"
                net = cell["pins"][function[0][0]][0]
                continue
            return net, driver, inverted
        return net, None, inverted

    def clock_source(self, net, ports):
        net, driver, inverted = self.through_buffers(net)
        if driver is None:
            return ("port", net, inverted) if net in ports else ("undriven", net, inverted)
        name, pin, bit = driver
        if self.cells[name]["type"] == GATE_CELL and pin == "GCLK":
            return ("gate", name, inverted)
        return ("cell", f"{name} ({self.cells[name]['type']} pin {pin})", inverted)

    def cone(self, net):
        order, leaves, seen = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current, driver = self.driver(current)
            if expanded:
                order.append(driver[0])
                continue
            if current in seen:
                continue
            seen.add(current)
            if driver is None or self.cells[driver[0]]["type"] not in self.functions:
                leaves.add(current)
                continue
            if len(order) + len(stack) > LARGEST_CONE:
                return None
            cell = self.cells[driver[0]]
            stack.append((current, True))
            for pin in self.functions[cell["type"]][0]:
                stack.append((cell["pins"][pin][0], False))
        return order, leaves


def load_condition(design, members):
    bits = []
    for member in members:
        pins = design.cells[member]["pins"]
        data = design.driver(pins["D"][0])[0]
        own = design.driver(pins["Q"][0])[0]
        found = design.cone(data)
        if found is None:
            return None, f"a data cone of over {LARGEST_CONE} cells"
        bits.append((data, own, *found))
    free = sum(1 for data, own, order, leaves in bits if own not in leaves)
    if free == len(bits):
        return EVERY_EDGE, None
    if free:
        return None, f"{free} of {len(bits)} bits take no part of their own output"

    # Each bit twice, with its own output at 0 and at 1
    lines = []
    for leaf in sorted(set().union(*(leaves for _, _, _, leaves in bits))):
        if not leaf.startswith("1'b"):
            lines.append(f"(declare-const |{leaf}| Bool)")
    outputs = []
    for index, (data, own, order, leaves) in enumerate(bits):
        for level in (0, 1):
            def operand(net):
                net = design.driver(net)[0]
                if net == own:
                    return "true" if level else "false"
                if net in leaves:
                    return {"1'b0": "false", "1'b1": "true"}.get(net, f"|{net}|")
                return f"|{net}#{index}.{level}|"
            for name in order:
                cell = design.cells[name]
                inputs, output, node = design.functions[cell["type"]]
                term = smt_of(node, lambda pin: operand(cell["pins"][pin][0]))
                lines.append(f"(define-fun |{design.driver(cell['pins'][output][0])[0]}#{index}.{level}| () Bool {term})")
            outputs.append(operand(data))
    for index in range(len(bits)):
        low, high = outputs[2 * index], outputs[2 * index + 1]
        lines.append(f"(define-fun |load#{index}| () Bool (or (not {high}) {low}))")
        for query in (f"(and (not {high}) {low})", f"|load#{index}|", f"(distinct |load#{index}| |load#0|)"):
            lines += ["(push)", f"(assert {query})", "(check-sat)", "(pop)"]
    try:
        answer = subprocess.run(["z3", "-in", "-smt2", "-T:300"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the solver did not run: {error}")
    verdicts = answer.stdout.split()
    if len(verdicts) != 3 * len(bits) or not set(verdicts) <= {"sat", "unsat"}:
        return None, f"the solver gave no answer ({(answer.stdout + answer.stderr).strip()[:120]})"
    toggles = verdicts[0::3].count("sat")
    loads = verdicts[1::3].count("sat")
    differ = verdicts[2::3].count("sat")
    if toggles:
        return COUNTER, None
    if not loads:
        return NEVER, None
    if not differ:
        return SHARED, None
    return PER_BIT, None


def analyse(args):
    models = read_models(args.models)
    functions = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, models)
    design = Design(netlist, functions)
    cells = netlist["cells"]
    failures = [f"netlist line {number} can't be read: {text.strip()[:120]}" for number, text in netlist["unread"][:20]]
    if len(netlist["unread"]) > 20:
        failures.append(f"{len(netlist['unread']) - 20} more netlist lines can't be read")

    setup = json.loads(read_text(args.design))
    clock_ports = [clock["port"] for clock in setup["clocks"]]
    reset_ports = [setup["reset"]["port"]] + [reset["port"] for reset in setup.get("more_resets", [])]
    power = tomllib.loads(read_text(args.config)).get("power", {})
    if not isinstance(power.get("from_ns"), float) or not isinstance(power.get("to_ns"), float):
        failures.append(f"{args.config} gives no [power] from_ns and to_ns")
    instances, labels = read_rtl_top(args.rtl_top)
    rtl_gate_names = read_rtl_gates(args.rtl)
    if not rtl_gate_names:
        failures.append(f"no {GATE_CELL} instance in the RTL")

    registers = sorted(name for name, cell in cells.items() if REGISTER_CELL.match(cell["type"]))
    gates = sorted(name for name, cell in cells.items() if cell["type"] == GATE_CELL)
    srams = sorted(name for name, cell in cells.items() if SRAM_CELL.match(cell["type"]))
    if not registers:
        failures.append("no register in the netlist")

    # GATES
    gate_info = {}
    for gate in gates:
        pins = cells[gate]["pins"]
        if not all(pin in pins for pin in ("CLK", "GCLK", "GATE", "SCE")):
            failures.append(f"gate {gate} lacks one of CLK, GCLK, GATE and SCE")
            continue
        kind, source, inverted = design.clock_source(pins["CLK"][0], clock_ports)
        if kind not in ("gate", "port"):
            failures.append(f"gate {gate} takes its clock from {kind} {source}")
        test, driver, _ = design.through_buffers(pins["SCE"][0])
        if driver is None:
            test_enable = test
        else:
            node = functions.get(cells[driver[0]]["type"], (None, None, None))[2]
            test_enable = {("const", False): "tied low", ("const", True): "tied high"}.get(node, "logic")
        rtl = "." in gate and gate.split(".")[-1] in rtl_gate_names
        origin = "synthesis"
        if rtl:
            origin = "RTL " + ".".join(re.sub(r"\[\d+\]", "", part) for part in gate.split(".")[-2:])
        gate_info[gate] = {"clock": design.driver(pins["CLK"][0])[0], "parent": source if kind == "gate" else None,
                           "port": source if kind == "port" else None, "inverted": inverted, "rtl": rtl,
                           "origin": origin, "test_enable": test_enable, "registers": 0, "units": Counter()}

    def chain_of(gate):
        chain = []
        while gate in gate_info and gate not in chain:
            chain.append(gate)
            if gate_info[gate]["port"]:
                return gate_info[gate]["port"], chain
            gate = gate_info[gate]["parent"]
        return None, chain

    # REGISTERS
    register_info = {}
    for register in registers:
        pins = cells[register]["pins"]
        if not all(pin in pins for pin in ("CLK", "D", "Q")):
            failures.append(f"register {register} lacks one of CLK, D and Q")
            continue
        kind, source, inverted = design.clock_source(pins["CLK"][0], clock_ports)
        if kind == "port":
            port, chain = source, []
        elif kind == "gate":
            port, chain = chain_of(source)
        else:
            failures.append(f"register {register_name(register)} takes its clock from {kind} {source}")
            continue
        if port is None:
            failures.append(f"register {register_name(register)}: gates {' '.join(chain)} reach no clock port")
            continue
        unit = unit_of(register, instances, labels)
        if unit is None:
            failures.append(f"register {register_name(register)} is in no instance of {args.rtl_top}")
            continue
        register_info[register] = {"port": port, "gates": chain, "unit": unit,
                                   "rtl_gate": bool(chain) and gate_info[chain[0]]["rtl"]}
        if chain:
            gate_info[chain[0]]["registers"] += 1
        for gate in chain:
            gate_info[gate]["units"][unit] += 1

    # KINDS THAT KEEP A FREE-RUNNING CLOCK
    unit_ports = defaultdict(set)
    for info in register_info.values():
        unit_ports[info["unit"]].add(info["port"])
    by_output = {design.driver(cells[register]["pins"]["Q"][0])[0]: register for register in register_info}
    sram_outputs = {design.driver(net)[0] for sram in srams for net in cells[sram]["pins"].get("A_DOUT", [])}
    sources = {register: design.through_buffers(cells[register]["pins"]["D"][0]) for register in register_info}
    followers = defaultdict(list)
    for register, (source, driver, _) in sources.items():
        followers[source].append(register)

    # A synchronizer is two registers in a row, the first taking a reset port or another clock's register.
    synchronizers = {}
    for register, (source, driver, _) in sources.items():
        if driver is None and source in reset_ports:
            kind = RESET_SYNC
        elif source in by_output and register_info[by_output[source]]["port"] != register_info[register]["port"]:
            kind = SYNC
        else:
            continue
        output = design.driver(cells[register]["pins"]["Q"][0])[0]
        second = [follower for follower in followers[output]
                  if register_info[follower]["port"] == register_info[register]["port"]]
        for stage in [register] + second if second else []:
            synchronizers[stage] = kind

    misplaced = []
    for register, info in register_info.items():
        kind = None
        if len(unit_ports[info["unit"]]) > 1:
            kind = CROSSING
        elif register in synchronizers:
            kind = synchronizers[register]
        elif sources[register][0] in sram_outputs:
            kind = CAPTURE
        info["kind"] = kind
        if kind and info["gates"]:
            misplaced.append(f"{register_name(register)} ({kind}) is clocked through gate {info['gates'][0]}")
    failures += sorted(misplaced)[:20]
    if len(misplaced) > 20:
        failures.append(f"{len(misplaced) - 20} more registers of a crossing, synchronizer or SRAM capture behind gates")

    # UNGATED GROUPS
    groups = defaultdict(list)
    for register, info in register_info.items():
        if not info["gates"]:
            groups[group_name(register)].append(register)
    ungated = []
    for group, members in sorted(groups.items()):
        if len(members) < SMALLEST_GROUP:
            continue
        kinds = {register_info[member]["kind"] for member in members}
        reason = None
        if len(kinds) == 1 and kinds != {None}:
            reason = kinds.pop()
        elif kinds == {None}:
            reason, trouble = load_condition(design, members)
            if reason is None:
                failures.append(f"ungated group {group} ({len(members)} bits) has no reason: {trouble}")
        else:
            failures.append(f"ungated group {group} ({len(members)} bits) has no reason: "
                            f"its bits are of kinds {', '.join(sorted(str(kind) for kind in kinds))}")
        ungated.append({"group": group, "bits": len(members), "unit": register_info[members[0]]["unit"],
                        "reason": reason})

    # Clock ports first, then any gate clock that is not a port
    clocks = [{"net": port, "path": f"bench.dut.{reference(port)}"} for port in clock_ports]
    for gate in gates:
        if gate in gate_info and gate_info[gate]["clock"] not in [clock["net"] for clock in clocks]:
            clocks.append({"net": gate_info[gate]["clock"], "path": f"bench.dut.{reference(gate)}.CLK"})
    for gate, info in gate_info.items():
        info["unit"] = info.pop("units").most_common(1)[0][0] if info["units"] else None

    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    structure = {
        "netlist": args.netlist,
        "sha256": digest,
        "window": [power.get("from_ns"), power.get("to_ns")],
        "period_ns": setup["clocks"][0]["period_ns"],
        "clocks": clocks,
        "units": sorted({info["unit"] for info in register_info.values()},
                        key=lambda unit: (instances[unit.split(".")[-1]], unit)),
        "gates": [dict(name=gate, **gate_info[gate]) for gate in gates if gate in gate_info],
        "registers": register_info,
        "srams": [{"name": sram, "unit": unit_of(sram, instances, labels) or sram} for sram in srams],
        "ungated": ungated,
        "failures": failures,
    }
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "structure.json"), "w") as handle:
        json.dump(structure, handle)
    write_probe(structure, os.path.join(args.work, "probe.sv"))

    for failure in failures:
        print(f"FAIL  {failure}")
    gated = sum(1 for info in register_info.values() if info["gates"])
    rtl_gates = sum(1 for info in gate_info.values() if info["rtl"])
    print(f"netlist: {len(registers)} registers, {gated} of them behind {len(gates)} gates ({rtl_gates} from the RTL), "
          f"{len(ungated)} ungated groups of {SMALLEST_GROUP} bits or more")
    return 1 if failures else 0


# PROBE
def write_probe(structure, path):
    gates = structure["gates"]
    clocks = structure["clocks"]
    srams = structure["srams"]
    start, end = structure["window"]
    lines = ["`timescale 1ns/1ps", "", "module gating_probe;", "", "    baize_sgw_tb bench ();", "",
             f"    localparam real FROM_NS = {start};", f"    localparam real TO_NS = {end};",
             f"    localparam int CLOCKS = {len(clocks)};", f"    localparam int GATES = {len(gates)};",
             f"    localparam int SRAMS = {len(srams)};", "",
             "    // Whole run at 0, window at 1",
             "    longint clock_edges [2][CLOCKS] = '{default: 0};",
             "    longint passes [2][GATES] = '{default: 0};",
             "    longint sram_cycles [2][SRAMS][5] = '{default: 0};",
             "    real first_ingress = -1.0;", "    real last_egress = -1.0;", "",
             "    function automatic bit in_window();",
             f"        return $realtime > FROM_NS - {TIME_SLACK_NS} && $realtime < TO_NS - {TIME_SLACK_NS};",
             "    endfunction", "",
             "    task automatic clock_edge(int index);",
             "        clock_edges[0][index]++;",
             "        if (in_window()) clock_edges[1][index]++;",
             "    endtask", "",
             "    task automatic gate_pass(int index);",
             "        passes[0][index]++;",
             "        if (in_window()) passes[1][index]++;",
             "    endtask", "",
             "    // Enabled, read, written, enabled with neither, enabled with either unknown",
             "    task automatic sram_cycle(int index, logic enable, logic read, logic write);",
             "        for (int span = 0; span < 2; span++) begin",
             "            if (span == 1 && !in_window()) break;",
             "            if (enable === 1'b1) begin",
             "                sram_cycles[span][index][0]++;",
             "                if (read === 1'b1) sram_cycles[span][index][1]++;",
             "                if (write === 1'b1) sram_cycles[span][index][2]++;",
             "                if (read === 1'b0 && write === 1'b0) sram_cycles[span][index][3]++;",
             "                if ($isunknown({read, write})) sram_cycles[span][index][4]++;",
             "            end",
             "        end",
             "    endtask", "",
             "    // Pins are sampled before the edge, because the kit's flops change in the same time step.",
             "    always @(posedge bench.core_clk) begin",
             "        if ($sampled(bench.ing_valid) === 1'b1 && $sampled(bench.ing_ready) === 1'b1 && first_ingress < 0.0)",
             "            first_ingress = $realtime;",
             "        if ($sampled(bench.egr_valid) === 1'b1 && $sampled(bench.egr_ready) === 1'b1)",
             "            last_egress = $realtime;",
             "    end", "", "    // CLOCKS"]
    for index, clock in enumerate(clocks):
        lines.append(f"    always @(posedge {clock['path']}) if ({clock['path']} === 1'b1) clock_edge({index});")
    lines += ["", "    // GATES"]
    for index, gate in enumerate(gates):
        pin = f"bench.dut.{reference(gate['name'])}.GCLK"
        lines.append(f"    always @(posedge {pin}) if ({pin} === 1'b1) gate_pass({index});")
    lines += ["", "    // SRAMS"]
    for index, sram in enumerate(srams):
        prefix = f"bench.dut.{reference(sram['name'])}."
        lines.append(f"    always @(posedge {prefix}A_CLK) sram_cycle({index}, $sampled({prefix}A_MEN), "
                     f"$sampled({prefix}A_REN), $sampled({prefix}A_WEN));")
    lines += ["", "    final begin",
              "        $display(\"PROBE window %0.3f %0.3f\", first_ingress, last_egress);",
              "        for (int index = 0; index < CLOCKS; index++)",
              "            $display(\"PROBE clock %0d %0d %0d\", index, clock_edges[1][index], clock_edges[0][index]);",
              "        for (int index = 0; index < GATES; index++)",
              "            $display(\"PROBE gate %0d %0d %0d\", index, passes[1][index], passes[0][index]);",
              "        for (int index = 0; index < SRAMS; index++)",
              "            $display(\"PROBE sram %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\", index,",
              "                     sram_cycles[1][index][0], sram_cycles[1][index][1], sram_cycles[1][index][2],",
              "                     sram_cycles[1][index][3], sram_cycles[1][index][4],",
              "                     sram_cycles[0][index][0], sram_cycles[0][index][1], sram_cycles[0][index][2],",
              "                     sram_cycles[0][index][3], sram_cycles[0][index][4]);",
              "        $display(\"PROBE end\");",
              "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# SIMULATION RESULTS
def read_probe(structure, log, status):
    failures = []
    lines = log.split("\n")
    if status != 0:
        failures.append(f"the simulation exited with {status}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        last = [line for line in lines if line.strip() and not line.startswith("PROBE")][-1:] or ["nothing"]
        failures.append(f"the simulation printed no BENCH PASS (its last line: {last[0].strip()[:120]})")
    rows = defaultdict(dict)
    window = None
    for line in lines:
        fields = line.split()
        if len(fields) < 2 or fields[0] != "PROBE":
            continue
        try:
            if fields[1] == "window" and len(fields) == 4:
                window = (float(fields[2]), float(fields[3]))
            elif fields[1] in ("clock", "gate", "sram"):
                rows[fields[1]][int(fields[2])] = [int(field) for field in fields[3:]]
            elif fields[1] != "end":
                raise ValueError
        except ValueError:
            failures.append(f"the probe printed a line that can't be read: {line.strip()[:120]}")
    if not any(line.strip() == "PROBE end" for line in lines):
        failures.append("the probe printed no results")
        return None, failures
    for kind, count, width in (("clock", len(structure["clocks"]), 2), ("gate", len(structure["gates"]), 2),
                               ("sram", len(structure["srams"]), 10)):
        if sorted(rows[kind]) != list(range(count)) or any(len(row) != width for row in rows[kind].values()):
            failures.append(f"the probe printed {len(rows[kind])} {kind} lines for {count} {kind}s")
    if window is None:
        failures.append("the probe printed no window")
    return {"window": window, **rows}, failures


def share(part, whole):
    return part / whole if whole else None


def percent(value):
    return "–" if value is None else f"{100 * value:.1f}%"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def write_report(args):
    structure = json.loads(read_text(os.path.join(args.work, "structure.json")))
    failures = list(structure["failures"])
    probe, trouble = read_probe(structure, read_text(args.log), args.status)
    failures += trouble
    if probe is None or trouble:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    # Window against the run
    start, end = structure["window"]
    period = structure["period_ns"]
    first, last = probe["window"]
    if abs(first - start) > 2 * TIME_SLACK_NS or abs(last + period - end) > 2 * TIME_SLACK_NS:
        failures.append(f"the run's first ingress beat at {first:.3f} ns and last egress beat at {last:.3f} ns "
                        f"do not bound the window {start} to {end} ns")
    clocks = structure["clocks"]
    clock_index = {clock["net"]: index for index, clock in enumerate(clocks)}
    core_cycles = probe["clock"][0][WINDOW]
    for index, clock in enumerate(clocks):
        if probe["clock"][index][WINDOW] == 0:
            failures.append(f"clock {clock['net']} has no rising edge in the window")

    # SRAM enables
    sram_folds = {}
    for index, sram in enumerate(structure["srams"]):
        window, run = probe["sram"][index][:5], probe["sram"][index][5:]
        if window[3] or run[3]:
            failures.append(f"{sram['unit']} is enabled with neither read nor write in {window[3]} window cycles "
                            f"({run[3]} in the whole run)")
        if window[4] or run[4]:
            failures.append(f"{sram['unit']} is enabled with read or write unknown in {run[4]} cycles")
        pattern, position = folded(sram["unit"])
        figures = (window[0], window[1], window[2], window[3], run[0], run[3])
        sram_folds.setdefault((pattern, figures), []).append(position)
    sram_rows = []
    for (pattern, figures), positions in sram_folds.items():
        label = f"``{fold_label(pattern, positions)}``" + (", each" if len(positions) > 1 else "")
        sram_rows.append([label] + [f"{figure:,}" for figure in figures])

    # Duty of each gate against its own clock, and of each gated register against its clock port
    gates = structure["gates"]
    by_name = {gate["name"]: index for index, gate in enumerate(gates)}
    duty = []
    for index, gate in enumerate(gates):
        edges = probe["clock"][clock_index[gate["clock"]]]
        duty.append([share(probe["gate"][index][span], edges[span]) for span in (WINDOW, RUN)])

    def register_duty(info, span):
        edges = probe["clock"][clock_index[info["port"]]][span]
        return share(probe["gate"][by_name[info["gates"][0]]][span], edges)

    # UNITS
    unit_rows = {}
    order = []
    for unit in structure["units"]:
        pattern, index = folded(unit)
        if pattern not in unit_rows:
            order.append(pattern)
            unit_rows[pattern] = {"indices": [], "registers": 0, "rtl": 0, "synthesis": 0, "gates": 0,
                                  "duty": [0.0, 0.0]}
        unit_rows[pattern]["indices"].append(index)
    total = {"registers": 0, "rtl": 0, "synthesis": 0, "gates": 0, "duty": [0.0, 0.0]}
    for info in structure["registers"].values():
        for row in (unit_rows[folded(info["unit"])[0]], total):
            row["registers"] += 1
            if info["gates"]:
                row["rtl" if info["rtl_gate"] else "synthesis"] += 1
                for span in (WINDOW, RUN):
                    row["duty"][span] += register_duty(info, span) or 0.0
    for gate in gates:
        if gate["unit"]:
            unit_rows[folded(gate["unit"])[0]]["gates"] += 1
        total["gates"] += 1

    def unit_line(label, row):
        gated = row["rtl"] + row["synthesis"]
        return [label, f"{row['registers']:,}", f"{row['rtl']:,}", f"{row['synthesis']:,}", f"{row['gates']:,}",
                percent(share(row["duty"][WINDOW], gated)), percent(share(row["duty"][RUN], gated))]

    units_table = [unit_line(f"``{fold_label(pattern, unit_rows[pattern]['indices'])}``", unit_rows[pattern])
                   for pattern in order]
    units_table.append(unit_line("all", total))

    # GATES BY ORIGIN
    origins = defaultdict(lambda: {"gates": 0, "registers": [], "duty": [0.0, 0.0], "test": Counter()})
    for index, gate in enumerate(gates):
        row = origins[(gate["origin"], gate["port"] or "a gate's output")]
        row["gates"] += 1
        row["registers"].append(gate["registers"])
        row["test"][gate["test_enable"]] += 1
        for span in (WINDOW, RUN):
            row["duty"][span] += gate["registers"] * (duty[index][span] or 0.0)
    origin_table = []
    for (origin, clock), row in sorted(origins.items(), key=lambda item: (item[0][0] == "synthesis", item[0])):
        registers = sum(row["registers"])
        sizes = f"{min(row['registers'])} to {max(row['registers'])}" if min(row["registers"]) != max(row["registers"]) \
            else f"{row['registers'][0]}"
        origin_table.append([origin.replace("RTL ", "RTL, ``") + ("``" if origin.startswith("RTL") else ""),
                             clock, f"{row['gates']:,}", f"{registers:,}", sizes,
                             percent(share(row["duty"][WINDOW], registers)), percent(share(row["duty"][RUN], registers)),
                             ", ".join(f"{name}" for name, _ in row["test"].most_common())])

    # UNGATED GROUPS
    folds = {}
    for group in structure["ungated"]:
        pattern, index = folded(group["unit"])
        key = (pattern, group["group"][len(group["unit"]):], group["bits"], group["reason"])
        folds.setdefault(key, []).append(index)
    ungated_table = []
    for (pattern, rest, bits, reason), indices in sorted(folds.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        count = f"{len(indices)} x {bits}" if len(indices) > 1 else f"{bits}"
        ungated_table.append([f"``{fold_label(pattern, indices)}{rest}``", count, reason])

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    # REPORT
    digest = structure["sha256"][:12]
    text = ["Clock gating of the synthesized netlist", "=" * 39, "",
            f"``make gating-report`` writes this page with ``scripts/gating_report.py`` from the synthesized netlist "
            f"with sha256 {digest} and the workload run's power window, {start} to {end} ns "
            f"({core_cycles:,} {clocks[0]['net']} cycles).", "",
            "A register is gated when its clock pin is driven by a clock gate's output, through buffers and inverters "
            "if any, and ungated when it is driven by a clock port. RTL gates are those instantiated in the RTL, and "
            "synthesis gates those that synthesis inferred from load conditions. A gate's duty is the share of its "
            "clock's rising edges that it passes, counted in a simulation of this netlist running the testbench's "
            "workload with the kit's cell and SRAM models. The duty of a unit is the mean over its gated registers, "
            "so ungated registers are left out of it.", "",
            "Units", "-----", ""]
    text += table(["Unit", "Registers", "Behind RTL gates", "Behind synthesis gates", "Gates", "Duty in the window",
                   "Duty over the run"], units_table)
    text += ["Gates", "-----", ""]
    text += table(["Origin", "Clock", "Gates", "Registers", "Registers per gate", "Duty in the window",
                   "Duty over the run", "Test enable"], origin_table)
    text += ["Ungated registers", "-----------------", "",
             f"Every register of {SMALLEST_GROUP} bits or more in one instance that keeps a free-running clock is "
             "listed, and instances of a unit that agree share a row. The reasons are derived from the netlist. A unit "
             "with registers on both clock ports is the crossing unit. Two registers in a row whose first takes a "
             "reset port or another clock's register form a synchronizer, and a register loaded straight from an SRAM "
             "output is that SRAM's capture register. A register whose data input does not depend on its own output "
             "loads on every edge. For the rest a solver tells a counter from a register that holds its value under a "
             "load condition, shared by its bits or not.", ""]
    text += table(["Register", "Bits", "Reason"], ungated_table)
    text += ["SRAM enables", "------------", "",
             "The specification enables each SRAM only in a cycle with a read or a write. Cycles are counted at the "
             "SRAM's clock edges, with its pins as sampled before the edge.", ""]
    text += table(["SRAM", "Enabled in the window", "Reads", "Writes", "Enabled with neither",
                   "Enabled over the run", "With neither over the run"], sram_rows)
    text = [textwrap.fill(line, 78) if len(line) > 78 and not line.startswith("=") and "  " not in line
            else line for line in text]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(args.work, "gates.tsv"), "w") as handle:
        handle.write("gate\torigin\tclock\tregisters\tunit\tduty_window\tduty_run\n")
        for index, gate in enumerate(gates):
            handle.write(f"{gate['name']}\t{gate['origin']}\t{gate['clock']}\t{gate['registers']}\t{gate['unit']}\t"
                         f"{duty[index][WINDOW]}\t{duty[index][RUN]}\n")

    gated = total["rtl"] + total["synthesis"]
    print(f"pass  no crossing, synchronizer or SRAM capture register behind a gate, "
          f"{len(structure['ungated'])} ungated groups with their reasons")
    print(f"pass  every SRAM enabled only with a read or a write, BENCH PASS, window of {core_cycles:,} cycles")
    print(f"gating: {gated:,} of {total['registers']:,} registers gated, mean duty {percent(share(total['duty'][WINDOW], gated))} "
          f"in the window; written to {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    structure = commands.add_parser("structure")
    structure.add_argument("netlist")
    structure.add_argument("work")
    structure.add_argument("--models", nargs="+", required=True)
    structure.add_argument("--liberty", required=True)
    structure.add_argument("--rtl", nargs="+", required=True)
    structure.add_argument("--rtl-top", required=True)
    structure.add_argument("--design", required=True)
    structure.add_argument("--config", required=True)
    report = commands.add_parser("report")
    report.add_argument("work")
    report.add_argument("log")
    report.add_argument("status", type=int)
    report.add_argument("output")
    args = parser.parse_args()
    try:
        return analyse(args) if args.command == "structure" else write_report(args)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
