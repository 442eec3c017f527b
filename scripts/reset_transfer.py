#!/usr/bin/env python3
"""Outcome table of the reset-transfer runs by phase row, and the trials in which two designs differ."""

import argparse
import collections
import re
import sys

FIELDS = ("release", "period", "cfg_phase", "kind", "table", "reset", "cfg_delay", "offset", "lower", "outcome",
          "landings", "after", "ack_ns", "row", "raised_in_reset", "broken")
ROWS = ("not_seen", "table_wait", "acted", "ack_seen", "after")
ROW_TITLES = {
    "not_seen": "request not yet seen by the core, or raised during the reset",
    "table_wait": "TABLE_DATA access waiting for its table",
    "acted": "core has acted, acknowledge not yet seen by the host",
    "ack_seen": "acknowledge seen by the host, request not yet low at the core",
    "after": "request low at the core, transfer ending",
}
OUTCOMES = ("none", "once", "twice", "more", "landed_after")
FLAGS = ("read_wrong", "late")
KEY = ("period", "cfg_phase", "kind", "table", "reset", "cfg_delay", "offset", "lower")
FINAL = re.compile(r"^RESET_TRANSFER (PASS|FAIL|DONE) release=(\S+) period=(\S+) cfg_phase=(\S+) trials=(\d+) "
                   r"broken=(\d+) errors=(\d+)$")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"run {path} missing ({error.strerror})")
    trials = []
    final = None
    errors = []
    for number, line in enumerate(lines, 1):
        if line.startswith("TRIAL "):
            record = {}
            for token in line.split()[1:]:
                name, _, value = token.partition("=")
                record[name] = value
            if tuple(record) != FIELDS:
                fail(f"{path}:{number}: unparsed line: {line}")
            base = record["outcome"].split("+")
            if base[0] not in OUTCOMES or any(flag not in FLAGS for flag in base[1:]) or record["row"] not in ROWS:
                fail(f"{path}:{number}: unparsed line: {line}")
            record["base"] = base[0]
            record["flags"] = base[1:]
            trials.append(record)
        elif line.startswith("ERROR"):
            errors.append(line)
        elif FINAL.match(line) and final is None:
            final = FINAL.match(line)
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if final is None:
        fail(f"run {path} has no final line")
    if int(final.group(5)) != len(trials):
        fail(f"run {path} reports {final.group(5)} trials and holds {len(trials)}")
    return trials, final, errors


def table_lines(name, trials):
    lines = []
    groups = collections.defaultdict(list)
    for record in trials:
        groups[(record["release"], record["period"])].append(record)
    for (release, period), records in sorted(groups.items()):
        lines.append(f"release {release} ({name}), clk period {float(period):g} ns")
        header = f"  {'phase row':<40}{'':>4}" + "".join(f"{outcome:>13}" for outcome in OUTCOMES) \
            + "".join(f"{flag:>11}" for flag in FLAGS) + f"{'broken':>8}"
        sections = [("rst_n alone", [r for r in records if r["cfg_delay"] == "-"])]
        for delay in sorted({r["cfg_delay"] for r in records if r["cfg_delay"] != "-"}):
            sections.append((f"both resets, cfg_rst_n {delay} clk cycles after rst_n",
                             [r for r in records if r["cfg_delay"] == delay]))
        for title, chosen in sections:
            lines.append(f"  {title}")
            lines.append(header)
            for row in ROWS:
                in_row = [r for r in chosen if r["row"] == row]
                if not in_row:
                    continue
                counts = collections.Counter(r["base"] for r in in_row)
                flags = collections.Counter(flag for r in in_row for flag in r["flags"])
                broken = sum(r["broken"] != "none" for r in in_row)
                lines.append(f"  {row:<40}{'':>4}" + "".join(f"{counts[o]:>13}" for o in OUTCOMES)
                             + "".join(f"{flags[f]:>11}" for f in FLAGS) + f"{broken:>8}")
            broken = collections.Counter(rule for r in chosen for rule in r["broken"].split(",") if rule != "none")
            for rule, count in sorted(broken.items()):
                lines.append(f"    rule {rule}: {count} trials")
        lines.append("")
    return lines


def spans(numbers):
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else f"{start}..{previous}")
        if number is not None:
            start = previous = number
    return ",".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FILE",
                        help="records of one run; several files can share a name")
    parser.add_argument("--compare", action="append", nargs=2, default=[], metavar=("FIRST", "SECOND"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    runs = collections.defaultdict(list)
    finals = []
    for item in options.run:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--run {item}: expected NAME=FILE")
        trials, final, errors = read_run(path)
        if errors:
            fail(f"run {path}: {errors[0]}")
        runs[name].extend(trials)
        finals.append(f"{name}: {final.group(0)}")

    lines = ["runs"] + [f"  {line}" for line in finals] + [""]
    lines.append("phase rows")
    lines += [f"  {row:<12}{ROW_TITLES[row]}" for row in ROWS]
    lines.append("")
    for name, trials in runs.items():
        lines += table_lines(name, trials)

    for first, second in options.compare:
        for name in (first, second):
            if name not in runs:
                fail(f"--compare names run {name}, which is not given")
        by_key = {}
        for record in runs[second]:
            by_key[tuple(record[field] for field in KEY)] = record
        differing = []
        other_row = collections.Counter()
        missing = 0
        for record in runs[first]:
            other = by_key.get(tuple(record[field] for field in KEY))
            if other is None:
                missing += 1
                continue
            if record["row"] != other["row"]:
                other_row[(record["row"], other["row"])] += 1
            if (record["outcome"], record["landings"], record["after"]) != (other["outcome"], other["landings"],
                                                                            other["after"]):
                differing.append((record, other))
        if missing:
            fail(f"{missing} trials of {first} have no match in {second}")
        lines.append(f"trials with another phase row in {first} and {second}: {sum(other_row.values())}")
        for (row, row_other), count in sorted(other_row.items()):
            lines.append(f"  {row:<12}{row_other:<14}{count:>6}")
        lines.append(f"trials in which {first} and {second} differ: {len(differing)} of {len(runs[first])}")
        by_row = collections.Counter((a["row"], a["cfg_delay"] != "-") for a, b in differing)
        for (row, both), count in sorted(by_row.items()):
            lines.append(f"  {row:<12}{'both resets' if both else 'rst_n alone':<14}{count:>6}")
        lines.append("  offsets by period, row and trial kind (all cfg_clk phases)")
        ranges = collections.defaultdict(set)
        for a, b in differing:
            group = (a["period"], a["row"], a["kind"], a["table"], a["reset"], a["cfg_delay"], a["lower"],
                     f"{a['base']}->{b['base']}")
            ranges[group].add(int(a["offset"]))
        for group, offsets in sorted(ranges.items(), key=lambda item: (item[0][0], ROWS.index(item[0][1]), item[0][2:])):
            period, row, kind, table, reset, delay, lower, change = group
            lines.append(f"  {float(period):g} ns {row:<11}{kind:<14}{table:<5} reset {reset:>2} cfg {delay} lower {lower}"
                         f"  {change:<14} offsets {spans(sorted(offsets))}")
        lines.append(f"  {'period':>7} {'phase':>5} {'kind':<14}{'table':<6}{'reset':>6}{'cfg':>4}{'offset':>7}"
                     f"{'lower':>6}  {'row ' + first:<14}{'row ' + second:<14}{first:<22}{second:<22}")
        for a, b in differing:
            lines.append(f"  {a['period']:>7} {a['cfg_phase']:>5} {a['kind']:<14}{a['table']:<6}{a['reset']:>6}"
                         f"{a['cfg_delay']:>4}{a['offset']:>7}{a['lower']:>6}  {a['row']:<14}{b['row']:<14}"
                         f"{a['outcome'] + ' ' + a['landings'] + '/' + a['after']:<22}"
                         f"{b['outcome'] + ' ' + b['landings'] + '/' + b['after']:<22}")
        lines.append("")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
