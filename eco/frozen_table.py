#!/usr/bin/env python3
import argparse
import re
import sys


# DEF COMPONENTS
def components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('\nCOMPONENTS')
    end = text.find('END COMPONENTS')
    if start < 0 or end < 0:
        sys.exit('no COMPONENTS section in %s' % path)
    cells = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        if master.startswith(('FILLER', 'TAPCELL')):
            continue
        place = re.search(r'\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', rest)
        cells[name.replace('\\', '')] = (master, place.groups() if place else None)
    return cells


def quoted(names):
    return ',\n'.join('    "%s"' % name for name in names)


parser = argparse.ArgumentParser()
parser.add_argument('--start', required=True, help='DEF of the 1.0 layout')
parser.add_argument('--final', required=True, help='DEF of the ECO layout')
parser.add_argument('--registers', required=True, help='the cone report, which names the new registers')
parser.add_argument('--output', required=True)
arguments = parser.parse_args()

start = components(arguments.start)
final = components(arguments.final)
removed = sorted(name for name in start if name not in final)
moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
registers = []
with open(arguments.registers) as handle:
    for line in handle:
        match = re.match(r'\s+(\S+) \(\S+\) clocked as', line)
        if match:
            registers.append(match.group(1).replace('\\', ''))
if not registers:
    sys.exit('no new register in %s' % arguments.registers)

with open(arguments.output, 'w') as output:
    output.write('# Written by eco/frozen_table.py from the 1.0 and ECO layouts; make eco-frozen-table.\n')
    output.write('[frozen]\n')
    output.write('start = "%s"\n' % arguments.start)
    output.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
    output.write('reason = "the new registers are sinks of the core_clk tree; the patch step removes the gates '
                 'of the old cones that nothing reads; the route step sizes start cells ahead of the changed '
                 'registers, and those that no longer fit are legalized"\n')
    output.write('except = [\n%s\n]\n' % quoted(registers + removed + moved))
print('%d new registers, %d start cells removed, %d moved' % (len(registers), len(removed), len(moved)))
