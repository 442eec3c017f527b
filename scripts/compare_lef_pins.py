#!/usr/bin/env python3
"""Compare the outline and pins of two block abstracts: macro name, FOREIGN, SIZE, and each pin's direction, use
and port shapes. Antenna figures and obstructions are left out, since a new placement and routing change them."""

import argparse
import re
import sys


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL lef: {error}")
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro is not None:
                sys.exit(f"FAIL lef: {path}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] in ("FOREIGN", "SIZE", "CLASS") and pin is None and not in_obs:
            outline[words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": []}
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "OBS":
            in_obs = True
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                sys.exit(f"FAIL lef: {path}:{number}: RECT before LAYER in pin {pin}")
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            if len(numbers) != 4:
                sys.exit(f"FAIL lef: {path}:{number}: unparsed RECT")
            pins[pin]["shapes"].append((layer, tuple(round(value, 4) for value in numbers)))
    if macro is None:
        sys.exit(f"FAIL lef: {path}: no MACRO")
    for name in ("FOREIGN", "SIZE"):
        if name not in outline:
            sys.exit(f"FAIL lef: {path}: no {name}")
    return macro, outline, pins


def pin_edges(path, outline, pins):
    """edge of each pin and its rank along that edge, west and east from south, north and south from west; supply
    pins by their layers alone"""
    try:
        width, height = [float(value) for value in outline["SIZE"].split(" BY ")]
    except ValueError:
        sys.exit(f"FAIL lef: {path}: unparsed SIZE {outline['SIZE']}")
    placed = {}
    for pin, entry in pins.items():
        if entry.get("USE") in ("POWER", "GROUND"):
            placed[pin] = ("supply", 0.0, sorted({layer for layer, box in entry["shapes"]}))
            continue
        if not entry["shapes"]:
            sys.exit(f"FAIL lef: {path}: pin {pin} has no shape")
        layer, (x0, y0, x1, y1) = entry["shapes"][0]
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        placed[pin] = (edge, along, layer)
    ranks = {}
    for edge in ("west", "east", "south", "north", "supply"):
        group = sorted((along, pin) for pin, (side, along, layer) in placed.items() if side == edge)
        for rank, (along, pin) in enumerate(group):
            ranks[pin] = (edge, rank, placed[pin][2])
    return ranks


def swap_pins(path, first, second):
    """the abstract with the shapes of two pins exchanged"""
    lines = open(path).read().splitlines()
    shapes = {first: [], second: []}
    pin = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif pin in shapes and words and words[0] == "RECT":
            shapes[pin].append(line)
    if not shapes[first] or len(shapes[first]) != len(shapes[second]):
        sys.exit(f"FAIL lef: pins {first} and {second} cannot be swapped in {path}")
    pin = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif pin in shapes and words and words[0] == "RECT":
            other = second if pin == first else first
            line = shapes[other].pop(0)
        print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", nargs="?")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--edges-only", action="store_true",
                        help="outline may differ; each pin must keep its edge, layer and rank along the edge")
    parser.add_argument("--swap-pins", nargs=3, metavar=("PIN", "PIN", "LEF"),
                        help="write the abstract with two pins' shapes exchanged, and compare nothing")
    args = parser.parse_args()

    if args.swap_pins:
        swap_pins(args.swap_pins[2], args.swap_pins[0], args.swap_pins[1])
        return
    if not args.reference or not args.candidate:
        parser.error("a reference and a candidate abstract are needed")
    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    misses = []
    if reference[0] != candidate[0]:
        misses.append(f"macro {candidate[0]}, reference {reference[0]}")
    if args.edges_only:
        old_ranks = pin_edges(args.reference, reference[1], reference[2])
        new_ranks = pin_edges(args.candidate, candidate[1], candidate[2])
        if reference[1].get("CLASS") != candidate[1].get("CLASS"):
            misses.append(f"CLASS {candidate[1].get('CLASS')}, reference {reference[1].get('CLASS')}")
        for pin in sorted(set(reference[2]) | set(candidate[2])):
            if pin not in candidate[2]:
                misses.append(f"pin {pin} missing")
            elif pin not in reference[2]:
                misses.append(f"pin {pin} not in the reference")
            else:
                for key in ("DIRECTION", "USE"):
                    if reference[2][pin].get(key) != candidate[2][pin].get(key):
                        misses.append(f"pin {pin} {key} {candidate[2][pin].get(key)}, "
                                      f"reference {reference[2][pin].get(key)}")
                if old_ranks[pin] != new_ranks[pin]:
                    misses.append(f"pin {pin} edge, rank and layer {new_ranks[pin]}, reference {old_ranks[pin]}")
        for miss in misses:
            print(f"FAIL lef: {miss}")
        if misses:
            sys.exit(1)
        print(f"lef {args.candidate}: macro {candidate[0]}, SIZE {candidate[1]['SIZE']}, {len(candidate[2])} pins "
              f"on the edges, in the order and on the layers of {args.reference}")
        return
    for name in ("FOREIGN", "SIZE", "CLASS"):
        if reference[1].get(name) != candidate[1].get(name):
            misses.append(f"{name} {candidate[1].get(name)}, reference {reference[1].get(name)}")
    for pin in sorted(set(reference[2]) | set(candidate[2])):
        if pin not in candidate[2]:
            misses.append(f"pin {pin} missing")
            continue
        if pin not in reference[2]:
            misses.append(f"pin {pin} not in the reference")
            continue
        old = reference[2][pin]
        new = candidate[2][pin]
        for key in ("DIRECTION", "USE"):
            if old.get(key) != new.get(key):
                misses.append(f"pin {pin} {key} {new.get(key)}, reference {old.get(key)}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            misses.append(f"pin {pin} shapes {sorted(new['shapes'])}, reference {sorted(old['shapes'])}")
    for miss in misses:
        print(f"FAIL lef: {miss}")
    if misses:
        sys.exit(1)
    print(f"lef {args.candidate}: macro {candidate[0]}, SIZE {candidate[1]['SIZE']}, FOREIGN {candidate[1]['FOREIGN']}, "
          f"{len(candidate[2])} pins equal to {args.reference}")


if __name__ == "__main__":
    main()
