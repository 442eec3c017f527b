#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        found[plain(match.group(2))] = match
    return found


def reconnect(text, match, pin, net):
    body = match.group(3)
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin)
    if not pattern.search(body):
        sys.exit(f"FAIL {plain(match.group(2))}: pin {pin} not found")
    old = pattern.search(body).group(1).strip()
    body = pattern.sub(lambda _: f".{pin}({net})", body, count=1)
    start, end = match.span(3)
    return text[:start] + body + text[end:], old


def connection(match, pin):
    found = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, match.group(3))
    if not found:
        sys.exit(f"FAIL {plain(match.group(2))}: pin {pin} not found")
    return found.group(1).strip() + " "


def chain_members(path, chain):
    members = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0] == str(chain):
            members.append(fields[1].replace("\\[", "[").replace("\\]", "]").strip())
    if len(members) < 4:
        sys.exit(f"FAIL {path}: chain {chain} has {len(members)} flops")
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", choices=["scan_skip", "scan_open", "reset_drop"], required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="drv_abort")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    cells = instances(text)

    # one flop taken out of a chain, which is then one shorter
    if args.fault == "scan_skip":
        members = chain_members(args.chains, args.chain)
        middle = len(members) // 2
        skipped, after = members[middle], members[middle + 1]
        source = connection(cells[skipped], "SCD")
        text, _ = reconnect(text, cells[after], "SCD", source)
        print(f"chain {args.chain}: {after} takes its scan data from ahead of {skipped}")

    # a scan input held low in the middle of a chain
    elif args.fault == "scan_open":
        members = chain_members(args.chains, args.chain)
        flop = members[len(members) // 2]
        text, old = reconnect(text, cells[flop], "SCD", "1'b0")
        print(f"chain {args.chain}: {flop} scan data held low instead of {old}")

    # the register behind an output port without its reset
    else:
        driver = None
        for name, match in cells.items():
            if re.search(r"\.Q\s*\(\s*%s\s*\)" % re.escape(args.port), match.group(3)):
                driver = name
        if driver is None:
            sys.exit(f"FAIL {args.netlist}: no flop drives {args.port} directly")
        text, old = reconnect(text, cells[driver], "RESET_B", "1'b1")
        print(f"{driver}: reset held inactive instead of {old}")

    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
