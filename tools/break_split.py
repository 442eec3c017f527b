#!/usr/bin/env python3
"""Copy of the netlist after the clock gate split with one fault, as a bad input for the proof of the split.

copy_enable: the first copy of a split gate takes the enable of another gate, one with another source behind its
buffers and inverters.
swap_inputs: the gate that drives the enable of a split gate has two inputs of unlike function swapped.
copy_to_data: the first copy of a split gate also drives the data pin of one of its flip-flops.
"""
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"

# two pins of each cell whose exchange changes its function
UNLIKE_PINS = {
    "sg13g2_o21ai_1": ("A1", "B1"),
    "sg13g2_a21o_1": ("A1", "B1"),
    "sg13g2_a21oi_1": ("A1", "B1"),
    "sg13g2_nor2b_1": ("A", "B_N"),
    "sg13g2_nand2b_1": ("A_N", "B"),
}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def reconnect(text, found, nets):
    body = found.group(3)
    for pin, net in nets.items():
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", body, count=1)
        if count != 1:
            sys.exit(f"{found.group(2)} has no pin {pin}")
    return text[:found.start(3)] + body + text[found.end(3):]


def plain(name):
    return name.strip().lstrip("\\")


def source(net, instances, drivers):
    while net in drivers:
        found, pins = instances[drivers[net]]
        if not re.match(r"sg13g2_(buf|inv)_\d+$", found.group(1)):
            break
        net = pins["A"]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--fault", choices=["copy_enable", "swap_inputs", "copy_to_data"], required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    drivers = {}
    for found in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances[found.group(2)] = (found, pins)
        for pin in ("Y", "X"):
            if pin in pins:
                drivers[pins[pin]] = found.group(2)

    gates = {name: entry for name, entry in instances.items() if entry[0].group(1) == GATE_CELL}
    copies = sorted(name for name in gates if re.search(r"_part\d+\s*$", name))
    originals = sorted({re.sub(r"_part\d+(\s*)$", r"\1", name) for name in copies} & set(gates))
    if not originals:
        sys.exit(f"no copies of a {GATE_CELL} in {args.netlist}")

    if args.fault == "copy_to_data":
        copy = copies[0]
        clock = gates[copy][1]["GCLK"]
        flop = next((name for name, (found, pins) in instances.items() if pins.get("CLK") == clock), None)
        if flop is None:
            sys.exit(f"{copy} drives no clock pin")
        sys.stderr.write(f"{plain(flop)}: data pin {instances[flop][1]['D']} replaced by {clock}, "
                         f"the output of {plain(copy)}\n")
        sys.stdout.write(reconnect(text, instances[flop][0], {"D": clock}))
        return

    if args.fault == "copy_enable":
        original = originals[0]
        enable = gates[original][1]["GATE"]
        copy = next(name for name in copies if re.sub(r"_part\d+(\s*)$", r"\1", name) == original)
        start = source(enable, instances, drivers)
        other = next((name for name in sorted(gates)
                      if source(gates[name][1]["GATE"], instances, drivers) != start), None)
        if other is None:
            sys.exit("every clock gate has its enable from the same source")
        net = gates[other][1]["GATE"]
        sys.stderr.write(f"{plain(copy)}: enable {enable} replaced by {net}, the enable of {plain(other)}\n")
        sys.stdout.write(reconnect(text, gates[copy][0], {"GATE": net}))
        return

    for original in originals:
        driver = drivers.get(gates[original][1]["GATE"])
        if driver is None:
            continue
        found, pins = instances[driver]
        if found.group(1) in UNLIKE_PINS:
            first, second = UNLIKE_PINS[found.group(1)]
            break
    else:
        sys.exit("no enable of a split gate is driven by a cell with two unlike inputs")
    sys.stderr.write(f"{plain(driver)}: {first} ({pins[first]}) and {second} ({pins[second]}) of this "
                     f"{found.group(1)} swapped, which drives the enable of {plain(original)}\n")
    sys.stdout.write(reconnect(text, found, {first: pins[second], second: pins[first]}))


if __name__ == "__main__":
    main()
