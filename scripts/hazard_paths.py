#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

GROUPS = {
    "lane_en": "lane enable",
    "broadcast": "broadcast operand",
    "abort": "abort pipeline",
    "res_ready": "host ready",
}
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
FIELDS = {
    "note": ["key", "value"],
    "slack": ["group", "hop", "corner", "check", "slack", "endpoints", "startpoint", "endpoint", "status"],
    "covers": ["group", "hop", "corner", "exception"],
    "differs": ["group", "hop", "corner", "check", "changed", "endpoints"],
    "cut": ["group", "hop", "corner", "from_pin", "to_pin", "reason"],
    "listed": ["corner", "exception"],
    "checked": ["corner", "exceptions", "disables", "disabled_edges"],
    "undecided": ["corner", "message"],
}


def read(path):
    rows = {kind: [] for kind in FIELDS}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, *values = line.split("\t")
        if kind not in FIELDS or len(values) != len(FIELDS[kind]):
            sys.exit(f"FAIL hazard paths: {path}:{number}: unparsed line: {line}")
        rows[kind].append(dict(zip(FIELDS[kind], values)))
    notes = {row["key"]: row["value"] for row in rows["note"]}
    for key in ("corner", "def", "sdc", "clocks", "parasitics"):
        if key not in notes:
            sys.exit(f"FAIL hazard paths: {path}: no {key} note")
    return notes, rows


def cell(row):
    if row is None:
        return "not run"
    if row["status"] != "ok":
        return row["status"]
    return row["slack"]


def endpoints_by_corner(rows):
    names = {corner: row["endpoint"] for corner, row in rows.items() if row and row["status"] == "ok"}
    if not names:
        return "none"
    if len(set(names.values())) == 1:
        return f"``{next(iter(names.values()))}``"
    return ", ".join(f"``{name}`` ({corner})" for corner, name in names.items())


def wrap(text):
    return textwrap.fill(text, width=115, break_long_words=False, break_on_hyphens=False)


def parasitics_text(notes):
    sources = {corner: note["parasitics"] for corner, note in notes.items()}
    if all(text.startswith("from ") for text in sources.values()):
        return " ".join(f"The {corner} corner reads the {corner} libraries and ``{text[5:]}``." for corner, text in
                        sources.items())
    return ("Each corner reads its own libraries, with parasitics "
            + " and ".join(f"{text} at the {corner} corner" for corner, text in sources.items()) + ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs="+", required=True, help="timing tables, one for each corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="7.2727", help="core clock period as written in the text, ns")
    args = parser.parse_args()

    notes = {}
    rows = {kind: [] for kind in FIELDS}
    for path in args.timing:
        corner_notes, corner_rows = read(path)
        corner = corner_notes["corner"]
        if corner in notes:
            sys.exit(f"FAIL hazard paths: corner {corner} timed twice")
        notes[corner] = corner_notes
        for kind, found in corner_rows.items():
            rows[kind] += found

    failures = []
    for corner in CORNERS:
        if corner not in notes:
            failures.append(f"{corner}: corner not timed")
    hops = []
    for row in rows["slack"]:
        key = (row["group"], row["hop"])
        if key not in hops:
            hops.append(key)
    slack = {(row["group"], row["hop"], row["corner"], row["check"]): row for row in rows["slack"]}
    for group in GROUPS:
        if not any(key[0] == group for key in hops):
            failures.append(f"{group}: no hop timed")
    for group, hop in hops:
        for corner in CORNERS:
            for check in CHECKS:
                row = slack.get((group, hop, corner, check))
                if row is None or row["status"] != "ok":
                    failures.append(f"{group}, {hop}, {check} {corner}: {cell(row)}")
                elif float(row["slack"]) < 0:
                    failures.append(f"{group}, {hop}, {check} {corner}: negative slack {row['slack']} ns at "
                                    f"{row['endpoint']}")

    # exceptions
    checked = {row["corner"]: row for row in rows["checked"]}
    for row in rows["undecided"]:
        failures.append(f"{row['corner']}: exception test undecided: {row['message']}")
    for corner in notes:
        if corner not in checked:
            failures.append(f"{corner}: exception test did not finish")
    for row in rows["covers"]:
        failures.append(f"{row['group']}, {row['hop']}, {row['corner']}: covered by {row['exception']}")
    for row in rows["cut"]:
        failures.append(f"{row['group']}, {row['hop']}, {row['corner']}: arc {row['from_pin']} to {row['to_pin']} "
                        f"disabled by {row['reason']}")
    for row in rows["differs"]:
        failures.append(f"{row['group']}, {row['hop']}, {row['check']} {row['corner']}: {row['changed']} of "
                        f"{row['endpoints']} endpoints time differently without the exceptions")

    first = notes.get("slow") or next(iter(notes.values()))
    timing = (f"The figures are written by ``make check-hazard-paths`` from ``{first['def']}``, timed with "
              f"``{first['sdc']}`` and {first['clocks']} clocks in one session for each corner. "
              f"{parasitics_text(notes)}")
    if first["clocks"] != "propagated" or any("estimated" in note["parasitics"] for note in notes.values()):
        timing += " They are estimates made before the clock tree and routing, and the final layout replaces them."
    lines = [
        "Hazard path slack",
        "=================",
        "",
        ".. Generated by ``make check-hazard-paths`` (``scripts/hazard_paths.py`` and ``scripts/hazard_paths.tcl``).",
        "   Rerun that target instead of editing this file.",
        "",
        wrap("The lane enable, the broadcast operand and the abort pipeline carry no timing exception, so each must "
             f"close in one cycle of ``clk`` ({args.period} ns). ``res_ready`` is listed with them because it reaches the "
             "result output register's load enable and the record FIFO's read pointer through two gate levels. Each "
             "row gives the worst setup and hold slack over every path of the group at the slow and the fast "
             "corner, in the functional mode."),
        "",
        wrap(timing),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - group",
        "     - paths",
        "     - endpoints",
        "     - setup slow (ns)",
        "     - hold slow (ns)",
        "     - setup fast (ns)",
        "     - hold fast (ns)",
        "     - worst setup endpoint",
        "     - worst hold endpoint",
    ]
    for group, hop in hops:
        counts = sorted({row["endpoints"] for key, row in slack.items() if key[:2] == (group, hop)
                         and row["status"] == "ok"})
        lines += [
            f"   * - {GROUPS.get(group, group)}",
            f"     - {hop}",
            f"     - {' or '.join(counts) if counts else '0'}",
        ]
        lines += [f"     - {cell(slack.get((group, hop, corner, check)))}" for corner in CORNERS for check in CHECKS]
        for check in CHECKS:
            worst = {corner: slack.get((group, hop, corner, check)) for corner in CORNERS}
            lines += [f"     - {endpoints_by_corner(worst)}"]

    listed = []
    for row in rows["listed"]:
        if row["exception"] not in listed:
            listed.append(row["exception"])
    lines += [
        "",
        "Exceptions",
        "----------",
        "",
        wrap("After the SDC is read, the constraints that the timer holds are written back and read again, and every "
             "false path, multicycle path, maximum or minimum delay, clock group and port delay on an inner pin among "
             "them is tested against each group. An exception covers a group when its ``-from`` can name a startpoint "
             "of the group or its clock, its ``-to`` an endpoint or its clock, and each ``-through`` a pin between "
             "them. The pins between are traced from the startpoints to the endpoints without regard to the "
             "constraints. Arcs disabled by case "
             "analysis, by ``set_disable_timing`` or to break a loop are tested against the same pins. Any other "
             "command in the written constraints leaves the test undecided, which fails the check. Every group is "
             "then timed again with the exceptions, disabled arcs and clock groups removed, and each endpoint must "
             "show the same slack as before. Case analysis stays, since it sets the mode."),
        "",
    ]
    if listed:
        lines += ["The timer held these exceptions:", ""] + [f"- ``{text}``" for text in listed] + [""]
    if failures:
        lines += ["The check failed:", ""] + [f"- {failure}" for failure in failures]
    elif listed:
        lines += [wrap("None of them covers a group, no disabled arc lies inside one, and no endpoint changed when "
                       "they were removed.")]
    else:
        lines += [wrap("The timer held no exception, and no disabled arc lies inside a group.")]
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"wrote {args.out}")
    for group, hop in hops:
        figures = "  ".join(f"{check} {corner} {cell(slack.get((group, hop, corner, check))):>8}"
                            for corner in CORNERS for check in CHECKS)
        print(f"  {group:10} {hop:42} {figures}")
    if failures:
        for failure in failures:
            print(f"FAIL hazard paths: {failure}")
        sys.exit(1)
    print("PASS hazard paths: every group timed at both corners, no slack negative, no exception on them")


if __name__ == "__main__":
    main()
