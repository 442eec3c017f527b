#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
STATE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
WAVE_TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SWEEP_TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# two state SRAMs side by side plus the pin channel between them
EDGE_PLAN_MIN_WIDTH = 1610.0

PIN_SIDES = [
    ("west", r"smp_"),
    ("east", r"drv_|res_"),
    ("north", r"reg_|cfg_clk$|cfg_rst_n$"),
    ("south", r"clk$|rst_n$|scan_|test_mode$"),
]
SIDE_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}

# pin order along each edge (west and east run south to north, north and south run west to east)
PIN_ORDER = {
    "west": ["smp_data", "smp_slot", "smp_valid"],
    "east": ["drv_data", "drv_valid", "drv_abort", "res_ready", "res_valid", "res_last", "res_data"],
    "north": ["reg_rdata", "reg_ack", "reg_req", "cfg_rst_n", "cfg_clk", "reg_we", "reg_addr", "reg_wdata"],
    "south": ["scan_in", "scan_en", "test_mode", "rst_n", "clk", "scan_out"],
}


def fail(message):
    sys.exit("floorplan: " + message)


def read_lefs(paths):
    sites, macros = {}, {}
    for path in paths:
        block = None
        kind = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and block is None and len(words) == 2:
                block, kind = words[1], words[0]
                entry = {"class": None, "size": None}
                (sites if kind == "SITE" else macros)[block] = entry
            elif block and words[0] == "END" and len(words) > 1 and words[1] == block:
                block = None
            elif block and words[0] == "CLASS" and entry["class"] is None:
                entry["class"] = words[1]
            elif block and words[0] == "SIZE" and entry["size"] is None:
                entry["size"] = (float(words[1]), float(words[3]))
    return sites, macros


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        fail("module %s not found in %s" % (top, path))
    body = match.group(1)
    ports = {}
    for direction, rng, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        width = 1
        low = 0
        if rng:
            msb, lsb = [int(v) for v in re.findall(r"\d+", rng)]
            width = abs(msb - lsb) + 1
            low = min(msb, lsb)
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = {"direction": direction, "width": width, "low": low}
    instances = []
    for master, name in re.findall(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def read_area_report(path):
    """figures of the cell area report, or the total of the synthesis tool's own"""
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and (words[0].endswith("_um2") or words[0] == "area"):
            figures[words[0]] = float(words[1])
    if not figures:
        fail("no area figures in %s" % path)
    return figures


def snap(value, pitch, mode="nearest"):
    steps = value / pitch
    steps = {"nearest": round(steps), "down": math.floor(steps + 1e-9), "up": math.ceil(steps - 1e-9)}[mode]
    return round(steps * pitch, 4)


def lane_index(name):
    match = re.search(r"lanes?\W{0,2}_?(\d+)", name)
    return int(match.group(1)) if match else None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channels(boxes, core, limit):
    """gaps narrower than limit between facing macros, and between a macro and the core edge"""
    found = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if a[1] < b[3] and b[1] < a[3]:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = right[0] - left[2]
                if 0 < gap < limit:
                    found.append((left[2], max(a[1], b[1]), right[0], min(a[3], b[3])))
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = high[1] - low[3]
                if 0 < gap < limit:
                    found.append((max(a[0], b[0]), low[3], min(a[2], b[2]), high[1]))
    for a in boxes:
        for box in ((core[0], a[1], a[0], a[3]), (a[2], a[1], core[2], a[3]),
                    (a[0], core[1], a[2], a[1]), (a[0], a[3], a[2], core[3])):
            width, height = box[2] - box[0], box[3] - box[1]
            if width > 0 and height > 0 and min(width, height) < limit:
                if not any(overlap(box, other) for other in boxes if other is not a):
                    found.append(box)
    return [tuple(round(v, 4) for v in box) for box in found]


def free_intervals(side, die, macros, reach):
    """stretches of an edge not shadowed by a macro that lies within reach of it"""
    low, high = (die[1], die[3]) if side in ("west", "east") else (die[0], die[2])
    shadows = []
    for m in macros:
        x0, y0, x1, y1 = m["box"]
        near = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[side]
        if near <= reach:
            shadows.append((y0, y1) if side in ("west", "east") else (x0, x1))
    intervals = []
    start = low
    for s0, s1 in sorted(shadows):
        if s0 > start:
            intervals.append((start, s0))
        start = max(start, s1)
    if start < high:
        intervals.append((start, high))
    return intervals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tfa_top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area-report", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--core-width", type=float, default=0.0)
    parser.add_argument("--core-height", type=float, default=0.0)
    parser.add_argument("--inset", type=float, default=20.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--min-channel", type=float, default=30.0)
    parser.add_argument("--table-gap", type=float, default=0.0, help="um between the tables; 0 for the channel's width")
    parser.add_argument("--stack-offset", type=float, default=150.0,
                        help="um from the west core edge to the state SRAMs of the spine, six lanes only")
    parser.add_argument("--stack-end", default="0x0:100",
                        help="WIDTHxMARGIN:DENSITY of the partial blockage about the east end of the spine's SRAMs, six lanes only")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--track-x", type=float, default=0.48)
    parser.add_argument("--track-y", type=float, default=0.42)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sites, masters = read_lefs(args.lef)
    if args.site not in sites:
        fail("site %s not in the LEFs" % args.site)
    site_w, site_h = sites[args.site]["size"]
    ports, instances = read_netlist(args.netlist, args.top)

    # areas, every flop counted as its scan twin
    cell_area = scan_area = macro_area = 0.0
    flops = 0
    found = {}
    for master, name in instances:
        if master not in masters:
            fail("master %s of %s is in no LEF" % (master, name))
        lef = masters[master]
        area = lef["size"][0] * lef["size"][1]
        if lef["class"] == "BLOCK":
            macro_area += area
            found.setdefault(master, []).append(name)
            continue
        cell_area += area
        twin = SCAN_TWIN.get(master)
        if twin:
            flops += 1
            area = masters[twin]["size"][0] * masters[twin]["size"][1]
        scan_area += area
    # the synthesis report must agree with the netlist read here
    # The scan-counted area is left out, because the kit's Liberty gives sg13g2_sdfrbpq_2 72.6 um2 and its LEF
    # 65.3 um2, so the two differ by more than the tolerance once synthesis picks enough of the larger flops.
    report = read_area_report(args.area_report)
    for key, value in (("standard_cell_area_um2", cell_area), ("macro_area_um2", macro_area),
                       ("area", cell_area + macro_area)):
        if key in report and abs(report[key] - value) > 0.001 * max(value, 1.0):
            fail("%s is %.1f in %s, the netlist and LEFs give %.1f" % (key, report[key], args.area_report, value))

    # core and die on the placement grid
    core_target = (scan_area + macro_area) / args.utilization
    core_w = snap(math.sqrt(args.aspect * core_target), site_w)
    core_h = snap(core_w / args.aspect, site_h)

    # the outline fixed at RTL freeze replaces the one that the area gives
    if args.core_width and args.core_height:
        core_w = snap(args.core_width, site_w)
        core_h = snap(args.core_height, site_h)
    # the core origin lies on the site grid and the die keeps exactly the inset around it
    inset = args.inset
    rows = round(core_h / site_h)
    sites = round(core_w / site_w)
    core_x = snap(inset, site_w, "up")
    core_y = snap(inset, site_h, "up")
    core = (core_x, core_y, round(core_x + core_w, 4), round(core_y + core_h, 4))
    die = (round(core_x - inset, 4), round(core_y - inset, 4), round(core[2] + inset, 4), round(core[3] + inset, 4))
    utilization = (scan_area + macro_area) / (core_w * core_h)

    # macros by master and hierarchy
    lanes = {}
    for name in found.get(STATE_SRAM, []):
        index = lane_index(name)
        if index is None or index in lanes:
            fail("state SRAM %s has no lane index of its own" % name)
        lanes[index] = name
    if sorted(lanes) != list(range(args.lanes)):
        fail("state SRAMs found for lanes %s, expected 0 to %d" % (sorted(lanes), args.lanes - 1))
    if args.lanes not in (4, 6):
        fail("the floorplan is drawn for four or six lanes, the netlist has %d" % args.lanes)
    for master in (WAVE_TABLE, SWEEP_TABLE):
        if len(found.get(master, [])) != 1:
            fail("expected one %s, found %d" % (master, len(found.get(master, []))))
    unknown = set(found) - {STATE_SRAM, WAVE_TABLE, SWEEP_TABLE}
    if unknown:
        fail("macros outside the plan: %s" % ", ".join(sorted(unknown)))

    def size(master):
        return masters[master]["size"]

    def on_x(value, mode="nearest"):
        return round(core[0] + snap(value - core[0], site_w, mode), 4)

    def on_y(value, mode="nearest"):
        return round(core[1] + snap(value - core[1], site_h, mode), 4)

    sram_w, sram_h = size(STATE_SRAM)
    wave_w, wave_h = size(WAVE_TABLE)
    sweep_w, sweep_h = size(SWEEP_TABLE)
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    placed = []

    def put(role, master, name, x, y, orient):
        w, h = size(master)
        placed.append({"role": role, "master": master, "name": name, "x": x, "y": y, "orient": orient,
                       "box": (x, y, round(x + w, 4), round(y + h, 4))})

    partial = []
    wave = found[WAVE_TABLE][0]
    sweep = found[SWEEP_TABLE][0]
    north_y = round(core[3] - sram_h, 4)
    if args.lanes == 6:
        plan = "six_lanes"
        put("lane0", STATE_SRAM, lanes[0], core[0], core[1], "MX")
        put("lane1", STATE_SRAM, lanes[1], on_x(core[2] - sram_w, "down"), core[1], "MX")
        put("lane2", STATE_SRAM, lanes[2], core[0], north_y, "R0")
        put("lane3", STATE_SRAM, lanes[3], on_x(core[2] - sram_w, "down"), north_y, "R0")
        # lanes 4 and 5 back to back in the west half of the spine, pins facing out, with a strip for the input
        # stage between them and the west pins
        stack_x = on_x(core[0] + args.stack_offset)
        put("lane4", STATE_SRAM, lanes[4], stack_x, on_y(centre_y - args.halo - sram_h, "down"), "R0")
        put("lane5", STATE_SRAM, lanes[5], stack_x, on_y(centre_y + args.halo, "up"), "MX")
        # the tables stand in the edge channels between the corner SRAMs, pins facing the core: the quarter-wave
        # table north beside the register port, the sweep table south
        gap_west = core[0] + sram_w
        gap_east = placed[1]["x"]
        put("wave_table", WAVE_TABLE, wave, on_x((gap_west + gap_east - wave_w) / 2), round(core[3] - wave_h, 4), "R0")
        put("sweep_table", SWEEP_TABLE, sweep, on_x((gap_west + gap_east - sweep_w) / 2), core[1], "MX")
        # nets round the east end of the pair meet the pins of lanes 4 and 5 at its corners, so the cells about the
        # end are thinned, beside it and over the last stretch of both pin rows
        size_text, density = args.stack_end.split(":")
        end_width, end_margin = [float(v) for v in size_text.split("x")]
        if end_width > 0:
            end_x = placed[4]["box"][2] + args.halo
            partial.append({"box": (round(end_x - end_width / 2, 4),
                                    round(placed[4]["box"][1] - args.halo - end_margin, 4),
                                    round(end_x + end_width / 2, 4),
                                    round(placed[5]["box"][3] + args.halo + end_margin, 4)),
                            "density": float(density)})
    elif core_w >= EDGE_PLAN_MIN_WIDTH:
        plan = "edges"
        put("lane0", STATE_SRAM, lanes[0], core[0], core[1], "MX")
        put("lane1", STATE_SRAM, lanes[1], on_x(core[2] - sram_w, "down"), core[1], "MX")
        put("lane2", STATE_SRAM, lanes[2], core[0], north_y, "R0")
        put("lane3", STATE_SRAM, lanes[3], on_x(core[2] - sram_w, "down"), north_y, "R0")
        # tables in the spine, pins south onto the sine source, split by the register channel's width about the
        # centre, or by a gap of their own with equal openings at both ends of the spine
        table_y = on_y(centre_y + args.halo, "up")
        if args.table_gap:
            west_x = on_x(core[0] + (core_w - wave_w - args.table_gap - sweep_w) / 2, "down")
            put("wave_table", WAVE_TABLE, wave, west_x, table_y, "R0")
            put("sweep_table", SWEEP_TABLE, sweep, on_x(west_x + wave_w + args.table_gap, "up"), table_y, "R0")
        else:
            gap = placed[3]["x"] - (core[0] + sram_w)
            put("wave_table", WAVE_TABLE, wave, on_x(centre_x - gap / 2 - wave_w, "down"), table_y, "R0")
            put("sweep_table", SWEEP_TABLE, sweep, on_x(centre_x + gap / 2, "up"), table_y, "R0")
    else:
        plan = "fallback"
        put("lane0", STATE_SRAM, lanes[0], core[0], core[1], "MX")
        put("wave_table", WAVE_TABLE, wave, on_x(core[2] - wave_w, "down"), core[1], "MX")
        put("lane2", STATE_SRAM, lanes[2], core[0], north_y, "R0")
        put("sweep_table", SWEEP_TABLE, sweep, on_x(core[2] - sweep_w, "down"), round(core[3] - sweep_h, 4), "R0")
        # lanes 1 and 3 back to back across the east half of the spine, pins facing out
        east_x = on_x((centre_x + core[2]) / 2 - sram_w / 2)
        east_x = min(east_x, on_x(core[2] - sram_w, "down"))
        spine_y = on_y(centre_y)
        put("lane1", STATE_SRAM, lanes[1], east_x, round(spine_y - sram_h, 4), "R0")
        put("lane3", STATE_SRAM, lanes[3], east_x, spine_y, "MX")

    # legality
    for m in placed:
        x0, y0, x1, y1 = m["box"]
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            fail("%s (%s) at %s lies outside the core %s" % (m["name"], m["role"], m["box"], core))
        if abs(x0 / 0.005 - round(x0 / 0.005)) > 1e-6 or abs(y0 / 0.005 - round(y0 / 0.005)) > 1e-6:
            fail("%s is off the manufacturing grid" % m["name"])
    for i, a in enumerate(placed):
        for b in placed[i + 1:]:
            if overlap(a["box"], b["box"]):
                fail("%s and %s overlap" % (a["name"], b["name"]))
    blockages = channels([m["box"] for m in placed], core, args.min_channel)

    # pins
    pins = []
    for name, port in ports.items():
        side = next((s for s, pattern in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            fail("port %s has no side" % name)
        bits = [name] if port["width"] == 1 else ["%s[%d]" % (name, port["low"] + i) for i in range(port["width"])]
        order = PIN_ORDER[side].index(name) if name in PIN_ORDER[side] else len(PIN_ORDER[side])
        for index, bit in enumerate(bits):
            pins.append({"name": bit, "port": name, "side": side, "rank": (order, index)})
    for side in ("west", "east", "north", "south"):
        group = sorted((p for p in pins if p["side"] == side), key=lambda p: p["rank"])
        if not group:
            continue
        layer = SIDE_LAYER[side]
        track = args.track_y if side in ("west", "east") else args.track_x
        origin = core[1] if side in ("west", "east") else core[0]
        # a pin beside a macro cannot reach the core below Metal5, so the pins spread over the free stretches
        intervals = [(low + track * 4, high - track * 4) for low, high in free_intervals(side, core, placed, args.halo)]
        intervals = [(low, high) for low, high in intervals if high - low >= track]
        span = sum(high - low for low, high in intervals)
        pitch = min(math.floor(span / len(group) / track) * track, 20.0) if intervals else 0
        if pitch < track:
            fail("%d pins do not fit the %.1f um free on the %s edge" % (len(group), span, side))
        start = (span - pitch * (len(group) - 1)) / 2
        for index, pin in enumerate(group):
            offset = start + index * pitch
            for low, high in intervals:
                if offset <= high - low:
                    break
                offset -= high - low
            along = origin + snap(low + offset - origin, track, "nearest")
            if side == "west":
                x, y = die[0], along
            elif side == "east":
                x, y = die[2], along
            elif side == "south":
                x, y = along, die[1]
            else:
                x, y = along, die[3]
            pin.update({"layer": layer, "x": round(x, 4), "y": round(y, 4), "pitch": round(pitch, 4)})
            del pin["rank"]

    result = {
        "plan": plan,
        "top": args.top,
        "lanes": args.lanes,
        "site": args.site,
        "site_size": [site_w, site_h],
        "die": die,
        "core": core,
        "core_width": core_w,
        "core_height": core_h,
        "rows": rows,
        "sites": sites,
        "inset": inset,
        "edge_plan_min_width": EDGE_PLAN_MIN_WIDTH,
        "utilization_target": args.utilization,
        "utilization": round(utilization, 5),
        "cell_area": round(cell_area, 2),
        "scan_counted_cell_area": round(scan_area, 2),
        "macro_area": round(macro_area, 2),
        "flops": flops,
        "area_report": report,
        "halo": args.halo,
        "min_channel": args.min_channel,
        "macros": placed,
        "soft_blockages": blockages,
        "partial_blockages": partial,
        "pins": pins,
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write("set fp_plan %s\n" % plan)
        out.write("set fp_die {%s}\n" % " ".join("%.4f" % v for v in die))
        out.write("set fp_core {%s}\n" % " ".join("%.4f" % v for v in core))
        out.write("set fp_inset %.4f\n" % inset)
        out.write("set fp_halo %.4f\n" % args.halo)
        out.write("set fp_macros {\n")
        for m in placed:
            out.write("  {%s %s {%s} %.4f %.4f %s}\n" % (m["role"], m["master"], m["name"], m["x"], m["y"], m["orient"]))
        out.write("}\n")
        out.write("set fp_blockages {\n")
        for box in blockages:
            out.write("  {%s}\n" % " ".join("%.4f" % v for v in box))
        out.write("}\n")
        if partial:
            out.write("set fp_partial {\n")
            for item in partial:
                out.write("  {{%s} %.1f}\n" % (" ".join("%.4f" % v for v in item["box"]), item["density"]))
            out.write("}\n")
        out.write("set fp_pins {\n")
        for p in pins:
            out.write("  {{%s} %s %s %.4f %.4f}\n" % (p["name"], p["side"], p["layer"], p["x"], p["y"]))
        out.write("}\n")

    print("plan %s: core %.2f x %.2f um, die %.2f x %.2f um" % (plan, core_w, core_h, die[2] - die[0], die[3] - die[1]))
    print("cells %.0f um2 (%.0f um2 with %d flops as scan flops), macros %.0f um2, utilization %.2f%%"
          % (cell_area, scan_area, flops, macro_area, 100 * utilization))
    for m in placed:
        print("  %-12s %-32s %9.2f %9.2f %s  %s" % (m["role"], m["master"], m["x"], m["y"], m["orient"], m["name"]))
    for box in blockages:
        print("  soft blockage %s" % (box,))
    for item in partial:
        print("  partial blockage %s at %.0f%%" % (item["box"], item["density"]))


if __name__ == "__main__":
    main()
