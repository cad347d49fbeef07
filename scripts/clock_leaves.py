#!/usr/bin/env python3
"""Flop clock pins at the ends of the core_clk and rx_clk trees, sampled for the timed OCC simulation."""
import re
import sys
from collections import defaultdict

TREES = {"core": "u_occ_core.occ_clock_mux.u_mux", "rx": "u_occ_rx.occ_clock_mux.u_mux"}
REPEATER = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_")

if len(sys.argv) != 4:
    sys.exit("usage: clock_leaves.py NETLIST.v SAMPLES OUT.svh")
netlist, samples, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    text = open(netlist).read()
except OSError as error:
    sys.exit(f"FAIL clock leaves: cannot read {netlist}: {error}")

# INSTANCES
# Every cell instance as written by the layout tool: CELL NAME (.PIN(NET), ...);
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
cells = {}
pins = {}
loads = defaultdict(list)
for match in instance.finditer(text):
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    cells[name] = cell
    pins[name] = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
    for pin, net in pins[name].items():
        loads[net].append((name, pin))
if not cells:
    sys.exit(f"FAIL clock leaves: no instances found in {netlist}")

# TREE WALK
# From each OCC mux output through buffers and inverters to the flops' clock pins. An
# inverted leaf or a load of any other kind is reported, since the trees should have
# neither.
trees = {}
for tree, root in TREES.items():
    if root not in pins or "Y" not in pins[root]:
        sys.exit(f"FAIL clock leaves: {root} not found in {netlist}")
    leaves = []
    others = []
    front = [(pins[root]["Y"], 0, False)]
    while front:
        net, stages, inverted = front.pop()
        for name, pin in loads[net]:
            cell = cells[name]
            if REPEATER.match(cell) and pin == "A":
                front.append((pins[name]["Y"], stages + 1, inverted ^ cell.startswith("INV")))
            elif FLOP.match(cell) and pin == "CLK":
                leaves.append((stages, net, name, inverted))
            elif pin not in ("Y", "GCLK"):
                others.append(f"{cell} {name}/{pin}")
    inverted = [name for stages, net, name, flag in leaves if flag]
    if not leaves or inverted:
        sys.exit(f"FAIL clock leaves: {tree} tree has {len(leaves)} flops, {len(inverted)} on an inverted clock")

    # SAMPLE
    # One flop from each of evenly spread leaf nets, so that every sample has a branch of
    # its own, with the shallowest and the deepest leaf among them.
    leaves.sort()
    branches = defaultdict(list)
    for stages, net, name, flag in leaves:
        branches[net].append((stages, name))
    order = sorted(branches, key=lambda net: (branches[net][0], net))
    if len(order) < samples:
        sys.exit(f"FAIL clock leaves: {tree} tree has {len(order)} leaf nets, fewer than {samples}")
    step = (len(order) - 1) / max(samples - 1, 1)
    trees[tree] = [branches[order[round(index * step)]][0] for index in range(samples)]
    depths = sorted({stages for stages, net, name, flag in leaves})
    kinds = ", ".join(sorted({item.split()[0] for item in others}))
    print(f"{tree}: {len(leaves)} flop clock pins on {len(order)} leaf nets, {depths[0]} to {depths[-1]} stages "
          f"below the OCC, {len(others)} other loads ({kinds}), {samples} sampled")

# TESTBENCH INCLUDE
with open(out, "w") as header:
    header.write(f"// Written by scripts/clock_leaves.py from {netlist}.\n")
    header.write(f"localparam int LEAVES = {samples};\n")
    for index, tree in enumerate(TREES):
        names = ", ".join(f'"{name}"' for stages, name in trees[tree])
        depths = ", ".join(str(stages) for stages, name in trees[tree])
        header.write(f"localparam string {tree.upper()}_LEAF_NAME [LEAVES] = '{{{names}}};\n")
        header.write(f"localparam int {tree.upper()}_LEAF_STAGES [LEAVES] = '{{{depths}}};\n")
    header.write("wire [LEAVES-1:0] leaf_clock [2];\n")
    for index, tree in enumerate(TREES):
        for position, (stages, name) in enumerate(trees[tree]):
            header.write(f"assign leaf_clock[{index}][{position}] = dut.\\{name} .CLK;\n")
