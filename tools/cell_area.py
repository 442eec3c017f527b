#!/usr/bin/env python3
"""Cell count and area of a mapped netlist, with every flip-flop counted as its scan twin."""
import argparse
import re
import sys
from collections import Counter

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
SCAN_CELLS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfbbp_")
LATCHES = ("sg13g2_dlh", "sg13g2_dll")
BUFFERS = ("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo")
INVERTERS = ("sg13g2_inv_",)
DR6_AREA_UM2 = 594000.0


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path, top):
    counts = Counter()
    module = None
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module != top:
                continue
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            if len(words) >= 2 and "(" in " ".join(words[1:3]):
                counts[words[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", nargs="+", required=True)
    args = parser.parse_args()

    areas = liberty_areas([path for group in args.lib for path in group])
    counts = netlist_cells(args.netlist, args.top)
    if not counts:
        sys.exit(f"no cells found in module {args.top} of {args.netlist}")
    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        sys.exit("cells without a Liberty area: " + " ".join(unknown))

    macros = {cell: count for cell, count in counts.items() if not cell.startswith("sg13g2_")}
    standard = {cell: count for cell, count in counts.items() if cell.startswith("sg13g2_")}
    macro_area = sum(areas[cell] * count for cell, count in macros.items())
    cell_area = sum(areas[cell] * count for cell, count in standard.items())
    buffers = sum(count for cell, count in standard.items() if cell.startswith(BUFFERS))
    inverters = sum(count for cell, count in standard.items() if cell.startswith(INVERTERS))
    scan_cells = sum(count for cell, count in standard.items() if cell.startswith(SCAN_CELLS))
    latches = sum(count for cell, count in standard.items() if cell.startswith(LATCHES))
    flops = 0
    scan_delta = 0.0
    for cell, count in sorted(standard.items()):
        twin = SCAN_TWINS.get(cell)
        if twin:
            flops += count
            scan_delta += (areas[twin] - areas[cell]) * count

    print("cell count area_um2")
    for cell, count in sorted(counts.items()):
        print(f"{cell} {count} {areas[cell] * count:.1f}")
    print()
    scan_area = cell_area + scan_delta
    figures = [
        ("cells", sum(counts.values())),
        ("standard_cells", sum(standard.values())),
        ("logic_cells", sum(standard.values()) - buffers),
        ("buffers_and_ties", buffers),
        ("inverters", inverters),
        ("macros", sum(macros.values())),
        ("flops_to_swap", flops),
        ("scan_flops", scan_cells),
        ("latches", latches),
        ("standard_cell_area_um2", f"{cell_area:.1f}"),
        ("scan_delta_um2", f"{scan_delta:.1f}"),
        ("scan_counted_area_um2", f"{scan_area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("dr6_threshold_um2", f"{DR6_AREA_UM2:.0f}"),
        ("dr6_side_by_side_fits", "yes" if scan_area >= DR6_AREA_UM2 else "no"),
    ]
    for name, value in figures:
        print(f"{name} {value}")
    print("summary " + " ".join(f"{name}={value}" for name, value in figures))


if __name__ == "__main__":
    main()
