#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|macromodule)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the RTL set to copy")
    parser.add_argument("--out", required=True, help="folder for the renamed copy")
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--keep", action="append", default=[], help="module name pattern left as it is")
    parser.add_argument("--file-list", help="file list of the renamed copy to write")
    args = parser.parse_args()

    files = sorted(Path(args.source).glob("*.sv")) + sorted(Path(args.source).glob("*.v"))
    if not files:
        sys.exit(f"FAIL {args.source}: no RTL files")

    texts = {path.name: path.read_text() for path in files}
    declared = set()
    for text in texts.values():
        declared.update(DECLARATION.findall(text))
    renamed = sorted(name for name in declared if not any(fnmatch.fnmatchcase(name, p) for p in args.keep))
    if not renamed:
        sys.exit(f"FAIL {args.source}: no module to rename")
    clashes = [name for name in renamed if args.prefix + name in declared]
    if clashes:
        sys.exit(f"FAIL {args.source}: modules already carry the prefix: {' '.join(clashes)}")

    # every token that names a renamed module changes, so declarations, instances and end labels agree
    token = re.compile(r"(?<![\w$`.])(" + "|".join(map(re.escape, renamed)) + r")\b")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.sv")) + list(out.glob("*.v")):
        stale.unlink()
    written = []
    for name, text in texts.items():
        target = out / (args.prefix + name)
        target.write_text(token.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)

    left = set()
    for path in written:
        for name in DECLARATION.findall(path.read_text()):
            if not name.startswith(args.prefix) and name in renamed:
                left.add(name)
    if left:
        sys.exit(f"FAIL {args.out}: declarations left without the prefix: {' '.join(sorted(left))}")

    if args.file_list:
        Path(args.file_list).write_text("".join(f"{path.resolve()}\n" for path in written))
    kept = sorted(declared - set(renamed))
    print(f"lockstep copy: {len(written)} files, {len(renamed)} modules renamed with {args.prefix}"
          + (f", kept {' '.join(kept)}" if kept else ""))


if __name__ == "__main__":
    main()
