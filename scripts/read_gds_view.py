#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Place the GDS through the abstract and compare it with the outline.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append("top cells %s, expected %s alone" % (tops, args.top))

    sizes = re.findall(r"^\s*SIZE (\S+) BY (\S+) ;", open(args.lef).read(), re.M)
    if len(sizes) != 1:
        print("FAIL gds: %d SIZE statements in %s" % (len(sizes), args.lef))
        return 1
    size = [float(value) for value in sizes[0]]

    # one instance in a scratch DEF, away from the origin, in each orientation
    at = (100000, 200000)
    for orientation in ("N", "FS", "S", "FN"):
        definition = os.path.join(args.work, "gds_%s.def" % orientation)
        with open(definition, "w") as out:
            out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN gds_check ;\n'
                      "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 4000000 4000000 ) ;\n"
                      "COMPONENTS 1 ;\n    - u_block %s + FIXED ( %d %d ) %s ;\nEND COMPONENTS\nEND DESIGN\n"
                      % (args.top, at[0], at[1], orientation))
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = [os.path.abspath(args.tech_lef), os.path.abspath(args.lef)]
        config.read_lef_with_def = False
        config.macro_layouts = [layout]
        config.macro_resolution_mode = 2
        placed = db.Layout()
        placed.read(definition, options)
        instances = list(placed.top_cells()[0].each_inst())
        if len(instances) != 1:
            failures.append("%s: %d instances in the scratch layout" % (orientation, len(instances)))
            continue
        box = instances[0].dbbox()
        expected = db.DBox(at[0] / 1000, at[1] / 1000, at[0] / 1000 + size[0], at[1] / 1000 + size[1])
        if box != expected:
            failures.append("%s: the GDS lies at %s, the outline at %s" % (orientation, box, expected))
        print("gds %s %s: %s" % (args.top, orientation, box))

    for text in failures:
        print("FAIL gds: %s" % text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
