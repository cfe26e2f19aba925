import argparse
import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]

    entries = []
    for block in re.split(r"^\s+- ", pins.group(1), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not (head and place and shapes):
            fail(f"{path}: can't read the pin {block.split()[0]}")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENT.get(place.group(3))
        if turn is None:
            fail(f"{path}: pin {head.group(1)} has orientation {place.group(3)}")
        rects = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = map(int, corners)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            rects.append((layer, (min(ax, bx) + origin_x) / scale, (min(ay, by) + origin_y) / scale,
                          (max(ax, bx) + origin_x) / scale, (max(ay, by) + origin_y) / scale))
        entries.append({
            "name": head.group(1),
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "rects": rects,
        })
    return outline, entries


def edges_of(outline):
    # Outward side of each segment, from the outline's winding.
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        dx, dy = x2 - x1, y2 - y1
        nx, ny = (-dy, dx) if area < 0 else (dy, -dx)
        side = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}.get(
            ((nx > 0) - (nx < 0), (ny > 0) - (ny < 0)))
        if side is None:
            fail("the outline has a slanted edge")
        edges.append((side, (x1, y1), (x2, y2)))
    return edges


def edge_label(edge):
    side, (x1, y1), (x2, y2) = edge
    if y1 == y2:
        return f"{side}, y = {y1:.2f}, x {min(x1, x2):.2f} to {max(x1, x2):.2f}"
    return f"{side}, x = {x1:.2f}, y {min(y1, y2):.2f} to {max(y1, y2):.2f}"


def locate(rect, edges):
    layer, x1, y1, x2, y2 = rect
    for edge in edges:
        side, (ax, ay), (bx, by) = edge
        if ay == by and (y1 <= ay <= y2) and min(ax, bx) <= (x1 + x2) / 2 <= max(ax, bx):
            return edge, (x1 + x2) / 2
        if ax == bx and (x1 <= ax <= x2) and min(ay, by) <= (y1 + y2) / 2 <= max(ay, by):
            return edge, (y1 + y2) / 2
    return None, None


def port_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Every pin of a routed DEF with its edge, layer and place.")
    parser.add_argument("def_path")
    parser.add_argument("--summary", action="store_true", help="one row for each port and edge, in reStructuredText")
    args = parser.parse_args()

    outline, entries = read_def(args.def_path)
    edges = edges_of(outline)
    signals = [entry for entry in entries if entry["use"] not in ("power", "ground")]
    supplies = [entry for entry in entries if entry["use"] in ("power", "ground")]
    if not signals or not supplies:
        fail(f"{args.def_path} has no signal or no supply pins")

    placed = []
    for entry in signals:
        if len(entry["rects"]) != 1:
            fail(f"pin {entry['name']} has {len(entry['rects'])} shapes")
        rect = entry["rects"][0]
        edge, along = locate(rect, edges)
        if edge is None:
            fail(f"pin {entry['name']} at ({rect[1]:.2f}, {rect[2]:.2f}) is on no edge of the outline")
        placed.append((entry, edge, along, rect))

    if not args.summary:
        print("pin,direction,edge,layer,x_um,y_um,width_um,depth_um")
        for entry, edge, along, (layer, x1, y1, x2, y2) in sorted(placed, key=lambda item: (edges.index(item[1]), item[2])):
            horizontal = edge[1][1] == edge[2][1]
            width, depth = (x2 - x1, y2 - y1) if horizontal else (y2 - y1, x2 - x1)
            print(f"{entry['name']},{entry['direction']},{edge[0]},{layer},{(x1 + x2) / 2:.3f},{(y1 + y2) / 2:.3f},"
                  f"{width:.3f},{depth:.3f}")
        for entry in supplies:
            for layer, x1, y1, x2, y2 in entry["rects"]:
                print(f"{entry['name']},{entry['use']},top,{layer},{(x1 + x2) / 2:.3f},{(y1 + y2) / 2:.3f},"
                      f"{x2 - x1:.3f},{y2 - y1:.3f}")
        return

    # SIGNAL PINS BY PORT AND EDGE
    groups = defaultdict(list)
    for entry, edge, along, rect in placed:
        port, bit = port_of(entry["name"])
        groups[(port, edges.index(edge))].append((bit, along, rect[0], entry["direction"]))
    print(".. Generated by scripts/handoff_pins.py --summary from the routed DEF.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port\n     - Bits\n     - Edge\n     - Layer\n     - Position along the edge (um)")
    for (port, index), pins in sorted(groups.items(), key=lambda item: (item[0][1], min(pin[1] for pin in item[1]))):
        bits = [bit for bit, *_ in pins if bit is not None]
        width = f"{max(bits)}:{min(bits)}" if bits else "1"
        layers = ", ".join(sorted({layer for _, _, layer, _ in pins}))
        spots = sorted(along for _, along, _, _ in pins)
        position = f"{spots[0]:.2f}" if len(spots) == 1 else f"{spots[0]:.2f} to {spots[-1]:.2f}"
        print(f"   * - ``{port}``\n     - {width}\n     - {edge_label(edges[index])}\n     - {layers}\n     - {position}")

    # SUPPLY PINS
    print()
    print(".. Generated by scripts/handoff_pins.py --summary from the routed DEF.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Net\n     - Layer\n     - Straps\n     - Width (um)\n     - Centres, x (um)\n     - Length (um)")
    for entry in supplies:
        by_layer = defaultdict(list)
        for rect in entry["rects"]:
            if rect[3] - rect[1] > rect[4] - rect[2]:
                fail(f"{entry['name']} has a strap along x at y {rect[2]:.2f}, which the table can't show")
            by_layer[rect[0]].append(rect)
        for layer, rects in sorted(by_layer.items()):
            widths = sorted({round(x2 - x1, 3) for _, x1, _, x2, _ in rects})
            centres = sorted((x1 + x2) / 2 for _, x1, _, x2, _ in rects)
            lengths = sorted({round(y2 - y1, 2) for _, _, y1, _, y2 in rects})
            print(f"   * - ``{entry['name']}``\n     - {layer}\n     - {len(rects)}\n"
                  f"     - {', '.join(f'{width:g}' for width in widths)}\n"
                  f"     - {centres[0]:.2f} to {centres[-1]:.2f}\n"
                  f"     - {lengths[0]:.2f} to {lengths[-1]:.2f}")


if __name__ == "__main__":
    main()
