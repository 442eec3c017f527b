#!/usr/bin/env python3
"""Fails unless the output of every clock gate in a flat netlist drives only clock pins on which a flip-flop of
the library captures at the rising edge, directly or through buffers, the condition under which the proof of the
split may take copies of a gate to power up alike."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_libraries(libraries):
    rising = {}
    gating = {}
    functions = {}
    inputs = {}
    for library in libraries:
        cell = pin = None
        for line in open(library):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r"\s*direction\s*:\s*\"?input\b", line):
                inputs.setdefault(cell, set()).add(pin)
            found = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
            if found and cell:
                gating[cell] = found.group(1)
            found = re.match(r"\s*clocked_on\s*:\s*\"?\s*(\w+)\s*\"?\s*;", line)
            if found and cell:
                rising.setdefault(cell, set()).add(found.group(1))
            found = re.match(r"\s*function\s*:\s*\"\s*(\w+)\s*\"\s*;", line)
            if found and cell and pin:
                functions[cell] = (found.group(1), pin)

    # a buffer has one input, and an output of the same value
    buffers = {cell: pins for cell, pins in functions.items() if inputs.get(cell) == {pins[0]}}
    return rising, gating, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--gate-cell", required=True)
    args = parser.parse_args()

    rising, gating, buffers = read_libraries(args.lib)

    # the latch of the gate must be open while the clock is low
    if not gating.get(args.gate_cell, "").startswith("latch_posedge"):
        sys.exit(f"{args.gate_cell} is not a latch_posedge clock gate in the libraries given")

    text = open(args.netlist).read()
    outputs = set()
    for found in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in found.group(1).split(","))

    loads = {}
    gates = {}
    pins_of = {}
    outputs_of = {}
    for found in INSTANCE.finditer(text):
        cell, name = found.group(1), found.group(2).strip().lstrip("\\")
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        pins_of[name] = pins
        if cell in buffers:
            outputs_of[name] = buffers[cell][1]
        if cell == args.gate_cell:
            gates[name] = pins.get("GCLK")
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))
    if not gates:
        sys.exit(f"no {args.gate_cell} in {args.netlist}")

    faults = []
    count = 0
    for gate, net in sorted(gates.items()):
        if not net:
            faults.append(f"{gate} drives nothing")
            continue
        nets = [net]
        while nets:
            net = nets.pop()
            if net in outputs:
                faults.append(f"{gate} drives the port {net}")
            for cell, name, pin in loads[net]:
                if name == gate or pin == outputs_of.get(name):
                    continue
                if cell in buffers and pin == buffers[cell][0]:
                    if buffers[cell][1] in pins_of[name]:
                        nets.append(pins_of[name][buffers[cell][1]])
                    continue
                count += 1
                if pin not in rising.get(cell, ()):
                    faults.append(f"{gate} drives {name}/{pin} ({cell}), not a rising-edge clock pin")
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"{len(faults)} loads of clock gates are not rising-edge clock pins")
    print(f"{len(gates)} clock gates of {args.gate_cell} ({gating[args.gate_cell]}) reach {count} pins, "
          "each the clock pin of a rising-edge flip-flop")


if __name__ == "__main__":
    main()
