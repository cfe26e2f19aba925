#!/usr/bin/env python3
# Writes a copy of a netlist in which the gate that drives the D pin of one register is swapped
# for its dual (NAND for NOR, AND-OR-invert for OR-AND-invert, and the like), so that the copy
# computes another function.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: changed_gate.py NETLIST.v COPY.v REGISTER")
source, copy, register = sys.argv[1:]
text = open(source).read()

DUALS = {"nand": "nor", "nor": "nand", "and": "or", "or": "and", "xor": "xnor", "xnor": "xor",
         "a21oi": "o21ai", "o21ai": "a21oi", "a21o": "o21a", "o21a": "a21o"}

flop = re.search(r"^\s*sg13g2_\w+ \\?" + re.escape(register) + r"\S*\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit(f"changed_gate: no register {register} in {source}")
data = re.search(r"\.D\(([^)]*?)\s*\)", flop.group(1))
if not data:
    sys.exit(f"changed_gate: register {register} has no D pin")
net = data.group(1).strip()

driver = None
for cell in re.finditer(r"^(\s*)sg13g2_(n?and|n?or|xn?or|a21oi|o21ai|a21o|o21a)(\d?)_(\d+) (\S+)\s*\((.*?)\);", text, re.M | re.S):
    if re.search(r"\.[XY]\(" + re.escape(net) + r"\s*\)", cell.group(6)):
        driver = cell
        break
if not driver:
    sys.exit(f"changed_gate: the driver of {net} has no dual among the gates this script knows")

kind, inputs, drive, name = driver.group(2), driver.group(3), driver.group(4), driver.group(5)
new_cell = f"sg13g2_{DUALS[kind]}{inputs}_{drive}"
start = driver.start() + len(driver.group(1))
end = start + len(f"sg13g2_{kind}{inputs}_{drive}")
open(copy, "w").write(text[:start] + new_cell + text[end:])
print(f"changed_gate: {name} (sg13g2_{kind}{inputs}_{drive}, drives {net} into {register}) is now {new_cell}")
