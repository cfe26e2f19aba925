import re
import sys

# A copy of the abstract with one pin's gate area halved, and a table that accepts exactly that
# change against the base abstract, in the form the stated differences give it. With a table of
# stated differences as the last argument, the new row is added to a copy of its rows.
base_lef, source, copy, pin, accepted = sys.argv[1:6]
stated = sys.argv[6] if len(sys.argv) > 6 else None


def gate_area(text, where):
    block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.M | re.S)
    areas = re.findall(r"ANTENNAGATEAREA ([0-9.]+)", block.group(1)) if block else []
    if not areas:
        sys.exit(f"{where} gives {pin} no gate area")
    return block, max(float(area) for area in areas)


with open(source) as handle:
    text = handle.read()
block, _ = gate_area(text, source)
halved = re.sub(r"(ANTENNAGATEAREA )([0-9.]+)", lambda found: f"{found.group(1)}{float(found.group(2)) / 2:.6f}", block.group(1))
text = text[:block.start(1)] + halved + text[block.end(1):]
with open(copy, "w") as handle:
    handle.write(text)

with open(base_lef) as handle:
    _, before = gate_area(handle.read(), base_lef)
_, after = gate_area(text, copy)
row = ["   * - antenna", f"     - ``{pin}``", "     - ANTENNAGATEAREA", f"     - {before:.6f}", f"     - {after:.6f}", ""]
if stated:
    with open(stated) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if not any(line.strip() == ".. list-table:: Accepted drop-in differences" for line in lines):
        sys.exit(f"{stated} holds no table of accepted drop-in differences")
    if lines[-1].startswith(".. ") or not lines[-1].startswith("     - "):
        sys.exit(f"{stated} does not end with a row of its table")
    text_out = lines + row
else:
    text_out = [".. list-table:: Accepted drop-in differences", "   :header-rows: 1", "",
                "   * - Item", "     - Pin or rail", "     - Figure", "     - Base", "     - New"] + row
with open(accepted, "w") as handle:
    handle.write("\n".join(text_out))
print(f"{copy}: gate area of {pin} {after:.6f} for {before:.6f}, accepted in {accepted}")
