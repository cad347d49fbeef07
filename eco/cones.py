#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

# RANDOM PATTERNS
# Both netlists are simulated on the same 65,536 patterns of register states, ports and
# macro outputs, a quarter of them sparse and a quarter dense. A net of the new netlist
# whose values equal a layout net's is taken from the layout. A net that is 1 or 0 in
# fewer than 256 patterns is always copied: with two or three ones, a load enable of R25
# matched layout nets that agreed on those patterns only. The patterns cannot show a
# difference that they never reach, so each match is then proved by a solver (PROOF).
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
RARE = WIDTH // 256
PROOF_SECONDS = 60


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = {'inputs': [], 'outputs': {}, 'state': None, 'next_state': None}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                if match.group(1) == 'input':
                    cell['inputs'].append(pin)
                elif match.group(1) == 'output':
                    cell['outputs'].setdefault(pin, None)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell['outputs'][pin] = match.group(1)
                continue
            match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
            if match:
                cell['state'] = (match.group(1), match.group(2))
                continue
            match = re.match(r'next_state\s*:\s*"([^"]*)"', line)
            if match:
                cell['next_state'] = match.group(1)
    return cells


def compile_function(text, names):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    for token in set(re.findall(r'[A-Za-z_]\w*', expression)):
        if token not in names:
            raise ValueError('unknown name %s in function %s' % (token, text))
    if expression.strip() in ('0', '1'):
        constant = MASK if expression.strip() == '1' else 0
        return lambda **values: constant
    return eval('lambda %s: (%s) & MASK' % (', '.join(names), expression), {'MASK': MASK})


# NETLIST
def odb_name(token):
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def tokens_of(text):
    return re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+|\d+|[(){},;.:\[\]]|\S', text)


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r'//[^\n]*', '', handle.read())
    ports = {}
    instances = {}
    for statement in text.split(';'):
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] in ('input', 'output', 'inout'):
            if words[1] == '[':
                high, low = int(words[2]), int(words[4])
                for name in words[6:]:
                    if name != ',':
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports['%s[%d]' % (odb_name(name), bit)] = words[0]
            else:
                for name in words[1:]:
                    if name != ',':
                        ports[odb_name(name)] = words[0]
            continue
        if words[0] in ('module', 'wire', 'endmodule', 'assign') or len(words) < 3 or words[2] != '(':
            if words[0] == 'assign':
                raise SystemExit('assign statements are not read: %s' % statement.strip()[:120])
            continue
        cell, name = words[0], odb_name(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == '.':
                pin = words[position + 1]
                position += 3
                nets = []
                while words[position] != ')':
                    if words[position] not in ('{', '}', ','):
                        nets.append(odb_name(words[position]))
                    position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    for bit, net in enumerate(reversed(nets)):
                        pins['%s[%d]' % (pin, bit)] = net
            position += 1
        instances[name] = (cell, pins)
    return ports, instances


# SIMULATION
class Design:
    def __init__(self, path, cells, leaves):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if base in (library['outputs'] if library else OUTPUT_PINS.get(cell, ())):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.leaves = leaves
        self.values = {}
        self.seed = 0
        self.evaluate()

    def kind(self, name):
        cell = self.instances[name][0]
        library = self.cells.get(cell)
        if library is None:
            return 'macro'
        if library['state']:
            return 'register'
        if cell.startswith('ICG'):
            return 'clock_gate'
        if library['outputs'] and all(library['outputs'].values()):
            return 'logic'
        return 'other'

    def leaf_value(self, key):
        if key not in self.leaves:
            self.leaves[key] = biased_random(key, self.seed)
        return self.leaves[key]

    def resimulate(self, leaves, seed):
        saved = self.leaves, self.values, self.seed
        self.leaves, self.values, self.seed = leaves, {}, seed
        self.evaluate()
        values = self.values
        self.leaves, self.values, self.seed = saved
        return values

    def evaluate(self):
        values = self.values
        for port, direction in self.ports.items():
            if direction == 'input':
                values[port] = self.leaf_value(('port', port))
        pending = []
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(name)
            library = self.cells.get(cell)
            if kind == 'register':
                state = self.leaf_value(('register', name))
                iq, iqn = library['state']
                for pin, function in library['outputs'].items():
                    if pin in pins:
                        value = compile_function(function, [iq, iqn])(**{iq: state, iqn: state ^ MASK})
                        values[pins[pin]] = value
            elif kind == 'logic':
                pending.append(name)
            else:
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = self.leaf_value(('pin', name, pin))
        functions = {}
        waiting = {}
        ready = []
        for name in pending:
            cell, pins = self.instances[name]
            inputs = [pins[pin] for pin in self.cells[cell]['inputs'] if pin in pins]
            missing = sum(1 for net in inputs if net not in values and net in self.driver)
            for net in inputs:
                if net not in values and net not in self.driver:
                    values[net] = self.leaf_value(('undriven', net))
            waiting[name] = missing
            if missing == 0:
                ready.append(name)
        users = {}
        for name in pending:
            cell, pins = self.instances[name]
            for pin in self.cells[cell]['inputs']:
                net = pins.get(pin)
                if net is not None and net not in values:
                    users.setdefault(net, []).append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell, pins = self.instances[name]
            library = self.cells[cell]
            arguments = {pin: values[pins[pin]] if pin in pins else 0 for pin in library['inputs']}
            for pin, function in library['outputs'].items():
                key = (cell, pin)
                if key not in functions:
                    functions[key] = compile_function(function, library['inputs'])
                if pin in pins:
                    net = pins[pin]
                    values[net] = functions[key](**arguments)
                    for user in users.get(net, ()):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if done != len(pending):
            raise SystemExit('%d gates in a combinational loop or unreached' % (len(pending) - done))

    def sinks(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(name)
            if kind == 'logic':
                continue
            library = self.cells.get(cell)
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin) or pin in ('SE', 'SI', 'VDD', 'VSS'):
                    continue
                if kind == 'register' and pin == 'CLK':
                    continue
                points[(name, pin)] = self.values.get(net)
        for port, direction in self.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                points[('port', port)] = self.values.get(port)
        return points


OUTPUT_PINS = {
    'fakeram_256x128': ('rd_out',),
    'fakeram_256x64': ('rd_out',),
    'fakeram_32x46': ('rd_out',),
    'fakeregfile_64x64': ('rdata_out',),
}


def biased_random(key, seed=0):
    generator = random.Random(repr((seed, key)) if seed else repr(key))
    quarter = WIDTH // 4
    words = [generator.getrandbits(WIDTH) for _ in range(3)]
    even = words[0]
    sparse = words[0] & words[1] & words[2]
    dense = words[0] | words[1] | words[2]
    low = (1 << (2 * quarter)) - 1
    middle = ((1 << quarter) - 1) << (2 * quarter)
    high = ((1 << quarter) - 1) << (3 * quarter)
    return (even & low) | (sparse & middle) | (dense & high)


def distinctive(value):
    ones = bin(value).count('1')
    return RARE <= ones <= WIDTH - RARE


# PROOF
# A match is taken only when z3 proves the new net equal to its layout net (or to its
# complement) over the registers, ports and macro pins that both cones read. A match that
# is refuted, or that z3 cannot decide within PROOF_SECONDS, is copied instead.
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term('true' if value else 'false')

    def __and__(self, other):
        return Term('(and %s %s)' % (self.text, Term.of(other).text))

    def __or__(self, other):
        return Term('(or %s %s)' % (self.text, Term.of(other).text))

    def __xor__(self, other):
        return Term('(xor %s %s)' % (self.text, Term.of(other).text))

    def __invert__(self):
        return Term('(not %s)' % self.text)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def term_function(text, names):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r"(\w+)'", r'(~\1)', expression)
    if expression.strip() in ('0', '1'):
        constant = Term('true' if expression.strip() == '1' else 'false')
        return lambda **values: constant
    return eval('lambda %s: (%s)' % (', '.join(names), expression), {})


class Prover:
    def __init__(self, new, old):
        if shutil.which('z3') is None:
            raise SystemExit('z3 is not installed: the matches cannot be proved')
        self.designs = {'n': new, 'o': old}
        self.proved = {}
        self.functions = {}

    def define(self, tag, net, lines, names, leaves):
        key = (tag, net)
        if key in names:
            return names[key]
        design = self.designs[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if design.ports.get(current) == 'input' or driver is None:
                leaf = ('port', current) if design.ports.get(current) == 'input' else ('undriven', current)
                names[(tag, current)] = self.leaf(leaf, leaves)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = design.instances[name]
            kind = design.kind(name)
            library = design.cells.get(cell)
            if kind == 'register':
                state = Term(self.leaf(('register', name), leaves))
                iq, iqn = library['state']
                value = term_function(library['outputs'][pin], [iq, iqn])(**{iq: state, iqn: ~state})
            elif kind == 'logic':
                inputs = [pins[input_pin] for input_pin in library['inputs'] if input_pin in pins]
                waiting = [input_net for input_net in inputs if (tag, input_net) not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.functions.get((cell, pin))
                if function is None:
                    function = term_function(library['outputs'][pin], library['inputs'])
                    self.functions[(cell, pin)] = function
                arguments = {input_pin: Term(names[(tag, pins[input_pin])]) if input_pin in pins
                             else Term('false') for input_pin in library['inputs']}
                value = Term.of(function(**arguments))
            else:
                names[(tag, current)] = self.leaf(('pin', name, pin), leaves)
                stack.pop()
                continue
            symbol = '%s%d' % (tag, len(names))
            lines.append('(define-fun %s () Bool %s)' % (symbol, value.text))
            names[(tag, current)] = symbol
            stack.pop()
        return names[key]

    @staticmethod
    def leaf(key, leaves):
        if key not in leaves:
            leaves[key] = 'l%d' % len(leaves)
        return leaves[key]

    def prove(self, matches, log):
        pending = [item for item in sorted(matches.items()) if item not in self.proved]
        if not pending:
            return set()
        lines = []
        names = {}
        leaves = {}
        queries = []
        for net, (layout_net, inverted) in pending:
            new_symbol = self.define('n', net, lines, names, leaves)
            old_symbol = self.define('o', layout_net, lines, names, leaves)
            old_term = '(not %s)' % old_symbol if inverted else old_symbol
            queries.append('(push 1)\n(assert (distinct %s %s))\n(check-sat)\n(pop 1)' % (new_symbol, old_term))
        script = ['(set-option :timeout %d)' % (PROOF_SECONDS * 1000)]
        script += ['(declare-const %s Bool)' % symbol for symbol in leaves.values()]
        script += lines + queries
        result = subprocess.run(['z3', '-in', '-smt2'], input='\n'.join(script) + '\n', text=True,
                                capture_output=True, timeout=PROOF_SECONDS * len(queries) + 600)
        answers = result.stdout.split()
        if len(answers) != len(queries) or any(answer not in ('sat', 'unsat', 'unknown') for answer in answers):
            raise SystemExit('z3 gave %d answers to %d queries (exit %d): %s'
                             % (len(answers), len(queries), result.returncode, (result.stdout + result.stderr)[-400:]))
        failed = set()
        counts = {'sat': 0, 'unsat': 0, 'unknown': 0}
        for (net, match), answer in zip(pending, answers):
            counts[answer] += 1
            self.proved[(net, match)] = answer
            if answer != 'unsat':
                failed.add(net)
                log.append('  %s: %s%s %s' % ('refuted' if answer == 'sat' else 'undecided', '~' if match[1] else '', match[0], net))
        print('  proof: %d matches proved, %d refuted, %d undecided' % (counts['unsat'], counts['sat'], counts['unknown']))
        return failed


# PATCH PLAN
class Patch:
    def __init__(self, new, old, prefix):
        self.new = new
        self.old = old
        self.prefix = prefix
        self.index = {}
        for net, value in old.values.items():
            if distinctive(value) and old.driver.get(net) is not None:
                self.index.setdefault(value, net)
        self.functions = {}
        self.structure = {}
        for name, (cell, pins) in old.instances.items():
            if old.kind(name) != 'logic':
                continue
            library = old.cells[cell]
            inputs = [pin for pin in library['inputs'] if pin in pins]
            for output in library['outputs']:
                if output in pins and len(inputs) == len(library['inputs']):
                    key = self.key(cell, output, {pin: self.root(pins[pin]) for pin in inputs})
                    self.structure.setdefault(key, pins[output])
        self.tainted = set()
        self.banned = set()
        self.matched = {}
        self.memo = {}
        self.cells = []
        self.connections = []
        self.count = 0
        self.reused = 0
        self.shared = 0
        self.new_registers = {}

    def root(self, net):
        # Buffers pass their input on, so a gate is known by the nets ahead of them.
        while True:
            driver = self.old.driver.get(net)
            if driver is None or self.old.kind(driver[0]) != 'logic':
                return net
            cell, pins = self.old.instances[driver[0]]
            library = self.old.cells[cell]
            if len(library['inputs']) != 1 or library['outputs'].get(driver[1], '').strip() != library['inputs'][0]:
                return net
            net = pins[library['inputs'][0]]

    def key(self, cell, output, nets):
        # A gate's function over its distinct input nets in sorted order, as a truth table.
        order = sorted(set(nets.values()))
        size = 1 << len(order)
        table_mask = (1 << size) - 1
        patterns = {}
        for index, net in enumerate(order):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            patterns[net] = pattern
        library = self.new.cells.get(cell) or self.old.cells[cell]
        function = self.functions.get((cell, output))
        if function is None:
            function = compile_function(library['outputs'][output], library['inputs'])
            self.functions[(cell, output)] = function
        values = {pin: patterns[nets[pin]] if pin in nets else 0 for pin in library['inputs']}
        return tuple(order), function(**values) & table_mask

    def fresh(self, kind):
        self.count += 1
        return '%s_%s_%d' % (self.prefix, kind, self.count)

    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        value = self.new.values.get(net)
        if value is not None and distinctive(value) and net not in self.tainted:
            if value in self.index and net not in self.banned:
                self.reused += 1
                self.matched[net] = (self.index[value], False)
                self.memo[net] = self.index[value]
                return self.memo[net]
            if value ^ MASK in self.index and net not in self.banned:
                source = self.index[value ^ MASK]
                self.matched[net] = (source, True)
                instance = self.fresh('cell')
                output = self.fresh('net')
                self.cells.append((instance, 'INVx1_ASAP7_75t_R', {'A': source, 'Y': output}, None))
                self.memo[net] = output
                return output
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit('net %s of the new netlist has no driver and no match' % net)
        name, pin = driver
        kind = self.new.kind(name)
        cell, pins = self.new.instances[name]
        if kind == 'register' and name in self.new_registers:
            output = self.new_registers[name]['outputs'].setdefault(pin, self.fresh('net'))
            self.memo[net] = output
            return output
        if kind != 'logic':
            raise SystemExit('net %s from %s/%s (%s) has no match in the layout' % (net, name, pin, cell))
        library = self.new.cells[cell]
        if len(library['inputs']) == 1 and library['outputs'][pin].strip() == library['inputs'][0]:
            self.memo[net] = self.resolve(pins[library['inputs'][0]])
            return self.memo[net]
        inputs = {}
        for input_pin in library['inputs']:
            if input_pin in pins:
                inputs[input_pin] = self.resolve(pins[input_pin])
        if all(not value.startswith(self.prefix + '_') for value in inputs.values()) \
                and len(inputs) == len(library['inputs']):
            key = self.key(cell, pin, {input_pin: self.root(value) for input_pin, value in inputs.items()})
            if key in self.structure:
                self.shared += 1
                self.memo[net] = self.structure[key]
                return self.memo[net]
        instance = self.fresh('cell')
        connections = dict(inputs)
        for output_pin in library['outputs']:
            if output_pin in pins:
                connections[output_pin] = self.fresh('net')
                self.memo[pins[output_pin]] = connections[output_pin]
        self.cells.append((instance, cell, connections, name))
        return self.memo[net]


def chains_of(design):
    following = {}
    heads = {}
    for name, (cell, pins) in design.instances.items():
        if 'SI' not in pins:
            continue
        source = pins['SI']
        while True:
            driver = design.driver.get(source)
            if driver is None or design.kind(driver[0]) == 'register':
                break
            driver_cell, driver_pins = design.instances[driver[0]]
            inputs = design.cells[driver_cell]['inputs']
            if len(inputs) != 1:
                break
            source = driver_pins[inputs[0]]
        driver = design.driver.get(source)
        if driver is None:
            heads[source] = name
        else:
            following[driver[0]] = name
    chains = {}
    for port, name in heads.items():
        members = []
        while name is not None and len(members) <= len(following) + 1:
            members.append(name)
            name = following.get(name)
        chains[port] = members
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco1')
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    leaves = {}
    new = Design(arguments.new, cells, leaves)
    old = Design(arguments.layout, cells, leaves)

    # CHANGED POINTS
    new_points = new.sinks()
    old_points = old.sinks()
    changed = []
    for key, value in sorted(new_points.items()):
        name = key[0]
        if name != 'port' and name not in old.instances:
            continue
        if key not in old_points:
            raise SystemExit('point %s/%s of the new netlist is missing in the layout' % key)
        if value != old_points[key]:
            changed.append(key)
    added_registers = sorted(name for name in new.instances
                             if new.kind(name) == 'register' and name not in old.instances)
    removed_registers = sorted(name for name in old.instances
                               if old.kind(name) == 'register' and name not in new.instances)
    if removed_registers:
        raise SystemExit('registers of the layout missing in the new netlist: %s' % removed_registers[:10])

    # CONES
    # A net that depends on a new register has no equal in the layout, even where the
    # random patterns cannot tell it from an old net, so its gates are always copied.
    tainted = set()
    frontier = [net for name in added_registers for pin, net in new.instances[name][1].items()
                if new.driver.get(net) == (name, pin)]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new.loads.get(net, ()):
            if new.kind(name) == 'logic':
                cell, pins = new.instances[name]
                frontier.extend(pins[output] for output in new.cells[cell]['outputs'] if output in pins)
    for key in new_points:
        name, pin = key
        if name != 'port' and name in old.instances and key not in changed \
                and new.instances[name][1].get(pin) in tainted:
            changed.append(key)
    changed.sort()

    # Two more draws of patterns check every net taken from the layout by its values, and
    # the solver proves those that pass. A net that parts from its match or fails its
    # proof is copied instead, and the cones are drawn again.
    draws = []
    for seed in (1, 2):
        leaves_again = {}
        draws.append((new.resimulate(leaves_again, seed), old.resimulate(leaves_again, seed)))
    banned = set()
    prover = Prover(new, old)
    proof_log = []
    for attempt in range(16):
        patch = Patch(new, old, arguments.prefix)
        patch.tainted = tainted
        patch.banned = banned
        for name in added_registers:
            patch.new_registers[name] = {'outputs': {}}
        rewired = []
        for key in changed:
            name, pin = key
            if name == 'port':
                raise SystemExit('output port %s changed: not handled by this script' % pin)
            net = new.instances[name][1][pin]
            rewired.append((name, pin, patch.resolve(net)))
        for name in added_registers:
            patch.new_registers[name]['D'] = patch.resolve(new.instances[name][1]['D'])
        parted = set()
        for net, (layout_net, inverted) in patch.matched.items():
            for new_again, old_again in draws:
                expected = old_again.get(layout_net)
                if expected is None or new_again.get(net) != (expected ^ MASK if inverted else expected):
                    parted.add(net)
        print('draw %d: %d nets taken from the layout, %d part on later patterns'
              % (attempt + 1, len(patch.matched), len(parted)))
        if not parted:
            parted = prover.prove(patch.matched, proof_log)
            if not parted:
                break
        banned |= parted
    else:
        raise SystemExit('nets still part from their matches or fail their proof after sixteen draws')
    registers = []
    for name in added_registers:
        cell, pins = new.instances[name]
        entry = patch.new_registers[name]
        clock = pins['CLK']
        siblings = [other for other, _ in new.loads.get(clock, ())
                    if other in old.instances and new.kind(other) == 'register']
        sibling = max(siblings, key=lambda other: len(os.path.commonprefix([other, name])))
        registers.append((name, cell, sibling, entry))

    # SCAN
    # Each new register joins a chain of its domain that is one flop short of the longest,
    # after the flop of that chain whose name is closest to its own.
    chains = chains_of(old)
    listed = {}
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            listed[int(fields[1])] = [fields[2], int(fields[3])]
    chain_of = {}
    for port, members in chains.items():
        index = int(re.search(r'(\d+)', port.split('[')[-1]).group(1))
        if listed[index][1] != len(members):
            raise SystemExit('chain %s holds %d flops, the list says %d' % (port, len(members), listed[index][1]))
        for member in members:
            chain_of[member] = index
    stitches = {}
    for name, cell, sibling, entry in registers:
        domain = listed[chain_of[sibling]][0]
        longest = max(count for clock, count in listed.values() if clock == domain)
        candidates = [member for port, members in chains.items() for member in members
                      if listed[chain_of[member]] == [domain, longest - 1]]
        if not candidates:
            raise SystemExit('no chain of %s is one flop short for %s' % (domain, name))
        after = max(candidates, key=lambda member: (len(os.path.commonprefix([member, name])), member))
        index = chain_of[after]
        members = chains[[port for port in chains if after in chains[port]][0]]
        position = members.index(after)
        before_net = old.instances[members[position + 1]][1]['SI'] if position + 1 < len(members) else None
        if before_net is None:
            raise SystemExit('%s ends its chain, which this script does not extend' % after)
        stitches[name] = (after, members[position + 1], before_net, index)
        listed[index][1] += 1
    with open(os.path.join(os.path.dirname(arguments.tcl), 'scan_chains.txt'), 'w') as handle:
        for index in sorted(listed):
            handle.write('chain %2d %-8s %6d flops\n' % (index, listed[index][0], listed[index][1]))

    # TCL
    with open(arguments.tcl, 'w') as tcl:
        tcl.write('set eco_cells {}\nset eco_registers {}\nset eco_rewired {}\n')
        nets = set()
        for instance, cell, connections, source in patch.cells:
            for net in connections.values():
                if net.startswith(arguments.prefix + '_net_'):
                    nets.add(net)
        for name, cell, sibling, entry in registers:
            nets.update(entry['outputs'].values())
        for net in sorted(nets):
            tcl.write('odb::dbNet_create $block {%s}\n' % net)
        for instance, cell, connections, source in patch.cells:
            tcl.write('eco_cell {%s} %s {%s}\n' % (instance, cell, ' '.join('%s {%s}' % item for item in sorted(connections.items()))))
        for name, cell, sibling, entry in registers:
            outputs = ' '.join('%s {%s}' % item for item in sorted(entry['outputs'].items()))
            after, following_flop, scan_net, index = stitches[name]
            tcl.write('eco_register {%s} {%s} {%s} {%s} {%s} {%s}\n'
                      % (name, sibling, entry['D'], outputs, scan_net, following_flop))
        for name, pin, net in rewired:
            tcl.write('eco_rewire {%s} %s {%s}\n' % (name, pin, net))

    with open(arguments.report, 'w') as report:
        report.write('changed points %d\n' % len(changed))
        for name, pin in changed:
            report.write('  %s/%s\n' % (name, pin))
        report.write('new registers %d\n' % len(added_registers))
        for name, cell, sibling, entry in registers:
            after, following_flop, scan_net, index = stitches[name]
            report.write('  %s (%s) clocked as %s, chain %d after %s\n' % (name, cell, sibling, index, after))
        report.write('cells copied %d\n' % len(patch.cells))
        usage = {}
        for instance, cell, connections, source in patch.cells:
            usage[cell] = usage.get(cell, 0) + 1
        for cell in sorted(usage):
            report.write('  %s %d\n' % (cell, usage[cell]))
        report.write('nets reused from the layout %d by function, %d by structure\n' % (patch.reused, patch.shared))
        report.write('nets copied after parting on later patterns or failing their proof %d\n' % len(banned))
        answers = {}
        for answer in prover.proved.values():
            answers[answer] = answers.get(answer, 0) + 1
        report.write('matches put to the solver %d: %d proved, %d refuted, %d undecided\n'
                     % (len(prover.proved), answers.get('unsat', 0), answers.get('sat', 0), answers.get('unknown', 0)))
        for line in proof_log:
            report.write(line + '\n')
    print(open(arguments.report).read())


if __name__ == '__main__':
    main()
