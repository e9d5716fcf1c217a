#!/usr/bin/env python3
"""Functional difference of two synthesized netlists, as a patch for a layout"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Pattern blocks by the chance of a 1: extra random words ORed in (True) or
# ANDed in (False), giving 1/2, 3/4, 1/4, 7/8, 1/8, 15/16, 1/16 and 1/2
BIASES = [(0, True), (1, True), (1, False), (2, True), (2, False), (3, True), (3, False), (0, False)]


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def block_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced Liberty block')


def read_cell(body):
    cell = {'inputs': [], 'outputs': {}, 'kind': 'comb'}
    if re.search(r'\bff\s*\(', body):
        cell['kind'] = 'flop'
    if 'clock_gating_integrated_cell' in body:
        cell['kind'] = 'gate'
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]:]+)"?\s*\)\s*\{', body):
        pin_body = block_body(body, match.end() - 1)
        top = re.sub(r'\{[^{}]*\}', '', pin_body)
        direction = re.search(r'direction\s*:\s*"?(\w+)', top)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', top)
        name = match.group(2)
        if not direction:
            continue
        if direction.group(1) == 'output':
            cell['outputs'][name] = function.group(1) if function else None
        elif direction.group(1) == 'input':
            cell['inputs'].append(name)
    return cell


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        left = term()
        while peek() in ('+', '|', '^'):
            operator = take()
            right = term()
            left = ('or' if operator in '+|' else 'xor', left, right)
        return left

    def term():
        left = factor()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            right = factor()
            left = ('and', left, right)
        return left

    def factor():
        token = take()
        if token == '!':
            node = ('not', factor())
        elif token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = expression()

    def evaluate(node, values):
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return MASK if node[1] else 0
        if kind == 'not':
            return MASK ^ evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = direction
                else:
                    self.ports[name] = direction
        self.assigns = {}
        for left, right in re.findall(r'^\s*assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*;', text, re.M):
            self.assigns[net_name(left)] = net_name(right)
        pattern = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);', re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ('module', 'input', 'output', 'wire'):
                continue
            name = name.lstrip('\\')
            pins = {}
            for pin, value in re.findall(r'\.([A-Za-z0-9_]+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)', body):
                value = value.strip()
                if value.startswith('{'):
                    bits = [bit.strip() for bit in value[1:-1].split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            pins[f'{pin}[{index}]'] = net_name(bit)
                elif value:
                    pins[pin] = net_name(value)
            self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            outputs = output_pins(cells, master)
            for pin, net in pins.items():
                if pin in outputs or base_pin(pin) in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads[port].append(('port', port))


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip()
    return text


def base_pin(pin):
    return pin.split('[')[0]


def output_pins(cells, master):
    cell = cells.get(master)
    if cell is None:
        raise KeyError(f'no Liberty cell {master}')
    return set(cell['outputs']) | {base_pin(pin) for pin in cell['outputs']}


def is_repeater_of(cells, master):
    cell = cells[master]
    return cell['kind'] == 'comb' and len(cell['inputs']) == 1 and master.startswith(('BUF', 'INV', 'HB'))


def is_sequential(cells, master):
    cell = cells[master]
    return cell['kind'] in ('flop', 'gate') or not any(cell['outputs'].values())


def read_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                names.add(line.split()[1].replace('\\', ''))
    if not names:
        raise RuntimeError(f'{path} lists no components')
    return names


# Signatures

def signatures(netlist, cells, seed_of):
    """Random-pattern value of every net, registers and macro outputs as free sources"""
    values = {}
    functions = {}
    order = []
    waiting = {}
    users = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell['kind'] == 'flop':
            for pin, net in pins.items():
                if pin in cell['outputs']:
                    state = seed_of(('reg', name))
                    values[net] = state if pin == 'Q' else MASK ^ state
            continue
        if cell['kind'] == 'gate' or not any(cell['outputs'].values()):
            for pin, net in pins.items():
                if pin in cell['outputs'] or base_pin(pin) in cell['outputs']:
                    values[net] = seed_of(('out', name, pin))
            continue
        inputs = [pins[pin] for pin in cell['inputs'] if pin in pins]
        waiting[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
    for port, direction in netlist.ports.items():
        if direction == 'input':
            values[port] = seed_of(('port', port))
    ready = [name for name, count in waiting.items() if count == 0]
    known = set(values)
    for net in list(known):
        for name in users[net]:
            waiting[name] -= 1
            if waiting[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: values[pins[pin]] for pin in cell['inputs'] if pin in pins}
        for pin, function in cell['outputs'].items():
            if pin not in pins:
                continue
            if pin not in functions.setdefault(master, {}):
                functions[master][pin] = compile_function(function)
            net = pins[pin]
            values[net] = functions[master][pin](inputs) & MASK
            order.append(name)
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    for left, right in netlist.assigns.items():
        if right in values:
            values[left] = values[right]
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise RuntimeError(f'{len(stuck)} cells not evaluated, first {stuck[0]} (a loop or an undriven net)')
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist of the layout to patch, as it stands')
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--layout', required=True, help='DEF of the layout to patch')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='max_rank_')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--expect-empty', action='store_true',
                        help='check a patched layout: fail if any cell is still to add or pin to rewire')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f'diff: {len(cells)} Liberty cells')
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f'diff: old {len(old.instances)} cells, new {len(new.instances)} cells')
    layout = read_components(args.layout)
    print(f'diff: {len(layout)} cells in {args.layout}')

    # Each source takes blocks of patterns of different bias, so that rare
    # conditions such as a decoded user and offset also come up
    seeds = {}
    generator = random.Random(1)
    block = WIDTH // len(BIASES)

    def biased(words, wide):
        value = generator.getrandbits(block)
        for _ in range(words):
            value = (value | generator.getrandbits(block)) if wide else (value & generator.getrandbits(block))
        return value

    def seed_of(key):
        if key == ('port', 'scan_en'):
            return 0
        if key not in seeds:
            value = 0
            for index, (words, wide) in enumerate(BIASES):
                value |= biased(words, wide) << (index * block)
            seeds[key] = value
        return seeds[key]

    old_values = signatures(old, cells, seed_of)
    new_values = signatures(new, cells, seed_of)

    # A second set of patterns from another seed, with stronger biases,
    # checks every match that the first set finds
    checks = {}
    checker = random.Random(2)

    def check_seed_of(key):
        if key == ('port', 'scan_en'):
            return 0
        if key not in checks:
            value = 0
            for index, words in enumerate((5, 5, 7, 7, 9, 9, 1, 1)):
                part = checker.getrandbits(block)
                for _ in range(words):
                    part = (part | checker.getrandbits(block)) if index % 2 == 0 else (part & checker.getrandbits(block))
                value |= part << (index * block)
            checks[key] = value
        return checks[key]

    old_checks = signatures(old, cells, check_seed_of)
    new_checks = signatures(new, cells, check_seed_of)

    def same_function(new_net, old_net):
        return (new_values.get(new_net) == old_values.get(old_net)
                and new_checks.get(new_net) == old_checks.get(old_net))

    # Old nets by value, driven by a cell that the layout still has
    old_by_value = defaultdict(list)
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name != 'port' and name not in layout:
            continue
        old_by_value[value].append(net)

    def informative(value):
        ones = bin(value).count('1')
        return 8 <= ones <= WIDTH - 8

    def old_match(net):
        value = new_values.get(net)
        if value is None:
            return None
        driver = new.driver.get(net)
        if driver and driver[0] == 'port':
            return net
        if driver and is_sequential(cells, new.instances[driver[0]][0]):
            name, pin = driver
            if cells[new.instances[name][0]]['kind'] == 'gate':
                name = gate_pairs.get(name)
            if name in old.instances and name in layout:
                return old.instances[name][1].get(pin)
            return None
        # A rare function can read as a constant over every pattern, so only
        # a tie cell stands for a tie cell
        if driver and new.instances[driver[0]][0].startswith('TIE'):
            for candidate in old_by_value.get(value, []):
                if old.driver[candidate][0] != 'port' and old.instances[old.driver[candidate][0]][0].startswith('TIE'):
                    return candidate
            return None
        if not informative(value):
            return None
        for candidate in old_by_value.get(value, []):
            if same_function(net, candidate):
                return candidate
        return None

    # Sequential elements by name: registers, named clock gates and macros
    def sequential(netlist):
        return {name for name, (master, pins) in netlist.instances.items() if is_sequential(cells, master)}

    old_sequential = sequential(old)
    new_sequential = sequential(new)

    # Pair the clock gates that synthesis numbered by the registers they clock
    def gate_loads(netlist, name):
        master, pins = netlist.instances[name]
        out = pins.get('GCLK')
        found = set()
        stack = [out]
        while stack:
            net = stack.pop()
            for load, pin in netlist.loads.get(net, []):
                if load == 'port':
                    continue
                load_master = netlist.instances[load][0]
                if cells[load_master]['kind'] == 'gate':
                    stack.append(netlist.instances[load][1].get('GCLK'))
                elif is_repeater_of(cells, load_master):
                    stack.extend(net for output, net in netlist.instances[load][1].items()
                                 if output in cells[load_master]['outputs'])
                else:
                    found.add(load)
        return found

    gate_pairs = {}
    old_gates = {name: gate_loads(old, name) for name in old_sequential if cells[old.instances[name][0]]['kind'] == 'gate'}
    owner = {}
    for name, loads in old_gates.items():
        for load in loads:
            owner.setdefault(load, []).append(name)
    for name in new_sequential:
        if cells[new.instances[name][0]]['kind'] != 'gate':
            continue
        if name in old_gates:
            gate_pairs[name] = name
            continue
        votes = defaultdict(int)
        for load in gate_loads(new, name):
            for candidate in owner.get(load, []):
                votes[candidate] += 1
        if votes:
            best = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            if best in layout:
                gate_pairs[name] = best

    def is_clock(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None:
            return False
        if driver[0] == 'port':
            return net in ('core_clk', 'axi_clk')
        return cells[netlist.instances[driver[0]][0]]['kind'] == 'gate'

    # Build the patch from every sink whose driver differs
    added = {}
    new_nets = {}
    rewires = []
    patch_lines = []
    counter = [0]

    # Clock identity: a root port, or a gate's enable function above its own clock
    rewired_enable = {}

    def identity(netlist, values, net, side):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == 'port':
            return ('port', driver[1])
        name = driver[0]
        pins = netlist.instances[name][1]
        if is_repeater_of(cells, netlist.instances[name][0]):
            return identity(netlist, values, pins[cells[netlist.instances[name][0]]['inputs'][0]], side)
        enable = values.get(pins.get('ENA'))
        if side == 'old' and name in rewired_enable:
            enable = rewired_enable[name]
        return ('gate', enable, identity(netlist, values, pins.get('CLK'), side))

    old_gate_by_identity = defaultdict(list)

    def index_old_gates():
        old_gate_by_identity.clear()
        for name in sorted(old_gates):
            if name in layout:
                key = identity(old, old_values, old.instances[name][1]['GCLK'], 'old')
                old_gate_by_identity[key].append(name)

    def clock_reference(net):
        key = identity(new, new_values, net, 'new')
        if key[0] == 'port':
            return f'clock:{key[1]}'
        driver = new.driver[net][0]
        candidates = old_gate_by_identity.get(key, [])
        if gate_pairs.get(driver) in candidates:
            return f'clock:{gate_pairs[driver]}'
        if candidates:
            return f'clock:{candidates[0]}'
        add_sequential(driver)
        return f'clock:{added[driver]}'

    def reference(net):
        """Patch reference of a new-netlist net, adding the cells it needs"""
        if is_clock(new, net):
            return clock_reference(net)
        matched = old_match(net)
        if matched is not None:
            driver = old.driver[matched]
            if driver[0] == 'port':
                return f'port:{matched}'
            return f'old:{driver[0]}:{driver[1]}'
        driver = new.driver.get(net)
        if driver is None:
            raise RuntimeError(f'net {net} has no driver in the new netlist')
        name, pin = driver
        if name == 'port':
            return f'port:{pin}'
        master, pins = new.instances[name]
        if is_sequential(cells, master):
            if name in old.instances and name in layout:
                return f'old:{name}:{pin}'
            add_sequential(name)
            return f'new:{added[name]}:{pin}'
        if name not in added:
            counter[0] += 1
            added[name] = f'{args.prefix}{counter[0]}'
            patch_lines.append(f'add\t{added[name]}\t{master}\t{name}')
            for input_pin in cells[master]['inputs']:
                if input_pin in pins:
                    patch_lines.append(f'pin\t{added[name]}\t{input_pin}\t{reference(pins[input_pin])}')
        return f'new:{added[name]}:{pin}'

    def add_sequential(name):
        if name in added:
            return
        master, pins = new.instances[name]
        added[name] = name
        patch_lines.append(f'add\t{name}\t{master}')
        for input_pin in sorted(pins):
            if cells[master]['kind'] == 'gate' and input_pin == 'SE':
                continue
            if base_pin(input_pin) in cells[master]['inputs'] or input_pin in cells[master]['inputs']:
                patch_lines.append(f'pin\t{name}\t{input_pin}\t{reference(pins[input_pin])}')

    # Enables of paired clock gates first, so that their registers keep them
    index_old_gates()
    for name in sorted(new_sequential):
        if cells[new.instances[name][0]]['kind'] != 'gate' or gate_pairs.get(name) is None:
            continue
        target = gate_pairs[name]
        net = new.instances[name][1]['ENA']
        if not same_function(net, old.instances[target][1]['ENA']):
            rewired_enable[target] = new_values.get(net)
            rewires.append((target, 'ENA', reference(net)))
    index_old_gates()

    # Then every register, clock gate and macro that the layout holds
    for name in sorted(new_sequential):
        master, pins = new.instances[name]
        target = gate_pairs.get(name) if cells[master]['kind'] == 'gate' else name
        if target not in old.instances:
            continue
        old_master, old_pins = old.instances[target]
        for pin, net in sorted(pins.items()):
            if pin in cells[master]['outputs'] or base_pin(pin) in cells[master]['outputs']:
                continue
            if cells[master]['kind'] == 'gate' and pin in ('SE', 'ENA'):
                continue
            old_net = old_pins.get(pin)
            if old_net is None:
                raise RuntimeError(f'{name} pin {pin} is open in the old netlist')
            if is_clock(new, net):
                same = identity(new, new_values, net, 'new') == identity(old, old_values, old_net, 'old')
            else:
                same = same_function(net, old_net)
            if not same:
                rewires.append((target, pin, reference(net)))

    unused = sorted(name for name in new_sequential if name not in old.instances and name not in added
                    and cells[new.instances[name][0]]['kind'] == 'flop')
    for name in unused:
        print(f'diff: new register {name} feeds nothing that changed, left out')

    # The scan outputs are the layout's own, since the RTL ties them low
    for port, direction in new.ports.items():
        if direction != 'output' or port.startswith('scan_out'):
            continue
        if new_values.get(port) != old_values.get(port):
            raise RuntimeError(f'output {port} changes its driver; the patch does not move port drivers')

    for target, pin, ref in rewires:
        patch_lines.append(f'rewire\t{target}\t{pin}\t{ref}')

    # Old cells that nothing needs any longer
    needed = set()
    stack = []
    rewired = {(target, pin) for target, pin, ref in rewires}
    for name, (master, pins) in old.instances.items():
        if is_sequential(cells, master):
            needed.add(name)
            for pin, net in pins.items():
                if pin not in cells[master]['outputs'] and base_pin(pin) not in cells[master]['outputs'] and (name, pin) not in rewired:
                    stack.append(net)
    for port, direction in old.ports.items():
        if direction == 'output':
            stack.append(old.assigns.get(port, port))
    for line in patch_lines:
        fields = line.split('\t')
        if fields[0] in ('pin', 'rewire') and fields[3].startswith('old:'):
            stack.append(old.instances[fields[3].split(':')[1]][1][fields[3].split(':')[2]])
    while stack:
        net = stack.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'port' or driver[0] in needed:
            continue
        needed.add(driver[0])
        master, pins = old.instances[driver[0]]
        for pin in cells[master]['inputs']:
            if pin in pins:
                stack.append(pins[pin])
    dropped = sorted(name for name in old.instances if name not in needed)
    for name in dropped:
        patch_lines.append(f'drop\t{name}')

    adds = sum(1 for line in patch_lines if line.startswith('add\t'))
    flops = sum(1 for line in patch_lines if line.startswith('add\t') and cells[line.split('\t')[2]]['kind'] == 'flop')
    gates = sum(1 for line in patch_lines if line.startswith('add\t') and cells[line.split('\t')[2]]['kind'] == 'gate')
    with open(args.output, 'w') as handle:
        handle.write(f'# made by flow/functional_diff.py from {args.old} and {args.new}\n')
        handle.write('\n'.join(patch_lines) + '\n')
    print(f'diff: {adds} cells to add ({flops} flops, {gates} clock gates), {len(rewires)} pins to rewire, {len(dropped)} cells to drop')
    for target, pin, ref in rewires:
        print(f'diff: rewire {target} {pin} -> {ref}')
    for name in dropped[:40]:
        print(f'diff: drop {name} {old.instances[name][0]}')
    if args.expect_empty:
        if adds or rewires:
            print(f'diff: FAIL the layout still differs from the new netlist: {adds} cells to add, {len(rewires)} pins to rewire')
            return 1
        print(f'diff: PASS the layout matches the new netlist at every register, clock gate, macro and output '
              f'({len(dropped)} cells that nothing reads)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
