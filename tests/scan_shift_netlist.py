#!/usr/bin/env python3
# Scan chain tracer and cell models

import argparse
import fnmatch
import re
import sys

# Allow for long buffer chains in the constant search, which recurses
sys.setrecursionlimit(100000)


class NetlistError(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*\'\[\]$]+|[{}():;,]')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return LIBERTY_TOKEN.findall(text)


def liberty_groups(tokens):
    """Nested groups as (name, args, attributes, children); simple attributes keep their last value."""
    root = ('', [], {}, [])
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == '}':
            stack.pop()
            i += 1
            continue
        if token == ';':
            i += 1
            continue
        name = token
        following = tokens[i + 1] if i + 1 < count else ''
        if following == ':':
            j = i + 2
            value = []
            while j < count and tokens[j] != ';' and tokens[j] != '}':
                value.append(tokens[j])
                j += 1
            stack[-1][2][name] = ' '.join(value).strip('"')
            i = j
            continue
        if following == '(':
            j = i + 2
            args = []
            while tokens[j] != ')':
                if tokens[j] != ',':
                    args.append(tokens[j].strip('"'))
                j += 1
            j += 1
            if j < count and tokens[j] == '{':
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = j + 1
            else:
                i = j
            continue
        i += 1
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(liberty_tokens(handle.read()))
        for library in root[3]:
            for group in library[3]:
                if group[0] == 'cell':
                    cells[group[1][0]] = liberty_cell(group)
    return cells


def liberty_cell(group):
    cell = {
        'pins': {},
        'ff': None,
        'latch': None,
        'gating': group[2].get('clock_gating_integrated_cell'),
    }
    for child in group[3]:
        name, args, attributes, _ = child
        if name == 'pin':
            for pin in args:
                cell['pins'][pin] = {
                    'direction': attributes.get('direction', ''),
                    'function': attributes.get('function'),
                    'three_state': attributes.get('three_state'),
                    'state_function': attributes.get('state_function'),
                    'gate_clock': attributes.get('clock_gate_clock_pin') == 'true',
                    'gate_enable': attributes.get('clock_gate_enable_pin') == 'true',
                    'gate_test': attributes.get('clock_gate_test_pin') == 'true',
                }
        elif name in ('ff', 'latch'):
            cell[name] = {'state': args[0], 'inverse': args[1] if len(args) > 1 else None}
            cell[name].update(attributes)
    for pin in cell['pins'].values():
        if pin['direction'] == 'internal':
            pin['direction'] = ''
    return cell


# Liberty boolean functions: ! and ' invert, ^ before * & or a space, before + |

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise NetlistError('bad function ' + text)
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    node = disjunction()
    if peek() is not None:
        raise NetlistError('bad function ' + text)
    return node


def to_verilog(node):
    kind = node[0]
    if kind == 'var':
        return node[1]
    if kind == 'const':
        return "1'b%d" % node[1]
    if kind == 'not':
        return '~' + to_verilog(node[1])
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + to_verilog(node[1]) + operator + to_verilog(node[2]) + ')'


def evaluate(node, values):
    """Three-valued: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == 'var':
        return values.get(node[1])
    if kind == 'const':
        return node[1]
    if kind == 'not':
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == 'or':
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# Verilog models from Liberty

def model(name, cell):
    pins = cell['pins']
    ports = [pin for pin in pins if pins[pin]['direction'] in ('input', 'output', 'inout')]
    lines = ['module %s (%s);' % (name, ', '.join(ports))]
    for pin in ports:
        lines.append('  %s %s;' % (pins[pin]['direction'], pin))

    # Hold the state, with clear and preset on nets of their own so that any expression fits
    for kind in ('ff', 'latch'):
        state = cell[kind]
        if state is None:
            continue
        iq = state['state']
        lines.append('  reg %s;' % iq)
        if state['inverse']:
            lines.append('  wire %s = ~%s;' % (state['inverse'], iq))
        clear = to_verilog(parse_function(state['clear'])) if 'clear' in state else "1'b0"
        preset = to_verilog(parse_function(state['preset'])) if 'preset' in state else "1'b0"
        both = {'L': "1'b0", 'H': "1'b1", 'N': iq, 'T': '~' + iq, 'X': "1'bx"}[state.get('clear_preset_var1', 'X')]
        lines.append('  wire state_clear = %s;' % clear)
        lines.append('  wire state_preset = %s;' % preset)
        if kind == 'ff':
            lines.append('  wire state_clock = %s;' % to_verilog(parse_function(state['clocked_on'])))
            lines.append('  wire state_next = %s;' % to_verilog(parse_function(state['next_state'])))
            lines.append('  always @(posedge state_clock or posedge state_clear or posedge state_preset) begin')
            assign = '<='
        else:
            lines.append('  wire state_enable = %s;' % to_verilog(parse_function(state['enable'])))
            lines.append('  wire state_data = %s;' % to_verilog(parse_function(state['data_in'])))
            lines.append('  always @* begin')
            assign = '='
        lines.append('    if (state_clear === 1\'b1 && state_preset === 1\'b1)')
        lines.append('      %s %s %s;' % (iq, assign, both))
        lines.append('    else if (state_clear === 1\'b1)')
        lines.append("      %s %s 1'b0;" % (iq, assign))
        lines.append('    else if (state_preset === 1\'b1)')
        lines.append("      %s %s 1'b1;" % (iq, assign))
        lines.append("    else if (state_clear !== 1'b0 || state_preset !== 1'b0)")
        lines.append("      %s %s 1'bx;" % (iq, assign))
        if kind == 'ff':
            lines.append('    else')
            lines.append('      %s %s state_next;' % (iq, assign))
        else:
            lines.append("    else if (state_enable === 1'b1)")
            lines.append('      %s %s state_data;' % (iq, assign))
        lines.append('  end')

    # Write the clock gate by hand, since its Liberty gives a state table only. A test pin ahead
    # of the latch (precontrol) is latched with the enable, one behind it (postcontrol) is not.
    if cell['gating']:
        if cell['gating'] not in ('latch_posedge', 'latch_posedge_precontrol', 'latch_posedge_postcontrol'):
            raise NetlistError('%s: clock gate type %s has no model' % (name, cell['gating']))
        clock = [pin for pin in pins if pins[pin]['gate_clock']][0]
        enables = [pin for pin in pins if pins[pin]['gate_enable']]
        tests = [pin for pin in pins if pins[pin]['gate_test']]
        output = [pin for pin in pins if pins[pin]['state_function']][0]
        latched = enables + (tests if cell['gating'] != 'latch_posedge_postcontrol' else [])
        after = tests if cell['gating'] == 'latch_posedge_postcontrol' else []
        lines.append('  reg enable_latched;')
        lines.append('  always @* begin')
        lines.append("    if (%s == 1'b0)" % clock)
        lines.append('      enable_latched = %s;' % ' | '.join(latched))
        lines.append('  end')
        lines.append('  assign %s = %s & %s;' % (output, clock, ' | '.join(['enable_latched'] + after)))

    # Drive the outputs
    for pin in ports:
        function = pins[pin]['function']
        if pins[pin]['direction'] not in ('output', 'inout') or function is None:
            continue
        value = to_verilog(parse_function(function))
        if pins[pin]['three_state']:
            value = "(%s) ? 1'bz : %s" % (to_verilog(parse_function(pins[pin]['three_state'])), value)
        lines.append('  assign %s = %s;' % (pin, value))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# Gate netlist reading

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.declared = set()
        self.instances = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = [t for t in VERILOG_TOKEN.findall(handle.read()) if not t.startswith('//') and not t.startswith('/*')]
        parse_modules(tokens, modules, path)
    return modules


def identifier(token):
    return token[1:] if token.startswith('\\') else token


def parse_modules(tokens, modules, path):
    i = 0
    count = len(tokens)
    module = None
    while i < count:
        token = tokens[i]
        if token == 'module':
            module = Module(identifier(tokens[i + 1]))
            # Keep a full module over a later empty one of the same name
            if module.name not in modules or modules[module.name].instances == []:
                modules[module.name] = module
            i += 2
            while tokens[i] != ';':
                i += 1
            i += 1
            continue
        if token == 'endmodule':
            module = None
            i += 1
            continue
        if module is None:
            i += 1
            continue
        if token in ('input', 'output', 'inout', 'wire'):
            i += 1
            bits = None
            if tokens[i] == '[':
                bits = (int(tokens[i + 1]), int(tokens[i + 3]))
                i += 5
            while tokens[i] != ';':
                if tokens[i] != ',':
                    name = identifier(tokens[i])
                    module.declared.add(name)
                    if bits:
                        module.ranges[name] = bits
                    if token != 'wire':
                        module.ports.append(name)
                        module.direction[name] = token
                i += 1
            i += 1
            continue
        if token == 'assign':
            j = i + 1
            left, j = expression(tokens, j, module)
            j += 1
            right, j = expression(tokens, j, module)
            for target, source in zip(left, right):
                module.instances.append(('assign', 'assign_%d' % len(module.instances), {'A': source, 'X': target}))
            i = j + 1
            continue

        # Instance: cell name ( .pin(expression), ... );
        cell = identifier(token)
        name = identifier(tokens[i + 1])
        if tokens[i + 2] != '(':
            raise NetlistError('%s: cannot read the statement at %s %s' % (path, cell, name))
        j = i + 3
        pins = {}
        while tokens[j] != ')':
            if tokens[j] == ',':
                j += 1
                continue
            if tokens[j] != '.':
                raise NetlistError('%s: instance %s is not connected by name' % (path, name))
            pin = identifier(tokens[j + 1])
            j += 3
            if tokens[j] == ')':
                bits = []
            else:
                bits, j = expression(tokens, j, module)
            j += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
        module.instances.append((cell, name, pins))
        i = j + 2


def expression(tokens, j, module):
    """Bits of a connection, most significant first."""
    token = tokens[j]
    if token == '{':
        bits = []
        j += 1
        while tokens[j] != '}':
            if tokens[j] == ',':
                j += 1
                continue
            part, j = expression(tokens, j, module)
            bits.extend(part)
        return bits, j + 1
    if "'" in token:
        width, value = token.split("'")
        base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
        digits = value[1:].replace('_', '')
        if any(c in 'xXzZ' for c in digits):
            return ['x'] * int(width), j + 1
        number = int(digits, base)
        return ['const%d' % ((number >> k) & 1) for k in reversed(range(int(width)))], j + 1
    name = identifier(token)
    # An escaped name ends at white space, so a bracket after it selects a bit of that vector
    if j + 1 < len(tokens) and tokens[j + 1] == '[':
        if tokens[j + 3] != ']':
            raise NetlistError('part select of %s is not read' % name)
        return ['%s[%s]' % (name, tokens[j + 2])], j + 4
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, k) for k in range(high, low + step, step)], j + 1
    return [name], j + 1


# Connectivity and shift-mode constants

class Design:
    def __init__(self, module, cells, modules, assumed):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.assumed = assumed
        self.loads = {}
        self.driver = {}
        self.functions = {}
        self.constants = {}
        self.unknown_cells = set()
        for port in module.ports:
            bits = self.port_bits(port)
            for bit in bits:
                if module.direction[port] == 'input':
                    self.driver[bit] = ('port', port)
                else:
                    self.loads.setdefault(bit, []).append(('port', bit))
        for inst in module.instances:
            cell, name, pins = inst
            for pin, net in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction == 'output':
                    if net in self.driver:
                        raise NetlistError('%s: net %s has two drivers' % (module.name, net))
                    self.driver[net] = (inst, pin)
                elif direction in ('input', 'inout'):
                    self.loads.setdefault(net, []).append((inst, pin))

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (port, k) for k in range(high, low + step, step)]
        return [port]

    def pin_direction(self, cell, pin):
        if cell == 'assign':
            return 'output' if pin == 'X' else 'input'
        if cell in self.cells:
            pins = self.cells[cell]['pins']
            return pins[pin]['direction'] if pin in pins else ''
        if cell in self.modules:
            sub = self.modules[cell]
            return sub.direction.get(pin.split('[')[0], '')
        self.unknown_cells.add(cell)
        return ''

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            if cell == 'assign':
                self.functions[key] = ('var', 'A')
            else:
                text = self.cells.get(cell, {}).get('pins', {}).get(pin, {}).get('function')
                self.functions[key] = parse_function(text) if text else None
        return self.functions[key]

    def is_combinational(self, cell):
        if cell == 'assign':
            return True
        entry = self.cells.get(cell)
        return entry is not None and entry['ff'] is None and entry['latch'] is None and not entry['gating']

    def constant(self, net):
        """Shift-mode value of a net, 0, 1 or None where it depends on state or free inputs."""
        if net == 'const0':
            return 0
        if net == 'const1':
            return 1
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        value = None
        source = self.driver.get(net)
        if source is not None:
            if source[0] == 'port':
                value = self.assumed.get(net)
            else:
                inst, pin = source
                cell, _, pins = inst
                function = self.function(cell, pin) if self.is_combinational(cell) else None
                if function is not None:
                    value = evaluate(function, {p: self.constant(n) for p, n in pins.items()
                                                if self.pin_direction(cell, p) == 'input'})
        self.constants[net] = value
        return value

    def follows(self, inst, input_pin, output_pin):
        """+1 when the output copies the input in shift mode, -1 when it inverts it, else 0."""
        cell, _, pins = inst
        if not self.is_combinational(cell):
            return 0
        function = self.function(cell, output_pin)
        if function is None:
            return 0
        values = {p: self.constant(n) for p, n in pins.items() if p != input_pin and self.pin_direction(cell, p) == 'input'}
        values[input_pin] = 0
        low = evaluate(function, values)
        values[input_pin] = 1
        high = evaluate(function, values)
        if (low, high) == (0, 1):
            return 1
        if (low, high) == (1, 0):
            return -1
        return 0

    def outputs(self, inst):
        cell, _, pins = inst
        return [(pin, net) for pin, net in pins.items() if self.pin_direction(cell, pin) == 'output']

    def clock_root(self, net):
        """Port and polarity that a clock net follows in shift mode."""
        polarity = 1
        seen = set()
        while True:
            if net in seen:
                raise NetlistError('clock loop at %s' % net)
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise NetlistError('clock net %s has no driver' % net)
            if source[0] == 'port':
                return source[1] if net == source[1] else net, polarity
            inst, pin = source
            cell, name, pins = inst
            entry = self.cells.get(cell, {})
            if entry.get('gating'):
                enables = [p for p in entry['pins'] if entry['pins'][p]['gate_enable'] or entry['pins'][p]['gate_test']]
                if not any(self.constant(pins.get(p, 'x')) == 1 for p in enables):
                    raise NetlistError('clock gate %s is not held open in shift mode' % name)
                clock = [p for p in entry['pins'] if entry['pins'][p]['gate_clock']][0]
                net = pins[clock]
                continue
            found = []
            for input_pin, input_net in pins.items():
                if self.pin_direction(cell, input_pin) != 'input':
                    continue
                sense = self.follows(inst, input_pin, pin)
                if sense:
                    found.append((input_net, sense))
            if len(found) != 1:
                raise NetlistError('clock net %s comes from %s (%s), which does not pass one clock in shift mode'
                                   % (net, name, cell))
            net, sense = found[0]
            polarity *= sense


# Chain elements and their shift timing

def element_kind(design, cell):
    entry = design.cells.get(cell)
    if entry is None:
        return None
    if entry['ff'] is not None and 'SCD' in entry['pins']:
        return 'flop'
    if entry['latch'] is not None:
        return 'latch'
    return None


def chain_input_pin(design, cell):
    kind = element_kind(design, cell)
    if kind == 'flop':
        return 'SCD'
    if kind == 'latch':
        return design.cells[cell]['latch']['data_in']
    return None


def next_elements(design, start, stop_ports, submodule_input):
    """Chain inputs reached from a net through cells that copy or invert it in shift mode."""
    found = []
    frontier = [(start, 1)]
    seen = {start}
    while frontier:
        net, polarity = frontier.pop()
        for load in design.loads.get(net, []):
            if load[0] == 'port':
                if load[1] in stop_ports:
                    found.append(('port', load[1], polarity))
                continue
            inst, pin = load
            cell = inst[0]
            if cell in design.modules:
                if pin == submodule_input:
                    found.append(('module', inst, polarity))
                continue
            if pin == chain_input_pin(design, cell):
                found.append(('element', inst, polarity))
                continue
            for output_pin, output_net in design.outputs(inst):
                sense = design.follows(inst, pin, output_pin)
                if sense and output_net not in seen:
                    seen.add(output_net)
                    frontier.append((output_net, polarity * sense))
    return found


def describe(design, inst, polarity):
    """One chain element with its capture edge or open level, checked for shift mode."""
    cell, name, pins = inst
    entry = design.cells[cell]
    kind = element_kind(design, cell)
    state = entry['ff' if kind == 'flop' else 'latch']
    chain_pin = chain_input_pin(design, cell)
    values = {p: design.constant(n) for p, n in pins.items() if design.pin_direction(cell, p) == 'input'}
    problems = []

    # Hold clear and preset off
    for control in ('clear', 'preset'):
        if control in state and evaluate(parse_function(state[control]), values) != 0:
            problems.append('%s is not held off in shift mode' % control)

    # Select the chain input
    if kind == 'flop':
        clock_expression = parse_function(state['clocked_on'])
        data = parse_function(state['next_state'])
    else:
        clock_expression = parse_function(state['enable'])
        data = parse_function(state['data_in'])
    senses = []
    for bit in (0, 1):
        trial = dict(values)
        trial[chain_pin] = bit
        senses.append(evaluate(data, trial))
    if senses != [0, 1]:
        problems.append('the next state does not follow %s in shift mode' % chain_pin)

    # Find the clock port and the edge or level
    if clock_expression[0] == 'var':
        clock_pin, sense = clock_expression[1], 1
    elif clock_expression[0] == 'not' and clock_expression[1][0] == 'var':
        clock_pin, sense = clock_expression[1][1], -1
    else:
        raise NetlistError('%s: clock expression of %s is not a single pin' % (name, cell))
    root, root_sense = design.clock_root(pins[clock_pin])
    return {
        'name': name,
        'module': None,
        'cell': cell,
        'kind': kind,
        'root': root,
        'sense': sense * root_sense,
        'polarity': polarity,
        'problems': problems,
    }


def trace(design, scan_in, scan_out, sub_chain=None):
    """Ordered elements from scan_in to scan_out; a submodule's chain is spliced in where its scan_in is."""
    elements = []
    visited = set()
    net = scan_in
    polarity = 1
    while True:
        found = next_elements(design, net, {scan_out}, 'scan_in')
        if not found:
            raise NetlistError('chain from %s broken after %s: net %s reaches no scan input and not %s'
                               % (scan_in, elements[-1]['name'] if elements else scan_in, net, scan_out))
        if len(found) > 1:
            names = ', '.join(f[1] if f[0] == 'port' else f[1][1] for f in found)
            raise NetlistError('chain from %s forks at net %s into %s' % (scan_in, net, names))
        kind, target, sense = found[0]
        polarity *= sense
        if kind == 'port':
            return elements, polarity
        cell, name, pins = target
        if name in visited:
            raise NetlistError('chain from %s loops back to %s' % (scan_in, name))
        visited.add(name)

        # Splice in the submodule's own chain, clocked from this level
        if kind == 'module':
            sub_elements, sub_polarity = sub_chain(target)
            if not sub_elements:
                raise NetlistError('%s holds no chain' % name)
            for index, element in enumerate(sub_elements):
                copy = dict(element)
                copy['name'] = name + '/' + element['name']
                copy['module'] = name
                copy['root'], root_sense = design.clock_root(pins[element['root']])
                copy['sense'] = element['sense'] * root_sense
                if index == 0:
                    copy['polarity'] *= polarity
                elements.append(copy)
            polarity = sub_polarity
            net = pins['scan_out']
            continue

        element = describe(design, target, polarity)
        polarity = 1
        elements.append(element)
        state = design.cells[cell]['ff' if element['kind'] == 'flop' else 'latch']['state']
        outputs = [n for p, n in design.outputs(target) if design.function(cell, p) == ('var', state)]
        if len(outputs) != 1:
            raise NetlistError('%s has no single true output on the chain' % name)
        net = outputs[0]


def latency(elements):
    """Shift cycles from scan_in to scan_out, with scan_in driven at the falling edge and scan_out
    read a quarter period after the rising edge. Half periods count from the rising edge at 0."""
    arrival = 1
    for element in elements:
        rising = element['sense'] == 1
        if element['kind'] == 'flop':
            parity = 0 if rising else 1
            arrival += 1
            while arrival % 2 != parity:
                arrival += 1
        else:
            # Pass data through a latch at once while it is open, else from its opening edge
            open_parity = 0 if rising else 1
            while arrival % 2 != open_parity:
                arrival += 1
    return (arrival + 1) // 2


# Commands

def command_models(arguments):
    cells = read_liberty(arguments.liberty)
    used = {}
    for module in read_netlists(arguments.netlist).values():
        for cell, _, pins in module.instances:
            used.setdefault(cell, set()).update(pin.split('[')[0] for pin in pins)
    written = 0
    with open(arguments.output, 'w') as handle:
        handle.write('// Cell models from %s\n\n' % ', '.join(arguments.liberty))
        for name in sorted(used):
            if name in cells:
                handle.write(model(name, cells[name]) + '\n')
                written += 1

        # Give passive cells, such as bond pads, their pins and nothing else
        for name in sorted(used):
            if name not in cells and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.passive):
                pins = sorted(used[name])
                handle.write('module %s (%s);\n' % (name, ', '.join(pins)))
                for pin in pins:
                    handle.write('  input %s;\n' % pin)
                handle.write('endmodule\n\n')
                written += 1
    print('scan_shift_netlist: %d cell models written to %s' % (written, arguments.output))


def inversion(elements, polarity):
    for element in elements:
        polarity *= element['polarity']
    return polarity < 0


def summarize(label, elements, polarity):
    flops = [e for e in elements if e['kind'] == 'flop']
    latches = [e for e in elements if e['kind'] == 'latch']
    falling = [e['name'] for e in flops if e['sense'] != 1]
    open_high = [e['name'] for e in latches if e['sense'] == 1]
    cycles = latency(elements)
    print('scan_shift_netlist: %s: %d scan flops, %d lockup latches, %d shift cycles, %s'
          % (label, len(flops), len(latches), cycles, 'inverting' if inversion(elements, polarity) else 'not inverting'))
    if falling:
        print('scan_shift_netlist: %s: falling-edge flops (%d): %s' % (label, len(falling), ', '.join(falling[:8])))
    if open_high:
        print('scan_shift_netlist: %s: latches open while the clock is high (%d): %s'
              % (label, len(open_high), ', '.join(open_high[:8])))
    return cycles


def count_elements(design):
    total = {'flop': 0, 'latch': 0, 'plain': 0}
    for inst in design.module.instances:
        kind = element_kind(design, inst[0])
        if kind:
            total[kind] += 1
        elif design.cells.get(inst[0], {}).get('ff'):
            total['plain'] += 1
    return total


def command_chains(arguments):
    cells = read_liberty(arguments.liberty)
    modules = read_netlists([arguments.partition] + ([arguments.chip] if arguments.chip else []))
    failures = []
    plusargs = []
    if 'hist_partition' not in modules:
        raise NetlistError('%s holds no module hist_partition' % arguments.partition)

    # Partition chain, with its pins as the top holds them in shift mode
    shift_pins = {'test_mode': 1, 'scan_en': 1, 'rst_n': 1, 'core_rst_n': 1}
    partition = Design(modules['hist_partition'], cells, modules, shift_pins)
    total = count_elements(partition)
    print('scan_shift_netlist: hist_partition holds %d scan flops and %d latch cells' % (total['flop'], total['latch']))
    elements, polarity = trace(partition, 'scan_in', 'scan_out')
    cycles = summarize('hist_partition chain', elements, polarity)
    listed = [chain_row('hist_partition', '0', 'scan_in', 'scan_out', elements, polarity, cycles, 'the partition alone')]
    check_chain(elements, total, 'hist_partition', failures)
    check_design(partition, failures)
    if not arguments.chip:
        plusargs.append('+length=%d +invert=%d' % (cycles, inversion(elements, polarity)))

    # Chip chains through the pads, each into one partition, which is traced again with the
    # values that the top gives its pins
    if arguments.chip:
        if 'banister_hist' not in modules:
            raise NetlistError('%s holds no module banister_hist' % arguments.chip)
        chip = Design(modules['banister_hist'], cells, modules, {'test_mode': 1, 'scan_en': 1, 'rst_n': 1})
        partitions = [inst for inst in chip.module.instances if inst[0] == 'hist_partition']
        print('scan_shift_netlist: banister_hist holds %d partitions' % len(partitions))

        def placed_chain(inst):
            held = {}
            for port in modules['hist_partition'].ports:
                if modules['hist_partition'].direction[port] == 'input' and port in inst[2]:
                    value = chip.constant(inst[2][port])
                    if value is not None:
                        held[port] = value
            print('scan_shift_netlist: %s pins held in shift mode: %s'
                  % (inst[1], ', '.join('%s=%d' % item for item in sorted(held.items()))))
            return trace(Design(modules['hist_partition'], cells, modules, held), 'scan_in', 'scan_out')

        total = count_elements(chip)
        print('scan_shift_netlist: banister_hist holds %d scan flops and %d latch cells of its own'
              % (total['flop'], total['latch']))
        own = 0
        entered = set()
        for chain in range(4):
            elements, polarity = trace(chip, 'scan_in[%d]' % chain, 'scan_out[%d]' % chain, placed_chain)
            cycles = summarize('chip chain %d' % chain, elements, polarity)
            into = sorted(set(e['module'] for e in elements if e['module']))
            count = sum(1 for e in elements if not e['module'])
            print('scan_shift_netlist: chip chain %d runs through %d elements of the top, then %s'
                  % (chain, count, ', '.join(into) or 'no partition'))
            listed.append(chain_row('banister_hist', str(chain), 'scan_in[%d]' % chain, 'scan_out[%d]' % chain,
                                    elements, polarity, cycles,
                                    '%d elements of the top, then %s' % (count, ', '.join(into) or 'no partition')))
            if len(into) != 1 or into[0] in entered:
                failures.append('chip chain %d runs through %s' % (chain, ', '.join(into) or 'no partition'))
            entered.update(into)
            own += count
            check_chain(elements, None, 'chip chain %d' % chain, failures)
            plusargs.append('+length%d=%d +invert%d=%d' % (chain, cycles, chain, inversion(elements, polarity)))
        if own != total['flop'] + total['latch']:
            failures.append('the chip chains hold %d of the top\'s %d scan flops and latches'
                            % (own, total['flop'] + total['latch']))
        check_design(chip, failures)

    # Write the lengths whenever every chain was traced, so that the simulation runs even
    # when an element check failed
    with open(arguments.output, 'w') as handle:
        handle.write(' '.join(plusargs) + '\n')
    if arguments.list:
        write_chain_list(arguments.list, listed)
    for failure in failures:
        print('scan_shift_netlist: FAIL %s' % failure)
    return 1 if failures else 0


def chain_row(level, chain, scan_in, scan_out, elements, polarity, cycles, route):
    return [level, chain, scan_in, scan_out,
            str(sum(1 for e in elements if e['kind'] == 'flop')),
            str(sum(1 for e in elements if e['kind'] == 'latch')),
            str(cycles), 'yes' if inversion(elements, polarity) else 'no', route]


def write_chain_list(path, rows):
    header = ['level', 'chain', 'scan in', 'scan out', 'scan flops', 'lockup latches', 'shift cycles',
              'inverting', 'route']
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    with open(path, 'w') as handle:
        for row in [header] + rows:
            cells = [cell.rjust(width) if 4 <= index <= 6 else cell.ljust(width)
                     for index, (cell, width) in enumerate(zip(row, widths))]
            handle.write('  '.join(cells).rstrip() + '\n')
    print('scan_shift_netlist: %d chains listed in %s' % (len(rows), path))


def check_chain(elements, total, label, failures):
    problems = []
    for element in elements:
        for problem in element['problems']:
            problems.append('%s (%s): %s' % (element['name'], element['cell'], problem))
        if element['root'] != 'core_clk':
            problems.append('%s is clocked from %s in shift mode' % (element['name'], element['root']))
    for problem in problems[:10]:
        failures.append('%s: %s' % (label, problem))
    if len(problems) > 10:
        failures.append('%s: %d more such elements' % (label, len(problems) - 10))
    if total is not None:
        flops = sum(1 for e in elements if e['kind'] == 'flop')
        latches = sum(1 for e in elements if e['kind'] == 'latch')
        if flops != total['flop'] or latches != total['latch']:
            failures.append('%s: the chain holds %d of %d scan flops and %d of %d latches'
                            % (label, flops, total['flop'], latches, total['latch']))


def check_design(design, failures):
    """Names that Verilog simulators reject, and cells that the trace cannot see into."""
    clashes = sorted(design.module.declared & {name for _, name, _ in design.module.instances})
    if clashes:
        failures.append('%s: %d nets share their name with an instance, which simulators reject: %s'
                        % (design.module.name, len(clashes), ', '.join(clashes[:6])))
    plain = count_elements(design)['plain']
    if plain:
        failures.append('%s: %d flops have no scan input' % (design.module.name, plain))
    if design.unknown_cells:
        print('scan_shift_netlist: %s: cells without Liberty, taken as opaque: %s'
              % (design.module.name, ', '.join(sorted(design.unknown_cells))))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    models = commands.add_parser('models')
    models.add_argument('--liberty', nargs='+', required=True)
    models.add_argument('--netlist', nargs='+', required=True)
    models.add_argument('--passive', nargs='*', default=[])
    models.add_argument('--output', required=True)
    chains = commands.add_parser('chains')
    chains.add_argument('--liberty', nargs='+', required=True)
    chains.add_argument('--partition', required=True)
    chains.add_argument('--chip')
    chains.add_argument('--output', required=True)
    chains.add_argument('--list')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'models':
            command_models(arguments)
            return 0
        return command_chains(arguments)
    except (NetlistError, OSError) as error:
        print('scan_shift_netlist: FAIL %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
