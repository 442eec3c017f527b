#!/usr/bin/env python3
"""Table of the module proofs under one folder, from each module's result.txt and eqcheck report.json.

Exits 1 unless every module has both files and its proof ended EQUIVALENT with exit 0. A module given with
--differ MODULE=REGISTER,... must instead end NOT-EQUIVALENT with nothing undecided, and every point that differs must
belong to one of the registers named, each of which must differ.
"""
import argparse
import json
import os
import re
import sys

RESULT = re.compile(r"^exit (\d+) seconds (\d+)$")


def points(report):
    diagnosis = report.get("diagnosis") or {}
    names = []
    for key in ("failing", "undecided_points", "open"):
        for entry in diagnosis.get(key) or []:
            if isinstance(entry, dict):
                name = entry.get("candidate") or entry.get("golden") or entry.get("name") or ""
            else:
                name = str(entry)
            name = re.sub(r"\$_\w+_", "", name.split(":")[0])
            if name and name not in names:
                names.append(name)
    failing = diagnosis.get("failing_found") or 0
    undecided = diagnosis.get("undecided") or 0
    if isinstance(undecided, list):
        undecided = len(undecided)
    first = [f"{entry.get('candidate')} after {entry.get('frames')} frames"
             for entry in (report.get("comparison") or {}).get("differences") or []]
    return failing, undecided, names, first


def register_names(report):
    names = set()
    for entry in (report.get("diagnosis") or {}).get("failing") or []:
        name = entry.get("candidate") if isinstance(entry, dict) else None
        if not name:
            return None
        names.add(re.sub(r"\$_\w+_", "", name.split(":")[0]))
    return names


def row(folder, module, expected=None):
    result_path = os.path.join(folder, module, "result.txt")
    report_path = os.path.join(folder, module, "report.json")
    if not os.path.exists(result_path):
        return [module, "no result", "-", "-", "-"], False
    found = RESULT.match(open(result_path).read().strip())
    if not found:
        return [module, "unreadable result", "-", "-", "-"], False
    code, seconds = found.group(1), found.group(2)
    if not os.path.exists(report_path):
        return [module, "no report", code, seconds, "-"], False
    try:
        report = json.load(open(report_path))
    except ValueError:
        return [module, "unreadable report", code, seconds, "-"], False
    verdict = report.get("verdict", "none")
    reasons = [reason.get("code") for reason in report.get("reasons") or [] if reason.get("code")]
    if reasons and verdict != "EQUIVALENT":
        verdict += " (" + ", ".join(reasons) + ")"
    failing, undecided, names, first = points(report)
    shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
    parts = [reason.get("detail") for reason in report.get("reasons") or [] if reason.get("detail")]
    if first:
        parts.append("first difference at " + ", ".join(first))
    parts.append(f"{failing} points differ with registers paired by name or behaviour, {undecided} undecided"
                 + (f" ({shown})" if shown else ""))
    detail = "; ".join(parts)
    if expected is None:
        passed = report.get("verdict") == "EQUIVALENT" and code == "0" and report.get("exit_code") == 0
        return [module, verdict, code, seconds, detail if not passed else "-"], passed
    found_names = register_names(report)
    passed = (report.get("verdict") == "NOT-EQUIVALENT" and undecided == 0 and failing > 0
              and found_names is not None and found_names == expected)
    if found_names is None:
        detail += "; a differing point names no register"
    else:
        if found_names - expected:
            detail += "; differ but not listed: " + ", ".join(sorted(found_names - expected))
        if expected - found_names:
            detail += "; listed but equal: " + ", ".join(sorted(expected - found_names))
    verdict += " (expected, differs only in " + ", ".join(sorted(expected)) + ")" if passed else " (a listed difference)"
    return [module, verdict, code, seconds, detail], passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("modules", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--differ", action="append", default=[], metavar="MODULE=REGISTER,...")
    args = parser.parse_args()
    expected = {}
    for item in args.differ:
        module, _, registers = item.partition("=")
        if not module or not registers:
            parser.error(f"--differ {item}: expected MODULE=REGISTER,...")
        expected[module] = set(registers.split(","))
    unknown = set(expected) - set(args.modules)
    if unknown:
        parser.error("--differ names a module that is not proved: " + ", ".join(sorted(unknown)))

    rows = []
    every = True
    for module in args.modules:
        line, passed = row(args.folder, module, expected.get(module))
        rows.append(line)
        every = every and passed

    header = ["module", "verdict", "exit", "seconds", "points that differ or stay open"]
    widths = [max(len(str(line[i])) for line in rows + [header]) for i in range(4)]
    lines = ["  ".join(str(line[i]).ljust(widths[i]) for i in range(4)) + "  " + line[4] for line in [header] + rows]
    passed_count = sum(1 for line in rows if line[1] == "EQUIVALENT" and line[2] == "0")
    differing = sum(1 for line in rows if line[1].startswith("NOT-EQUIVALENT (expected"))
    lines.append("")
    lines.append(f"{passed_count} of {len(rows)} modules proved equivalent"
                 + (f", {differing} differing only in the registers listed" if expected else "")
                 + ("" if every else ", so the check fails"))
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(0 if every else 1)


if __name__ == "__main__":
    main()
