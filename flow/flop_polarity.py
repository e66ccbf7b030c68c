#!/usr/bin/env python3
# ----------------------------------------------------------------
# flop_polarity.py: flops that store their inverted value
# ----------------------------------------------------------------
# The library's flops have only a QN output, so a flop that stores its
# value as it is needs an inverter wherever its true value is read
# without logic in between: another flop's D pin, an output port or an
# SRAM pin. A flop that stores the inverted value gives the true value
# at QN, and its D-side inverter is absorbed by the logic in front of it.
# Along a chain of flops with no logic between them the two kinds
# alternate, and then no inverter is needed at all.
#
# Reads the design's flops, ports and macros as Yosys JSON, and writes
# the flops to invert as a Yosys selection file.

import argparse
import fnmatch
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--selection", required=True)
parser.add_argument("--keep", action="append", default=[],
                    help="name pattern of flops that store their value as it is")
args = parser.parse_args()

with open(args.json) as handle:
    design = json.load(handle)
if args.top not in design["modules"]:
    sys.exit(f"flop_polarity: no module {args.top} in {args.json}")
module = design["modules"][args.top]

# ----------------------------------------------------------------
# Drivers and readers of each bit
# ----------------------------------------------------------------
FLOP = "$_DFF_P_"
flops = {}
fixed = set()
driver = {}
true_readers = {}

for name, port in module["ports"].items():
    for bit in port["bits"]:
        if isinstance(bit, str):
            continue
        if port["direction"] == "input":
            driver[bit] = ("port", name)
        else:
            true_readers[bit] = true_readers.get(bit, 0) + 1

for name, cell in module["cells"].items():
    kind = cell["type"]
    pins = cell["connections"]
    if kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DLATCH"):
        if kind == FLOP:
            flops[name] = cell
            keep = cell.get("attributes", {}).get("keep")
            if keep is not None and int(str(keep), 2 if set(str(keep)) <= {"0", "1"} else 10):
                fixed.add(name)
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
                fixed.add(name)
        else:
            # Flops of other kinds (asynchronous reset) keep their value
            for bit in pins.get("Q", []):
                if not isinstance(bit, str):
                    driver[bit] = ("other", name)
            for bit in pins.get("D", []):
                if not isinstance(bit, str):
                    true_readers[bit] = true_readers.get(bit, 0) + 1
        if kind == FLOP:
            bit = pins["Q"][0]
            driver[bit] = ("flop", name)
        continue
    if kind.startswith("$"):
        sys.exit(f"flop_polarity: logic cell {name} ({kind}) left in {args.json}")
    directions = cell.get("port_directions")
    if directions is None:
        sys.exit(f"flop_polarity: cell {name} ({kind}) has no pin directions")
    for pin, bits in pins.items():
        for bit in bits:
            if isinstance(bit, str):
                continue
            if directions[pin] == "output":
                driver[bit] = ("macro", name)
            else:
                true_readers[bit] = true_readers.get(bit, 0) + 1

# ----------------------------------------------------------------
# Forest of direct flop-to-flop connections
# ----------------------------------------------------------------
parent = {}
children = {name: [] for name in flops}
fixed_input = set()
for name, cell in flops.items():
    bit = cell["connections"]["D"][0]
    if isinstance(bit, str):
        continue
    source = driver.get(bit)
    if source is None:
        continue
    if source[0] == "flop":
        parent[name] = source[1]
        children[source[1]].append(name)
    else:
        fixed_input.add(name)

true_read = {name: true_readers.get(cell["connections"]["Q"][0], 0) > 0
             for name, cell in flops.items()}

# Roots are flops fed by logic, ports or macros; a ring of flops with no
# other input is cut at one of its flops
roots = [name for name in flops if name not in parent]
reached = set()
order = []
def visit(start):
    stack = [start]
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        reached.add(name)
        order.append(name)
        stack.extend(children[name])
for root in roots:
    visit(root)
rings = 0
for name in flops:
    if name not in reached:
        rings += 1
        children[parent[name]].remove(name)
        del parent[name]
        roots.append(name)
        visit(name)

# ----------------------------------------------------------------
# Least inverters, children before parents
# ----------------------------------------------------------------
# cost[name][p]: inverters in the subtree when the flop stores its value
# inverted (p = 1) or as it is (p = 0). Its QN then gives the true value
# if p = 1. A reader that needs the other value shares one inverter.
INFINITE = float("inf")
cost = {}
shared = {}
for name in reversed(order):
    cost[name] = [INFINITE, INFINITE]
    shared[name] = [False, False]
    for p in (0, 1):
        if p == 1 and name in fixed:
            continue
        d_cost = 1 if (p == 1 and name in fixed_input) else 0
        free = 0
        for child in children[name]:
            free += cost[child][1 - p]
        if p == 0 and true_read[name]:
            free = INFINITE
        with_inverter = 1 + sum(min(cost[child]) for child in children[name])
        if free <= with_inverter:
            cost[name][p] = d_cost + free
        else:
            cost[name][p] = d_cost + with_inverter
            shared[name][p] = True

choice = {}
for name in order:
    if name in parent:
        p_parent = choice[parent[name]]
        if shared[parent[name]][p_parent]:
            choice[name] = 0 if cost[name][0] <= cost[name][1] else 1
        else:
            choice[name] = 1 - p_parent
    else:
        choice[name] = 0 if cost[name][0] <= cost[name][1] else 1

inverted = sorted(name for name, p in choice.items() if p == 1)
before = sum(1 for name in flops if children[name] or true_read[name])
after = sum(cost[root][choice[root]] for root in roots)

with open(args.selection, "w") as handle:
    for name in inverted:
        handle.write(f"{args.top}/{name}\n")

print(f"flop_polarity: {len(flops)} flops, {len(fixed)} kept as they are, "
      f"{len(parent)} fed by a flop, {rings} rings cut")
print(f"flop_polarity: {len(inverted)} flops store the inverted value; "
      f"inverters on direct reads {after} (at most {before} with every flop as it is)")
