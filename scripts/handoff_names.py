#!/usr/bin/env python3
"""Cell name of a hand-off view: changed in a copy, or checked in every view of a package."""

import argparse
import re
import sys
from pathlib import Path

# DECLARATIONS
# The lines of each view that name the block. Each must occur exactly once, and a copy
# changes only the name in them.
DECLARATIONS = {
    ".v": {"module": r"^module (?P<name>\S+) \("},
    ".lef": {"MACRO": r"^MACRO (?P<name>\S+)$", "FOREIGN": r"^\s*FOREIGN (?P<name>\S+) ",
             "END": r"^END (?!UNITS$|LIBRARY$)(?P<name>\S+)$"},
    ".lib": {"library": r"^library \((?P<name>\S+)_(slow|typ|fast)\)", "cell": r"^\s*cell \(\"?(?P<name>[^\")]+)\"?\)"},
    ".spef": {"*DESIGN": r"^\*DESIGN \"(?P<name>[^\"]+)\""},
    ".sdc": {"current_design": r"^current_design (?P<name>\S+)$"},
}


def kind_of(path):
    name = path.name[:-len(".part")] if path.name.endswith(".part") else path.name
    kind = Path(name).suffix
    if kind not in DECLARATIONS and kind != ".gds":
        raise SystemExit(f"FAIL handoff-names: no rule for a view named {path.name}")
    return kind


def declared(path, kind):
    """The names that each declaration gives, in file order."""
    if kind == ".gds":
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(path))
        return {"top cell": [cell.name for cell in layout.top_cells()]}
    patterns = {label: re.compile(pattern) for label, pattern in DECLARATIONS[kind].items()}
    found = {label: [] for label in patterns}
    with open(path, errors="replace") as handle:
        for line in handle:
            for label, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    found[label].append(match.group("name"))
    return found


def rename(old, new, source, target):
    kind = kind_of(source)
    if kind == ".gds":
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(source))
        tops = layout.top_cells()
        if [cell.name for cell in tops] != [old] or layout.cell(new) is not None:
            raise SystemExit(f"FAIL handoff-names: {source} has top cells {[cell.name for cell in tops]}, wanted {old} alone")
        tops[0].name = new
        options = klayout.db.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(str(target), options)
        return
    patterns = {label: re.compile(pattern) for label, pattern in DECLARATIONS[kind].items()}
    changed = {label: 0 for label in patterns}
    with open(source, errors="surrogateescape") as reader, open(target, "w", errors="surrogateescape") as writer:
        for line in reader:
            for label, pattern in patterns.items():
                match = pattern.match(line)
                if match and match.group("name") == old:
                    line = line[:match.start("name")] + new + line[match.end("name"):]
                    changed[label] += 1
            writer.write(line)
    wrong = [f"{label} {count} times" for label, count in changed.items() if count != 1]
    if wrong:
        Path(target).unlink()
        raise SystemExit(f"FAIL handoff-names: {source} declares {old} {', '.join(wrong)}, wanted once each")


def check(name, paths):
    faults = []
    for path in paths:
        kind = kind_of(path)
        if not path.exists():
            faults.append(f"{path} is missing")
            continue
        for declaration, names in declared(path, kind).items():
            if names != [name]:
                faults.append(f"{path.name}: {declaration} gives {', '.join(names) or 'nothing'}")
    if faults:
        for fault in faults:
            print(f"FAIL handoff-names: {fault}, wanted {name} once")
        sys.exit(1)
    print(f"PASS handoff-names: {len(paths)} views name the block {name}")


def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    renaming = actions.add_parser("rename", help="copy a view with the block named anew")
    renaming.add_argument("old")
    renaming.add_argument("new")
    renaming.add_argument("source", type=Path)
    renaming.add_argument("target", type=Path)
    checking = actions.add_parser("check", help="every view names the block exactly so")
    checking.add_argument("name")
    checking.add_argument("views", nargs="+", type=Path)
    arguments = parser.parse_args()
    if arguments.action == "rename":
        rename(arguments.old, arguments.new, arguments.source, arguments.target)
    else:
        check(arguments.name, arguments.views)


if __name__ == "__main__":
    main()
