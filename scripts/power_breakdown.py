#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

CLOCK_PORTS = ("clk", "cfg_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
TOLERANCE = 0.001


class Failure(Exception):
    pass


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


def is_sram(cell):
    return cell.startswith("RM_")


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# instances.tsv

def read_instances(path):
    power = {}
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, cell = fields[0], fields[1]
            if not name:
                raise Failure(f"{path}:{number}: instance without a name")
            if not cell:
                raise Failure(f"{path}:{number}: instance {name} has no cell")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed power figures {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage of {name} do not add up to its total")
            if name in power:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            power[name] = (cell, values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


# activity.tcl

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "",
}


def read_activity(path):
    activity = {}
    closed = False
    with open(need_file(path)) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed activity {line}")
                activity[match.group(1).replace("\\", "")] = (density, duty)
            elif line.strip() in ACTIVITY_TAIL:
                closed = closed or line.startswith("foreach {objects setter}")
            else:
                raise Failure(f"{path}:{number}: unparsed line {line[:120]}")
    if not activity:
        raise Failure(f"{path}: no activity")
    if not closed:
        raise Failure(f"{path}: the closing loop that applies the activity is missing, so the file is incomplete")
    return activity


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def expand(tokens, netlist, where):
    bits = []
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            position += 1
        elif re.match(r"\\|[A-Za-z_]", token):
            name = name_at(position)
            if tokens[position + 1:position + 2] == ["["]:
                close = tokens.index("]", position)
                inside = tokens[position + 2:close]
                if len(inside) == 1:
                    bits.append(f"{name}[{inside[0]}]")
                elif len(inside) == 3 and inside[1] == ":":
                    high, low = int(inside[0]), int(inside[2])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    raise Failure(f"{where}: unparsed select {' '.join(tokens[position:close + 1])}")
                position = close + 1
            elif name in netlist.widths:
                high, low = netlist.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                position += 1
            else:
                bits.append(name)
                position += 1
        else:
            raise Failure(f"{where}: unparsed connection {' '.join(tokens)}")
    return bits


def read_netlist(path):
    with open(need_file(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    modules = 0

    for statement in re.split(r";", text):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        where = f"{path}: statement '{' '.join(tokens[:6])} ...'"
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
        keyword = tokens[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path}: more than one module, a flat netlist is expected")
            continue
        if keyword in ("input", "output", "inout", "wire"):
            body = tokens[1:]
            width = None
            if body[:1] == ["["]:
                close = body.index("]")
                width = (int(body[1]), int(body[3]))
                body = body[close + 1:]
            for name in (token.lstrip("\\") for token in body if token != ","):
                if width:
                    netlist.widths[name] = width
                if keyword != "wire":
                    netlist.ports[name] = keyword
            continue
        if keyword == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], netlist, where)
            right = expand(tokens[equal + 1:], netlist, where)
            if len(left) != len(right):
                raise Failure(f"{where}: widths differ")
            for target, value in zip(left, right):
                if value is not None:
                    netlist.alias[target] = value
            continue

        # cell instance
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Failure(f"{where}: unparsed statement")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        if name in netlist.cells:
            raise Failure(f"{where}: instance {name} appears twice")
        netlist.cells[name] = cell
        connections = {}
        body = tokens[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise Failure(f"{where}: unparsed pin list near {' '.join(body[position:position + 4])}")
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = expand(body[position + 3:end], netlist, where)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = end + 1
        netlist.pins[name] = connections

    if modules != 1:
        raise Failure(f"{path}: no module found")

    # drivers and loads
    for name, direction in netlist.ports.items():
        bits = [name] if name not in netlist.widths else expand([name], netlist, path)
        for bit in bits:
            if direction == "input":
                netlist.driver[netlist.net(bit)] = ("", bit)
    for name, connections in netlist.pins.items():
        for pin, net in connections.items():
            if net is None:
                continue
            net = netlist.net(net)
            connections[pin] = net
            if pin.split("[")[0] in OUTPUT_PINS:
                if net in netlist.driver:
                    raise Failure(f"{path}: net {net} has two drivers ({name}.{pin} and {'.'.join(netlist.driver[net])})")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def output_net(netlist, name):
    for pin, net in netlist.pins[name].items():
        if pin.split("[")[0] in OUTPUT_PINS and net is not None:
            return net
    return None


# clock network

def trace_clocks(netlist):
    network = {}
    gates = {}
    sinks = {}
    others = []
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            raise Failure(f"clock port {port} is not in the netlist")
        pending = [(netlist.net(port), port, None)]
        while pending:
            net, root, gate = pending.pop()
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if is_buffer(cell):
                    if name in network:
                        continue
                    network[name] = (root, gate)
                    pending.append((output_net(netlist, name), root, gate))
                elif is_clock_gate(cell) and pin == "CLK":
                    if name in gates:
                        continue
                    gates[name] = root
                    pending.append((netlist.pins[name]["GCLK"], root, gate_name(name)))
                elif (is_flop(cell) and pin == "CLK") or (is_sram(cell) and pin == "A_CLK"):
                    sinks[(name, pin)] = (root, gate)
                else:
                    others.append((name, pin, cell, root))
    return network, gates, sinks, others


def gate_name(instance):
    name = re.sub(r"_part\d+$", "", instance)
    return re.sub(r"\.u_cell$", "", name)


def register_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# units

def named_unit(name):
    if "." in name:
        return name.split(".")[0]
    if "$" in name:
        return "top"
    return None


def majority(votes):
    known = Counter(vote for vote in votes if vote is not None)
    if not known:
        return None
    unit, count = known.most_common(1)[0]
    return unit if count * 2 > len(votes) else None


def assign_units(netlist):
    units = {name: named_unit(name) for name in netlist.cells}
    state = {}

    def by_loads(name):
        if units[name] is not None:
            return units[name]
        if name in state:
            return state[name]
        state[name] = None
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            net = output_net(netlist, current)
            loads = netlist.loads.get(net, []) if net else []
            open_loads = [load for load, _ in loads if units[load] is None and load not in state]
            if not expanded and open_loads:
                stack.append((current, True))
                for load in open_loads:
                    state[load] = None
                    stack.append((load, False))
                continue
            votes = [units[load] if units[load] is not None else state.get(load) for load, _ in loads]
            if net in netlist.ports or (net and net.split("[")[0] in netlist.ports):
                votes.append(None)
            state[current] = majority(votes)
        return state[name]

    for name in netlist.cells:
        by_loads(name)
    resolved = {name: units[name] or state.get(name) for name in netlist.cells}

    # cells that feed ports or mixed loads take the unit of their drivers
    changed = True
    while changed:
        changed = False
        for name, unit in resolved.items():
            if unit is not None:
                continue
            votes = []
            for pin, net in netlist.pins[name].items():
                if net is None or pin.split("[")[0] in OUTPUT_PINS:
                    continue
                source = netlist.driver.get(net)
                votes.append(resolved.get(source[0]) if source and source[0] else None)
            unit = majority(votes)
            if unit is not None:
                resolved[name] = unit
                changed = True
    return {name: unit or "unassigned" for name, unit in resolved.items()}


# report figures

def read_report(path):
    with open(need_file(path)) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{path}: no power_mw figure")
    return figures


# tables

def fixed(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def rst_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            cells.append(cell.ljust(widths[column]) if column == 0 or index == 0 else cell.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip() or "..")
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


class Output:
    def __init__(self):
        self.parts = []
        self.records = []

    def heading(self, title, mark="-"):
        self.parts.append(f"{title}\n{mark * len(title)}\n")

    def text(self, paragraph):
        self.parts.append(textwrap.fill(" ".join(paragraph.split()), 110, break_on_hyphens=False) + "\n")

    def table(self, key, headers, rows, values=None):
        self.parts.append(rst_table(headers, rows) + "\n")
        for row, raw in zip(rows, values or rows):
            for header, value in zip(headers[1:], raw[1:]):
                self.records.append((key, str(raw[0]), header, str(value)))


# analysis

def analyse(arguments):
    signoff = arguments.signoff_dir
    power = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    figures = read_report(arguments.report or os.path.join(signoff, "report.json"))
    netlist = read_netlist(arguments.netlist)

    # instances match the netlist
    physical = [name for name in power if name not in netlist.cells]
    for name in physical:
        if power[name][1][3] != 0.0:
            raise Failure(f"{name} ({power[name][0]}) has power but is not in the netlist")
    for name, cell in netlist.cells.items():
        if name not in power:
            raise Failure(f"{name} ({cell}) is in the netlist but has no power figures")
        if power[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")

    def toggles(name, pin):
        key = f"{name}.{pin}" if name else pin
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key]

    frequency = {port: toggles("", port)[0] / 2 for port in CLOCK_PORTS}
    for port, value in frequency.items():
        if value <= 0:
            raise Failure(f"clock port {port} does not toggle in the activity")

    network, gate_roots, sinks, others = trace_clocks(netlist)
    units = assign_units(netlist)
    flops = [name for name, cell in netlist.cells.items() if is_flop(cell)]
    srams = sorted(name for name, cell in netlist.cells.items() if is_sram(cell))
    for name in flops:
        if (name, "CLK") not in sinks:
            raise Failure(f"flop {name} is not reached from a clock port through buffers and clock gates")

    # clock pin energy of flops whose Q never toggles
    energies = defaultdict(list)
    for name in flops:
        clock = toggles(name, "CLK")[0]
        if clock > 0 and toggles(name, "Q")[0] == 0:
            energies[netlist.cells[name]].append(power[name][1][0] / (clock / 2))
    clock_energy = {}
    for cell in sorted({netlist.cells[name] for name in flops}):
        if not energies[cell]:
            raise Failure(f"no clocked {cell} with a quiet Q to estimate the clock pin energy from")
        clock_energy[cell] = statistics.median(energies[cell])

    # classes per instance, as (internal, switching, leakage) in W
    classes = {}
    split = {}
    for name, cell in netlist.cells.items():
        internal, switching, leakage, total = power[name][1]
        if is_sram(cell):
            classes[name] = {f"SRAM {name}": (internal, switching, leakage)}
        elif is_clock_gate(cell):
            classes[name] = {"clock gates": (internal, switching, leakage)}
        elif is_flop(cell):
            clock_part = clock_energy[cell] * toggles(name, "CLK")[0] / 2
            split[name] = clock_part
            classes[name] = {"register clock pins": (clock_part, 0.0, 0.0),
                             "register data": (internal - clock_part, switching, leakage)}
        elif name in network:
            stage = "ungated" if network[name][1] is None else "after gates"
            classes[name] = {f"clock network, {stage}": (internal, switching, leakage)}
        else:
            classes[name] = {"combinational": (internal, switching, leakage)}

    total_w = sum(values[3] for _, values in power.values())
    summed = sum(sum(parts) for entry in classes.values() for parts in entry.values())
    reported = figures["power_mw"] / 1e3
    if abs(total_w - reported) > TOLERANCE * reported:
        raise Failure(f"instances add up to {total_w * 1e3:.4f} mW, the report gives {reported * 1e3:.4f} mW")
    if abs(summed - reported) > TOLERANCE * reported:
        raise Failure(f"classes add up to {summed * 1e3:.4f} mW, the report gives {reported * 1e3:.4f} mW")
    for kind, index in (("internal", 0), ("switching", 1), ("leakage", 2)):
        figure = figures.get(f"{kind}_power_mw")
        mine = sum(values[index] for _, values in power.values())
        if figure is not None and abs(mine * 1e3 - figure) > TOLERANCE * figures["power_mw"]:
            raise Failure(f"{kind} power adds up to {mine * 1e3:.4f} mW, the report gives {figure:.4f} mW")

    out = Output()
    out.heading("Streaming power by unit and class", "=")
    window = ""
    if "bench_stream_start_ns" in figures and "bench_stream_end_ns" in figures:
        window = (f" over the streaming window from {figures['bench_stream_start_ns']:.0f} to "
                  f"{figures['bench_stream_end_ns']:.0f} ns of the workload run")
    out.text(f"""
The figures come from the sign-off power table of {signoff} (typical corner){window}, with the netlist
{arguments.netlist}. The instances add up to {total_w * 1e3:.3f} mW, and the sign-off report gives
{reported * 1e3:.3f} mW. The clocks run at {frequency['clk'] / 1e6:.2f} MHz (clk) and
{frequency['cfg_clk'] / 1e6:.2f} MHz (cfg_clk) in the activity file. {len(physical)} filler cells carry no power and
are left out of the cell counts.
""")

    # by class
    order = ["clock network, ungated", "clock network, after gates", "clock gates", "register clock pins",
             "register data", "combinational"] + [f"SRAM {name}" for name in srams]
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = Counter()
    for name, entry in classes.items():
        for label, parts in entry.items():
            for index in range(3):
                sums[label][index] += parts[index]
            if label != "register clock pins":
                counts[label] += 1
    counts["register clock pins"] = counts["register data"]
    rows, values = [], []
    for label in order:
        internal, switching, leakage = sums[label]
        total = internal + switching + leakage
        rows.append([label, counts[label], fixed(internal * 1e3), fixed(switching * 1e3), fixed(leakage * 1e3, 4),
                     fixed(total * 1e3), percent(total / total_w)])
        values.append([label, counts[label], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3,
                       100 * total / total_w])
    grand = [sum(sums[label][index] for label in order) for index in range(3)]
    rows.append(["total", sum(counts[label] for label in order if label != "register clock pins"),
                 fixed(grand[0] * 1e3), fixed(grand[1] * 1e3), fixed(grand[2] * 1e3, 4), fixed(sum(grand) * 1e3),
                 percent(sum(grand) / total_w)])
    values.append(["total", rows[-1][1], grand[0] * 1e3, grand[1] * 1e3, grand[2] * 1e3, sum(grand) * 1e3,
                   100 * sum(grand) / total_w])
    out.heading("Power by class")
    out.table("class", ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
              rows, values)
    gated_buffers = sum(1 for root, gate in network.values() if gate is not None)
    energy_text = ", ".join(f"{cell} {energy * 1e15:.1f} fJ (median of {len(energies[cell])} flops)"
                            for cell, energy in clock_energy.items())
    out.text(f"""
The clock network holds the {len(network)} buffers and inverters reached from the clk and cfg_clk ports up to the
clock pins of clock gates, flops and SRAMs, with the switching power of the nets they drive. Those after a clock gate
({gated_buffers}) are listed apart from the ungated tree. The clock gate row holds every {', '.join(sorted({netlist.cells[name] for name in gate_roots}))}
cell with the power of its gated clock net.
""")
    out.text(f"""
The split of a flop's power between its clock pin and its data is an estimate, because the power table gives the
internal power of a flop as one number. The clock pin part is the energy per clocked cycle of a flop whose Q never
toggles in the window, taken as the median over such flops per cell type ({energy_text}), times the clock pin's
toggle rate divided by two. The register data row holds the rest of the flop's power, which includes the switching
power of its Q net. Flops whose Q is quiet but whose D or scan pins toggle add a little to the median.
""")
    negative = [name for name in flops if sum(classes[name]["register data"]) < 0]
    steady, rare = [], []
    for name in flops:
        root = sinks[(name, "CLK")][0]
        cycles = toggles(name, "CLK")[0] / 2
        rate = toggles(name, "Q")[0] / frequency[root]
        if cycles > 0.9 * frequency[root]:
            energy = power[name][1][0] / cycles * 1e15
            if rate == 0:
                steady.append(energy)
            elif rate < 0.05:
                rare.append(energy)
    if len(steady) > 1 and len(rare) > 1:
        steady_range = statistics.quantiles(steady, n=10)
        out.text(f"""
The data part comes out negative for {len(negative)} flops ({sum(sum(classes[name]['register data'])
    for name in negative) * 1e3:.3f} mW in all). Flops clocked in more than 90 % of cycles whose Q never toggles
take {steady_range[0]:.1f} to {steady_range[-1]:.1f} fJ of internal energy per cycle (10th to 90th percentile
of {len(steady)}), but those whose Q toggles in under 5 % of cycles take a median of {statistics.median(rare):.1f} fJ
({len(rare)} flops), although their Q toggles. The library gives the clock pin power by the levels of D, Q and the
scan pins, and the timer weighs these states by the duty of each pin, so a flop whose D and Q spend the window at
both levels gets less clock pin energy. For such flops the clock pin part is overestimated and the data part
underestimated, by up to a quarter of their clock pin energy.
""")
    if others:
        listing = Counter((cell, pin) for _, pin, cell, _ in others)
        out.text("Clock nets also reach these pins, whose cells are counted by their own class: "
                 + ", ".join(f"{cell}.{pin} ({count})" for (cell, pin), count in sorted(listing.items())) + ".")

    # sign-off groups, for comparison
    group_rows = []
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key in figures:
            group_rows.append([key.replace("_power_mw", ""), fixed(figures[key])])
    if group_rows:
        out.text("The sign-off report groups the same power by the timer's own classes:")
        out.table("signoff group", ["group", "mW"], group_rows)

    # SRAMs
    rows, values = [], []
    for name in srams:
        enable = toggles(name, "A_MEN")[1]
        read = toggles(name, "A_REN")[1]
        write = toggles(name, "A_WEN")[1]
        if (name, "A_CLK") not in sinks:
            raise Failure(f"SRAM {name} is not reached from a clock port")
        root = sinks[(name, "A_CLK")][0]
        clocked = toggles(name, "A_CLK")[0] / 2 / frequency[root]
        internal, switching, leakage, total = power[name][1]
        read_low, read_high = max(0.0, enable + read - 1), min(enable, read)
        write_low, write_high = max(0.0, enable + write - 1), min(enable, write)
        rows.append([name, netlist.cells[name].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""), units[name],
                     percent(clocked), percent(enable), percent(read_low), percent(read_high), percent(write_low),
                     percent(write_high), fixed(total * 1e3)])
        values.append([name, rows[-1][1], units[name], 100 * clocked, 100 * enable, 100 * read_low, 100 * read_high,
                       100 * write_low, 100 * write_high, total * 1e3])
    out.heading("SRAMs")
    out.table("sram", ["instance", "macro", "unit", "clocked %", "A_MEN %", "read min %", "read max %",
                       "write min %", "write max %", "total mW"], rows, values)
    out.text("""
Read and write duty are the fraction of cycles with A_MEN and A_REN (or A_WEN) both high. They are taken from the
duty of each pin in the activity file, which gives no joint statistics, so the table gives the bounds that the two
duties allow. The bounds meet when A_MEN is high in nearly every cycle.
""")

    # by unit
    columns = ["clock network", "clock gates", "register clock pins", "register data", "combinational", "SRAM"]
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for name, entry in classes.items():
        unit = units[name]
        unit_cells[unit] += 1
        for label, parts in entry.items():
            column = "SRAM" if label.startswith("SRAM") else "clock network" if label.startswith("clock network") else label
            by_unit[unit][column] += sum(parts)
    ordered = sorted((unit for unit in by_unit if unit != "unassigned"),
                     key=lambda unit: -sum(by_unit[unit].values()))
    if "unassigned" in by_unit:
        ordered.append("unassigned")
    rows, values = [], []
    for unit in ordered + ["total"]:
        if unit == "total":
            cells = sum(unit_cells.values())
            parts = [sum(by_unit[name][column] for name in ordered) for column in columns]
        else:
            cells = unit_cells[unit]
            parts = [by_unit[unit][column] for column in columns]
        total = sum(parts)
        rows.append([unit, cells] + [fixed(part * 1e3) for part in parts] + [fixed(total * 1e3), percent(total / total_w)])
        values.append([unit, cells] + [part * 1e3 for part in parts] + [total * 1e3, 100 * total / total_w])
    out.heading("Power by unit")
    out.table("unit", ["unit", "cells", "clock net mW", "gates mW", "reg clock mW", "reg data mW", "comb mW",
                       "SRAM mW", "total mW", "share %"], rows, values)
    flat = sum(1 for name in netlist.cells if named_unit(name) is None)
    left = sum(1 for name in netlist.cells if units[name] == "unassigned")
    out.text(f"""
A cell belongs to the first level of its instance name. The {flat} cells without a hierarchical name (flattened
logic, buffers and clock tree cells inserted by the layout) take the unit of more than half of the loads on their
output net, or else of more than half of the drivers of their inputs. The {left} cells that neither rule settles are
listed as unassigned.
""")

    # clock gates
    gate_copies = defaultdict(list)
    for name in gate_roots:
        gate_copies[gate_name(name)].append(name)
    for name, cell in netlist.cells.items():
        if is_clock_gate(cell) and name not in gate_roots:
            raise Failure(f"clock gate {name} is not reached from a clock port")
    gate_flops = defaultdict(list)
    gate_srams = Counter()
    gate_buffers = defaultdict(float)
    ungated = defaultdict(list)
    for (name, pin), (root, gate) in sinks.items():
        if is_flop(netlist.cells[name]):
            (gate_flops[gate] if gate else ungated[root]).append(name)
        elif gate:
            gate_srams[gate] += 1
    for name, (root, gate) in network.items():
        if gate:
            gate_buffers[gate] += power[name][1][3]

    def flop_rates(names, root):
        return [toggles(name, "Q")[0] / frequency[root] for name in names]

    entries = []
    for gate, copies in gate_copies.items():
        original = [name for name in copies if not re.search(r"_part\d+$", name)]
        if len(original) != 1:
            raise Failure(f"clock gate {gate} has {len(original)} instances without a copy suffix")
        root = gate_roots[original[0]]
        rates = flop_rates(gate_flops[gate], root)
        gate_power = sum(power[name][1][3] for name in copies)
        flop_power = sum(power[name][1][3] for name in gate_flops[gate])
        entries.append([gate, len(copies), len(gate_flops[gate]), gate_srams[gate], toggles(original[0], "GATE")[1],
                        statistics.mean(rates) if rates else None, max(rates) if rates else None, sum(rates),
                        gate_power, gate_buffers[gate], flop_power, gate_power + flop_power])
    entries.sort(key=lambda entry: -entry[-1])
    for root in CLOCK_PORTS:
        rates = flop_rates(ungated[root], root)
        flop_power = sum(power[name][1][3] for name in ungated[root])
        entries.append([f"(ungated {root})", 0, len(ungated[root]), 0, None,
                        statistics.mean(rates) if rates else None, max(rates) if rates else None, sum(rates),
                        0.0, 0.0, flop_power, flop_power])
    rows = [[entry[0], entry[1], entry[2], entry[3], percent(entry[4]), fixed(entry[5]), fixed(entry[6]),
             fixed(entry[7], 2), fixed(entry[8] * 1e3), fixed(entry[9] * 1e3), fixed(entry[10] * 1e3),
             fixed(entry[11] * 1e3)] for entry in entries]
    values = [entry[:4] + [None if entry[4] is None else 100 * entry[4]] + entry[5:8]
              + [value * 1e3 for value in entry[8:]] for entry in entries]
    out.heading("Clock gates")
    out.table("gate", ["gate", "copies", "flops", "SRAMs", "open %", "Q mean", "Q max", "Q sum", "gates mW",
                       "buffers mW", "flops mW", "gates+flops mW"], rows, values)
    out.text("""
A gate is named by its RTL instance, and its copies (_partN) are merged. Open is the duty of the GATE pin of the
original cell. Q mean, Q max and Q sum are the toggles per clock cycle of the gated flops' Q outputs (mean and largest
per bit, and their sum). Buffers are the clock buffers after the gate, which are not part of gates+flops. SRAM clock
pins behind a gate are counted, but their power is in the SRAM rows.
""")

    # clocked registers with quiet bits
    registers = defaultdict(list)
    register_size = Counter()
    for name in flops:
        register_size[register_name(name)] += 1
        root = sinks[(name, "CLK")][0]
        clocked = toggles(name, "CLK")[0] / 2 / frequency[root]
        rate = toggles(name, "Q")[0] / frequency[root]
        if clocked > 0.9 and rate < 0.05:
            registers[register_name(name)].append((name, clocked, rate))
    entries = []
    for register, members in registers.items():
        names = [member[0] for member in members]
        gates = {sinks[(name, "CLK")][1] for name in names}
        entries.append([register, units[names[0]], len(names), register_size[register],
                        ", ".join(sorted(gate or "none" for gate in gates)),
                        min(member[1] for member in members), max(member[2] for member in members),
                        sum(split[name] for name in names), sum(power[name][1][3] for name in names)])
    entries.sort(key=lambda entry: -entry[-1])
    rows = [[entry[0], entry[1], entry[2], entry[3], entry[4], percent(entry[5]), percent(entry[6]),
             fixed(entry[7] * 1e3), fixed(entry[8] * 1e3)] for entry in entries]
    values = [entry[:5] + [100 * entry[5], 100 * entry[6], entry[7] * 1e3, entry[8] * 1e3] for entry in entries]
    quiet_power = sum(entry[8] for entry in entries)
    out.heading("Registers clocked in more than 90 % of cycles with bits toggling in under 5 %")
    out.table("quiet register", ["register", "unit", "flops", "of", "gate", "clocked min %", "Q max %",
                                 "clock pins mW", "total mW"], rows, values)
    out.text(f"""
A flop is listed when its clock pin is clocked in more than 90 % of the cycles of its clock port and its Q toggles in
under 5 % of them. Flops are grouped by register (the instance name without bit index and cell suffix), and the power
columns hold only the listed flops, {sum(entry[2] for entry in entries)} in all with {quiet_power * 1e3:.3f} mW.
""")
    return out


def main():
    parser = argparse.ArgumentParser(description="streaming power by class, unit, clock gate and register")
    parser.add_argument("signoff_dir", help="sign-off build folder with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that was signed off")
    parser.add_argument("--report", help="sign-off report.json (default: in the sign-off folder)")
    parser.add_argument("--tsv", help="also write the tables as rows of table, row, column and value")
    arguments = parser.parse_args()
    try:
        out = analyse(arguments)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    sys.stdout.write("\n".join(out.parts))
    if arguments.tsv:
        with open(arguments.tsv, "w") as table:
            table.write("table\trow\tcolumn\tvalue\n")
            for record in out.records:
                table.write("\t".join("" if value == "None" else value for value in record) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
