#!/usr/bin/env python3
# ============================================================================
# derive.py -- netlist change of the lane hold from resynthesis
# ============================================================================

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1

# Signatures with fewer ones or zeros than this are too sparse to match on
SPARSE = WIDTH // 64


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find('{', index)
                close = text.find('}', index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    sequential = bool(re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body)) \
        or 'clock_gating_integrated_cell' in body
    inputs, outputs = [], {}
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        start = match.end()
        depth, index = 1, start
        while depth:
            brace = body.find('{', index)
            close = body.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        pin_body = body[start:index]
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
        direction = direction.group(1) if direction else ''
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        if direction == 'input':
            inputs.append(match.group(1))
        elif direction == 'output':
            outputs[match.group(1)] = function.group(1) if function else None
    # Outputs without a function (macros, clock gates) are sources
    if any(function is None for function in outputs.values()):
        sequential = True
    return {'sequential': sequential, 'inputs': inputs, 'outputs': outputs,
            'eval': {pin: compile_function(text) for pin, text in outputs.items()
                     if text is not None and not sequential}}


def compile_function(text):
    expression = text
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    code = compile('(' + expression + ') & MASK', '<liberty>', 'eval')
    return code


# ---------------------------------------------------------------------------
# Flat netlists
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        self.inputs, self.outputs = [], []
        self.assigns = {}
        text = open(path).read()
        header_end = text.index(');')
        body = text[header_end + 2:]
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', body, re.M):
            kind, bus, high, low, name = match.groups()
            name = database_name(name)
            names = [name] if not bus else ['%s[%d]' % (name, bit) for bit in
                                           range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if kind == 'input' else self.outputs).extend(names)
        for match in re.finditer(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;', body, re.M):
            self.assigns[database_name(match.group(1))] = database_name(match.group(2))
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ('input', 'output', 'wire', 'module', 'assign', 'inout'):
                continue
            name = database_name(name)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+|[^)\s]+)?\s*\)', connections):
                pin_name, net = pin.groups()
                if net:
                    pins[pin_name] = database_name(net)
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin_name, net in pins.items():
                if cell and pin_name in cell['outputs']:
                    self.driver[net] = (name, pin_name)
                else:
                    self.sinks[net].append((name, pin_name))

    def is_register(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is not None and cell['sequential'] and any(pin in cell['outputs'] for pin in ('QN', 'Q'))


def database_name(token):
    """Name as the layout database holds it: an escaped identifier keeps its
    brackets escaped, a bus bit does not."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def value_of(key):
    digest = hashlib.sha256(key.encode()).digest()
    return random.Random(digest + SEED).getrandbits(WIDTH)


SEED = b''


def simulate(netlist):
    """Signature of every net. Sources are ports, register states and the
    outputs of macros and clock gates, each from its name."""
    values = {}
    for port in netlist.inputs:
        values[port] = value_of('port:' + port)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or cell['sequential']:
            state = value_of('state:' + name)
            for pin, net in pins.items():
                if cell is None or pin not in cell['outputs']:
                    continue
                if pin == 'QN':
                    values[net] = ~state & MASK
                elif pin == 'Q':
                    values[net] = state
                else:
                    values[net] = value_of('output:%s/%s' % (name, pin))
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            if net in netlist.assigns:
                values[net] = evaluate(netlist.assigns[net])
                return values[net]
            values[net] = 0
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            missing = [pins[input_pin] for input_pin in cell['inputs']
                       if input_pin in pins and pins[input_pin] not in values
                       and pins[input_pin] in netlist.driver]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: values.get(pins[input_pin], 0) if input_pin in pins else 0
                         for input_pin in cell['inputs']}
            for output_pin, code in cell['eval'].items():
                if output_pin in pins:
                    values[pins[output_pin]] = eval(code, {'MASK': MASK}, {'v': arguments})
            stack.pop()
        return values[net]

    for net in list(netlist.driver):
        evaluate(net)
    for net in list(netlist.sinks):
        evaluate(net)
    for port in netlist.outputs:
        evaluate(port)
    return values


def endpoints(netlist):
    """Register data pins, macro and clock gate inputs, and output ports,
    with the net that each one reads. Scan pins are left out."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is not None and not cell['sequential']:
            continue
        for pin, net in pins.items():
            if cell is not None and pin in cell['outputs']:
                continue
            if cell is None and netlist.driver.get(net, (None,))[0] == name:
                continue
            if pin in ('SI', 'SE', 'CLK', 'CE', 'clk', 'VDD', 'VSS'):
                continue
            points['%s/%s' % (name, pin)] = net
    for port in netlist.outputs:
        points['port:' + port] = port
    return points


# ---------------------------------------------------------------------------
# Derivation
# ---------------------------------------------------------------------------

def main():
    global SEED
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='flat netlist of the routed layout')
    parser.add_argument('--patched', required=True, help='flat netlist of the patched synthesis')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--register-master', default='SDFHx1_ASAP7_75t_R')
    parser.add_argument('--driving-register-master', default='SDFHx2_ASAP7_75t_L',
                        help='for registers that feed a reconnection, which lies on a path of the layout')
    parser.add_argument('--ignore-port', action='append', default=[])
    parser.add_argument('--slack', required=True, help='net, setup slack and arrival of the layout (ps)')
    parser.add_argument('--critical-ps', type=float, default=150.0,
                        help='new logic off the path reads a net with less setup slack through a buffer')
    parser.add_argument('--pin-slack', required=True, help='instance/pin and setup slack of the layout (ps)')
    parser.add_argument('--shun-ps', type=float, default=100.0,
                        help='new logic off the path reads no gate output with less setup slack')
    parser.add_argument('--out', required=True, help='Tcl file of the change')
    parser.add_argument('--netlist-out', help='the layout netlist with the change applied, for the proof')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    layout = Netlist(arguments.layout, cells)
    patched = Netlist(arguments.patched, cells)
    report = open(arguments.report, 'w')

    def say(text=''):
        print(text)
        report.write(text + '\n')

    # ---- registers ----
    layout_registers = {name for name in layout.instances if layout.is_register(name)}
    patched_registers = {name for name in patched.instances if patched.is_register(name)}
    new_registers = sorted(patched_registers - layout_registers)
    lost = sorted(name for name in layout_registers - patched_registers)
    say('registers: %d in the layout, %d in the patched netlist, %d new, %d missing'
        % (len(layout_registers), len(patched_registers), len(new_registers), len(lost)))
    if lost:
        for name in lost[:20]:
            say('  missing from the patched netlist: ' + name)
        say('derive: FAIL, registers of the layout are missing from the patched netlist')
        sys.exit(1)

    # ---- signatures ----
    # Registers keep their names in both netlists, so random values on the
    # registers, ports and macro outputs give every net a signature that the
    # other netlist can match. A net of the patched netlist whose signature,
    # or its complement, the layout has is taken from the layout, and the
    # rest is new logic. Equivalence is proven later by the sign-off run.
    SEED = b'first'
    layout_values = simulate(layout)
    patched_values = simulate(patched)

    timing = {}
    for line in open(arguments.slack):
        if line.startswith('#') or not line.strip():
            continue
        net, slack, arrival = line.split()
        timing[net] = (float(slack), float(arrival))

    pin_slack = {}
    for line in open(arguments.pin_slack):
        if line.startswith('#') or not line.strip():
            continue
        name, slack = line.split()
        pin_slack[name] = float(slack)

    def critical(net):
        return timing.get(net, (1e9, 0))[0] < arguments.critical_ps

    # Copies of a signal are the nets of its buffers and inverter pairs, and
    # the signal itself
    # where a register, a macro or a port drives it. A gate whose output
    # happens to equal the signal is no copy of it.
    def copy_rank(net):
        """Buffer copies first, since an added input slows a buffer least"""
        if net in layout.driver and re.match(r'(BUF|HB|CKBUF|INV|CKINV)', layout.instances[layout.driver[net][0]][0]):
            return 2
        return 1 if copy_driver(net) else 0

    def copy_driver(net):
        if net in layout.inputs:
            return True
        master = layout.instances[layout.driver[net][0]][0]
        return bool(re.match(r'(BUF|HB|CKBUF|INV|CKINV)', master)) or cells[master]['sequential']

    # Logic off the path takes a signal that lacks slack from the register,
    # port or macro behind it, and not from the gates of the path.
    def source_driven(net):
        if net in layout.inputs:
            return True
        return cells[layout.instances[layout.driver[net][0]][0]]['sequential']

    # A signature can miss a difference that random values seldom reach,
    # such as a term behind a decoded opcode, which leaves the patched net
    # equal to a plain reset on almost every value. A match therefore also
    # needs the same support: the registers, ports and macro outputs that
    # the net depends on, which such a term always adds to.
    def supports(netlist):
        memo = {}

        def support(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in netlist.inputs:
                    memo[current] = frozenset(['port:' + current])
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    if current in netlist.assigns:
                        source = netlist.assigns[current]
                        if source not in memo:
                            stack.append(source)
                            continue
                        memo[current] = memo[source]
                    else:
                        memo[current] = frozenset()
                    stack.pop()
                    continue
                master, pins = netlist.instances[driver[0]]
                if cells.get(master) is None or cells[master]['sequential']:
                    memo[current] = frozenset(['%s/%s' % (driver[0], driver[1] if driver[1] != 'QN' else 'Q')])
                    stack.pop()
                    continue
                inputs = [pins[pin] for pin in cells[master]['inputs'] if pin in pins]
                missing = [item for item in inputs if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[current] = frozenset().union(*[memo[item] for item in inputs])
                stack.pop()
            return memo[net]
        return support

    layout_support = supports(layout)
    patched_support = supports(patched)

    # Nets whose cone holds a net that random values seldom set, below 1 in
    # 64 either way (a decoded opcode, say). Their signature cannot tell
    # them from a twin that differs only there, so logic off the path never
    # matches them and copies their cone back to the registers.
    seldom = {}

    def has_seldom(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in seldom:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None or cells.get(patched.instances[driver[0]][0]) is None \
                    or cells[patched.instances[driver[0]][0]]['sequential']:
                seldom[current] = False
                stack.pop()
                continue
            master, pins = patched.instances[driver[0]]
            inputs = [pins[pin] for pin in cells[master]['inputs'] if pin in pins]
            missing = [item for item in inputs if item not in seldom]
            if missing:
                stack.extend(missing)
                continue
            seldom[current] = not dense(patched_values.get(current, 0)) or any(seldom[item] for item in inputs)
            stack.pop()
        return seldom[net]
    rejected = collections.Counter()

    # A buffer of a register's output counts as that register, since an
    # added input slows a buffer less than the register itself.
    def strict_ok(net):
        if timing.get(net, (1e9, 0))[0] >= arguments.shun_ps or source_driven(net):
            return True
        return copy_rank(net) == 2 and len(layout_support(net)) == 1

    # Nets of one signature, the copies of a signal first, so that a gate
    # that happens to equal a signal is never the one tapped
    layout_by_value = {True: collections.defaultdict(list), False: collections.defaultdict(list)}
    layout_twins = collections.defaultdict(list)
    for net, value in layout_values.items():
        if net in layout.driver or net in layout.inputs:
            if copy_driver(net):
                layout_twins[value].append(net)
            for strict in (True, False):
                if strict and not strict_ok(net):
                    continue
                layout_by_value[strict][value].append(net)
    for table in layout_by_value.values():
        for nets in table.values():
            nets.sort(key=lambda net: -copy_rank(net))


    def dense(value):
        ones = bin(value).count('1')
        return SPARSE <= ones <= WIDTH - SPARSE

    def layout_net_for(net, strict):
        """Layout net with this net's signature, or its complement, and its
        support"""
        value = patched_values.get(net, 0)
        table = layout_by_value[strict]
        if not dense(value) or (strict and has_seldom(net)):
            return None, False
        for candidate_value, inverted in ((value, False), (~value & MASK, True)):
            for candidate in table.get(candidate_value, []):
                if layout_support(candidate) == patched_support(net):
                    return candidate, inverted
                rejected[strict] += 1
        return None, False

    # ---- endpoints that change ----
    layout_points = endpoints(layout)
    patched_points = endpoints(patched)
    # Clock gates are numbered by synthesis, so an enable is compared with
    # the enables of every clock gate of the other netlist.
    patched_enables = {patched_values.get(net, 0) for point, net in patched_points.items()
                       if point.endswith('/ENA')}
    changed = []
    for point, net in sorted(layout_points.items()):
        if point.startswith('port:') and point[5:].split('[')[0] in arguments.ignore_port:
            continue
        if point.endswith('/ENA'):
            if layout_values.get(net, 0) not in patched_enables:
                changed.append(point)
            continue
        if point not in patched_points:
            if point.split('/')[-1] in ('D',) and point.rsplit('/', 1)[0] in layout_registers:
                say('  endpoint without a twin: ' + point)
            continue
        if layout_values.get(net, 0) != patched_values.get(patched_points[point], 0):
            changed.append(point)
    say('endpoints: %d compared, %d change' % (len(layout_points), len(changed)))
    units = collections.Counter(point.rsplit('/', 2)[0] for point in changed)
    for unit, count in sorted(units.items()):
        say('  %-60s %4d' % (unit, count))

    # ---- new logic ----
    # A net of the patched netlist is built from new logic unless the layout
    # has its signature. Register outputs of new registers are new nets.
    new_register_set = set(new_registers)

    # Logic in front of new registers only loads the nets that it taps, so
    # it reads a net that lacks slack through a buffer of its own (strict).
    # Logic in front of a reconnection lies on the path that it replaces
    # and reads the net itself.
    sources = {True: {}, False: {}}
    gate_mode = {}

    def source_of(net, strict=True):
        """('layout', net, inverted), ('register', name) or ('gate', name)"""
        if net not in sources[strict]:
            sources[strict][net] = find_source(net, strict)
        return sources[strict][net]

    def find_source(net, strict):
        if net in patched.driver:
            instance, pin = patched.driver[net]
            if instance in new_register_set:
                return ('register', instance)
            # A register or macro of both netlists is taken by its name, or
            # from the buffer or inverter of its output with the most loads,
            # where one more input adds the least delay
            if cells.get(patched.instances[instance][0]) is None or cells[patched.instances[instance][0]]['sequential']:
                layout_pins = layout.instances.get(instance, (None, {}))[1]
                if pin in layout_pins:
                    own = layout_pins[pin]
                    value = layout_values.get(own)
                    copies = [(len(layout.sinks.get(twin, [])), twin, False)
                              for twin in layout_twins.get(value, []) if copy_rank(twin) == 2]
                    copies += [(len(layout.sinks.get(twin, [])), twin, True)
                               for twin in layout_twins.get(~value & MASK, []) if copy_rank(twin) == 2]
                    if copies:
                        copies.sort(key=lambda copy: (-copy[0], copy[1]))
                        return ('layout', copies[0][1], copies[0][2])
                    return ('layout', own, False)
                if pin == 'QN' and 'Q' in layout_pins:
                    return ('layout', layout_pins['Q'], True)
        if net in patched.inputs and net in layout.inputs:
            return ('layout', net, False)
        layout_net, inverted = layout_net_for(net, strict)
        if layout_net is not None:
            return ('layout', layout_net, inverted)
        if net in patched.driver:
            return ('gate', patched.driver[net][0])
        return ('undriven', net)

    gates = []
    gate_set = set()

    def collect(net, strict=True):
        stack = [net]
        while stack:
            current = stack.pop()
            source = source_of(current, strict)
            if source[0] != 'gate' or source[1] in gate_set:
                if source[0] == 'undriven':
                    raise SystemExit('derive: FAIL, undriven net %s in the patched netlist' % current)
                continue
            gate_set.add(source[1])
            gate_mode[source[1]] = strict
            gates.append(source[1])
            master, pins = patched.instances[source[1]]
            for pin in cells[master]['inputs']:
                if pin in pins:
                    stack.append(pins[pin])

    for name in new_registers:
        master, pins = patched.instances[name]
        collect(pins['D'])
    register_gates = len(gates)

    # ---- reconnections ----
    # For each changed endpoint, the layout's cone is searched for the first
    # nets that the patched netlist lacks. A pin in front of such a net that
    # takes a new signal of the patched netlist, and so gives the patched
    # signature at the endpoints, is reconnected.
    new_values = {}
    for net, value in patched_values.items():
        source = source_of(net, False)
        if source[0] in ('gate', 'register'):
            new_values.setdefault(value, net)
    patched_value_set = set(patched_values.values())

    def layout_cone(net, limit=4000):
        seen, order, stack = set(), [], [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen or current not in layout.driver:
                continue
            seen.add(current)
            instance, _ = layout.driver[current]
            master, pins = layout.instances[instance]
            if cells[master]['sequential']:
                continue
            order.append(instance)
            for pin in cells[master]['inputs']:
                if pin in pins:
                    stack.append(pins[pin])
        return order

    def output_with(instance, substitutions):
        master, pins = layout.instances[instance]
        cell = cells[master]
        values = {}
        for pin in cell['inputs']:
            if pin in pins:
                values[pin] = substitutions.get((instance, pin), layout_values.get(pins[pin], 0))
            else:
                values[pin] = 0
        return {out: eval(code, {'MASK': MASK}, {'v': values}) for out, code in cell['eval'].items()}

    def cone_cost(net):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            source = source_of(current, False)
            if source[0] != 'gate' or source[1] in seen or source[1] in gate_set:
                continue
            seen.add(source[1])
            master, pins = patched.instances[source[1]]
            stack.extend(pins[pin] for pin in cells[master]['inputs'] if pin in pins)
        return len(seen)

    frontier = []
    frontier_set = set()
    for point in changed:
        if point.endswith('/ENA'):
            continue
        for instance in layout_cone(layout_points[point]):
            if instance in frontier_set:
                continue
            master, pins = layout.instances[instance]
            outputs = [pins[pin] for pin in cells[master]['eval'] if pin in pins]
            if any(layout_values.get(out) in patched_value_set for out in outputs):
                continue
            if all(layout_values.get(pins[pin], 0) in patched_value_set
                   for pin in cells[master]['inputs'] if pin in pins):
                frontier.append(instance)
                frontier_set.add(instance)
    say('frontier: %d gates of the layout whose output the patched netlist lacks' % len(frontier))

    # A pin is reconnected when the new signal gives the gate an output that
    # only the new logic of the patched netlist has. The cheapest such
    # signal wins.
    new_value_set = set(new_values)
    net_points = collections.defaultdict(list)
    for point, net in layout_points.items():
        net_points[net].append(point)
    target = {point: patched_values.get(patched_points[point], 0)
              for point in layout_points if point in patched_points and not point.endswith('/ENA')}

    def propagate(overrides, values):
        """Nets whose values change when pins take other values"""
        order, seen = [], set()
        for start, _ in overrides:
            stack = [(start, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                master, pins = layout.instances[current]
                for pin, net in pins.items():
                    if pin in cells[master]['eval']:
                        for sink, _ in layout.sinks.get(net, []):
                            sink_master = layout.instances[sink][0]
                            if sink_master in cells and not cells[sink_master]['sequential']:
                                stack.append((sink, False))
        overlay = {}
        for instance in reversed(order):
            master, pins = layout.instances[instance]
            inputs = {}
            for pin in cells[master]['inputs']:
                if (instance, pin) in overrides:
                    inputs[pin] = overrides[(instance, pin)]
                elif pin in pins:
                    inputs[pin] = overlay.get(pins[pin], values.get(pins[pin], 0))
                else:
                    inputs[pin] = 0
            for out, code in cells[master]['eval'].items():
                if out in pins:
                    overlay[pins[out]] = eval(code, {'MASK': MASK}, {'v': inputs})
        return overlay

    def repairs(overlay):
        """Endpoints made right and endpoints made wrong by an overlay"""
        right, wrong = 0, 0
        for net, value in overlay.items():
            for point in net_points.get(net, []):
                if point not in target:
                    continue
                if value == target[point]:
                    right += layout_values.get(net, 0) != target[point]
                else:
                    wrong += 1
        return right, wrong

    # A pin is reconnected when the new signal makes endpoints right and
    # none wrong. The signal is one of the patched netlist's new nets, or the
    # pin's own signal gated by a new register (one AND2 or OR2 on the
    # register's inverted output). Of the pins of a gate, the one with the
    # most setup slack takes the gate's delay, and then the cheapest signal.
    gating = {'AND2x2_ASAP7_75t_L': lambda a, b: a & b, 'OR2x2_ASAP7_75t_L': lambda a, b: a | b}
    new_value_set = set(new_values)
    candidates = sorted(((cone_cost(net), net, value) for value, net in new_values.items()),
                        key=lambda item: (item[0], item[1]))
    register_outputs = [(name, patched.instances[name][1]['QN']) for name in new_registers]

    def verified(instance, pin, value):
        result = output_with(instance, {(instance, pin): value})
        if not any(out in new_value_set for out in result.values()):
            return False
        right, wrong = repairs(propagate({(instance, pin): value}, layout_values))
        return right > 0 and not wrong

    reconnects = {}
    for instance in frontier:
        master, pins = layout.instances[instance]
        options = []
        for pin in cells[master]['inputs']:
            if pin not in pins:
                continue
            slack = pin_slack.get('%s/%s' % (instance, pin), 0.0)
            for cost, new_net, value in candidates:
                if cost > 1:
                    break
                if verified(instance, pin, value):
                    options.append((-slack, cost, pin, new_net))
                    break
            for gate_master, operation in gating.items():
                for register, output in register_outputs:
                    value = operation(layout_values.get(pins[pin], 0), patched_values[output])
                    if verified(instance, pin, value):
                        options.append((-slack, 1, pin, (gate_master, pins[pin], register)))
                        break
        if options:
            options.sort(key=lambda option: option[:2])
            reconnects[(instance, options[0][2])] = options[0][3]

    reconnect_start = len(gates)
    for (instance, pin), net in sorted(reconnects.items(), key=lambda item: item[0]):
        if isinstance(net, str):
            collect(net, False)

    # Registers whose outputs enter the logic of a reconnection drive a path
    # of the layout, and get the stronger flop.
    driving_registers = {net[2] for net in reconnects.values() if not isinstance(net, str)}
    for instance in gates[reconnect_start:]:
        master, pins = patched.instances[instance]
        for pin in cells[master]['inputs']:
            if pin in pins and source_of(pins[pin], False)[0] == 'register':
                driving_registers.add(source_of(pins[pin], False)[1])
    say('reconnections: %d pins' % len(reconnects))
    for (instance, pin), net in sorted(reconnects.items(), key=lambda item: item[0]):
        if not isinstance(net, str):
            net = '%s of %s and %s' % (net[0].split('_')[0], net[1], net[2])
        say('  %s/%s from %s to new %s' % (instance, pin, layout.instances[instance][1][pin], net))

    # ---- check ----
    # The layout's netlist with the change applied must give the patched
    # signature at every endpoint. The check runs on fresh random values.
    # Sources are fixed from the first values before the second run
    for net in list(patched_values):
        source_of(net, True)
        source_of(net, False)
    first_layout_values = layout_values
    first_patched_values = patched_values
    SEED = b'second'
    patched_values = simulate(patched)
    layout_values = simulate(layout)
    check_values = dict(layout_values)

    # New nets take their values from the patched netlist's gates, and nets
    # taken from the layout keep the layout's value.
    rebuilt = {}

    def rebuilt_value(net, strict=True):
        if (net, strict) in rebuilt:
            return rebuilt[(net, strict)]
        source = source_of(net, strict)
        if source[0] == 'layout':
            value = check_values.get(source[1], 0)
            value = ~value & MASK if source[2] else value
        elif source[0] == 'register':
            value = patched_values[net]
        else:
            instance = source[1]
            master, pins = patched.instances[instance]
            mode = gate_mode.get(instance, strict)
            values = {pin: rebuilt_value(pins[pin], mode) if pin in pins else 0 for pin in cells[master]['inputs']}
            for out, code in cells[master]['eval'].items():
                if out in pins:
                    rebuilt[(pins[out], strict)] = eval(code, {'MASK': MASK}, {'v': values})
            value = rebuilt[(net, strict)]
        rebuilt[(net, strict)] = value
        return value

    # Forward propagation through the layout's logic after reconnection
    def reconnect_value(net):
        if isinstance(net, str):
            return rebuilt_value(net, False)
        gate_master, layout_net, register = net
        output = patched.instances[register][1]['QN']
        return gating[gate_master](check_values.get(layout_net, 0), rebuilt_value(output, True))

    overrides = {key: reconnect_value(net) for key, net in reconnects.items()}
    check_values.update(propagate(overrides, check_values))

    check_enables = {patched_values.get(net, 0) for point, net in patched_points.items()
                     if point.endswith('/ENA')}
    failures = 0
    for point, net in sorted(layout_points.items()):
        if point.startswith('port:') and point[5:].split('[')[0] in arguments.ignore_port:
            continue
        if point.endswith('/ENA'):
            if check_values.get(net, 0) not in check_enables:
                failures += 1
                say('  clock gate enable differs after the change: ' + point)
            continue
        if point in patched_points and check_values.get(net, 0) != patched_values.get(patched_points[point], 0):
            failures += 1
            if failures <= 20:
                say('  endpoint differs after the change: ' + point)
    for name in new_registers:
        master, pins = patched.instances[name]
        if rebuilt_value(pins['D']) != patched_values[pins['D']]:
            failures += 1
            say('  new register differs: ' + name)
    say('check on fresh values: %d endpoints differ' % failures)

    # ---- change file ----
    # Nets of new logic are named after their unit, so that a path name
    # tells where a cell came from.
    def unit_of(name):
        return name.rsplit('/', 1)[0] if '/' in name else ''

    names = {}
    counter = collections.Counter()

    def new_name(kind, original):
        unit = unit_of(original)
        counter[unit] += 1
        local = 'hold_eco_%s%d' % (kind, counter[unit])
        return (unit + '/' + local) if unit else local

    def net_for(net, strict=True):
        source = source_of(net, strict)
        if source[0] == 'layout':
            # A net that lacks slack feeds new logic through one buffer of
            # its own beside its driver, so that its path sees one more input.
            if strict and critical(source[1]):
                key = (source[1], source[2])
                if key not in taps:
                    owner = layout.driver[source[1]][0] if source[1] in layout.driver else source[1]
                    taps[key] = (new_name('tap', owner), new_name('net', owner))
                return taps[key][1], False
            used_layout_nets[source[1]] = used_layout_nets.get(source[1], False) or strict
            return source[1], source[2]
        if net not in names:
            names[net] = new_name('net', patched.driver[net][0])
        return names[net], False

    # Clock of each new register: the root, or the layout's clock gates
    # whose enable equals that of the register's clock gate
    layout_gates_by_enable = collections.defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        if 'ENA' in pins and 'GCLK' in pins:
            layout_gates_by_enable[first_layout_values.get(pins['ENA'], 0)].append(name)

    def clock_of(name):
        net = patched.instances[name][1]['CLK']
        if net in patched.inputs:
            return [net]
        driver = patched.driver.get(net)
        if driver is None or 'ENA' not in patched.instances[driver[0]][1]:
            raise SystemExit('derive: FAIL, no clock source for %s' % name)
        enable = first_patched_values.get(patched.instances[driver[0]][1]['ENA'], 0)
        gates = layout_gates_by_enable.get(enable)
        if not gates:
            raise SystemExit('derive: FAIL, the layout has no clock gate like that of %s' % name)
        return sorted(gates)

    used_layout_nets = {}
    proof_registers, proof_cells, proof_reconnects = [], [], []
    taps = {}
    inverters = {}
    lines = []
    lines.append('# generated by eco/hold/derive.py from the patched synthesis; not edited by hand')
    lines.append('set hold_registers {')
    for name in new_registers:
        master, pins = patched.instances[name]
        d_net, d_inverted = net_for(pins['D'])
        qn_net = names.setdefault(pins['QN'], new_name('net', name)) if 'QN' in pins else ''
        if d_inverted:
            key = d_net
            if key not in inverters:
                inverters[key] = (new_name('inv', name), new_name('net', name))
            d_net = inverters[key][1]
        clocks = ' '.join(tcl_word(clock) for clock in clock_of(name))
        register_master = arguments.driving_register_master if name in driving_registers \
            else arguments.register_master
        lines.append('  {%s %s %s %s {%s}}' % (tcl_word(name), register_master,
                                              tcl_word(d_net), tcl_word(qn_net), clocks))
        proof_registers.append((name, register_master, d_net, qn_net, clock_of(name)[0]))
    lines.append('}')
    gate_lines = []
    for instance in gates:
        master, pins = patched.instances[instance]
        connections = []
        raw = []
        for pin in cells[master]['inputs']:
            if pin not in pins:
                continue
            net, inverted = net_for(pins[pin], gate_mode[instance])
            if inverted:
                if net not in inverters:
                    inverters[net] = (new_name('inv', instance), new_name('net', instance))
                net = inverters[net][1]
            connections.append('%s %s' % (pin, tcl_word(net)))
            raw.append([pin, net])
        for pin in cells[master]['eval']:
            if pin in pins:
                net, _ = net_for(pins[pin], gate_mode[instance])
                connections.append('%s %s' % (pin, tcl_word(net)))
                raw.append([pin, net])
        gate_name = new_name('gate', instance)
        gate_lines.append('  {%s %s {%s}}' % (tcl_word(gate_name), master, ' '.join(connections)))
        proof_cells.append((gate_name, master, raw))
    # A tap that reads the complement of its signal is an inverter
    for (source_net, inverted), (name, net) in taps.items():
        master = 'INVx1_ASAP7_75t_R' if inverted else 'BUFx2_ASAP7_75t_R'
        gate_lines.append('  {%s %s {A %s Y %s}}' % (tcl_word(name), master, tcl_word(source_net), tcl_word(net)))
        proof_cells.append((name, master, [['A', source_net], ['Y', net]]))
    for source_net, (name, net) in inverters.items():
        gate_lines.append('  {%s INVx1_ASAP7_75t_R {A %s Y %s}}' % (tcl_word(name), tcl_word(source_net), tcl_word(net)))
        proof_cells.append((name, 'INVx1_ASAP7_75t_R', [['A', source_net], ['Y', net]]))
    lines.append('set hold_reconnects {')
    for (instance, pin), net in sorted(reconnects.items(), key=lambda item: item[0]):
        if isinstance(net, str):
            layout_net, inverted = net_for(net, False)
            if inverted:
                raise SystemExit('derive: FAIL, a reconnection needs an inverted signal')
        else:
            gate_master, source_net, register = net
            used_layout_nets[source_net] = used_layout_nets.get(source_net, False)
            register_net, _ = net_for(patched.instances[register][1]['QN'])
            name = new_name('gate', instance)
            layout_net = new_name('net', instance)
            gate_lines.append('  {%s %s {A %s B %s Y %s}}' % (tcl_word(name), gate_master, tcl_word(source_net),
                                                          tcl_word(register_net), tcl_word(layout_net)))
            proof_cells.append((name, gate_master, [['A', source_net], ['B', register_net], ['Y', layout_net]]))
        lines.append('  {%s %s %s}' % (tcl_word(instance), pin, tcl_word(layout_net)))
        proof_reconnects.append((instance, pin, layout_net))
    lines.append('}')
    lines.append('set hold_gates {')
    lines.extend(gate_lines)
    lines.append('}')
    # Layout nets of one signature are buffered copies of one signal, and
    # the nearest one serves a new cell.
    # Logic off the path takes the nearest copy and leaves the register's own
    # output alone where copies exist. Logic on a path takes the copy that
    # arrives first.
    lines.append('set hold_twins {')
    for net in sorted(used_layout_nets):
        strict = used_layout_nets[net]
        twins = [twin for twin in layout_twins.get(first_layout_values.get(net, 0), [])
                 if not strict or strict_ok(twin)]
        if strict and any(not source_driven(twin) for twin in twins):
            twins = [twin for twin in twins if not source_driven(twin)]
        if len(twins) > 1:
            entries = ['{%s %.1f}' % (tcl_word(twin), timing.get(twin, (0, 0))[1]) for twin in sorted(twins)]
            lines.append('  %s {%s {%s}}' % (tcl_word(net), 'nearest' if strict else 'first', ' '.join(entries)))
    lines.append('}')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')

    # ---- proof netlist ----
    if arguments.netlist_out:
        write_proof_netlist(arguments.layout, arguments.netlist_out, layout, proof_registers,
                            proof_cells, proof_reconnects)

    added = len(new_registers) + len(gate_lines)
    gated = sum(1 for net in reconnects.values() if not isinstance(net, str))
    say('cells: %d registers, %d gates in front of them, %d gates for the reconnections, %d inverters, %d buffers'
        % (len(new_registers), register_gates, len(gates) - register_gates + gated, len(inverters), len(taps)))
    say('cells added by the change: %d' % added)
    say('nets read through a buffer or inverter of their own for lack of slack: %d' % len(taps))
    say('matches refused for another support: %d' % sum(rejected.values()))
    by_unit = collections.Counter(unit_of(name) for name in new_registers)
    gate_units = collections.Counter(unit_of(name) for name in gates)
    say('%-40s %9s %6s' % ('unit', 'registers', 'gates'))
    for unit in sorted(set(by_unit) | set(gate_units)):
        say('%-40s %9d %6d' % (unit or '(top)', by_unit[unit], gate_units[unit]))
    if failures:
        say('derive: FAIL')
        sys.exit(1)
    say('derive: PASS')


def verilog_name(name):
    """A database name as a Verilog identifier"""
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?', name):
        return name
    return '\\' + name.replace('\\', '') + ' '


def write_proof_netlist(layout_path, out_path, layout, registers, gates, reconnects):
    """The layout netlist with the change applied. New registers read the
    free clock or the output of a clock gate of their enable, and their scan
    data input is tied low, because the proof holds scan_en at 0. The scan
    outputs are tied low, as in the synthesized netlist."""
    text = open(layout_path).read()
    text = re.sub(r'^\s*assign\s+scan_out\[(\d+)\]\s*=.*;$', r" assign scan_out[\1] = 1'b0;", text, flags=re.M)
    for instance, pin, net in reconnects:
        start = text.index(verilog_name(instance).rstrip() + ' ')
        end = text.index(');', start)
        block = text[start:end]
        replacement = '.%s(%s)' % (pin, verilog_name(net))
        changed = re.sub(r'\.%s\((\\\S+ |[^)]+)\)' % pin, lambda match: replacement, block, count=1)
        if changed == block:
            raise SystemExit('derive: FAIL, pin %s of %s not found for the proof netlist' % (pin, instance))
        text = text[:start] + changed + text[end:]
    new_nets = set()
    body = []
    for name, master, connections in gates:
        for pin, net in connections:
            if net not in layout.driver and net not in layout.inputs and net not in layout.sinks:
                new_nets.add(net)
        pins = ', '.join('.%s(%s)' % (pin, verilog_name(net)) for pin, net in connections)
        body.append(' %s %s (%s);' % (master, verilog_name(name), pins))
    for name, master, d_net, qn_net, clock in registers:
        new_nets.update(net for net in (d_net, qn_net) if net not in layout.driver and net not in layout.sinks)
        if clock not in layout.inputs:
            clock = layout.instances[clock][1]['GCLK']
        body.append(" %s %s (.CLK(%s), .D(%s), .QN(%s), .SE(scan_en), .SI(1'b0));"
                    % (master, verilog_name(name), verilog_name(clock), verilog_name(d_net), verilog_name(qn_net)))
    wires = [' wire %s;' % verilog_name(net) for net in sorted(new_nets)]
    first_wire = text.index('\n wire ')
    text = text[:first_wire] + '\n' + '\n'.join(wires) + text[first_wire:]
    end = text.rindex('endmodule')
    text = text[:end] + '\n'.join(body) + '\n' + text[end:]
    open(out_path, 'w').write(text)


def tcl_word(text):
    if re.search(r'[\[\]\$\\ {}";]', text):
        return '{' + text + '}'
    return text


if __name__ == '__main__':
    main()
