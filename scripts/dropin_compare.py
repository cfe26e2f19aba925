import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import traceback
from collections import Counter, defaultdict

DESIGN = "baize_sgw"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
ROLES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
MODES = ("func", "shift")
BRANCHES = ("slow", "typical", "fast", "default")
PERIODS = {"core_clk": 7.692, "hclk": 10.0}

LATENCY_NS = 0.050
REPRODUCED_NS = 0.005
SETUP_UNCERTAINTY_SHARE = 0.03
HOLD_UNCERTAINTY_NS = 0.050

# External delay of each port in func mode, from the specification's port budgets. The first
# pattern that matches a port gives its budget.
BUDGETS = (
    ("ingress", "ing_*", "core_clk", 3.1),
    ("egress", "egr_*", "core_clk", 3.5),
    ("AHB", "ahb_*", "hclk", 5.5),
    ("scan", "scan_in[15]", "hclk", 2.5),
    ("scan", "scan_out[15]", "hclk", 2.5),
    ("scan", "scan_*", "core_clk", 1.923),
)
UNBUDGETED = ("core_rst_n",)

SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dropin_compare.tcl")


class Unreadable(Exception):
    pass


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [f" {cell}" if str(cell) else "" for cell in row]
        lines.append(f"   * -{cells[0]}")
        lines.extend(f"     -{cell}" for cell in cells[1:])
    return lines + [""]


def list_tables(text):
    """{caption: rows} of every list-table, each row a list of cell texts."""
    tables = {}
    lines = text.split("\n")
    at = 0
    while at < len(lines):
        found = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[at])
        at += 1
        if not found:
            continue
        indent = len(found.group(1))
        rows = []
        while at < len(lines):
            line = lines[at]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            stripped = line.strip()
            if stripped == "* -" or stripped.startswith("* - "):
                rows.append([stripped[3:].strip()])
            elif rows and (stripped == "-" or stripped.startswith("- ")):
                rows[-1].append(stripped[1:].strip())
            elif stripped and rows and not stripped.startswith(":"):
                rows[-1][-1] = f"{rows[-1][-1]} {stripped}".strip()
            at += 1
        tables[found.group(2).strip()] = [[cell.replace("``", "") for cell in row] for row in rows]
    return tables


def table_of(path, caption):
    tables = list_tables(read_text(path))
    if caption not in tables or len(tables[caption]) < 2:
        raise Unreadable(f"{path} has no table '{caption}'")
    header, *rows = tables[caption]
    if any(len(row) != len(header) for row in rows):
        raise Unreadable(f"{path}: a row of '{caption}' has not {len(header)} cells")
    return [dict(zip(header, row)) for row in rows]


# LAYOUT
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, outline points and every pin with its absolute shapes, in database units."""
    units = outline = None
    statements = []
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                elif line.startswith("PINS "):
                    inside = True
                elif line.startswith("END PINS"):
                    break
                elif inside:
                    if line.lstrip().startswith("- "):
                        statements.append(line)
                    elif statements:
                        statements[-1] += line
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    if units is None or not outline or not statements:
        raise Unreadable(f"{path} lacks UNITS, DIEAREA or PINS")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    pins = {}
    for statement in statements:
        words = statement.replace(";", " ").split()
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unreadable(f"{path}: pin {name}, unexpected '{words[at]}'")
            keyword = words[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[at]
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                if words[at] != "(" or words[at + 3] != ")" or words[at + 4] != "(" or words[at + 7] != ")":
                    raise Unreadable(f"{path}: pin {name}, a LAYER shape that is not a rectangle")
                corners = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                ports[-1]["shapes"].append((layer, corners))
                at += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports or words[at] != "(" or words[at + 3] != ")" or words[at + 4] not in ORIENT:
                    raise Unreadable(f"{path}: pin {name}, a placement that can't be read")
                ports[-1]["place"] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
                at += 5
            else:
                raise Unreadable(f"{path}: pin {name} has '+ {keyword}', which the comparison does not read")
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"{path}: pin {name} has a port without a placement")
            origin_x, origin_y, orient = port["place"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                ax, ay = ORIENT[orient](x1, y1)
                bx, by = ORIENT[orient](x2, y2)
                pin["shapes"].append((layer, min(ax, bx) + origin_x, min(ay, by) + origin_y,
                                      max(ax, bx) + origin_x, max(ay, by) + origin_y))
        pin["shapes"].sort()
        pins[name] = pin
    return {"units": units, "outline": outline, "pins": pins}


ANTENNA_KEYWORDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                    "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                    "ANTENNAMAXCUTCAR")


def read_lef(path):
    """The macro's size, obstructions and pins, with each pin's antenna figures."""
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    section = None
    layer = None
    model = "OXIDE1"
    for line_number, raw in enumerate(read_text(path).split("\n"), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path} line {line_number}"
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "class": None} if words[1] == DESIGN else None
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == DESIGN:
            break
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "END":
                section = None
            elif words[0] == "PORT":
                section = "port"
            elif words[0] == "LAYER" and section == "port":
                layer = words[1]
            elif words[0] == "RECT" and section == "port":
                values = [word for word in words[1:] if word != "MASK"]
                pin["shapes"].append((layer, *(round(number(value, where), 4) for value in values[-4:])))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "ANTENNAMODEL":
                model = words[1]
            elif words[0] in ANTENNA_KEYWORDS:
                on = words[3] if len(words) >= 4 and words[2] == "LAYER" else ""
                key = (words[0], on, model if "GATE" in words[0] or "CAR" in words[0] else "")
                if key in pin["antenna"]:
                    raise Unreadable(f"{where}: pin {pin['name']} gives {words[0]} twice for {on or 'the pin'}")
                pin["antenna"][key] = number(words[1], where)
            elif section == "port" and words[0] in ("CLASS",):
                pass
            else:
                raise Unreadable(f"{where}: '{line}' in pin {pin['name']}, which the comparison does not read")
            continue
        if section == "obs":
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                obstructions[layer].append(tuple(round(number(value, where), 4) for value in values[-4:]))
            else:
                raise Unreadable(f"{where}: '{line}' among the obstructions, which the comparison does not read")
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "antenna": {}}
            section = None
            model = "OXIDE1"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "SIZE":
            macro["size"] = (round(number(words[1], where), 4), round(number(words[3], where), 4))
        elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro[words[0].lower()] = " ".join(words[1:])
        else:
            raise Unreadable(f"{where}: '{line}' in the macro, which the comparison does not read")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path} has no MACRO {DESIGN} with a SIZE")
    for entry in pins.values():
        entry["shapes"].sort()
    return {"macro": macro, "pins": pins, "obstructions": {key: sorted(value) for key, value in obstructions.items()}}


def supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def shape_text(shape, scale):
    return f"{shape[0]} " + " ".join(f"{value / scale:.3f}" for value in shape[1:])


def compare_pins(label, base, new, fields, scale):
    differences = []
    for name in sorted(set(base) | set(new)):
        if name not in new:
            differences.append(f"{label}: pin {name} only in the base")
        elif name not in base:
            differences.append(f"{label}: pin {name} only in the new set")
        else:
            for field in fields:
                was, now = base[name][field], new[name][field]
                if was == now:
                    continue
                if field == "shapes":
                    added = [shape_text(shape, scale) for shape in now if shape not in was]
                    lost = [shape_text(shape, scale) for shape in was if shape not in now]
                    differences.append(f"{label}: pin {name} has {'; '.join(added[:2]) or 'no other shape'} for "
                                       f"{'; '.join(lost[:2]) or 'no other shape'} (um)")
                else:
                    differences.append(f"{label}: pin {name} {field} {now} against {was}")
    return differences


def shape_summary(pins):
    layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]})
    return f"{len(pins)} pins on {', '.join(layers)}"


def item_pins(base_set, new_set, report):
    base_def, new_def = read_def(f"{base_set}/{DESIGN}.def"), read_def(f"{new_set}/{DESIGN}.def")
    base_lef, new_lef = read_lef(f"{base_set}/{DESIGN}.lef"), read_lef(f"{new_set}/{DESIGN}.lef")
    differences = []
    rows = []

    scale = base_def["units"]
    box = lambda points: "{:.3f} x {:.3f} um".format(max(x for x, _ in points) / scale, max(y for _, y in points) / scale)
    if base_def["units"] != new_def["units"]:
        differences.append(f"DEF units: {new_def['units']} against {base_def['units']}")
    if base_def["outline"] != new_def["outline"]:
        differences.append(f"DEF DIEAREA: {new_def['outline']} against {base_def['outline']}")
    rows.append(["DEF DIEAREA", f"{len(base_def['outline'])} points, {box(base_def['outline'])}",
                 f"{len(new_def['outline'])} points, {box(new_def['outline'])}",
                 "same" if base_def["outline"] == new_def["outline"] else "differs"])

    base_size, new_size = base_lef["macro"]["size"], new_lef["macro"]["size"]
    if base_size != new_size:
        differences.append(f"LEF SIZE: {new_size[0]} BY {new_size[1]} against {base_size[0]} BY {base_size[1]}")
    if base_lef["obstructions"] != new_lef["obstructions"]:
        for layer in sorted(set(base_lef["obstructions"]) | set(new_lef["obstructions"])):
            if base_lef["obstructions"].get(layer) != new_lef["obstructions"].get(layer):
                differences.append(f"LEF OBS on {layer}: {new_lef['obstructions'].get(layer)} against {base_lef['obstructions'].get(layer)}")
    obstruction = lambda lef: f"{lef['macro']['size'][0]} BY {lef['macro']['size'][1]}, OBS on {len(lef['obstructions'])} layers"
    rows.append(["LEF SIZE and OBS", obstruction(base_lef), obstruction(new_lef),
                 "same" if base_size == new_size and base_lef["obstructions"] == new_lef["obstructions"] else "differs"])

    for label, source, fields, unit in (("DEF", "def", ("net", "direction", "use", "shapes"), scale),
                                        ("LEF", "lef", ("direction", "use", "shapes"), 1)):
        base_pins = (base_def if source == "def" else base_lef)["pins"]
        new_pins = (new_def if source == "def" else new_lef)["pins"]
        for kind, test in (("signal pins", lambda pin: not supply(pin)), ("supply pins", supply)):
            chosen_base = {name: pin for name, pin in base_pins.items() if test(pin)}
            chosen_new = {name: pin for name, pin in new_pins.items() if test(pin)}
            found = compare_pins(f"{label} {kind}", chosen_base, chosen_new, fields, unit)
            differences.extend(found)
            if kind == "supply pins":
                describe = lambda pins: ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(pins.items()))
            else:
                describe = shape_summary
            rows.append([f"{label} {kind}", describe(chosen_base), describe(chosen_new), len(found) or "same"])
        if not [pin for pin in base_pins.values() if supply(pin)]:
            raise Unreadable(f"the base {label} has no supply pins")

    lines = ["Outline and pins", "----------------", ""]
    lines += rst_table("Outline, pins and supply pins", ["Part", "Base", "New", "Differences"], rows)
    if differences:
        lines += [f"* {text}" for text in differences[:40]]
        if len(differences) > 40:
            lines.append(f"* and {len(differences) - 40} more")
        lines.append("")
    report.section(lines)
    signal = sum(1 for pin in base_def["pins"].values() if not supply(pin))
    if differences:
        report.verdict(False, "outline and pins", f"{counted(len(differences), 'difference')}, first {differences[0]}",
                       base_set)
    else:
        report.verdict(True, "outline and pins", f"DEF DIEAREA, LEF SIZE and OBS, {signal} signal pins and the supply "
                       f"pins {', '.join(sorted(name for name, pin in base_def['pins'].items() if supply(pin)))} "
                       "identical in the DEF and the LEF", base_set)


# CLOCK INSERTION DELAY
class Sessions:
    """Clock arrival of a set at each corner, measured once for each content of its inputs."""

    def __init__(self, work, count):
        self.work = work
        self.count = count
        self.sums = {}

    def sum_of(self, path):
        real = os.path.realpath(path)
        if real not in self.sums:
            try:
                with open(real, "rb") as handle:
                    self.sums[real] = hashlib.file_digest(handle, "sha256").hexdigest()
            except OSError as error:
                raise Unreadable(f"can't read {path}: {error.strerror}")
        return self.sums[real]

    def key(self, folder, corner):
        inputs = [f"{folder}/{DESIGN}.v", f"{folder}/{DESIGN}_{corner}.spef", f"{folder}/constraints/func.sdc",
                  SESSION_SCRIPT]
        return hashlib.sha256(" ".join(self.sum_of(path) for path in inputs).encode()).hexdigest()[:20]

    def measure(self, folder, corner, key):
        figures = os.path.join(self.work, f"{corner}_{key}.txt")
        if not os.path.exists(figures):
            os.makedirs(self.work, exist_ok=True)
            log = figures[:-4] + ".log"
            environment = dict(os.environ, DROPIN_SET=folder, DROPIN_CORNER=corner, DROPIN_FIGURES=figures)
            with open(log, "w") as handle:
                done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION_SCRIPT],
                                      env=environment, stdout=handle, stderr=subprocess.STDOUT)
            if done.returncode != 0 or not os.path.exists(figures):
                said = [line for line in read_text(log).split("\n") if line.startswith("FAIL  ") or line.startswith("Error")]
                raise Unreadable(f"the timing session of {folder} at {corner} ended with exit {done.returncode}"
                                 f" ({said[0] if said else 'see ' + log})")
        return self.read(figures, corner)

    @staticmethod
    def read(path, corner):
        clocks = {}
        srams = defaultdict(list)
        for line in read_text(path).split("\n"):
            words = line.split()
            if not words or words[0] == "set":
                continue
            if words[0] == "corner" and words[1] == corner:
                continue
            if words[0] == "clock" and len(words) == 10:
                clocks[words[1]] = {"registers": int(words[3]), "mean": float(words[5]),
                                    "shortest": float(words[7]), "longest": float(words[9])}
            elif words[0] == "sram" and len(words) == 4:
                srams[words[1]].append((words[2], float(words[3])))
            else:
                raise Unreadable(f"{path}: can't read '{line}'")
        if set(clocks) != set(PERIODS):
            raise Unreadable(f"{path} lacks the clock arrival of {', '.join(sorted(set(PERIODS) - set(clocks)))}")
        return {"clocks": clocks, "srams": srams}

    def measure_all(self, folders):
        """Each set at each corner, with one session for each content, since two sets may share one."""
        keys = {(folder, corner): self.key(folder, corner) for folder in folders for corner in CORNERS}
        first = {}
        for (folder, corner), key in keys.items():
            first.setdefault((corner, key), folder)
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.count) as pool:
            futures = {job: pool.submit(self.measure, folder, job[0], job[1]) for job, folder in first.items()}
            return {(folder, corner): futures[corner, key].result() for (folder, corner), key in keys.items()}


def clock_figures(set_folder):
    """Sign-off's mean at the driven port and the sharp-edge register mean, by corner and clock."""
    rows = table_of(f"{set_folder}/figures.rst", "Clock insertion delay (ns)")
    signoff = {}
    sharp = {}
    for row in rows:
        corner = row.get("Corner")
        if corner not in CORNERS:
            raise Unreadable(f"{set_folder}/figures.rst: clock insertion delay of an unknown corner '{corner}'")
        for clock in PERIODS:
            driven = row.get(f"{clock} mean, driven port (sign-off)", "")
            edge = re.search(r"\(mean ([0-9.]+)\)", row.get(f"{clock} registers, sharp edge", ""))
            if not re.fullmatch(r"[0-9.]+", driven) or not edge:
                raise Unreadable(f"{set_folder}/figures.rst: no clock insertion delay of {clock} at {corner}")
            signoff[corner, clock] = float(driven)
            sharp[corner, clock] = float(edge.group(1))
    if len(signoff) != len(CORNERS) * len(PERIODS):
        raise Unreadable(f"{set_folder}/figures.rst lacks a corner's clock insertion delay")
    return signoff, sharp


def read_rebalanced(items):
    """Figures on which the chip has rebalanced a clock, CLOCK:SLOW:TYPICAL:FAST in ns."""
    figures = {}
    for item in items:
        parts = item.split(":")
        if len(parts) != 4 or parts[0] not in PERIODS or not all(re.fullmatch(r"[0-9]+\.[0-9]+", part) for part in parts[1:]):
            raise Unreadable(f"rebalanced figures '{item}' are not CLOCK:SLOW:TYPICAL:FAST in ns")
        for corner, value in zip(CORNERS, parts[1:]):
            figures[corner, parts[0]] = float(value)
    return figures


def item_latency(latency_base, new_set, sessions, report, rebalanced_items):
    rebalanced = read_rebalanced(rebalanced_items)
    measured = sessions.measure_all(sorted({latency_base, new_set}))
    base_signoff, _ = clock_figures(latency_base)
    new_signoff, _ = clock_figures(new_set)

    rows = []
    gaps = []
    moved = []
    over = []
    for clock in PERIODS:
        for corner in CORNERS:
            base = measured[latency_base, corner]["clocks"][clock]["mean"]
            new = measured[new_set, corner]["clocks"][clock]["mean"]
            gap = base - base_signoff[corner, clock]
            gaps.append((abs(gap), clock, corner, gap))
            if (corner, clock) in rebalanced:
                base = rebalanced[corner, clock]
            moved.append((abs(new - base), clock, corner))
            if abs(new - base) > LATENCY_NS:
                over.append(f"{clock} at {corner} {new:.3f} ns against {base:.3f} ns")
            rows.append([clock, corner, f"{base:.4f}", f"{new:.4f}", f"{new - base:+.4f}",
                         f"{base_signoff[corner, clock]:.3f} ({gap * 1000:+.1f} ps)",
                         f"{new_signoff[corner, clock]:.3f} ({(new - new_signoff[corner, clock]) * 1000:+.1f} ps)"])

    lead_rows = []
    for corner in CORNERS:
        cells = [corner]
        for folder in (latency_base, new_set):
            entry = measured[folder, corner]
            mean = entry["clocks"]["core_clk"]["mean"]
            leads = [mean - latency for _, latency in entry["srams"].get("core_clk", [])]
            if not leads:
                raise Unreadable(f"the timing session of {folder} at {corner} found no SRAM clock pin on core_clk")
            cells.append(f"{min(leads):.3f} to {max(leads):.3f} ({len(leads)} SRAMs)")
        lead_rows.append(cells)
        print(f"sram lead: core_clk at {corner}, latency base {cells[1]}, new {cells[2]}")

    lines = ["Clock insertion delay", "---------------------", "",
             f"Each clock is held to the set in ``{latency_base}`` (the latency base). Mean clock arrival over "
             "the register clock pins of each clock, midway between early and late, with the SDC's driving cell "
             "on the clock port, in one open-timer session for each set and corner on the set's netlist, "
             "extraction and func SDC. Sign-off's figure is the one in each set's "
             "figures.rst, and the gap to it is given in picoseconds. That file gives it to 1 ps, so a gap below "
             "0.5 ps is its rounding.", ""]
    clocks = sorted({clock for _, clock in rebalanced})
    if clocks:
        lines += [f"The chip has rebalanced {' and '.join(clocks)}, so the latency base column gives the stated "
                  "figures for it, and its sign-off figure there is still the latency base's own.", ""]
    lines += rst_table("Mean clock arrival (ns)",
                       ["Clock", "Corner", "Latency base", "New", "Difference", "Latency base's sign-off figure",
                        "New's sign-off figure"], rows)
    lines += rst_table("SRAM clock pins ahead of the core_clk register mean (ns, listed only)",
                       ["Corner", "Latency base", "New"], lead_rows)
    report.section(lines)

    largest = max(gaps)
    if largest[0] > REPRODUCED_NS:
        report.verdict(False, "latency base", f"{latency_base} misses its figures.rst by {largest[3] * 1000:+.1f} ps "
                       f"({largest[1]} at {largest[2]}), more than {REPRODUCED_NS * 1000:.0f} ps")
    else:
        report.verdict(True, "latency base", f"{latency_base} reproduces its figures.rst within "
                       f"{REPRODUCED_NS * 1000:.0f} ps at every corner (largest gap {largest[3] * 1000:+.1f} ps, "
                       f"{largest[1]} at {largest[2]})")
    if over:
        report.verdict(False, "clock insertion delay", f"{len(over)} of {len(moved)} beyond {LATENCY_NS * 1000:.0f} ps: "
                       f"{'; '.join(over)}", latency_base + (" and the rebalanced figures" if rebalanced else ""))
    else:
        worst = max(moved)
        report.verdict(True, "clock insertion delay", f"every clock at every corner within {LATENCY_NS * 1000:.0f} ps "
                       f"(largest change {worst[0] * 1000:.1f} ps, {worst[1]} at {worst[2]})",
                       latency_base + (" and the rebalanced figures" if rebalanced else ""))


# CONSTRAINTS
CATEGORIES = (
    ("clocks", ("create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_latency",
                "set_clock_transition", "set_clock_groups", "set_clock_sense")),
    ("uncertainties", ("set_clock_uncertainty",)),
    ("port delays", ("set_input_delay", "set_output_delay")),
    ("exceptions", ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
                    "group_path")),
    ("case analysis", ("set_case_analysis", "set_logic_zero", "set_logic_one")),
    ("derates", ("set_timing_derate",)),
    ("loads", ("set_load", "set_fanout_load")),
    ("driving cells", ("set_driving_cell", "set_drive", "set_input_transition")),
    ("design limits", ("set_max_transition", "set_max_fanout", "set_max_capacitance", "set_min_capacitance")),
    ("design", ("current_design", "set_units", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode")),
)
CATEGORY = {command: name for name, commands in CATEGORIES for command in commands}
ROLE_SWITCH = ('set handoff_role ""', "if {[info exists ::SIGNOFF_ROLE]} { set handoff_role $::SIGNOFF_ROLE }")


def tcl_words(line, where):
    words = []
    at = 0
    while at < len(line):
        if line[at].isspace():
            at += 1
            continue
        start = at
        depth = {"{": 0, "[": 0}
        while at < len(line) and (not line[at].isspace() or depth["{"] or depth["["]):
            char = line[at]
            if char == "\\":
                at += 1
            elif char in "{[":
                depth[char] += 1
            elif char == "}":
                depth["{"] -= 1
            elif char == "]":
                depth["["] -= 1
            at += 1
        if depth["{"] or depth["["]:
            raise Unreadable(f"{where}: unbalanced braces or brackets")
        words.append(line[start:at])
    return words


def canonical(word):
    if re.fullmatch(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", word):
        text = f"{float(word):.6f}".rstrip("0")
        return text + "0" if text.endswith(".") else text
    return word


def read_sdc(path):
    """{role: Counter of commands}, each command its words without a reference register."""
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    common = []
    branches = {}
    branch = None
    state = "common"
    for line_number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        where = f"{path} line {line_number}"
        if not line or line.startswith("#"):
            continue
        if state == "common" and line in ROLE_SWITCH:
            continue
        if state == "common" and line == "switch -- $handoff_role {":
            state = "switch"
            continue
        if state == "switch":
            if line == "}":
                state = "common"
                continue
            found = re.fullmatch(r"(\w+) \{", line)
            if not found or found.group(1) not in BRANCHES or found.group(1) in branches:
                raise Unreadable(f"{where}: '{line}' where a branch of the corner switch was expected")
            branch = found.group(1)
            branches[branch] = []
            state = "branch"
            continue
        if state == "branch" and line == "}":
            state = "switch"
            continue
        if line.split()[0] not in CATEGORY:
            raise Unreadable(f"{where}: '{line.split()[0]}' is no constraint that the comparison reads")
        words = tcl_words(line, where)
        kept = []
        skip = False
        for word in words:
            if skip:
                skip = False
            elif word == "-reference_pin":
                skip = True
            else:
                kept.append(canonical(word))
        (branches[branch] if state == "branch" else common).append(tuple(kept))
    if state != "common":
        raise Unreadable(f"{path} ends inside the corner switch")
    if branches and set(branches) != set(BRANCHES):
        raise Unreadable(f"{path} has the corner branches {', '.join(sorted(branches))}, not {', '.join(BRANCHES)}")
    return {role: Counter(common + branches.get(role, [])) for role in BRANCHES}


def shape_of(command):
    return tuple("#" if re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word) else word for word in command)


def sdc_differences(base, new):
    """Each difference with the roles that it holds for."""
    found = defaultdict(list)
    for role in BRANCHES:
        removed = base[role] - new[role]
        added = new[role] - base[role]
        by_shape = defaultdict(list)
        for command in sorted(added.elements()):
            by_shape[shape_of(command)].append(command)
        for command in sorted(removed.elements()):
            category = CATEGORY[command[0]]
            twins = by_shape.get(shape_of(command))
            if twins:
                other = twins.pop(0)
                changed = [f"{word} to {after}" for word, after in zip(command, other) if word != after]
                found[(category, f"{' '.join(command)}: {', '.join(changed)} in the new set")].append(role)
            else:
                found[(category, f"{' '.join(command)}: only in the base")].append(role)
        for commands in by_shape.values():
            for command in commands:
                found[(CATEGORY[command[0]], f"{' '.join(command)}: only in the new set")].append(role)
    return found


def item_sdc(base_set, new_set, report):
    rows = []
    named = []
    for mode in MODES:
        base = read_sdc(f"{base_set}/constraints/{mode}.sdc")
        new = read_sdc(f"{new_set}/constraints/{mode}.sdc")
        differences = sdc_differences(base, new)
        for (category, text), roles in sorted(differences.items()):
            where = "every corner" if len(roles) == len(BRANCHES) else ", ".join(roles)
            named.append(f"{mode}.sdc, {category} ({where}): {text}")
        for category, _ in CATEGORIES:
            counts = [sum(count for command, count in sdc["slow"].items() if CATEGORY[command[0]] == category)
                      for sdc in (base, new)]
            if counts[0] or counts[1]:
                differing = sum(1 for key in differences if key[0] == category)
                rows.append([mode, category, counts[0], counts[1], differing or "same"])

    lines = ["Constraints", "-----------", "",
             "Each mode's standalone SDC is read command by command for each corner branch, with the commands "
             "common to all corners, and the reference register of each port delay left out. Counts are those "
             "of the slow corner.", ""]
    lines += rst_table("Standalone SDC by content", ["Mode", "Commands", "Base", "New", "Differences"], rows)
    if named:
        lines += [f"* {text}" for text in named[:60]]
        if len(named) > 60:
            lines.append(f"* and {len(named) - 60} more")
        lines.append("")
    report.section(lines)
    if named:
        report.verdict(False, "standalone SDC", f"{counted(len(named), 'difference')}, {'; '.join(named[:3])}", base_set)
    else:
        report.verdict(True, "standalone SDC", f"{', '.join(mode + '.sdc' for mode in MODES)} equal in content at every "
                       "corner, reference registers left out", base_set)


# ACCEPTED DIFFERENCES
ACCEPTED_CAPTION = "Accepted drop-in differences"


def read_accepted(path):
    tables = list_tables(read_text(path))
    if ACCEPTED_CAPTION not in tables:
        return []
    header, *rows = tables[ACCEPTED_CAPTION]
    wanted = ["Item", "Pin or rail", "Figure", "Base", "New"]
    if header != wanted:
        raise Unreadable(f"{path}: the table '{ACCEPTED_CAPTION}' has the columns {', '.join(header)}, not {', '.join(wanted)}")
    entries = []
    for row in rows:
        if len(row) != len(wanted):
            raise Unreadable(f"{path}: a row of '{ACCEPTED_CAPTION}' has not {len(wanted)} cells")
        item, name, figure, base, new = row
        if item not in ("antenna", "IR drop"):
            raise Unreadable(f"{path}: '{item}' in '{ACCEPTED_CAPTION}' is neither antenna nor IR drop")
        entries.append({"item": item, "name": name, "figure": figure,
                        "base": number(base.rstrip("%"), path), "new": number(new.rstrip("%"), path)})
    return entries


def accepted(entries, item, name, figure, base, new, places):
    for entry in entries:
        if (entry["item"], entry["name"], entry["figure"]) == (item, name, figure) \
                and round(entry["base"], places) == round(base, places) and round(entry["new"], places) == round(new, places):
            entry["used"] = True
            return True
    return False


# ANTENNA
NOT_SMALLER = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
NOT_LARGER = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA")


def antenna_figures(pin):
    """Gate and diffusion area as the largest over layers, metal and cut areas layer by layer."""
    figures = {}
    for (keyword, layer, _), value in pin["antenna"].items():
        if keyword in NOT_SMALLER:
            figures[keyword] = max(figures.get(keyword, 0.0), value)
        elif keyword in NOT_LARGER:
            figures[f"{keyword} {layer}".strip()] = value
    return figures


# Figures that moved the wrong way, which --state writes out as a table of stated differences.
WRONG_WAY = []


def item_antenna(base_set, new_set, entries, report):
    base = read_lef(f"{base_set}/{DESIGN}.lef")["pins"]
    new = read_lef(f"{new_set}/{DESIGN}.lef")["pins"]
    failing = []
    pins = 0
    figures = 0
    for name in sorted(base):
        if supply(base[name]) or name not in new:
            continue
        pins += 1
        was, now = antenna_figures(base[name]), antenna_figures(new[name])
        for figure in sorted(set(was) | set(now)):
            figures += 1
            before, after = was.get(figure, 0.0), now.get(figure, 0.0)
            smaller = figure in NOT_SMALLER and after < before
            larger = figure not in NOT_SMALLER and after > before
            if smaller or larger:
                failing.append((name, figure, before, after, accepted(entries, "antenna", name, figure, before, after, 6)))
                WRONG_WAY.append(["antenna", f"``{name}``", figure, f"{before:.6f}", f"{after:.6f}"])

    lines = ["Antenna", "-------", "",
             "Gate and diffusion area (the largest a pin gives over layers) may not fall, and partial metal, side "
             "and cut area may not grow on any layer. A figure that moves the wrong way passes only when it is named "
             f"with both values in the table '{ACCEPTED_CAPTION}' of the integration notes.", ""]
    rows = [[name, figure, f"{before:.6f}", f"{after:.6f}", "yes" if ok else "no"] for name, figure, before, after, ok in failing]
    if rows:
        lines += rst_table("Antenna figures that moved the wrong way", ["Pin", "Figure", "Base", "New", "Accepted"], rows)
    else:
        lines += [f"No figure of the {pins} signal pins moved the wrong way ({figures} figures compared).", ""]
    report.section(lines)
    refused = [entry for entry in failing if not entry[4]]
    if refused:
        name, figure, before, after, _ = refused[0]
        pins = len({entry[0] for entry in refused})
        report.verdict(False, "antenna", f"{counted(len(refused), 'figure')} of {counted(pins, 'pin')} moved the wrong "
                       f"way and not accepted, first {name} {figure} {after:.6f} against {before:.6f}", base_set)
    else:
        report.verdict(True, "antenna", f"{figures} figures of {pins} signal pins, none moved the wrong way"
                       + (f" but the {len(failing)} accepted" if failing else ""), base_set)


# IR DROP
def ir_drops(set_folder):
    drops = {}
    for row in table_of(f"{set_folder}/figures.rst", "Static IR drop (sign-off)"):
        found = re.match(r"([0-9.]+)%", row.get("Drop", ""))
        if not found:
            raise Unreadable(f"{set_folder}/figures.rst: no static IR drop for {row.get('Rail')}")
        drops[row["Rail"]] = float(found.group(1))
    if not drops:
        raise Unreadable(f"{set_folder}/figures.rst gives no rail's IR drop")
    return drops


def item_ir(base_set, new_set, entries, report):
    base, new = ir_drops(base_set), ir_drops(new_set)
    rows = []
    refused = []
    for rail in sorted(set(base) | set(new)):
        if rail not in base or rail not in new:
            raise Unreadable(f"the IR drop of {rail} is given in only one set")
        worse = new[rail] > base[rail]
        if worse:
            WRONG_WAY.append(["IR drop", f"``{rail}``", "drop", f"{base[rail]:.3f}%", f"{new[rail]:.3f}%"])
        ok = not worse or accepted(entries, "IR drop", rail, "drop", base[rail], new[rail], 3)
        rows.append([rail, f"{base[rail]:.3f}%", f"{new[rail]:.3f}%", f"{new[rail] - base[rail]:+.3f}%",
                     "at or below the base" if not worse else "accepted" if ok else "above the base"])
        if not ok:
            refused.append(f"{rail} {new[rail]:.3f}% against {base[rail]:.3f}%")
    report.section(["Static IR drop", "--------------", ""] +
                   rst_table("Static IR drop, sign-off's figure", ["Rail", "Base", "New", "Difference", "Result"], rows))
    if refused:
        report.verdict(False, "static IR drop", f"above the base and not accepted: {'; '.join(refused)}", base_set)
    else:
        report.verdict(True, "static IR drop", f"{', '.join(sorted(base))} at or below the base, or accepted", base_set)


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]|(.)', re.S)


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    for found in LIBERTY_TOKEN.finditer(text):
        if found.group(1) is not None:
            raise Unreadable(f"{path}: unexpected '{found.group(1)}'")
        token = found.group(0)
        if not token.isspace():
            tokens.append(token)
    return tokens


def liberty_group(tokens, at, path):
    """One group from its name on, as [name, args, attributes, list attributes, groups], and the next index."""
    name = tokens[at]
    if tokens[at + 1] != "(":
        raise Unreadable(f"{path}: group {name} without arguments")
    at += 2
    args = []
    while tokens[at] != ")":
        if tokens[at] != ",":
            args.append(tokens[at].strip('"'))
        at += 1
    at += 1
    group = [name, args, {}, defaultdict(list), []]
    if tokens[at] != "{":
        raise Unreadable(f"{path}: group {name} without a body")
    at += 1
    while tokens[at] != "}":
        key = tokens[at]
        if tokens[at + 1] == ":":
            group[2][key] = tokens[at + 2].strip('"')
            at += 3
            if tokens[at] == ";":
                at += 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            if tokens[close + 1] == "{":
                child, at = liberty_group(tokens, at, path)
                group[4].append(child)
            else:
                group[3][key].append([token.strip('"') for token in tokens[at + 2:close] if token != ","])
                at = close + 1
                if tokens[at] == ";":
                    at += 1
        else:
            raise Unreadable(f"{path}: can't read the statement at '{key}'")
    return group, at + 1


def numbers(text, path):
    return [number(value.strip(), path) for value in text.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point, path):
    """A table at a point, {variable: value}, linear between and beyond its indices."""
    name, args, _, lists, _ = table
    values = [numbers(row, path) for row in lists["values"][0]] if lists.get("values") else None
    if values is None:
        raise Unreadable(f"{path}: a {name} table without values")
    if args and args[0] == "scalar":
        return values[0][0]
    if not args or args[0] not in templates:
        raise Unreadable(f"{path}: {name} uses an unknown template")
    template = templates[args[0]]
    axes = []
    for place in ("1", "2"):
        variable = template[2].get(f"variable_{place}")
        if variable is None:
            continue
        index = lists.get(f"index_{place}") or template[3].get(f"index_{place}")
        if not index:
            raise Unreadable(f"{path}: {name} has no index_{place}")
        if variable not in point:
            raise Unreadable(f"{path}: {name} varies with {variable}, which the comparison does not set")
        axes.append((numbers(index[0][0], path), point[variable]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [value[0] for value in values]
        return interpolate(axes[0][0], row, axes[0][1])
    (first, at_first), (second, at_second) = axes
    return interpolate(first, [interpolate(second, row, at_second) for row in values], at_first)


def read_view(path, loads):
    """{(port, kind): {clock: ns}} of the view: setup and hold at inputs, clock to output at outputs."""
    tokens = liberty_tokens(read_text(path), path)
    library, _ = liberty_group(tokens, 0, path)
    templates = {group[1][0]: group for group in library[4] if group[0] == "lu_table_template"}
    cells = [group for group in library[4] if group[0] == "cell" and group[1] == [DESIGN]]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds no cell {DESIGN}")
    pins = []
    waiting = list(cells[0][4])
    while waiting:
        group = waiting.pop()
        if group[0] == "pin":
            pins.append(group)
        waiting.extend(group[4])

    figures = defaultdict(dict)
    directions = {}
    for pin in pins:
        port = pin[1][0]
        directions[port] = pin[2].get("direction")
        for timing in pin[4]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin")
            # The view's early times stand in the groups with an sdf_cond and are not the ones checked here.
            if "sdf_cond" in timing[2] or kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path",
                                                   "max_clock_tree_path"):
                continue
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                tables = ("rise_constraint", "fall_constraint")
                label = kind.split("_")[0]
            elif kind == "rising_edge":
                if port not in loads:
                    raise Unreadable(f"the base SDC sets no load on {port}")
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[port]}
                tables = ("cell_rise", "cell_fall")
                label = "clock to output"
            else:
                raise Unreadable(f"{path}: {port} has a {kind} arc, which the comparison does not read")
            values = [table_value(group, templates, point, path) for group in timing[4] if group[0] in tables]
            if not values:
                raise Unreadable(f"{path}: the {kind} arc of {port} has no table")
            figures[port, label][clock] = max(values + [figures[port, label].get(clock, float("-inf"))])
    return figures, directions


def budget_of(port):
    for interface, pattern, clock, delay in BUDGETS:
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
            return interface, clock, delay
    return None


def port_delays(sdc, role):
    """{(port, input or output): (clock, max delay)} of one corner's effective constraints."""
    delays = {}
    for command in sdc[role]:
        if command[0] in ("set_input_delay", "set_output_delay") and "-max" in command:
            port = re.fullmatch(r"\[get_ports \{?([^{}]+?)\}?\]", command[-1])
            clock = re.fullmatch(r"\[get_clocks \{?([^{}]+?)\}?\]", command[command.index("-clock") + 1])
            if not port or not clock:
                raise Unreadable(f"can't read the port delay '{' '.join(command)}'")
            delays[port.group(1), command[0][4:-6]] = (clock.group(1), float(command[1]))
    return delays


def item_liberty(base_set, new_set, work, report):
    sdc = read_sdc(f"{base_set}/constraints/func.sdc")
    loads = {}
    for command in sdc["slow"]:
        if command[0] == "set_load":
            port = re.fullmatch(r"\[get_ports \{?([^{}]+?)\}?\]", command[-1])
            if port:
                loads[port.group(1)] = float(command[-2])
    periods = {}
    for command in sdc["slow"]:
        if command[0] == "create_clock":
            periods[command[command.index("-name") + 1]] = float(command[command.index("-period") + 1])
    if periods != PERIODS:
        raise Unreadable(f"the base func SDC gives the periods {periods}, not the specification's {PERIODS}")

    _, base_sharp = clock_figures(base_set)
    _, new_sharp = clock_figures(new_set)
    problems = []
    listing = []
    worst = {}
    unbudgeted = set()
    compared = 0
    for corner in CORNERS:
        name = f"{DESIGN}_func_{corner}.lib"
        base, base_directions = read_view(f"{base_set}/{name}", loads)
        new, new_directions = read_view(f"{new_set}/{name}", loads)
        if base_directions != new_directions:
            problems.append(f"{name}: the ports or their directions differ")
        delays = port_delays(sdc, ROLES[corner])
        for key in sorted(set(base) | set(new)):
            port, kind = key
            if set(base.get(key, {})) != set(new.get(key, {})):
                problems.append(f"{name}: {port} {kind} against {', '.join(sorted(base.get(key, {}))) or 'no clock'} "
                                f"in the base, {', '.join(sorted(new.get(key, {}))) or 'no clock'} in the new set")
                continue
            budget = budget_of(port)
            if budget is None:
                if port not in UNBUDGETED:
                    problems.append(f"{name}: {port} has a {kind} arc but no port budget")
                unbudgeted.add(port)
                for clock in sorted(base[key]):
                    listing.append([port, kind, clock, corner, "", f"{base[key][clock]:.4f}", f"{new[key][clock]:.4f}",
                                    f"{new[key][clock] - base[key][clock]:+.4f}", "", ""])
                continue
            interface, clock, delay = budget
            side = "input" if kind in ("setup", "hold") else "output"
            if delays.get((port, side)) != (clock, delay):
                problems.append(f"the base func SDC gives {port} {delays.get((port, side))}, the specification "
                                f"{clock} {delay} ns")
            if set(base[key]) != {clock}:
                problems.append(f"{name}: {port} {kind} against {', '.join(sorted(base[key]))}, not {clock}")
                continue
            period = PERIODS[clock]
            margins = []
            for folder, sharp, figure in ((base_set, base_sharp, base[key][clock]), (new_set, new_sharp, new[key][clock])):
                mean = sharp[corner, clock]
                if kind == "setup":
                    margin = period - SETUP_UNCERTAINTY_SHARE * period - delay - mean - figure
                elif kind == "hold":
                    margin = mean - HOLD_UNCERTAINTY_NS - figure
                else:
                    margin = period + mean - SETUP_UNCERTAINTY_SHARE * period - delay - figure
                margins.append(margin)
            compared += 1
            listing.append([port, kind, clock, corner, f"{delay:g}", f"{base[key][clock]:.4f}", f"{new[key][clock]:.4f}",
                            f"{new[key][clock] - base[key][clock]:+.4f}", f"{margins[0]:.4f}", f"{margins[1]:.4f}"])
            for which, margin in zip(("base", "new set"), margins):
                if margin < 0:
                    problems.append(f"{name}: {port} {kind} misses its budget by {-margin:.4f} ns in the {which}")
            group = (interface, kind)
            candidate = (margins[1], port, corner, base[key][clock], new[key][clock], margins[0])
            if group not in worst or candidate < worst[group]:
                worst[group] = candidate

    os.makedirs(work, exist_ok=True)
    listed = os.path.join(work, "liberty_ports.csv")
    with open(listed, "w") as handle:
        handle.write("port,kind,clock,corner,budget_ns,base_ns,new_ns,difference_ns,base_margin_ns,new_margin_ns\n")
        for row in listing:
            handle.write(",".join(row) + "\n")

    lines = ["Liberty port timing", "-------------------", "",
             "The views are written without drivers, so each arc starts from a sharp edge at the clock port and at the "
             "data port. The writer leaves out port delays and uncertainty, and the grade's derates are in the "
             "copies of Liberty and extraction that it times. An input's setup is then S = d(late) - L(early) + t(setup) "
             "and its hold H = L(late) - d(early) + t(hold), and an output's clock to output is C = L + clock to Q + d, "
             "where L is a register's clock arrival and d the path between it and the port. The port budgets count "
             "from M, the mean clock arrival at the registers from a sharp edge (figures.rst), and the chip's "
             "external delay D, maximum, is at most the budget, its minimum 0. The SDC's constraints then read:", "",
             "* input setup: M + D + S + Us <= T",
             "* input hold: H <= M - Uh",
             "* output: C + D + Us <= T + M", "",
             f"with T the period (core_clk {PERIODS['core_clk']} ns, hclk {PERIODS['hclk']:g} ns), Us = "
             f"{SETUP_UNCERTAINTY_SHARE * 100:g}% of T and Uh = {HOLD_UNCERTAINTY_NS * 1000:g} ps. Setup and hold are "
             "read at zero clock and data transition, and clock to output at zero clock transition and the SDC's "
             "load. The margin below is what is left of each inequality. "
             f"{', '.join(sorted(unbudgeted)) or 'No port'} has no port budget and is listed only. Every port at every "
             f"corner is listed in ``{listed}``.", ""]
    rows = []
    for (interface, kind), (margin, port, corner, before, after, was) in sorted(worst.items()):
        rows.append([interface, kind, port, corner, f"{before:.4f}", f"{after:.4f}", f"{was:.4f}", f"{margin:.4f}"])
    lines += rst_table("Worst port of each kind (ns)",
                       ["Ports", "Kind", "Worst port", "Corner", "Base figure", "New figure", "Base margin", "New margin"], rows)
    if problems:
        lines += [f"* {text}" for text in problems[:40]]
        if len(problems) > 40:
            lines.append(f"* and {len(problems) - 40} more")
        lines.append("")
    report.section(lines)
    if compared == 0:
        raise Unreadable("no port of the func views has a budgeted arc")
    if problems:
        report.verdict(False, "Liberty port timing", f"{counted(len(problems), 'problem')}, first {problems[0]}", base_set)
    else:
        least = min(worst.values())
        report.verdict(True, "Liberty port timing", f"{compared} port figures of the func views within their budgets "
                       f"in both sets (least margin {least[0]:.4f} ns, {least[1]} at {least[2]})", base_set)


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []

    def section(self, lines):
        self.lines += lines

    def verdict(self, passed, item, text, base=None):
        line = f"{'pass' if passed else 'FAIL'}  {item}{' against ' + base if base else ''}: {text}"
        self.verdicts.append(line)
        print(line, flush=True)


def write_state(path, base_set, new_set):
    title = "Baize-SGW drop-in differences"
    text = [title, "=" * len(title), "",
            f"Generated by ``scripts/dropin_compare.py --state`` from the comparison of the hand-off set in "
            f"``{new_set}`` with the base set in ``{base_set}``, which gives the antenna figures and the IR drop. "
            "Each row is a figure that moved the wrong way, "
            "with both values, and is a change that the chip must check (Baize-SGW integration notes, section "
            "Accepted drop-in differences). The comparison reads the table back and passes these rows alone.", ""]
    text += rst_table(ACCEPTED_CAPTION, ["Item", "Pin or rail", "Figure", "Base", "New"], WRONG_WAY)
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(path + ".new", path)
    print(f"drop-in: {len(WRONG_WAY)} differences stated in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--latency-base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--accepted", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--state")
    parser.add_argument("--rebalanced", action="append", default=[])
    arguments = parser.parse_args()

    base_set, new_set = os.path.normpath(arguments.base), os.path.normpath(arguments.new)
    latency_base = os.path.normpath(arguments.latency_base)
    print(f"drop-in: {new_set} against {base_set}, clock insertion delay against {latency_base}", flush=True)
    report = Report()
    entries = []
    sessions = Sessions(arguments.latency, arguments.sessions)
    items = [
        ("outline and pins", base_set, lambda: item_pins(base_set, new_set, report)),
        ("clock insertion delay", latency_base, lambda: item_latency(latency_base, new_set, sessions, report,
                                                                      arguments.rebalanced)),
        ("standalone SDC", base_set, lambda: item_sdc(base_set, new_set, report)),
        ("accepted differences", None, lambda: entries.extend(read_accepted(arguments.accepted))),
        ("antenna", base_set, lambda: item_antenna(base_set, new_set, entries, report)),
        ("static IR drop", base_set, lambda: item_ir(base_set, new_set, entries, report)),
        ("Liberty port timing", base_set, lambda: item_liberty(base_set, new_set, arguments.work, report)),
    ]
    for name, base, run in items:
        try:
            run()
        except Unreadable as error:
            report.verdict(False, name, str(error), base)
        except Exception as error:
            traceback.print_exc()
            report.verdict(False, name, f"the comparison stopped on {type(error).__name__}: {error}", base)

    unused = [entry for entry in entries if not entry.get("used")]
    passed = all(line.startswith("pass") for line in report.verdicts)
    verdict = f"drop-in: {'PASS' if passed else 'FAIL'}"
    title = "Drop-in comparison"
    text = [title, "=" * len(title), "",
            f"The hand-off set in ``{new_set}`` against the base set in ``{base_set}``, and its clock insertion "
            f"delay against the latency base in ``{latency_base}``, by ``scripts/dropin_compare.py``. Accepted "
            "differences are read from "
            f"``{arguments.accepted}``.", ""] + report.lines
    if unused:
        text += [f"Accepted but not found: {', '.join(entry['name'] + ' ' + entry['figure'] for entry in unused)}.", ""]
    text += ["Result", "------", "", "::", ""] + [f"    {line}" for line in report.verdicts + [verdict]] + [""]
    os.makedirs(arguments.work, exist_ok=True)
    path = os.path.join(arguments.work, "dropin.rst")
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text))
    os.replace(path + ".new", path)
    if arguments.state:
        write_state(arguments.state, base_set, new_set)
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
