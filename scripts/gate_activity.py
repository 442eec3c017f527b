#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate\w*|clkbuf)_?\w*$")
INVERTER_CELL = re.compile(r"^sg13g2_(inv|clkinv)_\w+$")
GATE_CELL = re.compile(r"^sg13g2_slgcp_\w+$")
GATE_COPY = re.compile(r"^(.*)\.u_cell(_part\d+)?$")
FLOP_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
INDEXED = re.compile(r"^(.*?)((?:\[\d+\])*)$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# netlist

def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = set()
    instances = []
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    head_pattern = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            for name in re.split(r"[,\s]+", re.sub(r"\[[^\]]*\]", " ", statement[len(word):])):
                if name and name not in ("wire", "reg", "logic"):
                    ports.add(plain(name))
            continue
        if word == "assign":
            raise Failure(f"netlist {path}: assign statements are not followed: {statement[:80]}")
        if word in ("wire", "endmodule", "module"):
            continue
        match = head_pattern.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body.strip())}
        instances.append((cell, plain(name), pins))
    if not instances:
        raise Failure(f"netlist {path}: no cell instances read")
    return ports, instances


def clock_groups(ports, instances):
    drivers = {}
    gate_copies = {}
    flops = []
    for cell, name, pins in instances:
        if BUFFER_CELL.match(cell) and "X" in pins:
            drivers[pins["X"]] = ("buffer", pins.get("A"))
        elif INVERTER_CELL.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", pins.get("A"))
        elif GATE_CELL.match(cell):
            match = GATE_COPY.match(name)
            if not match:
                raise Failure(f"clock gate {name} is not named after a tfa_clock_gate instance")
            drivers[pins["GCLK"]] = ("gate", match.group(1))
            gate_copies.setdefault(match.group(1), []).append(pins.get("CLK"))
        elif "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            flops.append((name, pins["CLK"]))

    def trace(net):
        inversions = 0
        for _ in range(1000):
            if net in ports:
                return "port", net, inversions
            kind, source = drivers.get(net, (None, None))
            if kind is None:
                raise Failure(f"clock net {net} has neither a port, a buffer nor a clock gate as its driver")
            if kind == "gate":
                return "gate", source, inversions
            if kind == "inverter":
                inversions += 1
            net = source
        raise Failure(f"clock net {net}: loop in the clock tree")

    gate_roots = {}
    for gate, clocks in gate_copies.items():
        roots = set()
        for net in clocks:
            kind, root, inversions = trace(net)
            if kind != "port" or inversions % 2:
                raise Failure(f"clock gate {gate} is not clocked straight from a clock port")
            roots.add(root)
        if len(roots) != 1:
            raise Failure(f"clock gate {gate} has copies on different clocks: {sorted(roots)}")
        gate_roots[gate] = roots.pop()

    groups = {}
    for name, net in flops:
        match = FLOP_NAME.match(name)
        if not match:
            raise Failure(f"flip-flop {name} is not named after an RTL register")
        kind, source, inversions = trace(net)
        if inversions % 2:
            raise Failure(f"flip-flop {name} is clocked through an odd number of inverters")
        if kind == "gate":
            key = ("gate", source)
            clock = gate_roots[source]
        else:
            key = ("direct", unit_of(match.group(1)) + ":" + source)
            clock = source
        group = groups.setdefault(key, {"clock": clock, "bits": []})
        group["bits"].append(match.group(1))
    for gate in gate_copies:
        if ("gate", gate) not in groups:
            raise Failure(f"clock gate {gate} clocks no register")
    return groups


def unit_of(register):
    parts = register.split(".")
    if len(parts) > 2 and parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


# vcd

def read_vcd_header(handle, path, scope):
    variables = {}
    gate_scopes = set()
    stack = []
    timescale = None
    tokens = []
    for line in handle:
        tokens.extend(line.split())
        if "$end" not in tokens:
            continue
        keyword = tokens[0]
        if keyword == "$scope":
            stack.append(tokens[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$timescale":
            timescale = "".join(tokens[1:tokens.index("$end")])
        elif keyword == "$var":
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            msb, lsb = width - 1, 0
            if len(tokens) > 6 and tokens[5].startswith("["):
                bounds = tokens[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            full = ".".join(stack + [name])
            if full.startswith(scope + "."):
                relative = full[len(scope) + 1:]
                variables[relative] = (code, width, msb, lsb)
                if name == "GCLK" and stack[-1] == "u_cell":
                    gate_scopes.add(".".join(stack[:-1])[len(scope) + 1:])
        elif keyword == "$enddefinitions":
            break
        tokens = []
    else:
        raise Failure(f"vcd {path}: no $enddefinitions")
    match = re.match(r"^(\d+)(s|ms|us|ns|ps|fs)$", timescale or "")
    if not match:
        raise Failure(f"vcd {path}: unreadable timescale {timescale!r}")
    per_ns = {"s": 1e-9, "ms": 1e-6, "us": 1e-3, "ns": 1.0, "ps": 1e3, "fs": 1e6}[match.group(2)] / int(match.group(1))
    if not variables:
        raise Failure(f"vcd {path}: no signals under scope {scope}")
    return variables, gate_scopes, per_ns


class Signal:
    def __init__(self, variables, name):
        if name not in variables:
            raise Failure(f"signal {name} is not in the VCD")
        self.name = name
        self.code, self.width, self.msb, self.lsb = variables[name]

    def position(self, bit):
        if self.msb >= self.lsb:
            if not self.lsb <= bit <= self.msb:
                raise Failure(f"bit {bit} is outside {self.name} [{self.msb}:{self.lsb}]")
            return self.msb - bit
        if not self.msb <= bit <= self.lsb:
            raise Failure(f"bit {bit} is outside {self.name} [{self.msb}:{self.lsb}]")
        return bit - self.msb


def resolve_bit(variables, register):
    match = INDEXED.match(register)
    base, indices = match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]
    if not indices:
        signal = Signal(variables, base)
        if signal.width != 1:
            raise Failure(f"flip-flop {register} names a {signal.width}-bit signal without a bit")
        return base, signal, 0
    element = base + "".join(f"[{index}]" for index in indices[:-1])
    if element in variables:
        signal = Signal(variables, element)
        return base, signal, signal.position(indices[-1])
    element = base + "".join(f"[{index}]" for index in indices)
    if element in variables and variables[element][1] == 1:
        return base, Signal(variables, element), 0
    raise Failure(f"register bit {register} has no signal in the VCD")


def widen(value, width):
    if len(value) < width:
        fill = "0" if value[0] == "1" else value[0]
        value = fill * (width - len(value)) + value
    return value


# activity

def measure(args):
    ports, instances = read_netlist(args.netlist)
    groups = clock_groups(ports, instances)

    try:
        handle = open(args.vcd)
    except OSError as error:
        raise Failure(f"vcd {args.vcd}: {error.strerror}")
    with handle:
        variables, gate_scopes, per_ns = read_vcd_header(handle, args.vcd, args.scope)

        for gate in sorted(gate_scopes):
            if ("gate", gate) not in groups:
                raise Failure(f"clock gate {gate} of the RTL clocks no register in the netlist")

        # tracked signals
        widths = {}
        watch = defaultdict(list)
        clocks = {}
        for clock in sorted({group["clock"] for group in groups.values()}):
            signal = Signal(variables, clock)
            clocks[signal.code] = clock
            widths[signal.code] = 1
        enables = {}
        registers = {}
        for key, group in groups.items():
            kind, name = key
            if kind == "gate":
                enable = Signal(variables, name + ".enable")
                test = Signal(variables, name + ".test_enable")
                enables[key] = (enable.code, test.code)
                widths[enable.code] = widths[test.code] = 1
            bits = defaultdict(list)
            for register in group["bits"]:
                base, signal, position = resolve_bit(variables, register)
                bits[(base, signal.code)].append(position)
                widths[signal.code] = signal.width
            for (base, code), positions in bits.items():
                entry = registers.setdefault((key, base), {"bits": 0, "changed": 0})
                entry["bits"] += len(positions)
                watch[code].append(((key, base), sorted(positions)))
            group["registers"] = sorted({base for base, _ in bits})

        lane = args.lane
        step = Signal(variables, args.step)
        operands = [Signal(variables, f"{lane}.{name}") for name in ("operand_a", "operand_b")]
        macros = sorted({name.split(".u_sram")[0] for name in variables
                         if name.startswith(lane + ".g_macro[") and name.endswith(".u_sram.u_macro.A_MEN")})
        if not macros:
            raise Failure(f"signal {lane}.g_macro[*].u_sram.u_macro.A_MEN is not in the VCD")
        sram_pins = [[Signal(variables, f"{macro}.u_sram.u_macro.{pin}") for pin in ("A_MEN", "A_REN", "A_WEN")]
                     for macro in macros]
        lane_enable = Signal(variables, f"{lane}.lane_en")
        for signal in [step, lane_enable] + operands + [pin for pins in sram_pins for pin in pins]:
            widths[signal.code] = signal.width

        # value changes, one time step at a time
        values = {}
        edges = defaultdict(int)
        open_count = defaultdict(int)
        changed_count = defaultdict(int)
        unused_positions = {int(position) for position in args.unused_positions.split(",")}
        lane_counts = defaultdict(int)
        off_edge = defaultdict(int)
        first_time = None
        last_time = None
        reached_end = False
        time = None
        before = {}
        from_tick = args.from_ns * per_ns
        to_tick = args.to_ns * per_ns

        def sample(code):
            return before.get(code, values.get(code, "x"))

        def close_step():
            if time is None or not before or time < from_tick or time >= to_tick:
                return
            rising = {clocks[code] for code in clocks if before.get(code) == "0" and values.get(code) == "1"}
            for clock in rising:
                edges[clock] += 1
            changed_groups = set()
            for code, old in before.items():
                if code not in watch:
                    continue
                new = values[code]
                if old is None or old == new:
                    continue
                for (key, base), positions in watch[code]:
                    if groups[key]["clock"] not in rising:
                        off_edge[(key, base)] += 1
                        continue
                    if any(old[position] != new[position] for position in positions):
                        changed_count[(key, base)] += 1
                        changed_groups.add(key)
            for key in changed_groups:
                changed_count[key] += 1
            for key, (enable, test) in enables.items():
                if groups[key]["clock"] not in rising:
                    continue
                levels = sample(enable) + sample(test)
                if "1" in levels:
                    open_count[key] += 1
                elif levels != "00":
                    raise Failure(f"clock gate {key[1]} enable is {levels} at {time / per_ns:.3f} ns")
            if args.clock in rising:
                lane_step()

        def changed_value(code):
            return before.get(code) not in (None, values.get(code))

        def lane_step():
            step_value = sample(step.code)
            if not re.fullmatch(r"[01]+", step_value):
                raise Failure(f"{step.name} is {step_value} at {time / per_ns:.3f} ns")
            position = int(step_value, 2) % 32
            lane_on = sample(lane_enable.code) == "1"
            moved = [changed_value(signal.code) for signal in operands]
            lane_counts["cycles"] += 1
            lane_counts["lane_en"] += lane_on
            if position in unused_positions:
                lane_counts["unused"] += 1
                lane_counts["unused_lane_en"] += lane_on
                lane_counts["unused_a"] += moved[0]
                lane_counts["unused_b"] += moved[1]
                lane_counts["unused_any"] += moved[0] or moved[1]
            lane_counts["changed_a"] += moved[0]
            lane_counts["changed_b"] += moved[1]
            for men, ren, wen in sram_pins:
                levels = sample(men.code) + sample(ren.code) + sample(wen.code)
                lane_counts["men"] += levels[0] == "1"
                lane_counts["men_idle"] += levels == "100"

        for line in handle:
            head = line[:1]
            if not head.strip():
                continue
            if head == "#":
                close_step()
                time = int(line[1:])
                before = {}
                if first_time is None:
                    first_time = time
                    if time > from_tick:
                        raise Failure(f"vcd {args.vcd} starts at {time / per_ns:.3f} ns, after the window start {args.from_ns} ns")
                if time >= to_tick:
                    reached_end = True
                    break
                last_time = time
                continue
            if head in "01xzXZ":
                value, code = line[0].lower(), line[1:].strip()
            elif head in "bB":
                value, code = line[1:].split()
                value = value.lower()
            elif head in "rR":
                continue
            elif line.startswith("$dumpoff") and time is not None and from_tick <= time < to_tick:
                raise Failure(f"vcd {args.vcd}: dump switched off at {time / per_ns:.3f} ns inside the window")
            else:
                continue
            if code not in widths:
                continue
            value = widen(value, widths[code])
            if code not in before:
                before[code] = values.get(code)
            values[code] = value
        else:
            close_step()
        if not reached_end:
            raise Failure(f"vcd {args.vcd} ends at {(last_time or 0) / per_ns:.3f} ns, before the window end {args.to_ns} ns")

    # window check
    expected = (args.to_ns - args.from_ns) / args.period_ns
    cycles = edges.get(args.clock, 0)
    if abs(cycles - expected) > max(2.0, 0.001 * expected):
        raise Failure(f"{cycles} rising edges of {args.clock} in the window, {expected:.1f} expected at {args.period_ns} ns")
    for clock in clocks.values():
        if edges.get(clock, 0) == 0:
            raise Failure(f"no rising edge of {clock} in the window")
    if off_edge:
        names = ", ".join(sorted(base for _, base in off_edge)[:5])
        raise Failure(f"registers change off their clock edge in the window: {names}")
    return groups, registers, edges, open_count, changed_count, lane_counts, macros


# report

def table(headings, rows):
    cells = [[str(cell) for cell in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def group_name(key, group):
    kind, name = key
    return name if kind == "gate" else f"{name.split(':')[0]} ({group['clock']}, no gate)"


def fraction(count, total):
    return f"{count / total:.4f}"


def report(args, groups, registers, edges, open_count, changed_count, lane_counts, macros):
    rows = []
    for key, group in groups.items():
        cycles = edges[group["clock"]]
        opened = open_count[key] / cycles if key[0] == "gate" else 1.0
        changed = changed_count[key] / cycles
        flops = len(group["bits"])
        rows.append((flops * (opened - changed), key, group, flops, opened, changed))
    rows.sort(key=lambda row: (-row[0], group_name(row[1], row[2])))

    group_rows = []
    for rank, (excess, key, group, flops, opened, changed) in enumerate(rows, 1):
        enable = key[1] + ".enable" if key[0] == "gate" else "-"
        ratio = f"{changed / opened:.3f}" if opened > 0 else "-"
        group_rows.append([rank, group_name(key, group), group["clock"], enable, flops, f"{opened:.4f}",
                           f"{changed:.4f}", ratio, f"{excess:.1f}"])
    group_headings = ["Rank", "Group", "Clock", "Enable", "Flops", "Open", "Change", "Change/open",
                      "Flops x (open - change)"]

    register_rows = []
    flagged = []
    for excess, key, group, flops, opened, changed in rows:
        cycles = edges[group["clock"]]
        for base in group["registers"]:
            entry = registers[(key, base)]
            change = changed_count[(key, base)] / cycles
            note = ""
            if opened >= 1.0 and change < args.low_change:
                note = "changes in under {:.0%} of cycles".format(args.low_change)
                flagged.append((base, entry["bits"], change))
            register_rows.append([group_name(key, group), base, entry["bits"], f"{opened:.4f}", f"{change:.4f}", note])
    register_headings = ["Group", "Register", "Bits", "Loaded", "Change", "Note"]

    cycles = lane_counts["cycles"]
    unused = lane_counts["unused"]
    lane_rows = [
        ["window cycles", cycles, "1.0000"],
        [f"{args.lane}.lane_en high", lane_counts["lane_en"], fraction(lane_counts["lane_en"], cycles)],
        ["steps with x in {" + args.unused_positions + "}", unused, fraction(unused, cycles)],
        ["of these with lane_en high", lane_counts["unused_lane_en"], fraction(lane_counts["unused_lane_en"], cycles)],
        ["operand_a changes on such a step", lane_counts["unused_a"], fraction(lane_counts["unused_a"], cycles)],
        ["operand_b changes on such a step", lane_counts["unused_b"], fraction(lane_counts["unused_b"], cycles)],
        ["operand_a or operand_b changes on such a step", lane_counts["unused_any"],
         fraction(lane_counts["unused_any"], cycles)],
        ["operand_a changes, any step", lane_counts["changed_a"], fraction(lane_counts["changed_a"], cycles)],
        ["operand_b changes, any step", lane_counts["changed_b"], fraction(lane_counts["changed_b"], cycles)],
        ["A_MEN high", lane_counts["men"], fraction(lane_counts["men"], cycles * len(macros))],
        ["A_MEN high with A_REN and A_WEN low", lane_counts["men_idle"],
         fraction(lane_counts["men_idle"], cycles * len(macros))],
    ]

    window = (f"Window {args.from_ns} ns to {args.to_ns} ns of {os.path.basename(args.vcd)}, "
              f"{edges[args.clock]} rising edges of {args.clock} ({args.period_ns} ns)")
    for clock, count in sorted(edges.items()):
        if clock != args.clock:
            window += f" and {count} of {clock}"
    window += f", registers and clock gates from {args.netlist}."

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gate_activity.rst"), "w") as out:
        out.write("Clock-gate activity\n===================\n\n")
        out.write(window + "\n\n")
        out.write("A gate is open in a cycle when its enable or test enable is high at the rising edge. "
                  "A group changes in a cycle when at least one of its flip-flops takes a new value at that edge. "
                  "Registers clocked straight from a clock port form one group for each unit.\n\n")
        out.write("Groups\n------\n\n")
        out.write(table(group_headings, group_rows))
        out.write("\nLane operands on unused products\n--------------------------------\n\n")
        out.write(f"The step position is x = {args.step} mod 32, sampled before the edge that loads the operands. "
                  f"Fractions are of all window cycles. State memory pins of {', '.join(macros)}.\n\n")
        out.write(table(["Count", "Cycles", "Fraction"], lane_rows))
    with open(os.path.join(args.out, "gate_registers.rst"), "w") as out:
        out.write("Register activity\n=================\n\n")
        out.write(window + "\n\n")
        out.write("Loaded is the fraction of cycles with a rising edge at the register's clock pin. "
                  f"Registers loaded in every cycle that change in under {args.low_change:.0%} of cycles are noted.\n\n")
        out.write(table(register_headings, register_rows))

    print(window)
    print(f"{len(groups)} groups, {sum(len(group['bits']) for group in groups.values())} flip-flops")
    for row in group_rows[:args.top]:
        print(f"{row[0]:>3} {row[1]:<52} {row[4]:>5} open {row[5]} change {row[6]} ratio {row[7]:>5} excess {row[8]}")
    print(f"registers loaded every cycle changing in under {args.low_change:.0%} of cycles: {len(flagged)}")
    for base, bits, change in flagged:
        print(f"    {base} ({bits} bits) {change:.4f}")
    for row in lane_rows:
        print(f"lane: {row[0]}: {row[1]} ({row[2]})")


def main():
    parser = argparse.ArgumentParser(description="clock-gate open and register change fractions from a VCD")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scope", default="power_trace.bench.dut")
    parser.add_argument("--lane", default="g_lane[0].u_lane")
    parser.add_argument("--step", default="u_frame_ctrl.step")
    parser.add_argument("--unused-positions", default="6,10,14,18,22,26,28,30")
    parser.add_argument("--low-change", type=float, default=0.05)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        print(f"gate_activity: window {args.from_ns} to {args.to_ns} ns is empty", file=sys.stderr)
        return 1
    try:
        results = measure(args)
        report(args, *results)
    except Failure as error:
        print(f"gate_activity: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
