import argparse
import collections
import json
import os
import subprocess
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dffsr", "$dffsre",
         "$aldff", "$aldffe", "$ff"}
ASYNCHRONOUS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--macros", type=int, required=True, help="number of macros the design holds")
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

# ELABORATE
os.makedirs(arguments.work, exist_ok=True)
netlist = os.path.join(arguments.work, "design.json")
script = "".join(f"read_liberty -lib {path}; " for path in arguments.liberty)
script += f"read_verilog -sv -DFUNCTIONAL {' '.join(arguments.sources)}; "
script += f"hierarchy -check -top {arguments.top}; proc; flatten; opt_clean; write_json {netlist}"
with open(os.path.join(arguments.work, "yosys.log"), "w") as log:
    status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.exists(netlist):
    print(f"FAIL  sram inputs: the RTL did not elaborate (see {arguments.work}/yosys.log)")
    sys.exit(1)

module = json.load(open(netlist))["modules"][arguments.top]
cells = module["cells"]
drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    drivers[bit] = name

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
            names[bit] = name

# TRACE
# A flop with an asynchronous clear changes when the reset tree delivers its edge, inside the cycle,
# and the SRAM samples on its early clock, which no timing check covers for that arc.
macros = sorted(name for name, cell in cells.items() if cell["type"] == MACRO)
failed = 0
for macro in macros:
    flops = 0
    asynchronous = set()
    for pin in PINS:
        seen = set()
        stack = [bit for bit in cells[macro]["connections"][pin] if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in drivers:
                continue
            seen.add(bit)
            source = cells[drivers[bit]]
            if source["type"] in FLOPS:
                flops += 1
                if source["type"] in ASYNCHRONOUS:
                    asynchronous.add(f"{pin} {names.get(bit, drivers[bit])}")
                continue
            for port, direction in source.get("port_directions", {}).items():
                if direction == "input":
                    stack.extend(b for b in source["connections"][port] if isinstance(b, int))
    if asynchronous:
        failed += 1
        print(f"FAIL  {macro}: {flops} flop bits behind {', '.join(PINS)}, {len(asynchronous)} cleared "
              f"asynchronously: {', '.join(sorted(asynchronous))}")
    else:
        print(f"pass  {macro}: {flops} flop bits behind {', '.join(PINS)}, none cleared asynchronously")

if len(macros) != arguments.macros:
    print(f"FAIL  sram inputs: {len(macros)} instances of {MACRO}, expected {arguments.macros}")
    sys.exit(1)
if failed:
    print(f"FAIL  sram inputs: {failed} of {len(macros)} macros have an input behind a flop with an "
          "asynchronous clear or set")
    sys.exit(1)
print(f"sram inputs: every input of the {len(macros)} macros depends only on flops without an "
      "asynchronous clear or set")
