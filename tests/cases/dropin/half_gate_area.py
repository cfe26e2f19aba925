import re
import sys

# A copy of the abstract with one pin's gate area halved, and a table that accepts exactly that
# change against the base abstract, in the form the integration notes give it.
base_lef, source, copy, pin, accepted = sys.argv[1:6]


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
with open(accepted, "w") as handle:
    handle.write("\n".join([
        ".. list-table:: Accepted drop-in differences",
        "   :header-rows: 1",
        "",
        "   * - Item", "     - Pin or rail", "     - Figure", "     - Base", "     - New",
        "   * - antenna", f"     - ``{pin}``", "     - ANTENNAGATEAREA", f"     - {before:.6f}", f"     - {after:.6f}",
        ""]))
print(f"{copy}: gate area of {pin} {after:.6f} for {before:.6f}, accepted in {accepted}")
