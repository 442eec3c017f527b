#!/usr/bin/env python3
"""Fails if a register in the combinational fan-in of a table SRAM's enables, address or masks has an asynchronous
clear or set that is not tied inactive."""
import argparse
import re
import sys
from collections import Counter

TABLE_MACROS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
TRACED_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_BM", "A_DLY", "A_BIST_EN")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


class CheckError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    lines = []
    line = 1
    last = 0
    for found in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", last, found.start())
        last = found.start()
        tokens.append(found.group(0))
        lines.append(line)
    position = 0

    def statement_list(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if position >= len(tokens):
                raise CheckError(f"{path}: statement {name} cut short")
            if tokens[position] == ":":
                # a simple attribute ends at its semicolon or, where that is left out, at the end of its line
                line = lines[position]
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "}") and lines[position] == line:
                    words.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group.groups.append(child)
                    statement_list(child)
                else:
                    group.attributes.setdefault(name, arguments)
            else:
                raise CheckError(f"{path}: cannot read the statement at {name} {tokens[position]}")
        if group.kind != "file":
            raise CheckError(f"{path}: group {group.kind} {group.arguments} is not closed")

    top = Group("file", [])
    statement_list(top)
    return top


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.kind = None
        self.asynchronous = []

    def bus_bits(self, pin):
        return self.buses.get(pin, [pin])


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        libraries = library.children("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for lib in libraries:
            types = {}
            for bus_type in lib.children("type"):
                low = int(bus_type.attribute("bit_to", "0"))
                high = int(bus_type.attribute("bit_from", "0"))
                types[bus_type.arguments[0]] = (high, low)
            for group in lib.children("cell"):
                name = group.arguments[0]
                if name not in cells:
                    cells[name] = make_cell(path, name, group, types)
    return cells


def make_cell(path, name, group, types):
    cell = Cell(name)
    for pin in group.children("pin"):
        for pin_name in pin.arguments:
            cell.directions[pin_name] = pin.attribute("direction", "")
            if pin.attribute("function") is not None:
                cell.functions[pin_name] = pin.attribute("function")
    for bus in group.children("bus"):
        bus_name = bus.arguments[0]
        bus_type = bus.attribute("bus_type")
        if bus_type not in types:
            raise CheckError(f"{path}: bus {name}/{bus_name} of unknown type {bus_type}")
        high, low = types[bus_type]
        step = -1 if high >= low else 1
        bits = [f"{bus_name}[{index}]" for index in range(high, low + step, step)]
        cell.buses[bus_name] = bits
        direction = bus.attribute("direction", "")
        for bit in bits:
            cell.directions[bit] = direction
    outputs = [pin for pin, direction in cell.directions.items() if direction in ("output", "inout")]
    gate = group.attribute("clock_gating_integrated_cell")
    sequential = [child for child in group.groups if child.kind in SEQUENTIAL_GROUPS]
    if gate is not None:
        cell.kind = "clock gate"
    elif sequential:
        cell.kind = "memory" if any(child.kind == "memory" for child in sequential) else "register"
        for child in sequential:
            if child.kind == "statetable":
                raise CheckError(f"{path}: {name} is described by a state table alone")
            for attribute in ("clear", "preset"):
                expression = child.attribute(attribute)
                if expression is not None:
                    cell.asynchronous.append((attribute, expression))
    elif not outputs:
        cell.kind = "passive"
    else:
        cell.kind = "logic" if all(pin in cell.functions for pin in outputs) else "opaque"
    return cell


# liberty functions, three-valued: 0, 1 or None for unknown

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(found.group(1))
        position = found.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        token = peek()
        if token is None:
            raise CheckError(f"function {text!r} ends early")
        if token == "!":
            take()
            node = ("not", [unary()])
        elif token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token in ("*", "&", "+", "|", "^", ")", "'"):
            raise CheckError(f"cannot read the function {text!r}")
        else:
            node = ("pin", take())
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = disjunction()
    if index != len(tokens):
        raise CheckError(f"cannot read the function {text!r}")
    return tree


def evaluate(tree, values):
    kind, payload = tree
    if kind == "const":
        return payload
    if kind == "pin":
        return values.get(payload)
    results = [evaluate(child, values) for child in payload]
    if kind == "not":
        return None if results[0] is None else 1 - results[0]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def function_pins(tree):
    kind, payload = tree
    if kind == "pin":
        return {payload}
    if kind == "const":
        return set()
    pins = set()
    for child in payload:
        pins |= function_pins(child)
    return pins


# verilog netlist

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\(\*.*?\*\))|([()\[\]{},;.:=#])|(\S)",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def shown(name):
    if name.startswith("\\"):
        return name[1:].replace(" [", "[").rstrip()
    return name


def verilog_tokens(text):
    blanked = re.sub(r"//[^\n]*|/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.S)
    tokens = []
    line = 1
    last = 0
    for found in VERILOG_TOKEN.finditer(blanked):
        line += blanked.count("\n", last, found.start())
        last = found.start()
        if found.group(1) is not None:
            # an escaped name keeps its backslash and closing space, so that it differs from a bit of a bus
            name = found.group(1)
            if not SIMPLE_NAME.match(name):
                name = f"\\{name} "
            tokens.append(Token("name", name, found.start(), found.end(), line))
        elif found.group(2) is not None:
            tokens.append(Token("number", found.group(2), found.start(), found.end(), line))
        elif found.group(3) is not None:
            tokens.append(Token("name", found.group(3), found.start(), found.end(), line))
        elif found.group(4) is not None:
            tokens.append(Token("number", found.group(4), found.start(), found.end(), line))
        elif found.group(5) is not None:
            continue
        elif found.group(6) is not None:
            tokens.append(Token("symbol", found.group(6), found.start(), found.end(), line))
        else:
            tokens.append(Token("other", found.group(7), found.start(), found.end(), line))
    return tokens


def constant_bits(text):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not found:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(found.group(1)) if found.group(1) else 32
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = ["x"] * width
        else:
            value = int(digits)
            bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    if len(bits) < width:
        fill = "x" if bits and bits[0] == "x" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []
        self.supplies = {}


def read_netlist(path, top):
    text = open(path).read()
    tokens = verilog_tokens(text)
    netlist = Netlist()
    index = 0

    def fail(message, token=None):
        token = token or (tokens[index] if index < len(tokens) else tokens[-1])
        raise CheckError(f"{path}:{token.line}: {message}")

    def expect(text_wanted):
        nonlocal index
        if index >= len(tokens) or tokens[index].text != text_wanted:
            fail(f"expected {text_wanted!r}")
        index += 1

    def range_of():
        nonlocal index
        if tokens[index].text != "[":
            return None
        index += 1
        high = int(tokens[index].text)
        index += 1
        expect(":")
        low = int(tokens[index].text)
        index += 1
        expect("]")
        return high, low

    def bits_of(name, selection=None):
        span = netlist.ranges.get(name)
        if selection is None:
            if span is None:
                return [name]
            high, low = span
        else:
            high, low = selection
            if span is None:
                fail(f"{name} is selected but declared without a range")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        nonlocal index
        token = tokens[index]
        if token.text == "{":
            index += 1
            if tokens[index].kind == "number" and index + 1 < len(tokens) and tokens[index + 1].text == "{":
                count = int(tokens[index].text)
                index += 1
                inner = expression()
                expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(expression())
                if tokens[index].text == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if token.kind == "number":
            index += 1
            return [f"'{bit}" for bit in constant_bits(token.text)]
        if token.kind == "name":
            index += 1
            name = token.text
            if tokens[index].text == "[":
                index += 1
                high = int(tokens[index].text)
                index += 1
                if tokens[index].text == ":":
                    index += 1
                    low = int(tokens[index].text)
                    index += 1
                    expect("]")
                    return bits_of(name, (high, low))
                expect("]")
                return bits_of(name, (high, high))
            return bits_of(name)
        fail(f"cannot read the expression at {token.text!r}")

    modules = 0
    while index < len(tokens):
        token = tokens[index]
        if token.text != "module":
            fail(f"unexpected {token.text!r} outside a module")
        index += 1
        name = tokens[index].text
        index += 1
        modules += 1
        if netlist.module is not None:
            fail(f"a second module {name}: the netlist must be flat")
        netlist.module = name
        if tokens[index].text == "(":
            while tokens[index].text != ")":
                if tokens[index].text in ("input", "output", "inout"):
                    fail("ports declared in the module header are not read")
                index += 1
            index += 1
        expect(";")
        while True:
            if index >= len(tokens):
                fail("module not closed")
            token = tokens[index]
            word = token.text
            if word == "endmodule":
                index += 1
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index += 1
                if tokens[index].text in ("wire", "logic", "reg"):
                    index += 1
                span = range_of()
                while True:
                    declared = tokens[index].text
                    index += 1
                    if span is not None:
                        netlist.ranges[declared] = span
                    bits = bits_of(declared)
                    if word == "input":
                        netlist.inputs.update(bits)
                    elif word in ("output", "inout"):
                        netlist.outputs.update(bits)
                    elif word.startswith("supply"):
                        for bit in bits:
                            netlist.supplies[bit] = word[-1]
                    if tokens[index].text == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                continue
            if word == "assign":
                index += 1
                while True:
                    left = expression()
                    expect("=")
                    right = expression()
                    if len(left) != len(right):
                        fail("assignment of unequal widths")
                    netlist.aliases.extend(zip(left, right, [token.line] * len(left)))
                    if tokens[index].text == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                continue
            if token.kind == "name":
                cell_name = word
                index += 1
                if tokens[index].text == "#":
                    fail(f"parameters of {cell_name} are not read")
                instance = Instance(cell_name, shown(tokens[index].text))
                index += 1
                expect("(")
                while tokens[index].text != ")":
                    if tokens[index].text == ",":
                        index += 1
                        continue
                    if tokens[index].text != ".":
                        fail(f"connection by order in {instance.name}")
                    index += 1
                    pin = tokens[index].text
                    index += 1
                    expect("(")
                    start = tokens[index].start
                    if tokens[index].text == ")":
                        bits = []
                    else:
                        bits = expression()
                    end = tokens[index].start
                    expect(")")
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, end)
                index += 1
                expect(";")
                netlist.instances.append(instance)
                continue
            fail(f"cannot read the statement at {word!r}")
    if modules == 0:
        raise CheckError(f"{path}: no module")
    if top and netlist.module != top:
        raise CheckError(f"{path}: module {netlist.module}, expected {top}")
    return netlist, text


# connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.unknown = set()
        for bit in netlist.inputs:
            self.add_driver(bit, ("port", bit))
        for bit, value in netlist.supplies.items():
            self.add_driver(bit, ("const", value))
        for left, right, line in netlist.aliases:
            self.add_driver(left, ("alias", right, line))
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                pin_bits = cell.bus_bits(pin)
                direction = cell.directions.get(pin_bits[0])
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if direction in ("output", "inout") and bits:
                    if len(bits) != len(pin_bits):
                        raise CheckError(f"{instance.name}/{pin}: {len(bits)} bits on a pin of {len(pin_bits)}")
                    for bit, pin_bit in zip(bits, pin_bits):
                        if not bit.startswith("'"):
                            self.add_driver(bit, ("cell", instance, pin_bit))

    def add_driver(self, bit, driver):
        self.drivers.setdefault(bit, []).append(driver)

    def input_bits(self, instance):
        cell = self.cells[instance.cell]
        bits = {}
        for pin, connected in instance.pins.items():
            pin_bits = cell.bus_bits(pin)
            if len(connected) not in (0, len(pin_bits)):
                raise CheckError(f"{instance.name}/{pin}: {len(connected)} bits on a pin of {len(pin_bits)}")
            for index, pin_bit in enumerate(pin_bits):
                bits[pin_bit] = connected[index] if connected else None
        return bits

    def driver(self, bit):
        if bit.startswith("'"):
            return ("const", bit[1])
        drivers = self.drivers.get(bit, [])
        if not drivers:
            raise CheckError(f"net {shown(bit)} has no driver")
        if len(drivers) > 1:
            raise CheckError(f"net {shown(bit)} has {len(drivers)} drivers")
        return drivers[0]

    def value(self, bit, visiting=None):
        visiting = visiting if visiting is not None else set()
        if bit in visiting:
            return None
        visiting.add(bit)
        driver = self.driver(bit)
        if driver[0] == "const":
            return int(driver[1]) if driver[1] in "01" else None
        if driver[0] == "alias":
            return self.value(driver[1], visiting)
        if driver[0] != "cell":
            return None
        instance, pin = driver[1], driver[2]
        cell = self.cells[instance.cell]
        if cell.kind == "opaque":
            raise CheckError(f"net {shown(bit)} is driven by {instance.name} ({instance.cell}), which has no function")
        if cell.kind != "logic":
            return None
        tree = parse_function(cell.functions[pin])
        connected = self.input_bits(instance)
        values = {}
        for name in function_pins(tree):
            if connected.get(name) is None:
                raise CheckError(f"{instance.name}/{name} is not connected")
            values[name] = self.value(connected[name], visiting)
        return evaluate(tree, values)


def trace(design, bit, memo, active):
    if bit in memo:
        return memo[bit]
    if bit in active:
        raise CheckError(f"combinational loop through net {shown(bit)}")
    active.add(bit)
    driver = design.driver(bit)
    sources = set()
    if driver[0] == "const":
        if driver[1] not in "01":
            raise CheckError(f"net {shown(bit)} is tied to x")
        sources.add(("constant", driver[1]))
    elif driver[0] == "port":
        sources.add(("port", driver[1]))
    elif driver[0] == "alias":
        sources |= trace(design, driver[1], memo, active)
    else:
        instance, pin = driver[1], driver[2]
        cell = design.cells[instance.cell]
        if cell.kind == "logic" and cell.functions[pin].strip() in ("0", "1"):
            sources.add(("constant", cell.functions[pin].strip()))
        elif cell.kind == "logic":
            connected = design.input_bits(instance)
            for name, direction in cell.directions.items():
                if direction != "input":
                    continue
                if connected.get(name) is None:
                    raise CheckError(f"{instance.name}/{name} is not connected")
                sources |= trace(design, connected[name], memo, active)
        elif cell.kind in ("register", "memory", "clock gate"):
            sources.add(("register", instance))
        else:
            raise CheckError(f"net {shown(bit)} is driven by {instance.name} ({instance.cell}), which has no function")
    active.discard(bit)
    memo[bit] = frozenset(sources)
    return memo[bit]


def source_names(sources):
    names = []
    for kind, item in sorted(sources, key=lambda source: (source[0], str(getattr(source[1], "name", source[1])))):
        names.append(f"{kind} {item.name if kind == 'register' else shown(item)}")
    return ", ".join(names)


def asynchronous_pins(design, instance, memo=None):
    cell = design.cells[instance.cell]
    connected = design.input_bits(instance)
    found = []
    for attribute, expression in cell.asynchronous:
        tree = parse_function(expression)
        values = {}
        nets = []
        for name in sorted(function_pins(tree)):
            if connected.get(name) is None:
                raise CheckError(f"{instance.name}/{name} is not connected")
            values[name] = design.value(connected[name])
            if memo is None:
                nets.append(f"{name}={shown(connected[name])}")
            else:
                sources = source_names(trace(design, connected[name], memo, set()))
                nets.append(f"{name}={shown(connected[name])} from {sources}")
        if evaluate(tree, values) != 0:
            found.append((attribute, expression, nets))
    return found


def pin_list(pins):
    groups = {}
    for pin in pins:
        found = re.match(r"(.*)\[(\d+)\]$", pin)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            groups.setdefault(pin, [])
    words = []
    for name in sorted(groups):
        bits = sorted(groups[name])
        words.append(f"{name}[{','.join(str(bit) for bit in bits)}]" if bits else name)
    return " ".join(words)


def check(design, macros, traced_pins):
    tables = [instance for instance in design.netlist.instances if instance.cell in macros]
    if not tables:
        raise CheckError(f"no table SRAM ({', '.join(macros)}) in the netlist")
    memo = {}
    reaches = {}
    pins_traced = 0
    lines = []
    for table in sorted(tables, key=lambda instance: instance.name):
        cell = design.cells.get(table.cell)
        if cell is None:
            raise CheckError(f"{table.cell} is not in the libraries given")
        connected = design.input_bits(table)
        registers = set()
        ports = set()
        for pin in traced_pins:
            if pin not in cell.buses and pin not in cell.directions:
                raise CheckError(f"{table.cell} has no pin {pin}")
            for pin_bit in cell.bus_bits(pin):
                bit = connected.get(pin_bit)
                if bit is None:
                    raise CheckError(f"{table.name}/{pin_bit} is not connected")
                sources = trace(design, bit, memo, set())
                pins_traced += 1
                for source in sources:
                    if source[0] == "register":
                        registers.add(source[1].name)
                        reaches.setdefault(source[1].name, (source[1], set()))[1].add(f"{table.name}/{pin_bit}")
                    elif source[0] == "port":
                        ports.add(shown(source[1]))
        pins = sum(len(cell.bus_bits(pin)) for pin in traced_pins)
        lines.append(f"table {table.name} ({table.cell}): {pins} pins, {len(registers)} registers, ports "
                     f"{' '.join(sorted(ports)) or 'none'}")
    cleared = []
    reset_memo = {}
    for name in sorted(reaches):
        instance, pins = reaches[name]
        for attribute, expression, nets in asynchronous_pins(design, instance, reset_memo):
            cleared.append(f"ASYNC {name} ({instance.cell}) {attribute} \"{expression}\" {' '.join(nets)} "
                           f"reaches {pin_list(pins)}")
    return lines, cleared, pins_traced, len(reaches), reaches


def plant_clear(design, text, reaches, output):
    clean = []
    for name in sorted(reaches):
        instance, pins = reaches[name]
        cell = design.cells[instance.cell]
        if cell.kind == "register" and cell.asynchronous and not asynchronous_pins(design, instance):
            clean.append((not any("A_WEN" in pin or "A_MEN" in pin for pin in pins), name, instance))
    if not clean:
        raise CheckError("no register with a tied clear in the fan-in to plant a fault on")
    instance = sorted(clean)[0][2]
    cell = design.cells[instance.cell]
    attribute, expression = [entry for entry in cell.asynchronous if entry[0] == "clear"][0]
    pins = sorted(function_pins(parse_function(expression)))
    if len(pins) != 1:
        raise CheckError(f"{instance.cell}: clear \"{expression}\" has {len(pins)} pins")
    pin = pins[0]

    # the net most often found on that pin of cells of the same kind, which is the core reset
    nets = Counter()
    for other in design.netlist.instances:
        if other.cell in design.cells and design.cells[other.cell].asynchronous and pin in other.pins:
            bits = other.pins[pin]
            if len(bits) == 1 and design.value(bits[0]) is None:
                nets[bits[0]] += 1
    if not nets:
        raise CheckError(f"no register with a driven {pin} to take the reset net from")
    net = nets.most_common(1)[0][0]
    start, end = instance.spans[pin]
    with open(output, "w") as handle:
        handle.write(text[:start] + net + text[end:])
    return instance.name, pin, shown(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append")
    parser.add_argument("--plant-clear", metavar="NETLIST",
                        help="write a copy of the netlist in which one register of the fan-in takes the core reset")
    args = parser.parse_args()
    macros = tuple(args.macro or TABLE_MACROS)

    try:
        cells = read_cells(args.lib)
        netlist, text = read_netlist(args.netlist, args.top)
        design = Design(netlist, cells)
        if design.unknown:
            raise CheckError(f"cells not in the libraries: {' '.join(sorted(design.unknown))}")
        lines, cleared, pins, registers, reaches = check(design, macros, TRACED_PINS)
        if args.plant_clear:
            name, pin, net = plant_clear(design, text, reaches, args.plant_clear)
            print(f"planted {name} {pin} <- {net}")
            return 0
    except (CheckError, OSError, ValueError, IndexError, RecursionError) as error:
        print(f"ERROR {error}")
        print("TABLE_FANIN FAIL tables=0 pins=0 registers=0 asynchronous=0 errors=1")
        return 1

    for line in lines:
        print(line)
    for line in cleared:
        print(line)
    verdict = "FAIL" if cleared else "PASS"
    print(f"TABLE_FANIN {verdict} tables={len(lines)} pins={pins} registers={registers} asynchronous={len(cleared)} "
          f"errors=0")
    return 1 if cleared else 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
