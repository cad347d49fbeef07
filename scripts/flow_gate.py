#!/usr/bin/env python3
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
COUNTS = ("overflow", "router_drc", "unrouted_nets", "illegal_macros", "unconnected_supply_pins")
SLACKS = [f"{check}_{mode}_{corner}" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]

if len(sys.argv) != 3:
    sys.exit("usage: flow_gate.py ROUTE.figures PENDING")
figures_path, pending_path = sys.argv[1:]

# FIGURES
try:
    lines = open(figures_path).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL flow gate: cannot read {figures_path}: {error}")
figures = {}
for line in lines:
    match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
    if not match:
        sys.exit(f"FAIL flow gate: line not understood in {figures_path}: {line!r}")
    figures[match[1]] = float(match[2])
missing = [name for name in COUNTS + tuple(SLACKS) if name not in figures]
if missing:
    sys.exit(f"FAIL flow gate: {figures_path} lacks {', '.join(missing)}")

# PENDING ROWS
# Rows of the project's own scripts have a key without a colon.
try:
    rows = open(pending_path).read().splitlines()
except OSError:
    rows = []
pending = {}
for row in rows:
    if row.strip() and not row.lstrip().startswith("#"):
        key, _, reason = row.strip().partition(" ")
        if ":" not in key:
            pending[key] = reason.strip()

# MISSES
misses = []
for name in COUNTS:
    if figures[name] != 0:
        misses.append((f"flow_{name}", f"{figures[name]:.0f}"))
for name in SLACKS:
    if figures[name] < 0:
        misses.append((f"flow_{name}", f"{figures[name]:.1f} ps"))

failed = 0
for key, figure in misses:
    if key in pending:
        print(f"OPEN {key:32s} {figure}, pending: {pending[key]}")
    else:
        print(f"FAIL {key:32s} {figure}, not in {pending_path}")
        failed += 1
missed = {key for key, _ in misses}
for key in sorted(pending):
    if key.startswith("flow_") and key not in missed:
        print(f"note: {key} is pending but met; remove its row")

summary = ", ".join(f"{name} {figures[name]:g}" for name in COUNTS + ("setup_func_slow", "hold_func_fast"))
if failed:
    print(f"FAIL flow gate: {failed} of {len(misses)} misses not pending ({summary})")
    sys.exit(1)
print(f"PASS flow gate: {len(misses)} misses, all pending ({summary})")
