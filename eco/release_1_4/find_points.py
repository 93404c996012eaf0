#!/usr/bin/env python3
"""Find the points of the cut-line repair in the start netlist by function."""
import collections
import glob
import random
import re
import sys

PATTERNS = 512
MASK = (1 << PATTERNS) - 1


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.strip().lstrip('\\')] = (master, pins)
    inputs = set()
    for match in re.finditer(r'^\s*input\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;', text, re.M):
        width, name = match.groups()
        if width:
            high, low = map(int, re.findall(r'\d+', width))
            inputs.update(f'{name}[{bit}]' for bit in range(low, high + 1))
        else:
            inputs.add(name)
    return cells, inputs


# LIBERTY
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        direction = {}
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                functions[cell] = {'outputs': {}, 'inputs': set(), 'sequential': False}
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                functions[cell]['sequential'] = True
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*(\w+)', line)
            if found and pin:
                if found.group(1) == 'input':
                    functions[cell]['inputs'].add(pin)
                else:
                    functions[cell]['outputs'].setdefault(pin, None)
            found = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if found and pin:
                functions[cell]['outputs'][pin] = found.group(1)
    return functions


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)


class Netlist:
    def __init__(self, netlist_path, liberty_paths, seed=1):
        self.cells, self.inputs = read_netlist(netlist_path)
        self.functions = read_functions(liberty_paths)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.random = random.Random(seed)
        self.state = {}
        self.value = {}
        self.compiled = {}

    def outputs_of(self, master):
        if master in self.functions:
            return set(self.functions[master]['outputs'])
        return {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'} | {f'rd_out[{i}]' for i in range(256)}

    def is_source(self, master):
        info = self.functions.get(master)
        return info is None or info['sequential']

    def register(self, name):
        return re.sub(r'\$.*$', '', name)

    def state_of(self, register):
        if register not in self.state:
            self.state[register] = self.random.getrandbits(PATTERNS)
        return self.state[register]

    # Signature of a net over the random patterns
    def net(self, name):
        if name in self.value:
            return self.value[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                self.value[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.cells[cell]
            if self.is_source(master):
                if master.startswith(('SDFH', 'DFFHQN')) and pin == 'QN':
                    self.value[current] = ~self.state_of(self.register(cell)) & MASK
                elif master.startswith('DFF') and pin == 'Q':
                    self.value[current] = self.state_of(self.register(cell))
                else:
                    self.value[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            info = self.functions[master]
            missing = [pins[p] for p in info['inputs'] if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            function = info['outputs'][pin]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), master, 'eval')
            values = {p: self.value[pins[p]] if p in pins else 0 for p in info['inputs']}
            if function.strip() in ('0', '1'):
                self.value[current] = MASK if function.strip() == '1' else 0
            else:
                self.value[current] = eval(self.compiled[key], {}, {'v': values}) & MASK
            stack.pop()
        return self.value[name]

    def flop(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, self.register(name))]
        if len(found) != 1:
            raise SystemExit(f'find_points: {len(found)} registers match {pattern}')
        return found[0]

    def set_bus(self, register, width, values):
        for bit in range(width):
            self.state[f'{register}[{bit}]'] = sum(((value >> bit) & 1) << pattern
                                                   for pattern, value in enumerate(values))

    def bits(self, register, width):
        return [self.state_of(f'{register}[{bit}]') for bit in range(width)]

    def fanout_registers(self, net, depth=12):
        seen = {net}
        reached = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for cell, pin in self.loads.get(current, []):
                    master, pins = self.cells[cell]
                    if self.is_source(master):
                        reached.add(self.register(cell))
                        continue
                    for out in self.outputs_of(master):
                        if out in pins and pins[out] not in seen:
                            seen.add(pins[out])
                            following.append(pins[out])
            frontier = following
        return reached

    def find(self, signature, candidates=None):
        if candidates is None:
            candidates = list(self.driver)
        return sorted(net for net in candidates if self.net(net) == signature)


# REFERENCE FUNCTIONS
def per_pattern(signatures, function):
    result = 0
    for bit in range(PATTERNS):
        if function([(value >> bit) & 1 for value in signatures]):
            result |= 1 << bit
    return result


def word(bits, index):
    return sum(bit << position for position, bit in enumerate(bits[index]))


def main(netlist_path, liberty_paths, out_path):
    design = Netlist(netlist_path, liberty_paths)
    store = 'u_output_store'
    found = {}
    notes = []

    def one(label, signature, light=False):
        nets = design.find(signature)
        if not nets:
            raise SystemExit(f'find_points: no net is {label}')
        notes.append(f'{label}: {" ".join(nets)}')
        if light:
            # A copy behind a gate with the fewest loads, to keep taps off flop outputs
            gated = [net for net in nets if not design.is_source(design.cells[design.driver[net][0]][0])]
            nets = sorted(gated or nets, key=lambda net: (len(design.loads.get(net, [])), net))
        found[label] = nets[0]
        return nets[0]

    def qn(register):
        cell = design.flop(re.escape(register))
        return design.cells[cell][1]['QN']

    def instance(register):
        return design.flop(re.escape(register))

    # Counters and compares get values that make their rare cases common
    pick = random.Random(2)
    for i in range(2):
        design.set_bus(f'{store}.even_wait[{i}]', 14,
                       [pick.choice([0, 1, pick.getrandbits(14), 1 << pick.randrange(14)]) for _ in range(PATTERNS)])
    widths = [pick.getrandbits(11) for _ in range(PATTERNS)]
    design.set_bus(f'{store}.send_width', 11, widths)
    design.set_bus(f'{store}.pair_count', 11,
                   [(width - 1) % 2048 if pick.random() < 0.5 else pick.getrandbits(11) for width in widths])

    armed = [design.state_of(f'{store}.even_armed[{i}]') for i in range(2)]
    waits = [design.bits(f'{store}.even_wait[{i}]', 14) for i in range(2)]
    select = design.state_of(f'{store}.even_select')
    row_start = design.state_of('u_raster_ctrl.row_start')
    row_index = design.bits('u_raster_ctrl.row_index', 12)
    height = design.bits('u_regs.act_height', 11)
    stage2 = design.state_of('u_reset_sync.stage2')
    stage3 = design.state_of('u_reset_sync.stage3')
    abort = design.state_of('u_raster_ctrl.frame_abort')
    odd_load = design.state_of(f'{store}.odd_load')
    pair_count = design.bits(f'{store}.pair_count', 11)
    send_width = design.bits(f'{store}.send_width', 11)

    nonzero = [[0] * 2 for _ in range(2)]
    for i in range(2):
        high = 0
        for bit in range(1, 14):
            high |= waits[i][bit]
        nonzero[i] = (high, high | waits[i][0])

    # Nets of the timers
    for i in range(2):
        one(f'raw{i}', armed[i] & ~nonzero[i][1] & MASK)
        one(f'upper_zero{i}', armed[i] & ~nonzero[i][0] & MASK)
        one(f'wait_low{i}', waits[i][0])
        one(f'armed{i}', armed[i])
    tick_wait = design.bits(f'{store}.tick_wait', 4)
    one('tick_wait0', tick_wait[0], light=True)
    one('tick_wait2', tick_wait[2], light=True)
    one('odd_armed', design.state_of(f'{store}.odd_armed'), light=True)
    one('send_sram', design.state_of(f'{store}.send_sram'), light=True)
    out_row = per_pattern([row_start] + row_index + height, lambda v: v[0] and
                          3 <= word([v[1:13]], 0) < word([v[13:24]], 0) + 3)
    one('reload0', out_row & ~select & MASK)
    one('reload1', out_row & select)
    one('live', stage2 & stage3 & ~abort & MASK)
    for i in range(2):
        one(f'arm_count{i}', design.net(found[f'reload{i}']) | (armed[i] & ~design.net(found[f'raw{i}']) & MASK))
    one('odd_load', odd_load)

    # Registers read through their inverted outputs
    for label, register in [('odd_load_n', 'odd_load'), ('select_n', 'even_select'),
                            ('odd_armed_n', 'odd_armed'), ('send_active_n', 'send_active'),
                            ('send_sram_n', 'send_sram'), ('tick_wait0_n', 'tick_wait[0]'),
                            ('tick_wait1_n', 'tick_wait[1]'),
                            ('tick_wait2_n', 'tick_wait[2]'), ('tick_wait3_n', 'tick_wait[3]'),
                            ('armed0_n', 'even_armed[0]'), ('armed1_n', 'even_armed[1]'),
                            ('wait_low0_n', 'even_wait[0][0]'), ('wait_low1_n', 'even_wait[1][0]')]:
        found[label] = qn(f'{store}.{register}')
        notes.append(f'{label}: {found[label]} (QN)')

    # Last pair: the two inputs of the vout_eol D cell whose AND is the compare
    last_pair = per_pattern(pair_count + send_width,
                            lambda v: word([v[0:11]], 0) == (word([v[11:22]], 0) - 1) % 2048)
    eol = instance(f'{store}.vout_eol')
    cell, _ = design.driver[design.cells[eol][1]['D']]
    inputs = [net for pin, net in design.cells[cell][1].items() if pin not in design.outputs_of(design.cells[cell][0])]
    pair = [(a, b) for a in inputs for b in inputs if a < b and design.net(a) & design.net(b) == last_pair]
    if len(pair) != 1:
        raise SystemExit(f'find_points: {len(pair)} input pairs of {cell} form the last-pair compare')
    found['last_pair_a'], found['last_pair_b'] = pair[0]
    notes.append(f'last pair: {pair[0][0]} and {pair[0][1]}, inputs of {cell}')

    # Load pins that change
    moves = []

    def other_input(register, signature):
        cell, _ = design.driver[design.cells[instance(register)][1]['D']]
        master, pins = design.cells[cell]
        ins = [(pin, n) for pin, n in pins.items() if pin not in design.outputs_of(master)]
        live = [pin for pin, n in ins if design.net(n) == signature]
        if len(ins) != 2 or len(live) != 1:
            raise SystemExit(f'find_points: {register} D is not driven by a two-input cell on the live net')
        return cell, [pin for pin, n in ins if pin != live[0]][0]

    live = design.net(found['live'])
    cell, pin = other_input(f'{store}.odd_load', live)
    moves.append((cell, pin, 'start_next'))
    for i in range(2):
        cell, pin = other_input(f'{store}.even_armed[{i}]', live)
        moves.append((cell, pin, f'arm{i}'))

    own = {f'{store}.even_wait[{i}][{b}]' for i in range(2) for b in range(14)} | \
          {f'{store}.even_armed[{i}]' for i in range(2)}

    def chain(master):
        return re.match(r'(INV|BUF)x', master) is not None

    def classify(net, i):
        """Kinds of the loads of a net: count (the timer's own registers) or fire."""
        kinds = collections.Counter()
        for cell, pin in design.loads.get(net, []):
            master, pins = design.cells[cell]
            output = pins.get('Y')
            if chain(master):
                kinds += classify(output, i)
                continue
            reached = design.fanout_registers(output) if output else set()
            timer_own = {r for r in own if r.startswith(f'{store}.even_wait[{i}]') or r == f'{store}.even_armed[{i}]'}
            if reached and reached <= timer_own:
                kinds['count'] += 1
            elif reached & own:
                raise SystemExit(f'find_points: {cell}/{pin} reaches the timers and other registers')
            else:
                kinds['fire'] += 1
        return kinds

    def rewire(net, i, polarity):
        for cell, pin in design.loads.get(net, []):
            master, pins = design.cells[cell]
            output = pins.get('Y')
            if chain(master):
                kinds = classify(output, i)
                flip = -1 if master.startswith('INV') else 1
                if kinds['fire'] and kinds['fire'] >= kinds['count']:
                    moves.append((cell, pin, f'fire{i}' + ('' if polarity > 0 else '_n')))
                    keep_raw(output, i, polarity * flip)
                elif kinds['fire']:
                    rewire(output, i, polarity * flip)
                continue
            kinds = classify_pin(cell, pin, i)
            if kinds == 'fire':
                moves.append((cell, pin, f'fire{i}' + ('' if polarity > 0 else '_n')))

    def keep_raw(net, i, polarity):
        # Below a chain cell moved to the fire net, loads of the count kind go back to the due
        for cell, pin in design.loads.get(net, []):
            master, pins = design.cells[cell]
            if chain(master):
                flip = -1 if master.startswith('INV') else 1
                if classify(pins['Y'], i)['count']:
                    keep_raw(pins['Y'], i, polarity * flip)
                continue
            if classify_pin(cell, pin, i) == 'count':
                moves.append((cell, pin, f'raw{i}' + ('' if polarity > 0 else '_n')))

    def classify_pin(cell, pin, i):
        master, pins = design.cells[cell]
        reached = design.fanout_registers(pins.get('Y')) if pins.get('Y') else set()
        timer_own = {r for r in own if r.startswith(f'{store}.even_wait[{i}]') or r == f'{store}.even_armed[{i}]'}
        return 'count' if reached and reached <= timer_own else 'fire'

    for i in range(2):
        rewire(found[f'raw{i}'], i, 1)

    with open(out_path, 'w') as out:
        out.write('# Generated by eco/find_points.py from the start netlist. Do not edit.\n')
        out.write('set cut_points {\n')
        for label in sorted(found):
            out.write(f'    {label} {{{found[label]}}}\n')
        out.write('}\n')
        out.write('set cut_moves {\n')
        for cell, pin, target in moves:
            out.write(f'    {{{cell}}} {pin} {target}\n')
        out.write('}\n')
    for line in notes:
        print(line)
    for cell, pin, target in moves:
        print(f'move {cell}/{pin} -> {target}')


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[3:], sys.argv[2])
