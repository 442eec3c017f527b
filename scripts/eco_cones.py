#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque


def read_liberty(paths):
    """cell -> {pin: direction}, and the set of sequential cells"""
    directions = defaultdict(dict)
    sequential = set()
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == 'cell':
                        cell = name
                    stack.append((kind, name))
                elif re.search(r'\{\s*$', line):
                    stack.append(('other', ''))
                if re.match(r'^\s*(ff|latch)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                    sequential.add(cell)
                direction = re.match(r'^\s*direction\s*:\s*"?(\w+)', line)
                if direction and stack and stack[-1][0] in ('pin', 'bus'):
                    name = stack[-1][1]
                    if stack[-1][0] == 'pin' and len(stack) > 1 and stack[-2][0] == 'bus':
                        name = stack[-2][1]
                    directions[cell][re.sub(r'\[.*', '', name)] = direction.group(1)
                closes = line.count('}') - (1 if '{' in line and '}' in line else 0)
                for _ in range(max(closes, 0)):
                    if stack:
                        stack.pop()
    return directions, sequential


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return name


def split_items(text):
    return [item for item in (part.strip() for part in text.split(',')) if item]


def read_netlist(path):
    """ports {name: direction}, cells {name: (master, {pin: net})}; bus pins become PIN[i]"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    ports = {}
    cells = {}
    statements = text.split(';')
    port_decl = re.compile(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$', re.S)
    cell_decl = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
    pin_decl = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', re.S)
    for statement in statements:
        stripped = statement.strip()
        if not stripped or stripped.startswith(('module', 'endmodule', 'wire', 'assign')):
            if stripped.startswith('assign'):
                raise SystemExit(f'{path}: assign statements are not handled: {stripped[:80]}')
            continue
        found = port_decl.match(stripped)
        if found:
            direction, _, high, low, names = found.groups()
            for name in split_items(names):
                name = unescape(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f'{name}[{bit}]'] = direction
            continue
        found = cell_decl.match(stripped)
        if not found:
            raise SystemExit(f'{path}: statement not understood: {stripped[:120]}')
        master, name, body = found.groups()
        pins = {}
        for pin, expression in pin_decl.findall(body.strip()):
            expression = expression.strip()
            if expression.startswith('{'):
                items = [unescape(item) for item in split_items(expression.strip('{} \n'))]
                for index, item in enumerate(items):
                    pins[f'{pin}[{len(items) - 1 - index}]'] = item
            elif expression:
                pins[pin] = unescape(expression)
        cells[unescape(name)] = (master, pins)
    return ports, cells


def base_pin(pin):
    return re.sub(r'\[.*', '', pin)


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_.:/$\-]+', text):
        return text
    return '{' + text + '}'


# input pins that may trade places, by cell family; families not listed keep their pin names
SYMMETRIC = {
    'and2': [['A', 'B']], 'and3': [['A', 'B', 'C']], 'and4': [['A', 'B', 'C', 'D']],
    'or2': [['A', 'B']], 'or3': [['A', 'B', 'C']], 'or4': [['A', 'B', 'C', 'D']],
    'nand2': [['A', 'B']], 'nand3': [['A', 'B', 'C']], 'nand4': [['A', 'B', 'C', 'D']],
    'nor2': [['A', 'B']], 'nor3': [['A', 'B', 'C']], 'nor4': [['A', 'B', 'C', 'D']],
    'xor2': [['A', 'B']], 'xnor2': [['A', 'B']], 'nand3b': [['B', 'C']],
    'a21o': [['A1', 'A2']], 'a21oi': [['A1', 'A2']], 'o21ai': [['A1', 'A2']],
}
PAIRED = {'a22oi': [['A1', 'A2'], ['B1', 'B2']], 'a221oi': [['A1', 'A2'], ['B1', 'B2']]}


def family(master):
    return re.sub(r'^sg13g2_|_\d+$', '', master)


def is_buffer(master):
    return family(master) in ('buf', 'dlygate4sd1', 'dlygate4sd2', 'dlygate4sd3')


def function_key(master, inputs):
    """inputs: {pin: class}; equal keys compute equal outputs"""
    name = family(master)
    rest = dict(inputs)
    parts = [name]
    for group in SYMMETRIC.get(name, []):
        parts.append(tuple(sorted(str(rest.pop(pin)) for pin in group)))
    if name in PAIRED:
        pairs = [tuple(sorted(str(rest.pop(pin)) for pin in group)) for group in PAIRED[name]]
        parts.append(tuple(sorted(pairs)))
    parts.append(tuple(sorted((pin, str(value)) for pin, value in rest.items())))
    return tuple(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='release netlist from synthesis')
    parser.add_argument('--new', required=True, help='patched netlist from synthesis')
    parser.add_argument('--layout', required=True, help='netlist of the start layout')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--registers', required=True, help='file of changed register patterns')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--clock-port', default='clk')
    parser.add_argument('--or-patches', help='file of registers whose data pin gains an OR term')
    parser.add_argument('--or-netlist', help='netlist of the module that gives the OR terms')
    parser.add_argument('--or-cell', default='sg13g2_or2_1')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions, sequential = read_liberty(args.lib)
    patterns = [line.split('#')[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    old_ports, old_cells = read_netlist(args.old)
    new_ports, new_cells = read_netlist(args.new)
    layout_ports, layout_cells = read_netlist(args.layout)

    def is_register(master):
        return master in sequential and not master.startswith('RM_')

    def pins_of(master, pins, direction):
        if master not in directions:
            raise SystemExit(f'no Liberty view of {master}')
        return [pin for pin in pins if directions[master].get(base_pin(pin)) == direction]

    # register sets: every added or removed register must be in the changed list
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new_cells.items() if is_register(master)}
    # only * and ? are wildcards, so that bus brackets match themselves
    expressions = [re.compile(re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.')) for pattern in patterns]
    matches = lambda name: any(expression.fullmatch(name) for expression in expressions)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    unlisted = [name for name in added + removed if not matches(name)]
    if removed:
        raise SystemExit(f'registers of the release netlist missing from the patched one: {removed[:10]}')
    if unlisted:
        raise SystemExit(f'registers added outside the changed list: {unlisted[:10]}')
    changed = sorted(name for name in new_registers if matches(name))
    kept = [name for name in changed if name in old_registers]
    new_registers_added = set(added)
    for name in kept:
        if family(old_cells[name][0]) != family(new_cells[name][0]):
            raise SystemExit(f'{name} is {old_cells[name][0]} in the release netlist, {new_cells[name][0]} now')
    if set(new_ports) != set(old_ports):
        raise SystemExit('the patched netlist has other ports')

    def drivers(ports, cells):
        found = {}
        for name, (master, pins) in cells.items():
            for pin in pins_of(master, pins, 'output'):
                found[pins[pin]] = (name, pin)
        for port, direction in ports.items():
            if direction == 'input':
                found[port] = ('', port)
        return found

    old_driver = drivers(old_ports, old_cells)
    new_driver = drivers(new_ports, new_cells)
    layout_driver = drivers(layout_ports, layout_cells)

    # kept registers: only D changes; the clock and reset nets must come from the same cells as before
    def source(cells, driver, net):
        cell, pin = driver[net]
        if cell and cells[cell][0].startswith('sg13g2_tie'):
            return cells[cell][0]
        return cell or pin

    for name in kept:
        for pin in ('CLK', 'RESET_B'):
            source_new = source(new_cells, new_driver, new_cells[name][1][pin])
            source_old = source(old_cells, old_driver, old_cells[name][1][pin])
            if source_new != source_old:
                raise SystemExit(f'{name}/{pin} is driven by {source_new} now, by {source_old} before')

    # the start layout: each net's class is the net that its buffers and delay cells repeat
    layout_root = {}

    def root(net):
        if net in layout_root:
            return layout_root[net]
        cell, pin = layout_driver.get(net, (None, None))
        if cell is None:
            raise SystemExit(f'layout net {net} has no driver')
        result = net
        if cell:
            master, pins = layout_cells[cell]
            if master.startswith('sg13g2_tie'):
                result = 'TIEHI' if 'tiehi' in master else 'TIELO'
            elif is_buffer(master):
                result = root(pins['A'])
        layout_root[net] = result
        return result

    def layout_class(net):
        return root(net)

    layout_index = {}
    for name, (master, pins) in layout_cells.items():
        if is_register(master) or master.startswith(('RM_', 'sg13g2_tie', 'sg13g2_fill', 'sg13g2_decap',
                                                     'sg13g2_antenna')) or is_buffer(master):
            continue
        outputs = pins_of(master, pins, 'output')
        inputs = {pin: layout_class(pins[pin]) for pin in pins_of(master, pins, 'input') if pin in pins}
        if len(outputs) != 1 or len(inputs) != len(pins_of(master, directions[master], 'input')):
            continue
        layout_index.setdefault(function_key(master, inputs), pins[outputs[0]])

    # how a start-layout net is reached from a new pin: the driver's pin, or the net after an input
    # port's buffer
    def layout_target(net):
        cell, pin = layout_driver[net]
        if cell:
            return ['pin', cell, pin]
        for name, (master, pins) in layout_cells.items():
            if is_buffer(master) and pins.get('A') == net:
                return ['pin', name, 'X']
        return ['port', pin]

    # the patched netlist's buffers are left out; its nets are named by the net that the buffers repeat
    def new_root(net):
        while True:
            cell, pin = new_driver.get(net, (None, None))
            if cell is None:
                raise SystemExit(f'net {net} has no driver in the patched netlist')
            if not cell or not is_buffer(new_cells[cell][0]):
                return net
            net = new_cells[cell][1]['A']

    # each net of the changed registers' fan-in cones: an equal net of the start layout where one exists,
    # else a new net from a new cell
    resolved = {}
    cone = []

    def resolve(net):
        net = new_root(net)
        if net in resolved:
            return resolved[net]
        cell, pin = new_driver[net]
        if not cell:
            if net == args.clock_port:
                result = ('clock', net)
            else:
                result = ('layout', net)
        else:
            master, pins = new_cells[cell]
            if master.startswith('sg13g2_tie'):
                result = ('tie', 'hi' if 'tiehi' in master else 'lo')
            elif master.startswith('RM_') or (is_register(master) and cell not in new_registers_added):
                layout_master, layout_pins = layout_cells.get(cell, (None, {}))
                if layout_pins.get(pin) is None:
                    raise SystemExit(f'{cell}/{pin} drives {net} but has no net in the start layout')
                result = ('layout', layout_pins[pin])
            elif is_register(master):
                result = ('new', net)
            else:
                inputs = {input_pin: resolve(pins[input_pin]) for input_pin in pins_of(master, pins, 'input')}
                result = ('new', net)
                if all(kind == 'layout' for kind, _ in inputs.values()):
                    key = function_key(master, {pin: layout_class(value) for pin, (_, value) in inputs.items()})
                    if key in layout_index:
                        result = ('layout', layout_index[key])
                if result[0] == 'new':
                    cone.append(cell)
        resolved[net] = result
        return result

    starts = sorted(new_registers_added) + kept
    for name in starts:
        master, pins = new_cells[name]
        for pin in pins_of(master, pins, 'input'):
            if name in kept and pin != 'D':
                continue
            resolve(pins[pin])

    for cell in list(new_registers_added) + cone:
        for net in new_cells[cell][1].values():
            resolve(net)

    # names in the layout: new nets and combinational cells get the prefix, new registers and gates keep theirs
    new_nets = sorted({value for kind, value in resolved.values() if kind == 'new'})
    net_names = {net: f'{args.prefix}n{index}' for index, net in enumerate(new_nets)}
    cell_names = {cell: f'{args.prefix}c{index}' for index, cell in enumerate(sorted(set(cone)))}
    # the layout keeps brackets inside a name escaped, as its netlist reader stored the release registers
    for cell in new_registers_added:
        cell_names[cell] = cell.replace('[', '\\[').replace(']', '\\]')

    def target(net):
        kind, value = resolve(net)
        if kind == 'new':
            return ['net', net_names[value]]
        if kind == 'layout':
            return layout_target(value)
        return [kind, value]

    pin_lines = []
    loads = defaultdict(int)
    for cell in sorted(cell_names):
        master, pins = new_cells[cell]
        for pin in sorted(pins):
            if pin in pins_of(master, pins, 'output') and resolve(pins[pin])[0] != 'new':
                continue
            words = target(pins[pin])
            pin_lines.append((cell_names[cell], pin, words))
            if words[0] != 'net':
                loads[' '.join(words)] += 1
    reconnect = []
    for cell in kept:
        words = target(new_cells[cell][1]['D'])
        reconnect.append((cell, 'D', words))
        if words[0] != 'net':
            loads[' '.join(words)] += 1

    # OR patches: the module's cells, and an OR gate between each patched register's release data net and its
    # data pin; the release cone keeps every load it had
    register_index = defaultdict(list)
    for name, (master, _) in new_cells.items():
        if is_register(master):
            register_index[('new', name.split('$')[0])].append(name)
    for name, (master, _) in layout_cells.items():
        if is_register(master):
            register_index[('layout', name.split('$')[0])].append(name)

    def register(netlist, name):
        found = register_index.get((netlist, name), [])
        if len(found) != 1:
            raise SystemExit(f'{len(found)} registers named {name} in the {netlist} netlist')
        return found[0]

    def register_output(name):
        found = register_index.get(('new', name), [])
        if len(found) == 1 and found[0] in new_registers_added:
            return target(new_cells[found[0]][1]['Q'])
        return ['pin', register('layout', name), 'Q']

    module_lines = []
    module_cells_out = []
    module_nets_out = []
    or_report = []
    if args.or_patches:
        rules = {'module': [], 'input': [], 'or': []}
        for line in open(args.or_patches):
            words = line.split('#')[0].split()
            if not words:
                continue
            if words[0] not in rules or len(words) != 3:
                raise SystemExit(f'{args.or_patches}: line not understood: {line.strip()}')
            rules[words[0]].append(words[1:])
        if len(rules['module']) != 1 or not args.or_netlist:
            raise SystemExit(f'{args.or_patches}: one module line and --or-netlist are needed')
        module = rules['module'][0][0]
        module_ports, module_cells = read_netlist(args.or_netlist)
        module_driver = drivers(module_ports, module_cells)

        def expand(pattern, other, direction):
            """module port bits that match pattern, each with other's * replaced by its bit"""
            if pattern.count('*') != other.count('*') or pattern.count('*') > 1:
                raise SystemExit(f'{args.or_patches}: {pattern} and {other} need one * each or none')
            expression = re.compile(re.escape(pattern).replace(r'\*', r'(\d+)'))
            pairs = []
            for port, port_direction in module_ports.items():
                found = expression.fullmatch(port)
                if found and port_direction == direction:
                    pairs.append((port, other.replace('*', found.group(1)) if found.groups() else other))
            if not pairs:
                raise SystemExit(f'{args.or_patches}: no {direction} of {module} matches {pattern}')
            return pairs

        binding = {}
        for pattern, name in rules['input']:
            for port, register_name in expand(pattern, name, 'input'):
                binding[port] = register_output(register_name)
        unbound = sorted(port for port, direction in module_ports.items() if direction == 'input' and port not in binding)
        if unbound:
            raise SystemExit(f'inputs of {module} bound to no register: {unbound[:10]}')

        def module_source(net):
            while True:
                cell, pin = module_driver.get(net, (None, None))
                if cell is None:
                    raise SystemExit(f'net {net} of {module} has no driver')
                if not cell:
                    return ('input', net)
                master, pins = module_cells[cell]
                if master.startswith('sg13g2_tie'):
                    return ('tie', 'hi' if 'tiehi' in master else 'lo')
                if not is_buffer(master):
                    return ('cell', net)
                net = pins['A']

        logic = sorted(name for name, (master, _) in module_cells.items()
                       if not master.startswith('sg13g2_tie') and not is_buffer(master))
        module_names = {cell: f'{args.prefix}{module}_c{index}' for index, cell in enumerate(logic)}
        module_net_names = {}
        for cell in logic:
            master, pins = module_cells[cell]
            for pin in pins_of(master, pins, 'output'):
                module_net_names[pins[pin]] = f'{args.prefix}{module}_n{len(module_net_names)}'

        def module_target(net):
            kind, value = module_source(net)
            if kind == 'input':
                return binding[value]
            if kind == 'tie':
                return ['tie', value]
            return ['net', module_net_names[value]]

        for cell in logic:
            master, pins = module_cells[cell]
            module_cells_out.append((module_names[cell], master))
            for pin in sorted(pins):
                module_lines.append((module_names[cell], pin, module_target(pins[pin])))
        module_nets_out = list(module_net_names.values())

        kept_names = set(kept)
        for pattern, name in rules['or']:
            for port, register_name in expand(pattern, name, 'output'):
                cell = register('layout', register_name)
                if cell in kept_names:
                    raise SystemExit(f'{cell} is both a changed register and an OR patch')
                kind, value = module_source(port)
                if (kind, value) == ('tie', 'lo'):
                    or_report.append(f'  {cell}: {module}.{port} is 0, left as it is')
                    continue
                if kind == 'tie':
                    raise SystemExit(f'{module}.{port} is constant 1')
                data = layout_cells[cell][1].get('D')
                if data is None:
                    raise SystemExit(f'{cell} has no data net in the start layout')
                gate = f'{args.prefix}or{len(reconnect)}'
                net = f'{gate}_n'
                module_cells_out.append((gate, args.or_cell))
                module_nets_out.append(net)
                module_lines.append((gate, 'A', layout_target(data)))
                module_lines.append((gate, 'B', module_target(port)))
                module_lines.append((gate, 'X', ['net', net]))
                reconnect.append((cell, 'D', ['net', net]))
                or_report.append(f'  {cell}: OR {module}.{port} by {gate}')

    with open(args.tcl, 'w') as out:
        out.write(f'# generated by scripts/eco_cones.py from {args.new} and {args.layout}\n')
        out.write('set eco_nets {\n')
        for net in sorted(net_names.values(), key=lambda text: int(text[len(args.prefix) + 1:])):
            out.write(f'  {net}\n')
        for net in module_nets_out:
            out.write(f'  {net}\n')
        out.write('}\n')
        out.write('set eco_cells {\n')
        for cell in sorted(cell_names):
            out.write(f'  {{{tcl_word(cell_names[cell])} {new_cells[cell][0]}}}\n')
        for cell, master in module_cells_out:
            out.write(f'  {{{tcl_word(cell)} {master}}}\n')
        out.write('}\n')
        for name, lines in (('eco_pins', pin_lines + module_lines), ('eco_reconnect', reconnect)):
            out.write(f'set {name} {{\n')
            for cell, pin, words in lines:
                out.write(f'  {{{tcl_word(cell)} {tcl_word(pin)} {{{" ".join(tcl_word(word) for word in words)}}}}}\n')
            out.write('}\n')

    masters = defaultdict(int)
    for cell in cell_names:
        masters[new_cells[cell][0]] += 1
    with open(args.report, 'w') as out:
        out.write(f'registers: release {len(old_registers)}, patched {len(new_registers)}, added {len(added)}, '
                  f'changed list {len(changed)} ({len(kept)} kept, D only)\n')
        reused = sum(1 for kind, _ in resolved.values() if kind == 'layout')
        out.write(f'cells to add: {len(cell_names)} ({len(cone)} combinational), nets to add: {len(net_names)}, '
                  f'cone nets found in the start layout: {reused}\n')
        for master in sorted(masters):
            out.write(f'  {master:32s} {masters[master]:5d}\n')
        if args.or_patches:
            out.write(f'OR patches: {len(module_cells_out)} cells added, {len(or_report)} registers\n')
            out.write('\n'.join(or_report) + '\n')
        out.write('start-layout nets that gain loads\n')
        for words in sorted(loads, key=lambda text: (-loads[text], text)):
            out.write(f'  {loads[words]:4d} {words}\n')
    print(open(args.report).read().split('start-layout nets')[0], end='')


if __name__ == '__main__':
    main()
