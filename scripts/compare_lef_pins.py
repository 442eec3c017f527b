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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    misses = []
    if reference[0] != candidate[0]:
        misses.append(f"macro {candidate[0]}, reference {reference[0]}")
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
