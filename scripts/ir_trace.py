#!/usr/bin/env python3
import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

# The solver's thread count is pinned before numpy loads its BLAS.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "2"
import numpy as np  # noqa: E402

STACK_LEVELS = [
    ("Metal1", "Metal2", "Via1"),
    ("Metal2", "Metal3", "Via2"),
    ("Metal3", "Metal4", "Via3"),
    ("Metal4", "Metal5", "Via4"),
    ("Metal5", "TopMetal1", "TopVia1"),
]
ROW_HEIGHT = 3.78
RAIL_BAND = ROW_HEIGHT / 2
GAP = 1.0
BUFFER_PINS = {"buf": ("A", "X"), "inv": ("A", "Y"), "dlygate": ("A", "X"), "dlyb": ("A", "X"),
               "lgcp": ("CLK", "GCLK")}


class TraceError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def buffers(count):
    return f"{count} buffer" if count == 1 else f"{count} buffers"


# INPUT FILES

def joined(pieces, units):
    """Spans in um of the rail shapes at one y that touch or overlap."""
    spans = []
    for x0, x1 in sorted(pieces):
        if spans and x0 <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], x1)
        else:
            spans.append([x0, x1])
    return [[x0 / units, x1 / units] for x0, x1 in spans]


def read_lef(path):
    layers = {}
    name = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {}
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] == "RESISTANCE":
            value = words[2] if words[1] == "RPERSQ" else words[1]
            layers[name]["rpersq" if words[1] == "RPERSQ" else "rcut"] = float(value.rstrip(";"))
        elif name and words[0] in ("PITCH", "WIDTH", "SPACING") and len(words) > 1:
            try:
                value = float(words[1].rstrip(";"))
            except ValueError:
                continue
            if words[0] == "WIDTH" and "width" in layers[name] and len(words) > 2:
                layers[name].setdefault("spacing", float(words[2].rstrip(";")))
            else:
                layers[name].setdefault(words[0].lower(), value)
    for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if "rpersq" not in layers.get(metal, {}):
            raise TraceError(f"{path}: no RESISTANCE RPERSQ on {metal}")
    for _, _, cut in STACK_LEVELS:
        if "rcut" not in layers.get(cut, {}):
            raise TraceError(f"{path}: no RESISTANCE on {cut}")
    return layers


def read_def(path, nets):
    """Masters, via definitions, the supply shapes of the given nets and the pins of every net."""
    result = {"units": None, "vias": {}, "masters": {}, "rail_width": {}, "strap_width": {},
              "stack_vias": {net: {} for net in nets}, "pins": {}, "rails": {net: {} for net in nets}}
    section = None
    net = None
    supply = None
    connect = False
    pending = ""
    declared = {}
    counted = {}
    via_re = re.compile(r"-\s+(\S+)\s.*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s*ROWCOL\s+(\d+)\s+(\d+)")
    via_cut_re = re.compile(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+"
                            r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")
    comp_re = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(")
    wire_re = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(.*)$")
    point_re = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    pin_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    result["units"] = int(text.split()[3])
                elif text.split()[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                    counted[section] = 0
                continue
            if text.startswith("END " + section):
                if counted[section] != declared[section]:
                    raise TraceError(f"{path}: {counted[section]} of {declared[section]} {section} read")
                section = None
                net = None
                continue
            if text.startswith("- "):
                counted[section] += 1
            if section == "VIAS":
                found = via_re.search(text)
                if found:
                    cuts = via_cut_re.search(text)
                    result["vias"][found.group(1)] = {
                        "cut": found.group(3), "rows": int(found.group(5)), "cols": int(found.group(6)),
                        "geometry": [int(value) for value in cuts.groups()] if cuts else None}
            elif section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if not pending.endswith(";"):
                    continue
                found = comp_re.match(pending)
                if found:
                    result["masters"][clean(found.group(1))] = found.group(2)
                elif "UNPLACED" not in pending:
                    raise TraceError(f"{path}: can't parse the component {pending[:80]}")
                pending = ""
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    supply = text.split()[1]
                    supply = supply if supply in nets else None
                    continue
                if supply is None:
                    continue
                found = wire_re.search(text)
                if not found:
                    continue
                layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
                points = point_re.findall(rest)
                tail = rest[rest.rfind(")") + 1:].split()
                if width == 0 and tail and tail[0] in result["vias"] and points:
                    x, y = int(points[-1][0]), int(points[-1][1])
                    result["stack_vias"][supply].setdefault((x, y), []).append(tail[0])
                elif "FOLLOWPIN" in rest and layer == "Metal1":
                    result["rail_width"].setdefault(supply, width)
                    if len(points) != 2 or "*" in points[0] or points[1][1] not in ("*", points[0][1]):
                        raise TraceError(f"{path}: can't read the rail {text[:80]}")
                    x0, y = int(points[0][0]), int(points[0][1])
                    x1 = x0 if points[1][0] == "*" else int(points[1][0])
                    result["rails"][supply].setdefault(y, []).append((min(x0, x1), max(x0, x1)))
                elif layer == "TopMetal1" and width > 0:
                    result["strap_width"].setdefault(supply, width)
            elif section == "NETS":
                if text.startswith("- "):
                    net = clean(text.split()[1])
                    connect = True
                    text = text[2 + len(text.split()[1]):]
                if connect:
                    if "+" in text:
                        connect = False
                        text = text[:text.index("+")]
                    for instance, pin in pin_re.findall(text):
                        if instance != "PIN":
                            result["pins"].setdefault(clean(instance), {})[pin] = net
    if not result["units"] or not result["masters"]:
        raise TraceError(f"{path}: no UNITS or COMPONENTS")
    for net in nets:
        result["rails"][net] = {y / result["units"]: joined(pieces, result["units"])
                                for y, pieces in result["rails"][net].items()}
        if not result["stack_vias"][net]:
            raise TraceError(f"{path}: no via of net {net} in SPECIALNETS")
        if net not in result["rail_width"] or net not in result["strap_width"]:
            raise TraceError(f"{path}: no Metal1 rail or TopMetal1 strap of net {net}")
    return result


def read_currents(path, rails):
    """Every via and every TopMetal1 piece of one net, beside the DEF's rail spans of that net.

    The map's Metal1 nodes follow the cells' pin shapes, some a few nanometres off the rail's
    centre line and some inside the cells, so its Metal1 pieces can break a rail that the DEF draws
    whole. A rail's extent is therefore read from the DEF alone."""
    metal1 = 0
    vias = {}
    top = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            raise TraceError(f"{path}: not a current map (header {header})")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                raise TraceError(f"{path}:{number}: can't parse {row}")
            if layer0 == layer1 == "Metal1":
                metal1 += 1
            elif layer0 == layer1 == "TopMetal1":
                top.setdefault(x0, []).append((min(y0, y1), max(y0, y1), amps))
            elif layer0 != layer1:
                vias.setdefault((layer0, layer1), {})[(x0, y0)] = (x1, y1, amps)
    if not metal1:
        raise TraceError(f"{path}: no Metal1 rail")
    return {"rails": rails, "vias": vias, "top": top}


def read_voltages(path):
    pins = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:2] != ["Instance", "Terminal"] or len(header) != 6:
            raise TraceError(f"{path}: not a voltage map (header {header})")
        for number, row in enumerate(reader, start=2):
            try:
                pins.append((clean(row[0]), float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                raise TraceError(f"{path}:{number}: can't parse {row}")
    if not pins:
        raise TraceError(f"{path}: no instance")
    return pins


def read_supply(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    found = re.search(r"Supply voltage\s*:\s*(\S+)", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)", text)
    if not found or not worst:
        raise TraceError(f"{path}: no supply voltage or worst drop")
    return float(found.group(1)), float(worst.group(1))


def read_power(path):
    power = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or "total_w" not in header:
            raise TraceError(f"{path}: not a power table (header {header})")
        column = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                power[clean(row[0])] = float(row[column])
            except (ValueError, IndexError):
                raise TraceError(f"{path}:{number}: can't parse {row}")
    return power


# CELL KINDS

def buffer_pins(master):
    for key, pins in BUFFER_PINS.items():
        if re.match(rf"sg13g2_{key}", master):
            return pins
    return None


def tree_members(layout, roots):
    loads = {}
    for instance, pins in layout["pins"].items():
        kind = buffer_pins(layout["masters"].get(instance, ""))
        if kind and kind[0] in pins:
            loads.setdefault(pins[kind[0]], []).append(instance)
    members = set()
    todo = list(roots)
    seen = set(todo)
    while todo:
        net = todo.pop()
        for instance in loads.get(net, []):
            members.add(instance)
            out = layout["pins"][instance].get(buffer_pins(layout["masters"][instance])[1])
            if out and out not in seen:
                seen.add(out)
                todo.append(out)
    return members


def unit_of(instance, pins):
    for name in [instance] + sorted(pins.values()):
        if "." in name:
            return name.split(".")[0]
    return "-"


def classify(instance, layout, trees):
    master = layout["masters"].get(instance, "?")
    pins = layout["pins"].get(instance, {})
    buffer = buffer_pins(master)
    output = pins.get(buffer[1], "-") if buffer else "-"
    if master.startswith("RM_"):
        return "SRAM", unit_of(instance, {})
    for tree, members in trees.items():
        if instance in members:
            return ("scan_en buffer" if tree == "scan_en" else f"{tree} tree buffer"), output
    if re.match(r"sg13g2_(s?df|dl|edf|sdf)", master):
        clock = pins.get("CLK", "")
        domain = next((tree for tree, members in trees.items()
                       if tree != "scan_en" and (clock == tree or clock in layout["tree_nets"][tree])), "")
        return f"register {domain}".strip(), unit_of(instance, pins)
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
        return "fill", "-"
    return "logic", unit_of(instance, pins)


# TRACE

def rail_for(currents, x, y):
    best = None
    for rail_y in currents["rails"]:
        if abs(rail_y - y) <= RAIL_BAND + 0.01:
            for span in currents["rails"][rail_y]:
                if span[0] - GAP <= x <= span[1] + GAP and (best is None or abs(rail_y - y) < abs(best[0] - y)):
                    best = (rail_y, span)
    if best is None:
        raise TraceError(f"no Metal1 rail under the pin at ({x:.2f}, {y:.2f}) um")
    return best


def stacks_on(currents, rail_y, span):
    # Via1 may land on a cell's pin beside the rail, so the stack is found by its Metal2 end.
    landing = currents["vias"].get(("Metal1", "Metal2"), {})
    return sorted((x, x2, amps, y) for (x, y), (x2, y2, amps) in landing.items()
                  if abs(y2 - rail_y) < 1e-4 and span[0] - GAP <= x2 <= span[1] + GAP)


def stack_levels(currents, layout, layers, net, x_m1, y_m1, x_m2, rail_y, units):
    levels = []
    point = (x_m1, y_m1)
    for low, high, cut in STACK_LEVELS:
        found = currents["vias"].get((low, high), {}).get(point)
        if found is None:
            raise TraceError(f"{net}: no {cut} in the current map at ({x_m2:.2f}, {rail_y:.2f}) um")
        x_next, y_next, amps = found
        placed = layout["stack_vias"][net].get((round(x_m2 * units), round(rail_y * units)), [])
        via = next((layout["vias"][name] for name in placed if layout["vias"][name]["cut"] == cut), None)
        if via is None:
            raise TraceError(f"{net}: no {cut} of the stack at ({x_m2:.2f}, {rail_y:.2f}) um in the DEF")
        count = via["rows"] * via["cols"]
        ohms = layers[cut]["rcut"] / count
        levels.append({"segment": cut, "cuts": count, "rows": via["rows"], "ohms": ohms, "amps": amps,
                       "volts": ohms * amps})
        point = (x_next, y_next)
    return levels, point


def rail_drop(cells, x_peak, x_stack, dead_end, ohms_per_um):
    """Rail current and drop between the peak and one stack, from the cells' currents by KCL.

    The current map's Metal1 pieces do not balance at their nodes, so the rail's current is summed
    from the cells instead: zero at the peak, or the whole dead end's current where no stack lies
    beyond the peak."""
    toward = 1 if x_stack > x_peak else -1
    volts = 0.0
    amps = 0.0
    for cell_amps, _, x, _ in cells:
        ahead = (x - x_peak) * toward
        if 0 <= ahead <= abs(x_stack - x_peak):
            volts += cell_amps * ohms_per_um * (abs(x_stack - x_peak) - ahead)
            amps += cell_amps
        elif ahead < 0 and dead_end:
            volts += cell_amps * ohms_per_um * abs(x_stack - x_peak)
            amps += cell_amps
    return volts, abs(x_stack - x_peak), amps


def rail_cells(pins, power, volts, rail_y, span):
    cells = []
    for name, x, y, _ in pins:
        if abs(y - rail_y) <= RAIL_BAND and span[0] - GAP <= x <= span[1] + GAP:
            cells.append((power.get(name, 0.0) / volts, name, x, y))
    cells.sort(reverse=True)
    return cells


def trace_peak(net, target, data, layout, layers, options):
    currents, pins, supply, nominal, power = data
    units = layout["units"]
    sign = 1.0 if supply > 0 else -1.0
    near = pins
    if target is not None:
        near = [pin for pin in pins if math.hypot(pin[1] - target[0], pin[2] - target[1]) <= options.radius]
        if not near:
            raise TraceError(f"{net}: no instance within {options.radius} um of ({target[0]:.1f}, {target[1]:.1f}) um")
    filler = re.compile(r"sg13g2_(fill|decap)")
    worst = min(near, key=lambda pin: (round(sign * pin[3], 7),
                                       bool(filler.match(layout["masters"].get(pin[0], "")))))
    name, x, y, volts = worst
    drop = sign * (supply - volts)
    rail_y, span = rail_for(currents, x, y)
    stacks = stacks_on(currents, rail_y, span)
    if not stacks:
        raise TraceError(f"{net}: the rail at y {rail_y:.2f} um from {span[0]:.2f} to {span[1]:.2f} um "
                         "has no via stack")
    ohms_per_um = layers["Metal1"]["rpersq"] / (layout["rail_width"][net] / units)
    cells = rail_cells(pins, power, nominal, rail_y, span)
    sides = []
    for label, chosen in (("west", [s for s in stacks if s[1] <= x]), ("east", [s for s in stacks if s[1] > x])):
        if not chosen:
            continue
        x_m1, x_m2, _, y_m1 = chosen[-1] if label == "west" else chosen[0]
        levels, landing = stack_levels(currents, layout, layers, net, x_m1, y_m1, x_m2, rail_y, units)
        beyond = [st for st in stacks if (st[1] - x) * (x_m2 - x) < 0]
        rail_volts, length, rail_amps = rail_drop(cells, x, x_m2, not beyond, ohms_per_um)
        pieces = [piece for piece in currents["top"].get(landing[0], []) if piece[0] <= landing[1] <= piece[1]
                  or abs(piece[0] - landing[1]) < 1e-6 or abs(piece[1] - landing[1]) < 1e-6]
        strap_width = layout["strap_width"][net] / units
        top_amps = max((piece[2] for piece in pieces), default=0.0)
        top_ohms = max(((piece[1] - piece[0]) * layers["TopMetal1"]["rpersq"] / strap_width
                        for piece in pieces), default=0.0)
        segments = [{"segment": "Metal1 rail", "cuts": None, "ohms": length * ohms_per_um,
                     "amps": rail_amps, "volts": rail_volts, "length": length}]
        segments += levels
        segments.append({"segment": "TopMetal1 (supply pin)", "cuts": None, "ohms": top_ohms,
                         "amps": top_amps, "volts": top_ohms * top_amps})
        total = sum(segment["volts"] for segment in segments)
        stack_volts = sum(level["volts"] for level in levels)
        sides.append({"side": label, "stack_x": x_m2, "distance": abs(x - x_m2), "segments": segments,
                      "total": total, "stack_ohms": sum(level["ohms"] for level in levels),
                      "dead_end": not beyond, "pins_rail": drop - stack_volts})
    # The stack must explain no more than sign-off's drop, and the rest no more than the rail can carry
    # with every cell's current at its pin. Sign-off puts a wide cell's current nearer the stack, so its
    # rail drop may be anything below that.
    slack = options.tolerance * drop + 1e-5
    fitting = [side for side in sides if drop - side["pins_rail"] <= drop + slack
               and -slack <= side["pins_rail"] <= side["segments"][0]["volts"] + slack]
    if not fitting:
        worst_side = min(sides, key=lambda side: abs(side["total"] - drop))
        raise TraceError(f"{net}: the traced path of {name} gives {worst_side['total'] * 1e3:.3f} mV, "
                         f"{(drop - worst_side['pins_rail']) * 1e3:.3f} mV of it in the stack, against "
                         f"sign-off's {drop * 1e3:.3f} mV")
    best = min(fitting, key=lambda side: abs(side["total"] - drop))
    path = next(side for side in sides if side["side"] == best["side"])
    band = [(px, v) for _, px, py, v in pins if abs(py - rail_y) <= RAIL_BAND]
    profile = []
    for start in np.arange(span[0], span[1], options.bin):
        middle = start + options.bin / 2
        cell_amps = sum(amps for amps, _, cx, _ in cells if start <= cx < start + options.bin)
        rail_amps = None
        if min(x, path["stack_x"]) <= middle <= max(x, path["stack_x"]):
            rail_amps = rail_drop(cells, x, middle, path["dead_end"], ohms_per_um)[2]
        drops = [sign * (supply - v) for px, v in band if start <= px < start + options.bin]
        profile.append((start, cell_amps, rail_amps, max(drops) if drops else None))
    return {"net": net, "instance": name, "x": x, "y": y, "volts": volts, "drop": drop, "nominal": nominal,
            "rail_y": rail_y, "span": span, "stacks": stacks, "sides": sides, "path": best["side"],
            "cells": cells, "profile": profile, "ohms_per_um": ohms_per_um}


# LOADED STACKS

def loaded_stacks(net, data, layout, layers, limit):
    """Every stack of the net above the limit, its drop by level and the worst pin of its rail span."""
    currents, pins, supply, _, _ = data
    sign = 1.0 if supply > 0 else -1.0
    heights = sorted(currents["rails"])

    def rail_near(y, band):
        index = bisect.bisect_left(heights, y)
        near = [h for h in heights[max(index - 1, 0):index + 1] if abs(h - y) <= band]
        return min(near, key=lambda h: abs(h - y)) if near else None

    on_rail = {}
    for name, x, y, volts in pins:
        rail_y = rail_near(y, RAIL_BAND)
        if rail_y is not None:
            on_rail.setdefault(rail_y, []).append((sign * (supply - volts), name, x))
    rows = []
    for (x_m1, y_m1), (x_m2, y_m2, amps) in currents["vias"].get(("Metal1", "Metal2"), {}).items():
        if amps <= limit:
            continue
        rail_y = rail_near(y_m2, 1e-4)
        span = next((span for span in currents["rails"].get(rail_y, []) if span[0] - GAP <= x_m2 <= span[1] + GAP),
                    None)
        if span is None:
            raise TraceError(f"{net}: the Via1 at ({x_m2:.2f}, {y_m2:.2f}) um lands on no rail of the DEF")
        levels, _ = stack_levels(currents, layout, layers, net, x_m1, y_m1, x_m2, rail_y, layout["units"])
        worst = max((pin for pin in on_rail.get(rail_y, []) if span[0] - GAP <= pin[2] <= span[1] + GAP),
                    default=(None, "-", None))
        rows.append({"net": net, "x": x_m2, "y": rail_y, "amps": amps, "cuts": levels[0]["cuts"],
                     "ohms": sum(level["ohms"] for level in levels),
                     "volts": sum(level["volts"] for level in levels), "span": span,
                     "worst_drop": worst[0], "worst_instance": worst[1]})
    return sorted(rows, key=lambda row: -row["amps"])


# BUDGET

class Channel:
    """A local resistive model of one net's rails around a peak, built from the traced resistances."""

    def __init__(self, net, peak, data, stack_ohms, options):
        currents, pins, supply, nominal, power = data
        self.step = options.step
        self.nodes = []
        self.rails = {}
        low_x, high_x = peak["x"] - options.window_x, peak["x"] + options.window_x
        for rail_y, spans in currents["rails"].items():
            if abs(rail_y - peak["rail_y"]) > options.window_y:
                continue
            for span in spans:
                a, b = max(span[0], low_x), min(span[1], high_x)
                if b - a < self.step:
                    continue
                count = int(round((b - a) / self.step)) + 1
                first = len(self.nodes)
                self.nodes += [(rail_y, a + k * (b - a) / (count - 1)) for k in range(count)]
                self.rails.setdefault(rail_y, []).append((a, b, first, count))
        self.stacks = []
        self.measured = {}
        for rail_y, spans in list(self.rails.items()):
            kept = []
            for a, b, first, count in spans:
                found = stacks_on(currents, rail_y, [a, b])
                if found:
                    kept.append((a, b, first, count))
                    self.stacks += [(first + int(round((min(max(x_m2, a), b) - a) / (b - a) * (count - 1))),
                                     x_m2, stack_ohms) for _, x_m2, _, _ in found]
                    self.measured.update({(rail_y, x_m2): amps for _, x_m2, amps, _ in found})
            # a piece cut off by the window with no stack of its own floats, so it is left out
            self.rails[rail_y] = kept
            if not kept:
                del self.rails[rail_y]
        used = sorted(k for spans in self.rails.values() for _, _, first, count in spans
                      for k in range(first, first + count))
        renumber = {old: new for new, old in enumerate(used)}
        self.nodes = [self.nodes[k] for k in used]
        self.rails = {rail_y: [(a, b, renumber[first], count) for a, b, first, count in spans]
                      for rail_y, spans in self.rails.items()}
        self.stacks = [(renumber[node], x, ohms) for node, x, ohms in self.stacks]
        self.ohms_per_um = peak["ohms_per_um"]
        self.loads = {}
        for name, x, y, _ in pins:
            if abs(y - peak["rail_y"]) > options.window_y + RAIL_BAND or not low_x <= x <= high_x:
                continue
            node = self.node_near(x, y)
            if node is not None and power.get(name, 0.0) > 0:
                self.loads[name] = [node, power[name] / nominal, x, y]
        self.extra = []
        self.peak_node = self.node_near(peak["x"], peak["y"])

    def node(self, rail_y, x):
        for a, b, first, count in self.rails.get(rail_y, []):
            if a - GAP <= x <= b + GAP:
                k = int(round((min(max(x, a), b) - a) / (b - a) * (count - 1)))
                return first + k
        return None

    def node_near(self, x, y):
        best = [rail_y for rail_y in self.rails if abs(rail_y - y) <= RAIL_BAND + 0.01]
        for rail_y in sorted(best, key=lambda value: abs(value - y)):
            found = self.node(rail_y, x)
            if found is not None:
                return found
        return None

    def solve(self, loads=None, stacks=None, extra=None):
        loads = self.loads if loads is None else loads
        stacks = self.stacks if stacks is None else stacks
        extra = self.extra if extra is None else extra
        size = len(self.nodes) + sum(1 for link in extra if link[0] == "node")
        matrix = np.zeros((size, size))
        current = np.zeros(size)
        for rail_y, spans in self.rails.items():
            for a, b, first, count in spans:
                ohms = self.ohms_per_um * (b - a) / (count - 1)
                for k in range(first, first + count - 1):
                    self.stamp(matrix, k, k + 1, 1 / ohms)
        for node, _, ohms in stacks:
            matrix[node, node] += 1 / ohms
        for link in extra:
            if link[0] == "link":
                self.stamp(matrix, link[1], link[2], 1 / link[3])
            elif link[0] == "ground":
                matrix[link[1], link[1]] += 1 / link[2]
        for node, amps, _, _ in loads.values():
            current[node] += amps
        volts = np.linalg.solve(matrix, current)
        return volts

    @staticmethod
    def stamp(matrix, a, b, siemens):
        matrix[a, a] += siemens
        matrix[b, b] += siemens
        matrix[a, b] -= siemens
        matrix[b, a] -= siemens


def budget(peak, data, layers, layout, trees, options):
    currents, pins, supply, nominal, power = data
    units = layout["units"]
    levels = next(side for side in peak["sides"] if side["side"] == peak["path"])["segments"][1:-1]
    stack_ohms = sum(level["ohms"] for level in levels)
    model = Channel(peak["net"], peak, data, stack_ohms, options)
    goal = options.goal_pct / 100 * nominal
    rows = []

    # The model's figures are scaled by its own error at the peak, so that the release reads as sign-off.
    scale = 1.0

    # Rails cut by the window lose their outer stacks, so the worst node is taken away from its edges.
    inner = np.array([abs(x - peak["x"]) <= options.window_x - options.edge and
                      abs(y - peak["rail_y"]) <= options.window_y - options.edge / 10
                      for y, x in model.nodes])

    def record(remedy, where, tracks, volts):
        worst = float(volts[:len(model.nodes)][inner].max()) * scale
        at_peak = float(volts[model.peak_node]) * scale
        rows.append({"remedy": remedy, "where": where, "tracks": tracks, "peak_mv": at_peak * 1e3,
                     "worst_mv": worst * 1e3, "worst_pct": worst / nominal * 100, "closes": worst <= goal})

    base = model.solve()
    scale = peak["drop"] / float(base[model.peak_node])
    errors = sorted(abs(base[node] / ohms - model.measured[(model.nodes[node][0], x)]) /
                    model.measured[(model.nodes[node][0], x)] for node, x, ohms in model.stacks
                    if inner[node] and model.measured[(model.nodes[node][0], x)] > options.mover_amps)
    if not errors:
        raise TraceError(f"{peak['net']}: no stack of the model's window carries current")
    record("none (release 1.4)", f"model of {len(model.nodes)} rail nodes, {len(model.stacks)} stacks", "-", base)

    on_rail = {name: model.loads[name] for _, name, _, _ in peak["cells"] if name in model.loads}
    kinds = {name: classify(name, layout, trees) for name in on_rail}
    movers = [name for name in on_rail if kinds[name][0].endswith("buffer")
              and on_rail[name][1] >= options.mover_amps]
    stacks_x = sorted(x for node, x, _ in model.stacks if model.nodes[node][0] == peak["rail_y"])

    # moved cells
    def two_sided(rail_y, x):
        for a, b, _, _ in model.rails.get(rail_y, []):
            if a <= x <= b:
                xs = [sx for node, sx, _ in model.stacks if model.nodes[node][0] == rail_y and a - GAP <= sx <= b + GAP]
                return any(sx < x for sx in xs) and any(sx > x for sx in xs)
        return False

    if movers:
        moved = dict(model.loads)
        distance = 0.0
        placed = []
        taken = []
        for name in sorted(movers, key=lambda n: -model.loads[n][1]):
            node, amps, x, y = model.loads[name]
            target = None
            # one moved buffer a rail within a strap pitch, as a spread placement would leave them
            for rail_y in sorted(model.rails, key=lambda value: abs(value - peak["rail_y"])):
                if rail_y != peak["rail_y"] and two_sided(rail_y, x) and \
                        not any(ty == rail_y and abs(tx - x) < options.pitch for ty, tx in taken):
                    target = rail_y
                    break
            if target is None:
                continue
            taken.append((target, x))
            moved[name] = [model.node(target, x), amps, x, target]
            distance = max(distance, abs(target - peak["rail_y"]))
            placed.append(name)
        if placed:
            record(f"move {len(placed)} of {buffers(len(movers))} "
                   f"({sum(on_rail[n][1] for n in placed) * 1e6:.1f} uA) to the nearest rail with a stack on "
                   f"each side", f"{distance:.2f} um north or south at most", "none", model.solve(loads=moved))
        else:
            rows.append({"remedy": f"move {buffers(len(movers))} to a rail with a stack on each side",
                         "where": f"no such rail within {options.window_y:.0f} um", "tracks": "none",
                         "peak_mv": None, "worst_mv": None, "worst_pct": None, "closes": False})
        for parts in options.split:
            split = dict(model.loads)
            own = sorted(model.rails, key=lambda value: abs(value - peak["rail_y"]))
            for name in movers:
                node, amps, x, y = model.loads[name]
                del split[name]
                rails = [rail_y for rail_y in own if model.node(rail_y, x) is not None][:parts]
                for index, rail_y in enumerate(rails):
                    split[f"{name}/{index}"] = [model.node(rail_y, x), amps / len(rails), x, rail_y]
            reach = max(abs(rail_y - peak["rail_y"]) for rail_y in own[:parts])
            record(f"{buffers(len(movers))} split in {parts} on the {parts} nearest rails, its own included",
                   f"{reach:.2f} um north or south at most", "none", model.solve(loads=split))
        lighter = {name: load for name, load in model.loads.items() if name not in movers}
        record(f"take {buffers(len(movers))} out of the window (bound)", ", ".join(movers[:4]) +
               (" ..." if len(movers) > 4 else ""), "none", model.solve(loads=lighter))

    # lower current
    for label, share in options.lower:
        pattern = re.compile(label)
        scaled = {name: ([load[0], load[1] * (1 - share), load[2], load[3]] if name in on_rail and
                         pattern.search(kinds[name][1] + " " + name) else load)
                  for name, load in model.loads.items()}
        count = sum(1 for name in on_rail if pattern.search(kinds[name][1] + " " + name))
        record(f"{share * 100:.1f}% less current in {count} cells matching '{label}'", "peak rail", "none",
               model.solve(loads=scaled))
    rail_only = {name: load for name, load in model.loads.items() if name in on_rail}
    own = model.solve(loads=rail_only)[model.peak_node] * scale
    rest = peak["drop"] - own
    need = 1 - (goal - rest) / own if own > 0 else 0.0
    rows.append({"remedy": "current of the peak rail's cells lowered to close", "where": "peak rail",
                 "tracks": "none", "peak_mv": goal * 1e3, "worst_mv": None, "worst_pct": None,
                 "closes": None, "need": need})

    # clock cells beside a stack
    clocks = [name for name in movers if "clk" in kinds[name][0] or "hclk" in kinds[name][0]
              or "core_clk" in kinds[name][0]]
    if clocks and stacks_x:
        beside = dict(model.loads)
        farthest = 0.0
        for name in clocks:
            node, amps, x, y = model.loads[name]
            nearest = min(stacks_x, key=lambda sx: abs(sx - x))
            farthest = max(farthest, abs(nearest - x))
            beside[name] = [model.node(peak["rail_y"], nearest), amps, nearest, y]
        record(f"clock {buffers(len(clocks))} moved beside the nearest stack on their rail",
               f"{farthest:.1f} um along the rail at most", "none", model.solve(loads=beside))

    # more cut columns
    for columns in options.columns:
        ohms = sum(layers[level["segment"]]["rcut"] / (level["rows"] * columns) for level in levels)
        wider = [(node, x, ohms if any(abs(x - column) < GAP for column in stacks_x) else old)
                 for node, x, old in model.stacks]
        record(f"{columns} cut columns in the stacks of the peak's columns in the window ({ohms:.1f} ohm a stack)",
               "stack columns " + ", ".join(f"{x:.2f}" for x in stacks_x) + " um",
               track_cost(layers, layout, columns), model.solve(stacks=wider))

    # Metal4 straps
    via13 = sum(level["ohms"] for level in levels[:3])
    via4top = sum(level["ohms"] for level in levels[3:])
    for strap_x in options.strap_x or [peak["x"]]:
        for joined in (False, True):
            x_at = strap_x
            if joined:
                x_at = min(stacks_x, key=lambda sx: abs(sx - strap_x)) if stacks_x else None
                if x_at is None:
                    continue
            extra = []
            rails = sorted(rail_y for rail_y in model.rails if model.node(rail_y, x_at) is not None)
            base_index = len(model.nodes)
            for index, rail_y in enumerate(rails):
                extra.append(("node",))
                extra.append(("link", model.node(rail_y, x_at), base_index + index, via13))
                if joined:
                    extra.append(("ground", base_index + index, via4top))
                if index:
                    ohms = layers["Metal4"]["rpersq"] * (rail_y - rails[index - 1]) / options.strap_width
                    extra.append(("link", base_index + index - 1, base_index + index, ohms))
            if joined:
                # the stacks under the strap then reach TopMetal1 through the strap's shared Via4 and TopVia1
                apart = [stack for stack in model.stacks if abs(stack[1] - x_at) > GAP]
                record(f"Metal4 strap {options.strap_width} um under the TopMetal1 strap at {x_at:.2f} um, "
                       f"joining its stacks' Metal4", f"{len(rails)} rails", strap_cost(layers, options),
                       model.solve(stacks=apart, extra=extra))
            else:
                record(f"Metal4 strap {options.strap_width} um at x {x_at:.2f} um with a Via1 to Via3 stack "
                       f"({via13:.0f} ohm) on each of {len(rails)} rails", "between the stacks",
                       strap_cost(layers, options) + ", " + track_cost(layers, layout, 2, levels=("Via1", "Via2")),
                       model.solve(extra=extra))
    widen = sorted({(peak["net"], round(x * units), round(model.nodes[node][0] * units))
                    for node, x, _ in model.stacks if any(abs(x - column) < GAP for column in stacks_x)})
    return {"goal_mv": goal * 1e3, "model_peak_mv": float(base[model.peak_node]) * 1e3, "rows": rows,
            "stack_error": (errors[len(errors) // 2], errors[int(0.9 * (len(errors) - 1))], len(errors)),
            "widen": widen,
            "scale": scale,
            "stack_ohms": stack_ohms}


def pad_width(layout, cut, columns):
    for via in layout["vias"].values():
        if via["cut"] == cut and via["geometry"]:
            size_x, _, space_x, _, below_x, _, above_x, _ = via["geometry"]
            units = layout["units"]
            span = columns * size_x + (columns - 1) * space_x
            return (span + 2 * below_x) / units, (span + 2 * above_x) / units
    return None, None


def blocked(width, layer):
    return math.ceil((width + 2 * layer.get("spacing", 0.21) + layer.get("width", 0.2)) / layer["pitch"] - 1e-9)


def track_cost(layers, layout, columns, levels=("Via1", "Via2", "Via3", "Via4")):
    counts = {}
    for cut in levels:
        below, above = pad_width(layout, cut, columns)
        now_below, now_above = pad_width(layout, cut, 2)
        if below is None:
            continue
        metal_below = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4"}[cut]
        metal_above = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5"}[cut]
        for metal, width, now in ((metal_below, below, now_below), (metal_above, above, now_above)):
            if metal in ("Metal2", "Metal4"):
                counts[metal] = max(counts.get(metal, 0), blocked(width, layers[metal]) -
                                    (blocked(now, layers[metal]) if levels[0] == "Via1" and len(levels) == 4 else 0))
    if not counts:
        return "?"
    return ", ".join(f"{metal} +{count}" for metal, count in sorted(counts.items())) + " vertical tracks a stack"


def strap_cost(layers, options):
    return f"Metal4 {blocked(options.strap_width, layers['Metal4'])} tracks"


# WIDENED COPY

def write_widened(source, target, points, columns, layout):
    """A copy of the DEF whose stacks at the points have COLUMNS cut columns, for sign-off to judge."""
    used = {name for net, x, y in points for name in layout["stack_vias"][net].get((x, y), [])}
    renamed = {}
    extra = []
    for name in sorted(used):
        via = layout["vias"][name]
        if via["rows"] != 1 or not via["geometry"]:
            raise TraceError(f"the via {name} is not one row of cuts")
        renamed[name] = f"{name}_{columns}col"
    section = None
    stack_re = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)\s*(;?)\s*$")
    supply = None
    changed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            if text.startswith("VIAS ") and section is None:
                section = "VIAS"
                count = int(text.split()[1])
                out.write(f"VIAS {count + len(renamed)} ;\n")
                continue
            if section == "VIAS" and text.startswith("END VIAS"):
                out.writelines(extra)
                section = None
            elif section == "VIAS" and text.startswith("- ") and text.split()[1] in renamed:
                name = text.split()[1]
                size, _, space, _, below_x, below_y, above_x, above_y = layout["vias"][name]["geometry"]
                cols = layout["vias"][name]["cols"]
                pad = (cols * size + (cols - 1) * space) + 2 * above_x
                span = columns * size + (columns - 1) * space
                # the top metal of TopVia1 is the strap, so its pad keeps the strap's width
                above_x = (pad - span) // 2 if layout["vias"][name]["cut"] == "TopVia1" else above_x
                wide = re.sub(r"ROWCOL\s+1\s+\d+", f"ROWCOL 1 {columns}", line.replace(name, renamed[name], 1))
                wide = re.sub(r"ENCLOSURE\s+\d+\s+\d+\s+\d+\s+\d+",
                              f"ENCLOSURE {below_x} {below_y} {above_x} {above_y}", wide)
                extra.append(wide)
            elif text.startswith("SPECIALNETS"):
                section = "SPECIALNETS"
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    supply = text.split()[1]
                elif text.startswith("END SPECIALNETS"):
                    section = None
                else:
                    found = stack_re.search(line)
                    if found and found.group(3) in renamed and \
                            (supply, int(found.group(1)), int(found.group(2))) in points:
                        line = line[:found.start(3)] + renamed[found.group(3)] + line[found.end(3):]
                        changed += 1
            out.write(line)
    if changed != 5 * len(points):
        raise TraceError(f"widened {changed} vias for {len(points)} stacks of five levels")
    return changed


# REPORT

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def report(peak, layout, trees, plan):
    nominal = peak["nominal"]
    lines = [f"{peak['net']} at {peak['instance']} ({peak['x']:.2f}, {peak['y']:.2f}) um",
             "-" * 60, "",
             f"sign-off: {peak['volts']:.6f} V, drop {peak['drop'] * 1e3:.3f} mV "
             f"({peak['drop'] / nominal * 100:.3f}%)",
             f"rail: y {peak['rail_y']:.2f} um from x {peak['span'][0]:.2f} to {peak['span'][1]:.2f} um, "
             f"{peak['ohms_per_um']:.4f} ohm/um",
             "stacks on the rail: " + ", ".join(f"{x2:.2f} um ({amps * 1e6:.2f} uA)"
                                                for _, x2, amps, _ in peak["stacks"]), ""]
    for side in peak["sides"]:
        mark = " (path of the drop)" if side["side"] == peak["path"] else ""
        lines.append(f"{side['side']} stack at {side['stack_x']:.2f} um, {side['distance']:.2f} um away{mark}")
        lines.append("")
        rows = [(s["segment"], s["cuts"] if s["cuts"] else "-", f"{s['ohms']:.3f}", f"{s['amps'] * 1e6:.2f}",
                 f"{s['volts'] * 1e3:.4f}", f"{s['volts'] / peak['drop'] * 100:.1f}") for s in side["segments"]]
        rows.append(("traced", "-", f"{sum(s['ohms'] for s in side['segments']):.3f}", "-",
                     f"{side['total'] * 1e3:.4f}", f"{side['total'] / peak['drop'] * 100:.1f}"))
        lines += table(("segment", "cuts", "ohm", "uA", "mV", "% of drop"), rows)
        lines += [f"rail drop at sign-off's pins (drop less the stack's): {side['pins_rail'] * 1e3:.4f} mV", ""]
    lines += ["rail profile in bins: cells on both rows, rail current toward the stack of the path, "
              "drop at the pins", ""]
    lines += table(("x um", "cells uA", "rail uA", "drop mV"),
                   [(f"{start:.0f}", f"{cells * 1e6:.2f}", "-" if rail is None else f"{rail * 1e6:.2f}",
                     "-" if volts is None else f"{volts * 1e3:.3f}") for start, cells, rail, volts in peak["profile"]])
    total = sum(amps for amps, _, _, _ in peak["cells"])
    lines += [f"cells on the rail span: {total * 1e6:.2f} uA", ""]
    rows = []
    for amps, name, x, y in peak["cells"][:plan["cells"]]:
        kind, where = classify(name, layout, trees)
        rows.append((name, layout["masters"].get(name, "?"), kind, where, f"{x:.2f}", f"{amps * 1e6:.2f}",
                     f"{amps / total * 100:.1f}" if total else "-"))
    lines += table(("instance", "cell", "kind", "net or unit", "x um", "uA", "%"), rows)
    if plan.get("budget"):
        budget_rows = []
        for row in plan["budget"]["rows"]:
            if row.get("need") is not None:
                budget_rows.append((row["remedy"], row["where"], row["tracks"], "-",
                                    f"{row['need'] * 100:.1f}% needed", "-", "-"))
                continue
            budget_rows.append((row["remedy"], row["where"], row["tracks"],
                                "-" if row["peak_mv"] is None else f"{row['peak_mv']:.3f}",
                                "-" if row["worst_mv"] is None else f"{row['worst_mv']:.3f}",
                                "-" if row["worst_pct"] is None else f"{row['worst_pct']:.3f}",
                                "yes" if row["closes"] else "no"))
        lines += [f"budget against {plan['budget']['goal_mv']:.3f} mV, stack {plan['budget']['stack_ohms']:.1f} ohm; "
                  f"the model reads {plan['budget']['model_peak_mv']:.3f} mV at the peak, and its figures below are "
                  f"scaled by {plan['budget']['scale']:.3f} to sign-off's",
                  "the model's currents in its {2} stacks above 2 uA differ from sign-off's by {0:.1%} "
                  "at the median and {1:.1%} at the 90th percentile".format(*plan["budget"]["stack_error"]), ""]
        lines += table(("remedy", "where", "tracks", "peak mV", "worst mV", "worst %", "closes"), budget_rows)
    return lines


def stack_report(net, rows, limit, nominal):
    lines = [f"{net} stacks over {limit * 1e6:.1f} uA: {len(rows)}", "-" * 60, ""]
    if rows:
        lines += table(("x um", "y um", "rail span um", "cuts", "ohm", "uA", "stack mV", "rail's worst mV",
                        "%", "instance"),
                       [(f"{row['x']:.2f}", f"{row['y']:.2f}", f"{row['span'][0]:.2f} to {row['span'][1]:.2f}",
                         row["cuts"], f"{row['ohms']:.1f}", f"{row['amps'] * 1e6:.2f}", f"{row['volts'] * 1e3:.3f}",
                         "-" if row["worst_drop"] is None else f"{row['worst_drop'] * 1e3:.3f}",
                         "-" if row["worst_drop"] is None else f"{row['worst_drop'] / nominal * 100:.3f}",
                         row["worst_instance"]) for row in rows])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace the static drop at its peaks from sign-off's maps.")
    parser.add_argument("ir", help="sign-off's ir folder")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--peak", action="append", default=[], help="NET:X,Y in um, a peak besides the worst")
    parser.add_argument("--radius", type=float, default=6.0)
    parser.add_argument("--tolerance", type=float, default=0.12)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--cells", type=int, default=15)
    parser.add_argument("--goal-pct", type=float, default=0.132)
    parser.add_argument("--stack-limit", type=float, default=37.7, help="list the stacks that carry more, in uA")
    parser.add_argument("--budget", action="store_true")
    parser.add_argument("--window-x", type=float, default=200.0)
    parser.add_argument("--window-y", type=float, default=45.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--edge", type=float, default=80.0)
    parser.add_argument("--pitch", type=float, default=75.6, help="the supply straps' pitch")
    parser.add_argument("--split", type=int, nargs="*", default=[2, 3])
    parser.add_argument("--mover-amps", type=float, default=2e-6)
    parser.add_argument("--columns", type=int, nargs="*", default=[3, 4])
    parser.add_argument("--strap-width", type=float, default=2.0)
    parser.add_argument("--strap-x", type=float, action="append", default=[])
    parser.add_argument("--lower", action="append", default=[],
                        help="REGEX:SHARE, lower the current of the peak rail's cells whose unit or name matches")
    parser.add_argument("--widen-def", help="write a copy of the DEF with the stacks of the cut column remedy widened")
    parser.add_argument("--widen-columns", type=int, default=4)
    parser.add_argument("--json")
    options = parser.parse_args()
    options.lower = [(item.rsplit(":", 1)[0], float(item.rsplit(":", 1)[1])) for item in options.lower]

    try:
        folder = Path(options.ir)
        targets = [(net, None) for net in options.nets]
        for item in options.peak:
            found = re.fullmatch(r"(\w+):([\d.]+),([\d.]+)", item)
            if not found or found.group(1) not in options.nets:
                raise TraceError(f"can't read the peak {item}")
            targets.append((found.group(1), (float(found.group(2)), float(found.group(3)))))
        supplies = {net: read_supply(folder / f"{net}.log") for net in options.nets}
        # a ground net's log gives 0 V, so the nominal supply is the highest of every net's log
        nominal = max(read_supply(log)[0] for log in sorted(folder.glob("*.log")) if log.stem.isidentifier())
        if nominal <= 0:
            raise TraceError(f"{folder}: no net with a supply above 0 V")
        power = read_power(options.power)
        layers = read_lef(options.lef)
        layout = read_def(options.layout, options.nets)
        roots = {"hclk": ["hclk"], "core_clk": ["core_clk"], "scan_en": ["scan_en"]}
        trees = {tree: tree_members(layout, nets) for tree, nets in roots.items()}
        layout["tree_nets"] = {tree: {layout["pins"][m].get(buffer_pins(layout["masters"][m])[1])
                                      for m in members} for tree, members in trees.items()}
        for tree, members in trees.items():
            if not members:
                raise TraceError(f"{options.layout}: no buffer on the {tree} tree")
        lines = []
        results = []
        loaded = []
        for net in options.nets:
            data = (read_currents(folder / f"{net}.current.csv", layout["rails"][net]),
                    read_voltages(folder / f"{net}.voltage.csv"),
                    supplies[net][0], nominal, power)
            for target_net, target in targets:
                if target_net != net:
                    continue
                peak = trace_peak(net, target, data, layout, layers, options)
                plan = {"cells": options.cells}
                if options.budget:
                    plan["budget"] = budget(peak, data, layers, layout, trees, options)
                lines += report(peak, layout, trees, plan)
                results.append({key: value for key, value in peak.items() if key not in ("cells", "profile")}
                               | {"budget": plan.get("budget")})
                print(f"traced {net} at {peak['instance']}: {peak['drop'] * 1e3:.3f} mV, "
                      f"{next(s for s in peak['sides'] if s['side'] == peak['path'])['total'] * 1e3:.3f} mV "
                      f"along the {peak['path']} stack", file=sys.stderr)
            rows = loaded_stacks(net, data, layout, layers, options.stack_limit * 1e-6)
            lines += stack_report(net, rows, options.stack_limit * 1e-6, nominal)
            loaded += rows
            print(f"{net}: {len(rows)} stacks over {options.stack_limit:.1f} uA", file=sys.stderr)
        if options.widen_def:
            if not options.budget:
                raise TraceError("--widen-def needs --budget")
            points = {point for result in results for point in result["budget"]["widen"]}
            changed = write_widened(options.layout, options.widen_def, points, options.widen_columns, layout)
            print(f"widened {changed} vias of {len(points)} stacks into {options.widen_def}", file=sys.stderr)
    except TraceError as error:
        print(f"FAIL  {error}")
        return 1
    print("\n".join(lines))
    if options.json:
        Path(options.json).write_text(json.dumps({"peaks": results, "stacks": loaded}, indent=1, default=str))
    return 0


if __name__ == "__main__":
    sys.exit(main())
