#!/usr/bin/env python3
"""Copy of a flat netlist whose inputs are made to match an earlier release's ports, for a proof of one module.

--tie-low PORT: an input that the earlier release lacks becomes a wire held low.
--join PORT: a bus input that was one bit becomes one input again, driving every bit of the bus.
"""
import argparse
import re
import sys


def declaration(text, port):
    found = re.search(r"^(\s*)input(\s+(\[(\d+):(\d+)\])?\s*)" + re.escape(port) + r"\s*;", text, re.M)
    if not found:
        sys.exit(f"no input declaration of {port}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--tie-low", action="append", default=[])
    parser.add_argument("--join", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+[\w$\\]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.tie_low + args.join if port not in ports]
    if missing:
        sys.exit("ports not in the netlist: " + " ".join(missing))

    # a wire declaration beside the input's goes, and the edits below declare the net again
    for port in args.tie_low + args.join:
        text = re.sub(r"^\s*wire\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;\n", "", text, flags=re.M)

    # tied inputs leave the header
    kept = [port for port in ports if port not in args.tie_low]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in args.tie_low:
        found = declaration(text, port)
        wire = f"{found.group(1)}wire{found.group(2)}{port};{found.group(1)}assign {port} = 1'b0;"
        text = text[: found.start()] + wire + text[found.end():]

    # joined buses keep their name at the port and move inside under a new one
    for port in args.join:
        found = declaration(text, port)
        if not found.group(3):
            sys.exit(f"{port} is one bit already")
        inner = f"{port}_bits"
        if re.search(r"\b" + re.escape(inner) + r"\b", text):
            sys.exit(f"{inner} is in use")
        width = abs(int(found.group(4)) - int(found.group(5))) + 1
        body = text[found.end():]
        body, count = re.subn(r"(?<![\w$.\\])" + re.escape(port) + r"(?![\w$])", inner, body)
        if count == 0:
            sys.exit(f"{port} is not read")
        indent = found.group(1)
        lines = (f"{indent}input {port};{indent}wire {found.group(3)} {inner};"
                 f"{indent}assign {inner} = {{{width}{{{port}}}}};")
        text = text[: found.start()] + lines + body
        sys.stderr.write(f"{port}: {count} references moved to {inner}\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
