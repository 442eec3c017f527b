#!/usr/bin/env python3
"""Writes a copy of the floorplan and placed DEFs with one planted fault, for the self-test of check_floorplan.py."""

import argparse
import os
import re
import sys

FAULTS = ["orientation", "pin_side", "halo", "chain_link", "chain_end", "top_metal2", "core_rows", "settings",
          "repair_untagged", "repair_inverted", "link_inverted"]


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def link_buffer(placed, chain):
    """first buffer that repair put alone between the Q of one flop of the chain and the SCD of the next"""
    start, end = net_statements(placed)
    components = placed[placed.index("\nCOMPONENTS "):placed.index("\nEND COMPONENTS")]
    cells = {name: (master, bool(tag)) for name, master, tag in
             re.findall(r"\n\s*- (\S+) (\S+)( \+ SOURCE TIMING)?", components)}
    net_of = {}
    loads = {}
    for net, pins in re.findall(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", placed[start:end]):
        loads[net] = re.findall(r"\( (\S+) (\S+) \)", pins)
        for inst, pin in loads[net]:
            net_of[inst, pin] = net

    # the checker's rule: buffers and delay cells that repair added, and every inverter
    def output(inst):
        master, added = cells.get(inst, ("", False))
        if added and re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)", master):
            return "X"
        return "Y" if re.fullmatch(r"sg13g2_inv_\d+", master) else None

    net = net_of.get(("PIN", "scan_in[%d]" % chain))
    after_flop = False
    for _ in range(len(cells)):
        path = {net: []}
        queue = [net]
        found = None
        while queue and found is None:
            current = queue.pop(0)
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    found = inst, path[current]
                    break
                after = net_of.get((inst, output(inst))) if pin == "A" else None
                if after and after not in path:
                    path[after] = path[current] + [inst]
                    queue.append(after)
        if found is None:
            return None
        flop, cells_between = found
        if after_flop and len(cells_between) == 1 and cells[cells_between[0]][0].startswith("sg13g2_buf_"):
            return cells_between[0]
        net = net_of.get((flop, "Q"))
        after_flop = True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.def and placed.def")
    args = parser.parse_args()
    floorplan = open(args.floorplan_def).read()
    placed = open(args.placed_def).read()

    if args.fault == "orientation":
        placed, count = re.subn(r"(RM_IHPSG13_1P_64x64_c2_bm_bist \+ FIXED \( \d+ \d+ \) )FS", r"\1N", placed, count=1)
    elif args.fault == "pin_side":
        right = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", placed).group(1)
        placed, count = re.subn(r"(- smp_data\[0\] .*?\+ FIXED \( )-?\d+( -?\d+ \))", r"\g<1>%s\2" % right, placed,
                                count=1, flags=re.S)
    elif args.fault == "halo":
        placed, count = re.subn(r" \+ HALO \d+ \d+ \d+ \d+", "", placed, count=1)
    elif args.fault == "chain_link":
        start, end = net_statements(placed)
        nets = placed[start:end]
        link = re.search(r"(- \S+ \( PIN scan_in\[0\] \)[^;]*?)\( (\S+) SCD \)", nets, flags=re.S)
        if not link or "( PIN scan_in[1] )" not in nets:
            sys.exit("break_floorplan: scan_in[0] or scan_in[1] net not found")
        flop = link.group(2)
        nets = nets.replace(link.group(0), link.group(1), 1)
        nets = re.sub(r"(\( PIN scan_in\[1\] \))", r"\1 ( %s SCD )" % flop.replace("\\", "\\\\"), nets, count=1)
        placed = placed[:start] + nets + placed[end:]
        count = 1
    elif args.fault == "chain_end":
        start, end = net_statements(placed)
        out_net = re.search(r"- (\S+) [^;]*?\( PIN scan_out\[0\] \)[^;]*;", placed[start:end], flags=re.S)
        last = re.search(r"\( (\S+) Q \)", out_net.group(0)) if out_net else None
        if not last:
            sys.exit("break_floorplan: the flop on scan_out[0] was not found")
        name = last.group(1)
        placed, count = re.subn(r"(?<![\w\\$.\[\]])%s(?= )" % re.escape(name), "u_fault_sync.stage1_q", placed)
    elif args.fault in ("repair_untagged", "repair_inverted"):
        behind = re.search(r"- \S+ \( PIN scan_in\[0\] \) \( (\S+) A \)", placed)
        if not behind:
            sys.exit("break_floorplan: no repair buffer behind scan_in[0]")
        name = re.escape(behind.group(1))
        component = re.compile(r"(- %s )(sg13g2_buf_\d+)( \+ SOURCE TIMING)" % name)
        if args.fault == "repair_untagged":
            placed, count = component.subn(r"\1\2", placed, count=1)
        else:
            placed, count = component.subn(r"\1sg13g2_inv_1\3", placed, count=1)
            placed, output = re.subn(r"\( (%s) X \)" % name, r"( \1 Y )", placed, count=1)
            count = min(count, output)
    elif args.fault == "link_inverted":
        name = link_buffer(placed, 0)
        if not name:
            sys.exit("break_floorplan: no link of chain 0 runs through a single repair buffer")
        name = re.escape(name)
        placed, count = re.subn(r"(- %s )sg13g2_buf_(\d+)( \+ SOURCE TIMING)" % name, r"\1sg13g2_inv_\2\3", placed,
                                count=1)
        placed, output = re.subn(r"\( (%s) X \)" % name, r"( \1 Y )", placed, count=1)
        count = min(count, output)
    elif args.fault == "top_metal2":
        placed, count = re.subn(r"(\n\s+\+ ROUTED )(\S+ \d+ \+ SHAPE STRIPE)",
                                r"\1TopMetal2 2000 + SHAPE STRIPE ( 100000 100000 ) ( 200000 100000 )\n      NEW \2",
                                placed, count=1)
    elif args.fault == "core_rows":
        rows = re.findall(r"\nROW [^\n]*;", floorplan)
        floorplan = floorplan.replace("".join(rows[-20:]), "", 1)
        count = 20 if len(rows) > 20 else 0
    else:
        count = 1
    if count == 0:
        sys.exit("break_floorplan: fault %s could not be planted" % args.fault)

    os.makedirs(args.out, exist_ok=True)
    open(args.out + "/floorplan.def", "w").write(floorplan)
    open(args.out + "/placed.def", "w").write(placed)


if __name__ == "__main__":
    main()
