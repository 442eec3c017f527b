#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# pin shape corners turned by the DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or rectangular DIEAREA")
    parts = {}
    for name in ("PINS", "SPECIALNETS"):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            fail(f"{path}: no {name} section")
        parts[name] = (int(found.group(1)), found.group(2))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    tracks = re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)
    return int(units.group(1)), [int(value) for value in die.groups()], parts, rows, tracks


def read_pins(body, count, dbu):
    entries = [entry.strip() for entry in body.split(";") if entry.strip()]
    if len(entries) != count:
        fail(f"PINS declares {count} pins, {len(entries)} read")
    pins = {}
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name or not place:
            fail(f"pin entry not placed or not parsed: {entry[:80]}")
        origin = (int(place.group(1)), int(place.group(2)))
        turn = ORIENT.get(place.group(3))
        if turn is None:
            fail(f"pin {name.group(1)}: orientation {place.group(3)}")
        shapes = []
        for layer, corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", entry):
            (x1, y1), (x2, y2) = [turn(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", corners)]
            box = (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])
            shapes.append((layer, tuple(value / dbu for value in box)))
        if not shapes:
            fail(f"pin {name.group(1)} has no LAYER shape")
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touching = [side for side, hit in (("west", x1 <= left), ("east", x2 >= right), ("south", y1 <= bottom),
                                       ("north", y2 >= top)) if hit]
    if len(touching) != 1:
        return None, None
    side = touching[0]
    centre = ((x1 + x2) / 2 - left) if side in ("north", "south") else ((y1 + y2) / 2 - bottom)
    return side, centre


def pitch_text(positions):
    steps = [round(abs(b - a), 3) for a, b in zip(positions, positions[1:])]
    if len(steps) < 2:
        return "-"
    low, high = min(steps), max(steps)
    if high - low < 0.0015:
        return f"{low:.2f}"
    return f"{low:.2f}-{high:.2f}"


def signal_table(pins, die):
    groups = defaultdict(list)
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail(f"pin {name}: {len(shapes)} shapes, one expected")
        layer, box = shapes[0]
        side, position = edge_of(box, die)
        if side is None:
            fail(f"pin {name} does not lie on exactly one die edge")
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        size = f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"
        groups[(base, side, layer, size)].append((index, position))

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    lines = []
    for (base, side, layer, size), bits in sorted(groups.items(), key=lambda item: (order[item[0][1]],
                                                                                     min(p for _, p in item[1]))):
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        indices = [index for index, _ in bits]
        positions = [position for _, position in bits]
        if indices[0] is None:
            label = base
        else:
            label = f"{base}[{indices[-1]}:{indices[0]}]" if len(bits) > 1 else f"{base}[{indices[0]}]"
        steps = [b - a for a, b in zip(positions, positions[1:])]
        monotonic = all(step > 0 for step in steps) or all(step < 0 for step in steps)
        pitch = pitch_text(positions) if monotonic else "unordered"
        lines.append(f"{side:<6} {layer:<7} {label:<16} {positions[0]:9.2f} {positions[-1]:9.2f} {pitch:>11} "
                     f"{len(bits):5d}  {size}")
    return lines


def supply_pins(pins, die):
    lines = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        by_kind = defaultdict(list)
        for layer, (x1, y1, x2, y2) in shapes:
            upright = (y2 - y1) > (x2 - x1)
            width = round((x2 - x1) if upright else (y2 - y1), 3)
            by_kind[(layer, width, upright)].append((x1, y1, x2, y2))
        for (layer, width, upright), boxes in sorted(by_kind.items()):
            centres = sorted(((x1 + x2) / 2 - die[0]) if upright else ((y1 + y2) / 2 - die[1])
                             for x1, y1, x2, y2 in boxes)
            spans = {(round(y1 - die[1], 2), round(y2 - die[1], 2)) if upright else
                     (round(x1 - die[0], 2), round(x2 - die[0], 2)) for x1, y1, x2, y2 in boxes}
            span = "; ".join(f"{a:.2f} to {b:.2f}" for a, b in sorted(spans))
            lines.append(f"{name:<4} {layer:<9} {'vertical' if upright else 'horizontal':<10} {width:6.2f} "
                         f"{len(boxes):5d} {centres[0]:9.2f} {centres[-1]:9.2f} {pitch_text(centres):>11}  {span}")
    return lines


# straight wires of the supply nets, by layer and width; vias and zero-width pieces left out
def straps(body, dbu, die):
    lines = []
    for net, routing in re.findall(r"^\s*-\s+(\S+)(.*?)(?=^\s*-\s|\Z)", body, re.M | re.S):
        wires = defaultdict(list)
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                                               r"((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*){2})",
                                               routing):
            if int(width) == 0:
                continue
            (x1, y1), (x2, y2) = POINT.findall(points)
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if x1 != x2 and y1 != y2:
                fail(f"{net}: a {layer} wire is not straight")
            upright = x1 == x2
            wires[(layer, int(width), upright)].append((x1, y1, x2, y2))
        for (layer, width, upright), boxes in sorted(wires.items()):
            coordinate = Counter(round((x1 - die[0] * dbu) / dbu, 3) if upright else round((y1 - die[1] * dbu) / dbu, 3)
                                 for x1, y1, x2, y2 in boxes)
            lengths = [abs(y2 - y1) / dbu if upright else abs(x2 - x1) / dbu for x1, y1, x2, y2 in boxes]
            centres = sorted(coordinate)
            lines.append(f"{net:<4} {layer:<9} {'vertical' if upright else 'horizontal':<10} {width / dbu:6.2f} "
                         f"{len(boxes):6d} {len(centres):6d} {centres[0]:9.2f} {centres[-1]:9.2f} "
                         f"{pitch_text(centres):>11} {max(lengths):9.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pins, outline and supply straps of a placed block, from its DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    dbu, die_box, parts, rows, tracks = sections(args.def_file)
    die = [value / dbu for value in die_box]
    pins = read_pins(parts["PINS"][1], parts["PINS"][0], dbu)
    if not rows:
        fail("no ROW statements")

    # outline, rows and tracks
    core = [min(int(row[1]) for row in rows), min(int(row[2]) for row in rows), 0, 0]
    sites = Counter((row[0], int(row[5]), int(row[6])) for row in rows)
    heights = sorted({int(row[2]) for row in rows})
    row_height = Counter(b - a for a, b in zip(heights, heights[1:])).most_common(1)[0][0]
    core[2] = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    core[3] = max(heights) + row_height
    core = [value / dbu for value in core]
    print("outline (um, DEF coordinates)")
    print(f"  die   ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}), "
          f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    print(f"  core  ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}, inset {core[0] - die[0]:.2f} west, "
          f"{core[1] - die[1]:.2f} south, {die[2] - core[2]:.2f} east, {die[3] - core[3]:.2f} north")
    for (site, step, _), count in sites.items():
        print(f"  rows  {site}, {step / dbu:.2f} x {row_height / dbu:.2f}, {len(heights)} row heights, "
              f"{count} row pieces")
    print("tracks (offset from the die's lower-left corner, pitch)")
    for axis, start, count, step, layer in tracks:
        offset = int(start) / dbu - (die[0] if axis == "X" else die[1])
        print(f"  {layer:<9} {axis} {offset:7.3f} {int(step) / dbu:6.2f} x {count}")

    # pins; positions along the edge from the die's lower-left corner
    print()
    print("signal pins (centre along the edge from the die's west or south edge, um; first is bit 0 of a bus)")
    print(f"{'edge':<6} {'layer':<7} {'pins':<16} {'first':>9} {'last':>9} {'pitch':>11} {'count':>5}  size")
    for line in signal_table(pins, die):
        print(line)

    print()
    print("supply pins (centre across the shape from the die's west or south edge, um)")
    print(f"{'net':<4} {'layer':<9} {'direction':<10} {'width':>6} {'count':>5} {'first':>9} {'last':>9} "
          f"{'pitch':>11}  extent")
    for line in supply_pins(pins, die):
        print(line)

    print()
    print("supply wires (centre line from the die's west or south edge, um)")
    print(f"{'net':<4} {'layer':<9} {'direction':<10} {'width':>6} {'pieces':>6} {'lines':>6} {'first':>9} "
          f"{'last':>9} {'pitch':>11} {'longest':>9}")
    for line in straps(parts["SPECIALNETS"][1], dbu, die):
        print(line)


if __name__ == "__main__":
    main()
