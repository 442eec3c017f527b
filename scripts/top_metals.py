#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = 134
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def kit_rules(path):
    text = json.loads(Path(path).read_text())
    values = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if isinstance(value, (int, float)) and not isinstance(value, bool):
                    values[key] = float(value)
                else:
                    walk(value)

    walk(text)
    missing = [key for key in ("TM1_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in values]
    if missing:
        sys.exit(f"FAIL {path}: rules {missing} not found")
    return values


# a DEF is read with its LEFs through the platform's layer map, for a design before its GDS exists
def load(path, top_name, lefs=(), layer_map=None):
    layout = db.Layout()
    if str(path).endswith(".def"):
        if not lefs or not layer_map:
            sys.exit(f"FAIL {path}: a DEF needs --lef and --map")
        options = db.LoadLayoutOptions()
        options.lefdef_config.map_file = layer_map
        options.lefdef_config.lef_files = list(lefs)
        options.lefdef_config.read_lef_with_def = False
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"FAIL {path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL {path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(top.begin_shapes_rec(index))
    count = shapes.count()
    shapes.merge()
    return shapes, count


# lines wider than the width that run beside another line for more than the run length need the wide space;
# checked unshielded, because a shielded check lets the edges of the line itself hide a neighbour
def wide_line_violations(shapes, dbu, width, run, space):
    half = round(width / 2 / dbu)
    wide = shapes.sized(-half).sized(half)
    pairs = shapes.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                    round(run / dbu) + 1, None, False)
    return wide, pairs


def check(args):
    rules = kit_rules(args.rules)
    width, run, space = rules["TM2_bR_w"], rules["TM2_bR_cr"], rules["TM2_bR"]
    layout, top = load(args.layout, args.top, args.lef, args.map)
    dbu = layout.dbu
    failures = 0
    print(f"{args.layout}: top cell {top.name}, database unit {dbu} um")

    # TopMetal2 belongs to the chip
    topmetal2 = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        topmetal2 += count
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
        for item in top.begin_shapes_rec(index):
            box = item.shape().bbox().transformed(item.trans())
            print(f"  first at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                  f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um in {item.cell().name}")
            break
    if topmetal2:
        print(f"FAIL topmetal2: {topmetal2} shapes on TopMetal2")
        failures += 1
    else:
        print("pass topmetal2: no shape on TopMetal2")
    shapes, count = region(layout, top, TOPMETAL2, 0)
    _, pairs = wide_line_violations(shapes, dbu, width, run, space)
    if pairs.count():
        print(f"FAIL topmetal2 wide lines (TM2.bR): {pairs.count()} places under {space:g} um")
        failures += 1
    else:
        print(f"pass topmetal2 wide lines (TM2.bR): none under {space:g} um among {count} shapes")

    # TopMetal1 straps and rings
    shapes, count = region(layout, top, *TOPMETAL1)
    if count == 0:
        print("FAIL topmetal1: no TopMetal1 drawing shapes, so the supply straps are missing")
        failures += 1
    wide, pairs = wide_line_violations(shapes, dbu, width, run, space)
    closest = shapes.space_check(round(4 * space / dbu), False, db.Metrics.Euclidian)
    nearest = min((pair.distance() for pair in closest.each()), default=None)
    print(f"TopMetal1 {TOPMETAL1[0]}/{TOPMETAL1[1]}: {count} shapes, {shapes.count()} merged polygons, "
          f"{wide.count()} wider than {width:g} um")
    if nearest is None:
        print(f"TopMetal1 closest space: none below {4 * space:g} um")
    else:
        print(f"TopMetal1 closest space: {nearest * dbu:.3f} um (TM1.b {rules['TM1_b']:g} um is judged by "
              f"the kit's DRC deck)")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um between wide lines near ({box.center().x * dbu:.2f}, "
              f"{box.center().y * dbu:.2f}) um")
    if pairs.count():
        print(f"FAIL topmetal1 wide lines: {pairs.count()} places under {space:g} um where a line wider than "
              f"{width:g} um runs beside another for more than {run:g} um")
        failures += 1
    else:
        print(f"pass topmetal1 wide lines: {space:g} um kept beside lines wider than {width:g} um over "
              f"{run:g} um runs")

    if failures:
        sys.exit(1)
    print("PASS top metals")


# bad inputs for the check: one TopMetal2 shape, or two wide TopMetal1 lines too close
def plant(args):
    layout, top = load(args.layout, args.top, args.lef, args.map)
    dbu = layout.dbu
    box = top.bbox()
    x = box.left + round(40 / dbu)
    y = box.bottom + round(40 / dbu)
    if args.fault == "topmetal2":
        index = layout.layer(TOPMETAL2, 0)
        top.shapes(index).insert(db.Box(x, y, x + round(10 / dbu), y + round(10 / dbu)))
    else:
        index = layout.layer(*TOPMETAL1)
        for left in (0, 10):
            offset = x + round(left / dbu)
            top.shapes(index).insert(db.Box(offset, y, offset + round(6 / dbu), y + round(60 / dbu)))
    layout.write(str(args.out))
    print(f"planted {args.fault} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    default_rules = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULES)

    step = commands.add_parser("check")
    step.add_argument("--layout", required=True, help="GDS, or DEF with --lef and --map")
    step.add_argument("--top")
    step.add_argument("--lef", action="append", default=[])
    step.add_argument("--map")
    step.add_argument("--rules", default=default_rules)
    step.set_defaults(run=check)

    step = commands.add_parser("plant")
    step.add_argument("--layout", required=True, help="GDS, or DEF with --lef and --map")
    step.add_argument("--top")
    step.add_argument("--lef", action="append", default=[])
    step.add_argument("--map")
    step.add_argument("--fault", choices=["topmetal2", "wide"], required=True)
    step.add_argument("--out", required=True, help="GDS")
    step.set_defaults(run=plant)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
