#!/usr/bin/env python3
"""Group the worst setup paths of a layout by kind and unit, and name the cause of each group's worst path."""

import argparse
import json
import re
import sys

SRAM = re.compile(r"^RM_IHPSG13_")
GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|delaybuf)")
ABORT_START = re.compile(r"^(u_abort\.|u_input\.beat_)")
ABORT_END = re.compile(r"^(u_abort\.|u_drive\.drv_abort)")


def unit_of(instance):
    """The top-level instance that holds a cell, lanes kept apart."""
    match = re.match(r"^(g_lane\[\d+\]\.u_lane)", instance)
    if match:
        return match.group(1)
    return instance.split(".")[0] if "." in instance else "top level"


def classify(check):
    start = check["source_path"][0]
    end = check["source_path"][-1]
    start_name = check["startpoint"]
    if start_name.startswith("u_frame_ctrl.lane_en"):
        return "lane enable"
    if start_name.startswith("u_sine.bcast_op"):
        return "broadcast operands"
    if check["type"] == "path_delay":
        return "crossing or reset bound"
    if ABORT_START.match(start_name) and ABORT_END.match(end["instance"] or ""):
        return "abort stages"
    if not start["instance"]:
        return "input ports"
    if not end["instance"]:
        return "output ports"
    if SRAM.match(start["cell"]):
        return "SRAM read data"
    if SRAM.match(end["cell"]):
        return "SRAM inputs"
    if GATE.match(end["cell"]):
        return "clock-gate enables, " + unit_of(end["instance"])
    return "registers, " + unit_of(end["instance"])


def describe(check):
    """Figures of one path: depth, delays, fanout, distance and clock arrivals, in ns and um."""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else None
    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    buffers = 0
    fanout = 0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point["instance"] and point["instance"] == previous["instance"]:
            cell_delay += step
            cells += 1
            if re.match(r"^sg13g2_(buf|inv)_", point["cell"]):
                buffers += 1
        else:
            wire_delay += step
        fanout = max(fanout, int(point.get("fanout", 0) or 0))
    first = points[0]
    last = points[-1]
    distance = (abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])) * 1e6
    clock_to_output = first["arrival"] - launch if first["instance"] else 0.0
    return {
        "slack": check["slack"] * 1e9,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "cells": cells,
        "buffers": buffers,
        "cell_delay": cell_delay * 1e9,
        "wire_delay": wire_delay * 1e9,
        "fanout": fanout,
        "distance": distance,
        "launch": launch * 1e9,
        "capture": capture * 1e9 if capture is not None else None,
        "clock_to_output": clock_to_output * 1e9,
        "first_cell": first["cell"],
        "last_cell": last["cell"],
    }


def cause(group, figures):
    """The main cause of a path's delay, from its figures."""
    reasons = []
    if SRAM.match(figures["first_cell"]) and figures["clock_to_output"] > 2.0:
        reasons.append("SRAM clock-to-output")
    if group.startswith("clock-gate enables") and figures["capture"] is not None \
            and figures["capture"] < figures["launch"] - 0.15:
        reasons.append("gate clock pin reached early")
    if group == "input ports" or group == "output ports":
        reasons.append("insertion delay on an I/O path")
    if figures["distance"] > 700:
        reasons.append("wire across the die")
    if figures["fanout"] > 8 or (figures["buffers"] >= 4 and figures["distance"] <= 700):
        reasons.append("fanout")
    if figures["cells"] - figures["buffers"] >= 16:
        reasons.append("logic depth")
    if not reasons:
        reasons.append("logic depth" if figures["cells"] >= 10 else "clock-to-output and setup")
    return ", ".join(reasons)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="report_checks JSON, one file for each mode")
    parser.add_argument("--near", type=float, default=0.3, help="near-failing margin, ns")
    parser.add_argument("--tsv", help="every path's figures")
    parser.add_argument("--named", nargs="*", default=[], help="report_checks JSON of one named group each")
    args = parser.parse_args()

    groups = {}
    total = 0
    for name in args.paths:
        with open(name) as handle:
            text = handle.read()
        if not text.strip():
            sys.exit(f"FAIL: {name} is empty")
        checks = json.loads(text)["checks"]
        for check in checks:
            if check["path_type"] != "max":
                sys.exit(f"FAIL: {name}: a {check['path_type']} path in a setup report")
            if check["path_group"] == "asynchronous":
                group = "recovery"
            else:
                group = classify(check)
            figures = describe(check)
            groups.setdefault(group, []).append(figures)
            total += 1
    if total == 0:
        sys.exit("FAIL: no paths in the reports")

    rows = []
    for group, paths in groups.items():
        paths.sort(key=lambda item: item["slack"])
        worst = paths[0]
        failing = sum(1 for item in paths if item["slack"] < 0)
        near = sum(1 for item in paths if 0 <= item["slack"] < args.near)
        rows.append((worst["slack"], group, failing, near, worst))
    rows.sort(key=lambda row: row[0])

    print(f"{'group':44} {'fail':>5} {'near':>5} {'worst':>7} {'cells':>5} {'bufs':>4} {'cell':>6} {'wire':>6} "
          f"{'fo':>3} {'um':>6} {'launch':>6} {'capt':>6} {'c-q':>5}  cause")
    for slack, group, failing, near, worst in rows:
        capture = f"{worst['capture']:6.3f}" if worst["capture"] is not None else "     -"
        print(f"{group:44} {failing:5d} {near:5d} {slack:7.3f} {worst['cells']:5d} {worst['buffers']:4d} "
              f"{worst['cell_delay']:6.3f} {worst['wire_delay']:6.3f} {worst['fanout']:3d} {worst['distance']:6.0f} "
              f"{worst['launch']:6.3f} {capture} {worst['clock_to_output']:5.3f}  {cause(group, worst)}")
        print(f"{'':44} {worst['start']} -> {worst['end']}")

    if args.named:
        print()
        print(f"{'named group':44} {'worst':>7} {'cells':>5} {'bufs':>4} {'fo':>3} {'um':>6}  cause")
    for name in args.named:
        group = name.rsplit("/", 1)[-1].removesuffix(".json").replace("_", " ")
        with open(name) as handle:
            text = handle.read()
        if not text.strip():
            sys.exit(f"FAIL: {name} is empty")
        checks = [check for check in json.loads(text)["checks"] if check["path_type"] == "max"]
        if not checks:
            sys.exit(f"FAIL: {name} holds no setup path")
        worst = min(checks, key=lambda check: check["slack"])
        figures = describe(worst)
        print(f"{group:44} {figures['slack']:7.3f} {figures['cells']:5d} {figures['buffers']:4d} "
              f"{figures['fanout']:3d} {figures['distance']:6.0f}  {cause(classify(worst), figures)}")
        print(f"{'':44} {figures['start']} -> {figures['end']}")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            keys = ["slack", "start", "end", "cells", "buffers", "cell_delay", "wire_delay", "fanout", "distance",
                    "launch", "capture", "clock_to_output"]
            handle.write("group\t" + "\t".join(keys) + "\n")
            for group, paths in sorted(groups.items()):
                for item in paths:
                    handle.write(group + "\t" + "\t".join(str(item[key]) for key in keys) + "\n")


if __name__ == "__main__":
    main()
