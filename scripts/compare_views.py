#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(text):
    print("FAIL compare: %s" % text)
    sys.exit(1)


# liberty as nested groups: (name, arguments, attributes, children)
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(words, at):
    name = words[at]
    if words[at + 1] != "(":
        fail("liberty group %s without arguments" % name)
    at += 2
    arguments = []
    while words[at] != ")":
        if words[at] != ",":
            arguments.append(words[at].strip('"'))
        at += 1
    at += 1
    if words[at] != "{":
        fail("liberty group %s without a body" % name)
    at += 1
    attributes = {}
    children = []
    while words[at] != "}":
        key = words[at]
        if words[at + 1] == ":":
            value = []
            at += 2
            while words[at] != ";":
                value.append(words[at].strip('"'))
                at += 1
            attributes[key] = " ".join(value)
            at += 1
        elif words[at + 1] == "(":
            end = at + 2
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            if words[end] == "{":
                child, at = parse_group(words, at)
                children.append(child)
            else:
                attributes[key] = [word.strip('"') for word in words[at + 2:end - 1] if word != ","]
                at = end + (1 if words[end] == ";" else 0)
        else:
            fail("unread liberty word %s" % key)
    return (name, arguments, attributes, children), at + 1


def read_liberty(path):
    words = tokens(open(path).read())
    library, _ = parse_group(words, 0)
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(table, templates, variables):
    name, arguments, attributes, _ = table
    values = attributes["values"]
    if arguments[0] == "scalar":
        return numbers(values)[0]
    template = templates[arguments[0]]
    axes = []
    for number in (1, 2):
        variable = template.get("variable_%d" % number)
        if variable is None:
            break
        axis = numbers(attributes.get("index_%d" % number, template["index_%d" % number]))
        if variable not in variables:
            fail("no value for the table variable %s" % variable)
        axes.append((axis, variables[variable]))
    rows = [numbers([row]) for row in values]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    across = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], across, axes[0][1])


def liberty_figures(path, top):
    library = read_liberty(path)
    templates = {}
    cell = None
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1][0]] = child[2]
        elif child[0] == "cell" and child[1][0] == top:
            cell = child
    if cell is None:
        fail("%s has no cell %s" % (path, top))
    pins = {}
    for child in cell[3]:
        for pin in [child] + (child[3] if child[0] == "bus" else []):
            if pin[0] == "pin":
                pins[pin[1][0]] = pin
    return library[1][0], templates, pins


def timing_groups(pin, kind):
    return [group for group in pin[3] if group[0] == "timing" and group[2].get("timing_type") == kind]


def liberty_figure(pins, templates, port, arc, clock, variables):
    if port not in pins:
        fail("no pin %s in the liberty view" % port)
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}
    groups = [group for group in timing_groups(pins[port], kinds[arc]) if group[2].get("related_pin") == clock]
    if arc == "late":
        groups = [group for group in groups if "sdf_cond" not in group[2]]
    elif arc == "early":
        groups = [group for group in groups if "sdf_cond" in group[2]]
    if len(groups) != 1:
        fail("%d %s groups of %s against %s" % (len(groups), arc, port, clock))
    tables = {table[0]: table for table in groups[0][3]}
    names = ("rise_constraint", "fall_constraint") if arc in ("setup", "hold") else ("cell_rise", "cell_fall")
    values = [lookup(tables[name], templates, variables) for name in names if name in tables]
    if not values:
        fail("%s of %s has no tables" % (arc, port))
    return min(values) if arc == "early" else max(values)


# the block: the figure that the port's own check asks of its arrival, clock uncertainty left out
def block_figure(report, port, arc):
    checks = report.get("checks", [])
    if len(checks) != 1:
        fail("%d paths for %s %s in the block's report" % (len(checks), port, arc))
    path = checks[0]
    source = path["source_path"]
    if arc in ("setup", "hold"):
        if source[0]["pin"] != port:
            fail("the %s path starts at %s, not %s" % (arc, source[0]["pin"], port))
        delay = path["data_arrival_time"] - source[0]["arrival"]
        latency = path["target_clock_path"][-1]["arrival"]
        # the report gives a hold margin with the sign turned, as the amount taken off the required time
        if arc == "setup":
            value = delay + path["margin"] - latency - path["crpr"]
        else:
            value = latency - path["margin"] - path["crpr"] - delay
        clock = path["target_clock"]
        variables = {"related_pin_transition": path["target_clock_path"][0]["slew"],
                     "constrained_pin_transition": source[0]["slew"]}
    else:
        if source[-1]["pin"] != port:
            fail("the path ends at %s, not %s" % (source[-1]["pin"], port))
        launch = path["source_clock_path"][0]
        value = path["data_arrival_time"] - launch["arrival"]
        clock = path["source_clock"]
        variables = {"input_net_transition": launch["slew"], "related_pin_transition": launch["slew"]}
    return value * 1e9, clock, {name: slew * 1e9 for name, slew in variables.items()}


# port loads and the one late and one early derate of every cell and net delay
def constraints(path):
    loads = {}
    derates = {"early": set(), "late": set()}
    for line in open(path):
        match = re.match(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line)
        if match:
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
        elif line.startswith("set_timing_derate"):
            match = re.match(r"set_timing_derate\s+-(early|late)\s+(?:-(cell_delay|net_delay)\s+)?([0-9.]+)\s*$", line)
            if not match:
                fail("unread derate in %s: %s" % (path, line.strip()))
            derates[match.group(1)].add(float(match.group(3)))
    for side, values in derates.items():
        if len(values) > 1:
            fail("%s derates %s differ between cells and nets" % (side, sorted(values)))
        derates[side] = values.pop() if values else 1.0
    return loads, derates


def main():
    parser = argparse.ArgumentParser(description="Figures of the Liberty views beside the same paths of the block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY=BLOCK_JSON")
    parser.add_argument("--sdc", required=True, help="constraints with the port loads")
    parser.add_argument("--ports", required=True, nargs="+")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="largest difference that passes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    loads, derates = constraints(args.sdc)
    rows = []
    for entry in args.corner:
        corner, liberty, block = entry.split("=")
        name, templates, pins = liberty_figures(liberty, args.top)
        reports = json.load(open(block))
        for port in args.ports:
            if port not in pins:
                fail("no pin %s in %s" % (port, liberty))
            direction = pins[port][2].get("direction")
            arcs = ("setup", "hold") if direction == "input" else ("late", "early")
            for arc in arcs:
                key = "%s %s" % (port, "max" if arc in ("setup", "late") else "min")
                if key not in reports:
                    fail("no block report for %s" % key)
                value, clock, variables = block_figure(reports[key], port, arc)
                # the view's delay arcs carry no derate, since the parent applies its own to them as to any cell,
                # and the parent adds the view's pin capacitance to the load
                if arc in ("late", "early"):
                    if port not in loads:
                        fail("no load for %s in %s" % (port, args.sdc))
                    value /= derates[arc]
                    variables["total_output_net_capacitance"] = loads[port] + float(pins[port][2]["capacitance"])
                figure = liberty_figure(pins, templates, port, arc, clock, variables)
                rows.append((port, arc, clock, corner, name, figure, value))

    labels = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}
    with open(args.out, "w") as out:
        out.write("Timing views against the block\n==============================\n\n")
        out.write("Each row gives a figure of a Liberty view beside the same path of the routed block. The block was "
                  "timed in the session that wrote the view, in the functional mode with propagated clocks, the "
                  "corner's extracted parasitics and the constraints without input drivers. Setup and hold leave out "
                  "the clock uncertainty, which the view leaves to the parent's clocks. Clock to output leaves out "
                  "the derate (%.2f late, %.2f early), because the parent applies its own to the view's arcs as to "
                  "any cell. The Liberty tables are read at the slews of the port and the clock in that session, and "
                  "clock to output at the port's load from the constraints plus the view's pin capacitance. Figures "
                  "are in ns and the difference (Liberty less block) in ps. The table is written by ``make views``, "
                  "which fails on a difference over %g ps.\n\n" % (derates["late"], derates["early"], args.tolerance_ps))
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ("port", "arc", "corner", "Liberty", "block", "difference")
        out.write("".join("   %s %s\n" % ("* -" if index == 0 else "  -", cell) for index, cell in enumerate(header)))
        for port, arc, clock, corner, name, figure, value in rows:
            cells = ("``%s``" % port, "%s (%s)" % (labels[arc], clock), "%s (``%s``)" % (corner, name),
                     "%.4f" % figure, "%.4f" % value, "%.1f" % ((figure - value) * 1000))
            out.write("".join("   %s %s\n" % ("* -" if index == 0 else "  -", cell) for index, cell in enumerate(cells)))
    apart = 0
    for port, arc, clock, corner, name, figure, value in rows:
        difference = (figure - value) * 1000
        verdict = "ok" if abs(difference) <= args.tolerance_ps else "FAIL"
        apart += verdict == "FAIL"
        print("%-4s %-14s %-5s %-8s %-5s liberty %8.4f block %8.4f difference %6.1f ps" %
              (verdict, port, arc, clock, corner, figure, value, difference))
    if apart:
        fail("%d of %d figures differ by more than %g ps" % (apart, len(rows), args.tolerance_ps))


if __name__ == "__main__":
    main()
