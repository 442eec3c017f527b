#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PREFIX = "0011"
PREFIX_PAST_CHAIN = 8
MARKER = "1111000010100111"
CHAINS = 8
BENCH_DEPTH = 65536


def read_chains(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"FAIL {path}:{number}: unparsed line: {line}")
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"FAIL {path}: chains {sorted(lengths)} listed, 0 to {CHAINS - 1} expected")
    return lengths


def chain_streams(lengths):
    longest = max(lengths.values())
    cycles = 2 * longest + len(MARKER) + 64
    if cycles > BENCH_DEPTH:
        sys.exit(f"FAIL: {cycles} shift cycles, the testbench holds {BENCH_DEPTH}")
    streams = {}
    for chain, length in lengths.items():
        head = (PREFIX * (length // len(PREFIX) + 3))[:length + PREFIX_PAST_CHAIN]
        bits = head + MARKER
        streams[chain] = bits + "0" * (cycles - len(bits))
    return streams, cycles


def stimulus(args):
    lengths = read_chains(args.chains)
    streams, cycles = chain_streams(lengths)
    with open(args.stimulus, "w") as out:
        for cycle in range(cycles):
            out.write("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    Path(args.cycles).write_text(f"{cycles}\n")
    print(f"stimulus: {cycles} shift cycles, chain lengths {[lengths[c] for c in range(CHAINS)]}")


# a delay on every flop output, because zero-delay flops behind clock buffers and gates see the edge in
# later delta cycles than their drivers and would take the new data
def models(args):
    text = Path(args.cells).read_text()
    module = None
    lines = []
    changed = 0
    for line in text.splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
        elif re.match(r"\s*endmodule", line):
            module = None
        if module and re.match(r"sg13g2_s?df", module):
            replaced = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", rf"\1\2 #({args.delay}) (\3,", line)
            if replaced != line:
                changed += 1
                line = replaced
        lines.append(line)
    if changed == 0:
        sys.exit(f"FAIL {args.cells}: no flop output found to delay")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"models: {changed} flop outputs delayed by {args.delay} ns")


def compare(args):
    lengths = read_chains(args.chains)
    streams, cycles = chain_streams(lengths)
    rows = [line.strip() for line in Path(args.response).read_text().splitlines() if line.strip()]
    if len(rows) != cycles + 1:
        sys.exit(f"FAIL {args.response}: {len(rows)} samples, {cycles + 1} expected")
    for number, row in enumerate(rows):
        if not re.fullmatch(r"[01xzXZ]{%d}" % CHAINS, row):
            sys.exit(f"FAIL {args.response}:{number + 1}: unparsed sample {row}")

    failures = 0
    print(f"{'chain':>5} {'listed':>7} {'measured':>8}  result")
    for chain in range(CHAINS):
        observed = "".join(row[CHAINS - 1 - chain] for row in rows).lower()
        sent = streams[chain]
        length = lengths[chain]
        # a shift counts only where the marker has come out whole
        marker_end = length + PREFIX_PAST_CHAIN + len(MARKER)
        measured = [shift for shift in range(1, cycles + 2 - marker_end)
                    if all(observed[t] == sent[t - shift] for t in range(shift, cycles + 1))]
        exact = bool(measured) and measured[0] == length
        if exact:
            result = "pass"
        elif measured:
            result = f"FAIL: pattern arrives after {measured[0]} cycles"
        else:
            first = next((t for t in range(length, cycles + 1) if observed[t] != sent[t - length]), cycles)
            result = f"FAIL: broken, scan_out[{chain}] first differs at cycle {first} ({observed[first]!r})"
        if not exact:
            failures += 1
        shown = measured[0] if measured else "-"
        print(f"{chain:>5} {length:>7} {shown:>8}  {result}")
    if failures:
        print(f"FAIL scan shift: {failures} of {CHAINS} chains wrong")
        sys.exit(1)
    print(f"PASS scan shift: {CHAINS} chains, {sum(lengths.values())} flops, {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("stimulus")
    step.add_argument("--chains", required=True)
    step.add_argument("--stimulus", required=True)
    step.add_argument("--cycles", required=True)
    step.set_defaults(run=stimulus)

    step = commands.add_parser("models")
    step.add_argument("--cells", required=True)
    step.add_argument("--delay", default="0.05")
    step.add_argument("--out", required=True)
    step.set_defaults(run=models)

    step = commands.add_parser("compare")
    step.add_argument("--chains", required=True)
    step.add_argument("--response", required=True)
    step.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
