#!/usr/bin/env python3
"""Copy of a flat netlist in which the named ports become inner wires, for a proof that leaves them out."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+[\w$\\]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit("ports not in the netlist: " + " ".join(missing))
    kept = [port for port in ports if port not in args.port]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in args.port:
        pattern = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = pattern.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
