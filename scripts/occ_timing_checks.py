#!/usr/bin/env python3
"""Timing-check violations of the timed OCC simulation, judged for the OCCs and the clock pins."""
import bisect
import re
import sys
from collections import Counter

# A test_mode change reaches the clock gates' test pins within the first time, and the
# flops behind the reset synchronizers, which it hands back to the reset pins, within
# the second.
TEST_PIN_REACH = 1000
DATA_REACH = 5000

# The report is tab-separated with a header row: time, instance, cell, check, reference
# time, event time, limit and shortfall, in ps. Rows before the testbench has settled
# come from the start out of X and are left out.
if len(sys.argv) != 3:
    sys.exit("usage: occ_timing_checks.py REPORT SIMULATION.log")
report, log = sys.argv[1], sys.argv[2]
try:
    rows = [line.rstrip("\n").split("\t") for line in open(report)]
    text = open(log).read()
except OSError as error:
    sys.exit(f"FAIL occ timing checks: {error}")
if not rows or rows[0][:4] != ["t", "instance", "cell", "check"]:
    sys.exit(f"FAIL occ timing checks: {report} has no header row")
settled = re.search(r"^FIGURE occ_settled_ps (\d+)$", text, re.M)
if not settled:
    sys.exit(f"FAIL occ timing checks: {log} does not say when the testbench settled")
settled = int(settled.group(1))
changes = sorted((int(time), level) for level, time in re.findall(r"^CHANGE test_mode ([01]) at (\d+) ps$", text, re.M))
change_times = [time for time, level in changes]

# KINDS
# The first stages of each OCC's two synchronizers sample scan_en and test_mode, which
# are asynchronous, so their setup and hold rows are expected. Any other row in an OCC, and a pulse width or
# period row anywhere, fails. Rows on other data pins come from asynchronous inputs such
# as test_mode and are counted only. A violation that several conditional checks report
# at once counts as one event.
early = 0
expected = set()
failures = {}
test_pin = 0
elsewhere = Counter()
for number, row in enumerate(rows[1:], start=2):
    if len(row) != 8 or not row[0].isdigit():
        failures[("unread", number)] = f"unread row {number} of {report}: {' '.join(row)}"
        continue
    time, instance, cell, check = int(row[0]), row[1], row[2], row[3]
    event = (time, instance, check)
    where = re.sub(r"^\w+\.dut\.", "", instance)
    if time < settled:
        early += 1
    elif ".u_occ_" in instance:
        if re.search(r"\.occ_(scan_en|test_mode)_sync\.meta", instance) and check in ("$setup", "$hold", "$setuphold"):
            expected.add(event)
            continue
        if event in failures:
            continue
        message = f"{check} at {time} ps on {where} ({cell}), short by {row[7]} ps"
        before = bisect.bisect_right(change_times, time) - 1
        if ".occ_clock_gate." in instance and before >= 0 and time - changes[before][0] <= TEST_PIN_REACH:
            rose = "rose" if changes[before][1] == "1" else "fell"
            message += f", {time - changes[before][0]} ps after test_mode {rose}: its test pin"
            test_pin += 1
        failures[event] = message
    elif check in ("$width", "$period"):
        failures[event] = f"{check} at {time} ps on {where} ({cell}), short by {row[7]} ps"
    else:
        before = bisect.bisect_right(change_times, time) - 1
        near = before >= 0 and time - changes[before][0] <= DATA_REACH
        elsewhere[(check, "within" if near else "beyond")] += 1

print(f"occ timing checks: {len(rows) - 1} rows, {early} before {settled} ps; {len(expected)} events on the OCC "
      f"synchronizers' first stages (asynchronous scan_en and test_mode); {len(changes)} test_mode changes")
if elsewhere:
    print(f"occ timing checks on other data pins, not judged: " + ", ".join(
        f"{count} {check} {place} {DATA_REACH} ps of a test_mode change" for (check, place), count in sorted(elsewhere.items())))
for message in list(failures.values())[:20]:
    print(f"ERROR {message}")
if failures:
    print(f"FAIL occ timing checks: {len(failures)} events on the OCCs or on clock pulse widths, {test_pin} of them "
          f"on a clock gate's test pin within {TEST_PIN_REACH} ps of a test_mode change")
    sys.exit(1)
print("PASS occ timing checks")
