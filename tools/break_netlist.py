#!/usr/bin/env python3
"""Copy of a netlist with one gate changed into another of the same inputs, as a bad input for the proof.

The gate is the driver of the data pin of the flip-flop behind an output port, so that the change shows at
the port within a few cycles of the inputs.
"""
import argparse
import re
import sys

SWAPS = {}
for first, second in [
    ("nand2_1", "nor2_1"), ("nand2_2", "nor2_2"), ("and2_1", "or2_1"), ("and2_2", "or2_2"),
    ("nand3_1", "nor3_1"), ("and3_1", "or3_1"), ("and3_2", "or3_2"), ("xor2_1", "xnor2_1"),
    ("a21oi_1", "o21ai_1"), ("nand2b_1", "nor2b_1"), ("nand2b_2", "nor2b_2"),
]:
    SWAPS["sg13g2_" + first] = "sg13g2_" + second
    SWAPS["sg13g2_" + second] = "sg13g2_" + first

# the kit's nand2b inverts A_N and its nor2b B_N, so the pins are renamed with the swap
RENAMES = {}
for size in ("1", "2"):
    RENAMES["sg13g2_nand2b_" + size] = {"A_N": "B_N", "B": "A"}
    RENAMES["sg13g2_nor2b_" + size] = {"B_N": "A_N", "A": "B"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="drv_valid")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = []
    for found in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances.append((found, pins))

    flop = next(((found, pins) for found, pins in instances if pins.get("Q") == args.port), None)
    if not flop:
        sys.exit(f"no flip-flop drives {args.port}")
    data = flop[1].get("D")
    gate = next(((found, pins) for found, pins in instances
                 if data in (pins.get("Y"), pins.get("X"))), None)
    if not gate:
        sys.exit(f"no gate drives {data}, the data pin of {flop[0].group(2)}")
    cell = gate[0].group(1)
    if cell not in SWAPS:
        sys.exit(f"{gate[0].group(2)} is a {cell}, which has no twin of the same pins")

    start = gate[0].start(1)
    end = gate[0].end()
    instance = SWAPS[cell] + text[start + len(cell):end]
    renames = RENAMES.get(cell, {})
    instance = PIN.sub(lambda pin: f".{renames.get(pin.group(1), pin.group(1))}({pin.group(2)})", instance)
    sys.stderr.write(f"{gate[0].group(2)} ({cell}), driving {flop[0].group(2)}, changed into {SWAPS[cell]}\n")
    sys.stdout.write(text[:start] + instance + text[end:])


if __name__ == "__main__":
    main()
