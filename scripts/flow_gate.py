#!/usr/bin/env python3
import argparse
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
COUNTS = ("overflow", "router_drc", "unrouted_nets", "illegal_macros", "unconnected_supply_pins")
SLACKS = [f"{check}_{mode}_{corner}" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]

# A pending slack stands within this much of the figure that its row states, so that the
# last tenth of a picosecond of a rounded figure does not fail the gate.
SLACK_TOLERANCE_PS = 0.5

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="name of the flow whose figures these are")
parser.add_argument("figures")
parser.add_argument("pending")
arguments = parser.parse_args()

# FIGURES
try:
    lines = open(arguments.figures).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL flow gate: cannot read {arguments.figures}: {error}")
figures = {}
for line in lines:
    match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
    if not match:
        sys.exit(f"FAIL flow gate: line not understood in {arguments.figures}: {line!r}")
    figures[match[1]] = float(match[2])
missing = [name for name in COUNTS + tuple(SLACKS) if name not in figures]
if missing:
    sys.exit(f"FAIL flow gate: {arguments.figures} lacks {', '.join(missing)}")

# PENDING ROWS
# A row of this gate is keyed flow_FLOW_FIGURE and states the figure that it lists first,
# a slack in ps or a count, so that a larger miss than the row states fails.
prefix = f"flow_{arguments.flow}_"
try:
    rows = open(arguments.pending).read().splitlines()
except OSError:
    rows = []
pending = {}
for row in rows:
    if not row.strip() or row.lstrip().startswith("#"):
        continue
    key, _, reason = row.strip().partition(" ")
    if not key.startswith(prefix):
        continue
    name = key[len(prefix):]
    reason = reason.strip()
    if name in SLACKS:
        stated = re.match(r"(-\d+(?:\.\d+)?) ps\b", reason)
    elif name in COUNTS:
        stated = re.match(r"(\d+)\b", reason)
    else:
        sys.exit(f"FAIL flow gate: pending row {key} names no figure of the flow")
    if not stated:
        sys.exit(f"FAIL flow gate: pending row {key} does not begin with its figure: {reason[:60]!r}")
    pending[name] = (float(stated[1]), reason)

# MISSES
failed = 0
misses = 0
for name in COUNTS + tuple(SLACKS):
    value = figures[name]
    if name in COUNTS:
        miss = value != 0
        text = f"{value:.0f}"
    else:
        miss = value < 0
        text = f"{value:.1f} ps"
    if not miss:
        if name in pending:
            print(f"note: {prefix}{name} is pending but met ({text}); remove its row")
        continue
    misses += 1
    if name not in pending:
        print(f"FAIL {name:24s} {text}, not in {arguments.pending} as {prefix}{name}")
        failed += 1
        continue
    stated, reason = pending[name]
    if name in COUNTS:
        worse = value > stated
    else:
        worse = value < stated - SLACK_TOLERANCE_PS
    if worse:
        print(f"FAIL {name:24s} {text}, worse than the {stated:g} of its pending row")
        failed += 1
    else:
        print(f"OPEN {name:24s} {text}, pending: {reason}")

summary = ", ".join(f"{name} {figures[name]:g}" for name in COUNTS + ("setup_func_slow", "hold_func_fast"))
if failed:
    print(f"FAIL flow gate {arguments.flow}: {failed} of {misses} misses not pending or worse than pending ({summary})")
    sys.exit(1)
print(f"PASS flow gate {arguments.flow}: {misses} misses, all pending within their figures ({summary})")
