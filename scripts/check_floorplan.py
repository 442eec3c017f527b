#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets of tfa_top."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TARGETS = {
    "PLACE_UTILIZATION": "0.53",
    "PLACE_ASPECT": "1.5",
    "PLACE_INSET": "20",
    "PLACE_HALO": "10",
    "PLACE_MIN_CHANNEL": "30",
    "MIN_ROUTING_LAYER": "Metal2",
    "MAX_ROUTING_LAYER": "Metal5",
}
UTILIZATION_TOLERANCE = 0.01
BALANCE = 0.05
EDGE_PLAN_MIN_WIDTH = 1610.0
STATE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
WAVE_TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SWEEP_TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
PIN_SIDES = [
    ("west", r"smp_"),
    ("east", r"drv_|res_"),
    ("north", r"reg_|cfg_clk$|cfg_rst_n$"),
    ("south", r"clk$|rst_n$|scan_|test_mode$"),
]
SIDE_LAYERS = {"west": {"Metal3"}, "east": {"Metal3"}, "north": {"Metal2"}, "south": {"Metal2"}}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAINS = {"clk": list(range(7)), "cfg_clk": [7]}
LINK_CELLS = {r"sg13g2_buf_\d+": 0, r"sg13g2_dlygate4sd\d_\d+": 0, r"sg13g2_inv_\d+": 1}

misses = []


def miss(check, text):
    misses.append("%s: %s" % (check, text))


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": None, "size": None, "pins": {}}
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                masters[macro]["class"] = words[1]
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "ymin": None}
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                masters[macro]["pins"][pin]["use"] = words[1]
            elif macro and pin and words[0] == "RECT":
                y = min(float(words[2]), float(words[4]))
                entry = masters[macro]["pins"][pin]
                entry["ymin"] = y if entry["ymin"] is None else min(entry["ymin"], y)
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set(), "vias": {},
              "rows": [], "net_layers": defaultdict(set)}
    section = None
    body = []
    units = 1000.0
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) / units for v in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]) / units, float(words[4]) / units, int(words[7]),
                                       float(words[11]) / units))
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, units)
            section = None
            continue
        body.append(stripped)
    return design


def parse_section(design, section, body, units):
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "VIAS":
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            design["vias"][name] = set(layers.groups()) if layers else set(re.findall(r"RECT (\S+)", statement))
        elif section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None,
                     "added": "+ SOURCE TIMING" in " ".join(words)}
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if found:
                entry.update(status=found.group(1), x=float(found.group(2)) / units, y=float(found.group(3)) / units,
                             orient=found.group(4))
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", " ".join(words))
            if halo:
                entry["halo"] = tuple(float(v) / units for v in halo.groups())
            design["components"][name] = entry
        elif section == "PINS":
            joined = " ".join(words)
            net = re.search(r"\+ NET (\S+)", joined)
            use = re.search(r"\+ USE (\S+)", joined)
            layers = re.findall(r"\+ LAYER (\S+)", joined)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", joined)
            design["pins"][name] = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
                                    "layers": layers,
                                    "places": [(float(x) / units, float(y) / units) for x, y in places]}
        elif section == "BLOCKAGES":
            joined = " ".join(words)
            rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
            for rect in rects:
                design["blockages"].append({"kind": words[1], "soft": "+ SOFT" in joined,
                                            "box": tuple(float(v) / units for v in rect)})
        elif section in ("NETS", "SPECIALNETS"):
            routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)
            head = routing[0]
            layers = set()
            if len(routing) > 1:
                wiring = routing[1]
                layers.update(re.findall(r"(?:^|NEW)\s+(\S+)", wiring))
                for token in re.findall(r"\)\s+([A-Za-z_][\w]*)", wiring):
                    layers.update(design["vias"].get(token, {token} if token.startswith(("via", "Via", "Top")) else set()))
            if section == "SPECIALNETS":
                design["special_layers"].update(layers)
                continue
            design["net_layers"][name].update(layers)
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            design["nets"][name] = [(inst, pin) for inst, pin in connections]


def box_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and inner[2] <= outer[2] + slack
            and inner[3] <= outer[3] + slack)


def macro_box(comp, masters):
    w, h = masters[comp["master"]]["size"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)


def pin_edge_facing(comp, masters):
    """edge of the placed macro that carries its signal pins"""
    pins = [p for p in masters[comp["master"]]["pins"].values() if p["use"] == "SIGNAL" and p["ymin"] is not None]
    h = masters[comp["master"]]["size"][1]
    low = sum(1 for p in pins if p["ymin"] < h / 2)
    bottom = low >= len(pins) / 2
    flipped = comp["orient"] in ("FS", "S")
    return "north" if bottom == flipped else "south"


def link_cell(master, masters):
    """input, output and inversion of a buffer, delay cell or inverter"""
    inversion = next((v for pattern, v in LINK_CELLS.items() if re.fullmatch(pattern, master)), None)
    pins = masters[master]["pins"]
    inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
    outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL"]
    if inversion is None or len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0], inversion


def lane_index(name):
    match = re.search(r"lanes?\W{0,2}_?(\d+)", plain(name))
    return int(match.group(1)) if match else None


def core_box(design):
    xs0 = [r[0] for r in design["rows"]]
    ys0 = [r[1] for r in design["rows"]]
    xs1 = [r[0] + r[2] * r[3] for r in design["rows"]]
    height = min(b - a for a, b in zip(sorted(set(ys0)), sorted(set(ys0))[1:])) if len(set(ys0)) > 1 else 0
    return (min(xs0), min(ys0), max(xs1), max(ys0) + height)


def check_settings(settings):
    for key, value in TARGETS.items():
        if key not in settings:
            miss("settings", "%s is not set" % key)
        elif settings[key] != value and not (re.match(r"^[\d.]+$", value) and
                                             abs(float(settings[key]) - float(value)) < 1e-9):
            miss("settings", "%s is %s, the target is %s" % (key, settings[key], value))


def check_utilization(design, masters, target, aspect_of="core", die_area_max=0.0, die_area_min=0.0):
    core = core_box(design)
    area = (core[2] - core[0]) * (core[3] - core[1])
    # the synthesized cells size the core; tie cells that the floorplan gives each load come on top
    cells = macros = added = 0.0
    for comp in design["components"].values():
        lef = masters[comp["master"]]
        size = masters[SCAN_TWIN[comp["master"]]]["size"] if comp["master"] in SCAN_TWIN else lef["size"]
        if lef["class"] == "BLOCK":
            macros += size[0] * size[1]
        elif comp["added"]:
            added += size[0] * size[1]
        else:
            cells += size[0] * size[1]
    value = (cells + macros) / area
    print("floorplan: core %.2f x %.2f um, cells %.0f um2 with scan flops, macros %.0f um2, utilization %.2f%% "
          "(%.2f%% with %.0f um2 of cells added by the layout)"
          % (core[2] - core[0], core[3] - core[1], cells, macros, 100 * value, 100 * (value + added / area), added))
    if abs(value - target) > UTILIZATION_TOLERANCE:
        miss("utilization", "%.2f%% at the floorplan, target %.0f%% within %.0f points"
             % (100 * value, 100 * target, 100 * UTILIZATION_TOLERANCE))
    die = design["die"]
    box = die if aspect_of == "die" else core
    ratio = (box[2] - box[0]) / (box[3] - box[1])
    if abs(ratio - 1.5) > 0.01:
        miss("utilization", "%s aspect %.3f, target 1.5 west-east" % (aspect_of, ratio))
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if die_area_max and die_area > die_area_max:
        miss("utilization", "die area %.0f um2, target at most %.0f um2" % (die_area, die_area_max))
    if die_area_min and die_area < die_area_min:
        miss("utilization", "die area %.0f um2, target at least %.0f um2" % (die_area, die_area_min))
    for side, inset in zip(("west", "south", "east", "north"),
                           (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])):
        if abs(inset - 20.0) > 1e-3:
            miss("utilization", "core inset %.3f um on the %s side, target 20" % (inset, side))
    return core


def check_macros(design, masters, core, halo, min_channel):
    placed = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    boxes = {}
    for name, comp in placed.items():
        if comp["status"] not in ("FIXED", "FIRM"):
            miss("macros", "%s is %s, not fixed" % (plain(name), comp["status"]))
            continue
        boxes[name] = macro_box(comp, masters)
        if not box_inside(boxes[name], core):
            miss("macros", "%s lies outside the core" % plain(name))
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if box_overlap(boxes[a], boxes[b]):
                miss("macros", "%s overlaps %s" % (plain(a), plain(b)))

    # keep-outs
    hard = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    soft = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and b["soft"]]
    for name, box in boxes.items():
        comp = placed[name]
        if comp["halo"] is None or min(comp["halo"]) < halo - 1e-3:
            miss("keep-outs", "%s has halo %s, %g um needed" % (plain(name), comp["halo"], halo))
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        if not any(box_inside(ring, h) for h in hard):
            miss("keep-outs", "no placement blockage covers %s and its halo" % plain(name))
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            ba, bb = boxes[a], boxes[b]
            gap = None
            if ba[1] < bb[3] and bb[1] < ba[3]:
                left, right = (ba, bb) if ba[0] < bb[0] else (bb, ba)
                gap = (left[2], max(ba[1], bb[1]), right[0], min(ba[3], bb[3]))
            elif ba[0] < bb[2] and bb[0] < ba[2]:
                low, high = (ba, bb) if ba[1] < bb[1] else (bb, ba)
                gap = (max(ba[0], bb[0]), low[3], min(ba[2], bb[2]), high[1])
            if gap and 0 < min(gap[2] - gap[0], gap[3] - gap[1]) < min_channel:
                if not any(box_inside(gap, s) for s in soft + hard):
                    miss("keep-outs", "channel between %s and %s is %.1f um wide and has no blockage"
                         % (plain(a), plain(b), min(gap[2] - gap[0], gap[3] - gap[1])))

    # the plan: orientation, edges and pin sides
    width = core[2] - core[0]
    plan = "edges" if width >= EDGE_PLAN_MIN_WIDTH else "fallback"
    lanes = {}
    tables = {}
    for name, comp in placed.items():
        if comp["master"] == STATE_SRAM:
            lanes[lane_index(name)] = name
        elif comp["master"] in (WAVE_TABLE, SWEEP_TABLE):
            tables[comp["master"]] = name
        else:
            miss("orientation", "macro %s (%s) is not in the plan" % (plain(name), comp["master"]))
    if sorted(lanes) == list(range(6)):
        plan = "six_lanes"
    if sorted(lanes) not in ([0, 1, 2, 3], list(range(6))) or len(tables) != 2:
        miss("orientation", "expected state SRAMs of lanes 0 to 3 or 0 to 5 and both tables, found lanes %s and %s"
             % (sorted(k for k in lanes if k is not None), sorted(tables)))
        return plan
    expected = {
        "six_lanes": {0: ("FS", "south", "north"), 1: ("FS", "south", "north"), 2: ("N", "north", "south"),
                      3: ("N", "north", "south"), 4: ("N", None, "south"), 5: ("FS", None, "north"),
                      WAVE_TABLE: ("N", "north", "south"), SWEEP_TABLE: ("FS", "south", "north")},
        "edges": {0: ("FS", "south", "north"), 1: ("FS", "south", "north"), 2: ("N", "north", "south"),
                  3: ("N", "north", "south"), WAVE_TABLE: ("N", None, "south"), SWEEP_TABLE: ("N", None, "south")},
        "fallback": {0: ("FS", "south", "north"), 2: ("N", "north", "south"), 1: ("N", None, "south"),
                     3: ("FS", None, "north"), WAVE_TABLE: ("FS", "south", "north"),
                     SWEEP_TABLE: ("N", "north", "south")},
    }[plan]
    for key, (orient, edge, facing) in expected.items():
        name = lanes[key] if isinstance(key, int) else tables[key]
        comp = placed[name]
        if comp["orient"] != orient:
            miss("orientation", "%s is %s, the %s plan has %s" % (plain(name), comp["orient"], plan, orient))
        if pin_edge_facing(comp, masters) != facing:
            miss("orientation", "%s has its pins facing %s, the plan faces them %s"
                 % (plain(name), pin_edge_facing(comp, masters), facing))
        box = boxes.get(name)
        if box and edge == "south" and abs(box[1] - core[1]) > 1e-3:
            miss("orientation", "%s is not flush with the south core edge" % plain(name))
        if box and edge == "north" and abs(core[3] - box[3]) > 1e-3:
            miss("orientation", "%s is not flush with the north core edge" % plain(name))
    if plan == "six_lanes":
        for a, b in ((0, 1), (2, 3)):
            if not boxes[lanes[a]][2] < boxes[lanes[b]][0]:
                miss("orientation", "lane %d is not west of lane %d" % (a, b))
        low, high = boxes[lanes[4]], boxes[lanes[5]]
        middle = (core[1] + core[3]) / 2
        if not (low[3] <= middle + 1e-3 <= high[1] + 2e-3 and abs(low[0] - high[0]) < 1e-3
                and high[2] <= (core[0] + core[2]) / 2):
            miss("orientation", "lanes 4 and 5 are not back to back across the centre line in the west half")
        wave, sweep = boxes[tables[WAVE_TABLE]], boxes[tables[SWEEP_TABLE]]
        if not (boxes[lanes[2]][2] < wave[0] and wave[2] < boxes[lanes[3]][0]
                and boxes[lanes[0]][2] < sweep[0] and sweep[2] < boxes[lanes[1]][0]):
            miss("orientation", "the tables are not between the corner SRAMs of their edges")
    elif plan == "edges":
        for a, b in ((0, 1), (2, 3)):
            if not boxes[lanes[a]][2] < boxes[lanes[b]][0]:
                miss("orientation", "lane %d is not west of lane %d" % (a, b))
        wave, sweep = boxes[tables[WAVE_TABLE]], boxes[tables[SWEEP_TABLE]]
        middle = (core[1] + core[3]) / 2
        if not (wave[2] < sweep[0] and wave[1] >= middle - 1e-3 and sweep[1] >= middle - 1e-3
                and wave[3] < boxes[lanes[2]][1] and sweep[3] < boxes[lanes[3]][1]):
            miss("orientation", "the tables are not side by side in the spine, west to east")
    else:
        if not (boxes[lanes[1]][0] >= (core[0] + core[2]) / 2 - 1e-3 and boxes[lanes[1]][3] <= boxes[lanes[3]][1] + 1e-3):
            miss("orientation", "lanes 1 and 3 are not back to back in the east half of the spine")
    print("macros: %s plan, core width %.2f um against %.0f um" % (plan, width, EDGE_PLAN_MIN_WIDTH))
    return plan


def check_pins(design, max_layer):
    die = design["die"]
    limit = LAYER_ORDER.index(max_layer)
    for name, pin in design["pins"].items():
        port = plain(name).split("[")[0]
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) - {"TopMetal1"}:
                miss("pins", "supply pin %s on %s, TopMetal1 expected" % (name, ", ".join(sorted(set(pin["layers"])))))
            continue
        side = next((s for s, pattern in PIN_SIDES if re.match(pattern, port)), None)
        if side is None:
            miss("pins", "port %s has no side in the plan" % name)
            continue
        if not pin["places"]:
            miss("pins", "port %s is not placed" % name)
            continue
        for layer in pin["layers"]:
            if layer not in SIDE_LAYERS[side]:
                miss("pins", "%s is on %s, the %s edge takes %s" % (name, layer, side, "/".join(SIDE_LAYERS[side])))
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                miss("routing-layers", "signal pin %s on %s, above %s" % (name, layer, max_layer))
        x, y = pin["places"][0]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        nearest = min(distance, key=distance.get)
        if nearest != side or distance[side] > 1.0:
            miss("pins", "%s sits on the %s edge, the plan puts it %s" % (name, nearest, side))


def check_layers(design, max_layer):
    limit = LAYER_ORDER.index(max_layer)
    for net, layers in design["net_layers"].items():
        for layer in layers:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                miss("routing-layers", "signal net %s is routed on %s" % (plain(net), layer))
    if "TopMetal2" in design["special_layers"] or any("TopMetal2" in v for v in design["vias"].values()):
        miss("routing-layers", "a supply shape or via uses TopMetal2")
    if "TopMetal1" not in design["special_layers"]:
        miss("routing-layers", "no TopMetal1 supply straps")


def check_chains(design, masters, first_stage):
    comps = design["components"]
    pin_net = {}
    port_net = {}
    loads = defaultdict(list)
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst == "PIN":
                port_net[plain(pin)] = net
            else:
                pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        return masters[comps[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(net):
        for inst, pin in loads[net]:
            if inst == "PIN" and design["pins"].get(pin, {}).get("net") == net:
                return ("PIN", plain(pin))
            if inst != "PIN" and is_output(inst, pin):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        inversions = 0
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if inversions % 2 == 0 else "~" + source[1]
            cell, pin = source
            master = masters[comps[cell]["master"]]
            if pin == "GCLK":
                net = pin_net.get((cell, "CLK"))
                continue
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            if len(inputs) != 1:
                return None
            if comps[cell]["master"].startswith("sg13g2_inv"):
                inversions += 1
            net = pin_net.get((cell, inputs[0]))
        return None

    flops = [n for n, c in comps.items() if "SCD" in masters[c["master"]]["pins"] and "SCE" in masters[c["master"]]["pins"]]
    plain_flops = [n for n, c in comps.items() if re.match(r"sg13g2_df", c["master"])]
    for name in plain_flops[:10]:
        miss("chains", "flop %s (%s) was not swapped to a scan flop" % (plain(name), comps[name]["master"]))
    domain = {name: clock_of(name) for name in flops}
    for name, clock in domain.items():
        if clock not in CHAINS:
            miss("chains", "flop %s is clocked from %s, which has no chain" % (plain(name), clock))

    # scan enable on every flop and clock gate, directly or through buffers and pairs of inverters
    def port_through_buffers(net):
        inversions = 0
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if inversions % 2 == 0 else "~" + source[1]
            cell, pin = source
            master = comps[cell]["master"]
            if not master.startswith(("sg13g2_buf", "sg13g2_inv")):
                return None
            inversions += master.startswith("sg13g2_inv")
            net = pin_net.get((cell, "A"))
        return None

    # repair after placement puts buffers, delay cells and inverter pairs into scan links and behind the scan
    # ports. Buffers and delay cells are followed only where the layout added them. Inverters of the synthesized
    # netlist are followed too, because repair rewires them into inverter pairs on a link. A link with an odd number
    # of inverters fails.
    stages = {}

    def repair_stage(inst):
        comp = comps.get(inst)
        if comp is None:
            return None
        if comp["master"] not in stages:
            stages[comp["master"]] = link_cell(comp["master"], masters)
        stage = stages[comp["master"]]
        if stage is None or not (comp["added"] or stage[2]):
            return None
        return stage

    def forward(net):
        reached = {net: 0}
        through = {net: None}
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in loads[current]:
                stage = repair_stage(inst)
                if stage is None or pin != stage[0]:
                    continue
                after = pin_net.get((inst, stage[1]))
                if after is not None and after not in reached:
                    reached[after] = reached[current] + stage[2]
                    through[after] = (inst, current)
                    queue.append(after)
        return reached, through

    def backward(net):
        for _ in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN" or repair_stage(source[0]) is None:
                return source
            net = pin_net.get((source[0], repair_stage(source[0])[0]))
        return None

    followed = defaultdict(int)

    def follow(through, net):
        while through[net] is not None:
            inst, net = through[net]
            if not repair_stage(inst)[2]:
                followed["buffers"] += 1
            elif comps[inst]["added"]:
                followed["inverters"] += 1
            else:
                followed["netlist inverters"] += 1

    for name, comp in comps.items():
        if "SCE" in masters[comp["master"]]["pins"]:
            if port_through_buffers(pin_net.get((name, "SCE"))) != "scan_en":
                miss("chains", "SCE of %s is not driven from scan_en" % plain(name))

    seen = {}
    lengths = {}
    for port, numbers in CHAINS.items():
        for chain in numbers:
            net = port_net.get("scan_in[%d]" % chain)
            end = port_net.get("scan_out[%d]" % chain)
            if net is None or end is None:
                miss("chains", "scan_in[%d] or scan_out[%d] is not connected" % (chain, chain))
                continue
            order = []
            while True:
                reached, through = forward(net)
                nexts = [(inst, n) for n in reached for inst, pin in loads[n] if pin == "SCD" and inst != "PIN"]
                if end in reached and not nexts:
                    if reached[end] % 2:
                        miss("chains", "chain %d: scan_out[%d] is inverted through repair inverters" % (chain, chain))
                    follow(through, end)
                    net = end
                    break
                if len(nexts) != 1:
                    miss("chains", "chain %d: net %s feeds %d scan inputs after %d flops"
                         % (chain, plain(net), len(nexts), len(order)))
                    break
                inst, link = nexts[0]
                inversions = reached[link]
                follow(through, link)
                if inversions % 2:
                    miss("chains", "chain %d: SCD of %s is inverted through repair inverters" % (chain, plain(inst)))
                    break
                if inst in seen:
                    miss("chains", "chain %d: %s is already in chain %d" % (chain, plain(inst), seen[inst]))
                    break
                seen[inst] = chain
                order.append(inst)
                net = pin_net.get((inst, "Q"))
                if net is None:
                    miss("chains", "chain %d: %s has no Q net" % (chain, plain(inst)))
                    break
            if net != end:
                continue
            lengths[chain] = len(order)
            strangers = [i for i in order if domain.get(i) != port]
            if strangers:
                miss("chains", "chain %d holds %d flops outside the %s domain, such as %s"
                     % (chain, len(strangers), port, plain(strangers[0])))
            if order:
                last = order[-1]
                source = backward(pin_net.get((last, "D")))
                crossing = source and source[0] != "PIN" and source[0] in domain and domain[source[0]] != domain[last]
                if fnmatch.fnmatch(plain(last), first_stage) or crossing:
                    miss("chains", "chain %d ends on the synchronizer first stage %s" % (chain, plain(last)))
    outside = [f for f in flops if f not in seen]
    if outside:
        miss("chains", "%d scan flops are in no chain, such as %s" % (len(outside), plain(outside[0])))
    core_lengths = [lengths[c] for c in CHAINS["clk"] if c in lengths]
    if len(core_lengths) == len(CHAINS["clk"]) and max(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        if spread > BALANCE:
            miss("chains", "chains 0 to 6 differ by %.1f%% in length, %.0f%% allowed" % (100 * spread, 100 * BALANCE))
    print("chains: " + ", ".join("%d: %d" % (c, lengths[c]) for c in sorted(lengths)))
    print("chains: links followed through %d repair buffers and delay cells, %d repair inverters and %d inverters of "
          "the netlist" % (followed["buffers"], followed["inverters"], followed["netlist inverters"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed-def", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE of the flow")
    parser.add_argument("--target", action="append", default=[], help="NAME=VALUE replacing a target of the outline")
    parser.add_argument("--aspect-of", choices=("core", "die"), default="core", help="box held to 1.5:1")
    parser.add_argument("--die-area-max", type=float, default=0.0, help="largest die area in um2")
    parser.add_argument("--die-area-min", type=float, default=0.0, help="smallest die area in um2")
    parser.add_argument("--first-stage", default="*stage1*", help="instance pattern of synchronizer first stages")
    args = parser.parse_args()

    for target in args.target:
        key, value = target.split("=", 1)
        if key not in TARGETS:
            sys.exit("check_floorplan: no target named %s" % key)
        TARGETS[key] = value
    settings = dict(s.split("=", 1) for s in args.setting)
    check_settings(settings)
    masters = read_lefs(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    for design, path in ((floorplan, args.floorplan_def), (placed, args.placed_def)):
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            sys.exit("check_floorplan: masters without a LEF in %s: %s" % (path, ", ".join(unknown)))
        if not design["rows"] or "die" not in design:
            sys.exit("check_floorplan: %s has no rows or no die area" % path)
    target = float(settings.get("PLACE_UTILIZATION", TARGETS["PLACE_UTILIZATION"]))
    core = check_utilization(floorplan, masters, target, args.aspect_of, args.die_area_max,
                             args.die_area_min)
    check_macros(placed, masters, core, float(TARGETS["PLACE_HALO"]), float(TARGETS["PLACE_MIN_CHANNEL"]))
    max_layer = settings.get("MAX_ROUTING_LAYER", TARGETS["MAX_ROUTING_LAYER"])
    check_pins(placed, max_layer if max_layer in LAYER_ORDER else "Metal5")
    check_layers(placed, max_layer if max_layer in LAYER_ORDER else "Metal5")
    check_chains(placed, masters, args.first_stage)

    if misses:
        for line in misses:
            print("MISS " + line)
        print("check_floorplan: %d misses" % len(misses))
        sys.exit(1)
    print("check_floorplan: utilization, keep-outs, pin sides, macro orientation, chains and routing layers met")


if __name__ == "__main__":
    main()
