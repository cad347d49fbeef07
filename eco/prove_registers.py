#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import OUTPUT_PINS, read_liberty, read_netlist  # noqa: E402

# Proves the next state of chosen registers equal in two netlists, by binary decision
# diagrams: each register's D function in the golden netlist and in the layout netlist is
# written into one miter, over the registers, ports and macro pins that both read, and
# ABC's collapse must reduce every output of the miter to the constant 0. With scan_en at
# 0 a scan flop takes D. CRC logic is a tree of XOR gates that two syntheses build in
# different orders, which stalls a SAT solver but gives small diagrams.


class Node:
    # A liberty function, written out as BLIF gates of one or two inputs.
    def __init__(self, builder, symbol):
        self.builder = builder
        self.symbol = symbol

    def gate(self, other, rows):
        other = self.builder.constant(other) if not isinstance(other, Node) else other
        return self.builder.gate([self.symbol, other.symbol], rows)

    def __and__(self, other):
        return self.gate(other, ['11 1'])

    def __or__(self, other):
        return self.gate(other, ['1- 1', '-1 1'])

    def __xor__(self, other):
        return self.gate(other, ['10 1', '01 1'])

    def __invert__(self):
        return self.builder.gate([self.symbol], ['0 1'])

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Builder:
    def __init__(self, lines, prefix):
        self.lines = lines
        self.prefix = prefix
        self.count = 0
        self.functions = {}

    def fresh(self):
        self.count += 1
        return '%s_t%d' % (self.prefix, self.count)

    def gate(self, inputs, rows):
        symbol = self.fresh()
        self.lines.append('.names %s %s\n%s' % (' '.join(inputs), symbol, '\n'.join(rows)))
        return Node(self, symbol)

    def constant(self, value):
        symbol = self.fresh()
        self.lines.append('.names %s\n%s' % (symbol, '1' if value else ''))
        return Node(self, symbol)

    def function(self, text, names, symbols):
        key = (text, tuple(names))
        if key not in self.functions:
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r"(\w+)'", r'(~\1)', expression)
            if expression.strip() in ('0', '1'):
                value = expression.strip() == '1'
                self.functions[key] = lambda **arguments: value
            else:
                self.functions[key] = eval('lambda %s: (%s)' % (', '.join(names), expression), {})
        result = self.functions[key](**{name: Node(self, symbol) for name, symbol in zip(names, symbols)})
        if not isinstance(result, Node):
            result = self.constant(result)
        return result.symbol


class Netlist:
    def __init__(self, tag, path, cells, constants):
        self.tag = tag
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.constants = constants
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            outputs = library['outputs'] if library else OUTPUT_PINS.get(cell, ())
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    self.driver[net] = (name, pin)
        self.registers = {name: pins for name, (cell, pins) in self.instances.items()
                          if cells.get(cell) and cells[cell]['state']}

    def write(self, net, lines, names, leaves):
        builder = Builder(lines, '%s%d' % (self.tag, len(names)))
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            constant = self.constants.get(current)
            if constant is None and re.fullmatch(r"\d+'b[01]", current):
                constant = int(current[-1])
            if constant is not None:
                symbol = '%s_c%d' % (self.tag, len(names))
                lines.append('.names %s\n%s' % (symbol, '1' if constant else ''))
                names[current] = symbol
                stack.pop()
                continue
            driver = self.driver.get(current)
            if self.ports.get(current) == 'input' or driver is None:
                names[current] = leaf(('port' if self.ports.get(current) == 'input' else 'undriven', current), leaves)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            library = self.cells.get(cell)
            symbol = '%s_n%d' % (self.tag, len(names))
            if library is None or cell.startswith('ICG'):
                names[current] = leaf(('pin', name, pin), leaves)
            elif library['state']:
                iq, iqn = library['state']
                state = leaf(('register', name), leaves)
                inverse = builder.gate([state], ['0 1']).symbol
                output = builder.function(library['outputs'][pin], [iq, iqn], [state, inverse])
                lines.append('.names %s %s\n1 1' % (output, symbol))
                names[current] = symbol
            else:
                inputs = [input_pin for input_pin in library['inputs']]
                waiting = [pins[input_pin] for input_pin in inputs if input_pin in pins and pins[input_pin] not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                if any(input_pin not in pins for input_pin in inputs):
                    raise SystemExit('%s (%s) has an unconnected input' % (name, cell))
                output = builder.function(library['outputs'][pin], inputs, [names[pins[input_pin]] for input_pin in inputs])
                lines.append('.names %s %s\n1 1' % (output, symbol))
                names[current] = symbol
            stack.pop()
        return names[net]


def leaf(key, leaves):
    if key not in leaves:
        leaves[key] = 'l%d' % len(leaves)
    return leaves[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--golden', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', required=True, help='regular expression of register names')
    parser.add_argument('--pairs', help='file of golden and netlist register names, one pair a line')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seconds', type=int, default=1800, help='limit for each register')
    parser.add_argument('--jobs', type=int, default=4)
    arguments = parser.parse_args()
    abc = shutil.which('yosys-abc')
    if abc is None:
        raise SystemExit('FAIL register proof: yosys-abc is not installed')

    cells = read_liberty(arguments.liberty)
    golden = Netlist('g', arguments.golden, cells, {})
    netlist = Netlist('n', arguments.netlist, cells, {'scan_en': 0})
    chosen = sorted(name for name in golden.registers if re.search(arguments.registers, name))
    if not chosen:
        raise SystemExit('FAIL register proof: no register of the golden netlist matches %s' % arguments.registers)
    pairs = {name: name for name in chosen}
    if arguments.pairs:
        # Names as the netlists print them, without the escapes.
        plain_golden = {name.replace('\\', ''): name for name in chosen}
        plain_netlist = {name.replace('\\', ''): name for name in netlist.registers}
        listed = []
        with open(arguments.pairs) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith('#'):
                    if len(fields) != 2 or fields[0] not in plain_golden or fields[1] not in plain_netlist:
                        raise SystemExit('FAIL register proof: pair line not understood: %s' % line.strip())
                    pairs[plain_golden[fields[0]]] = plain_netlist[fields[1]]
                    listed.append(plain_golden[fields[0]])
        # A pairing file names the registers to prove.
        chosen = sorted(set(listed))
        if not chosen:
            raise SystemExit('FAIL register proof: %s pairs no register' % arguments.pairs)
    missing = [pairs[name] for name in chosen if pairs[name] not in netlist.registers]
    if missing:
        raise SystemExit('FAIL register proof: %d registers missing in the netlist: %s' % (len(missing), missing[:5]))

    lines = []
    leaves = {}
    golden_names = {}
    netlist_names = {}
    outputs = []
    for index, name in enumerate(chosen):
        left = golden.write(golden.registers[name]['D'], lines, golden_names, leaves)
        right = netlist.write(netlist.registers[pairs[name]]['D'], lines, netlist_names, leaves)
        output = 'd%d' % index
        lines.append('.names %s %s %s\n10 1\n01 1' % (left, right, output))
        outputs.append(output)
    os.makedirs(arguments.work, exist_ok=True)
    miter = os.path.join(arguments.work, 'miter.blif')
    with open(miter, 'w') as handle:
        handle.write('.model miter\n.inputs %s\n.outputs %s\n' % (' '.join(sorted(leaves.values(), key=lambda s: int(s[1:]))),
                                                               ' '.join(outputs)))
        handle.write('\n'.join(lines) + '\n.end\n')
    # One ABC run an output: collapse builds each register's diagram alone, which took
    # seconds to minutes a register where all 192 together had not ended in 30 minutes.
    # Rewriting the cone first (dc2) took two registers from over 900 s to 33 and 43 s.
    jobs = [(index, name) for index, name in enumerate(chosen)]

    def prove(job):
        index, name = job
        result_path = os.path.join(arguments.work, 'd%d.blif' % index)
        if os.path.exists(result_path):
            os.remove(result_path)
        script = 'read_blif %s; strash; cone -O %d; dc2; collapse; write_blif %s' % (miter, index, result_path)
        try:
            run = subprocess.run([abc, '-c', script], capture_output=True, text=True, timeout=arguments.seconds)
        except subprocess.TimeoutExpired:
            return name, 'undecided (no result within %d s)' % arguments.seconds
        if run.returncode != 0 or not os.path.exists(result_path):
            return name, 'ABC ended with %d: %s' % (run.returncode, (run.stdout + run.stderr)[-200:].strip())
        # The output must come back as a constant 0: '.names dN' with no input, and no row or
        # only rows of the off-set (' 0').
        functions = {}
        for block in re.split(r'\n(?=\.)', open(result_path).read()):
            rows = block.split('\n')
            head = rows[0].split()
            if head and head[0] == '.names':
                functions[head[-1]] = (head[1:-1], [row for row in rows[1:] if row.strip()])
        output = 'd%d' % index
        if output not in functions:
            return name, 'output missing in ABC\'s result'
        inputs, rows = functions[output]
        if inputs or any(row.strip() != '0' for row in rows):
            return name, 'differs'
        return name, None

    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        answers = list(pool.map(prove, jobs))
    proved = [name for name, problem in answers if problem is None]
    failed = [(name, problem) for name, problem in answers if problem is not None]
    with open(os.path.join(arguments.work, 'registers.txt'), 'w') as handle:
        for name, problem in answers:
            handle.write('%s %s\n' % ('equal' if problem is None else problem, name.replace('\\', '')))
    print('register proof: %d leaves, %d registers, %d proved equal, %d not'
          % (len(leaves), len(chosen), len(proved), len(failed)))
    for name, problem in failed[:20]:
        print('  %s: %s against %s' % (problem, name.replace('\\', ''), pairs[name].replace('\\', '')))
    if failed:
        raise SystemExit('FAIL register proof: %d of %d registers not proved equal' % (len(failed), len(chosen)))
    print('PASS register proof: %d of %d registers equal' % (len(proved), len(chosen)))


if __name__ == '__main__':
    main()
