#!/usr/bin/env python3
"""Components of a changed layout against the layout it started from.

Reads the COMPONENTS sections of two DEF files and prints the instances that
were added, removed, moved (other location or orientation) or resized (other
master), leaving filler cells out of every count. With --names it writes the
added, moved and resized instances to a file, one name a line, for the layout
picture. Exits 1 when a DEF has no COMPONENTS section or a component line
cannot be read.

    def_diff.py BASE.def CHANGED.def [--fill REGEX] [--names FILE]
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """name -> (master, (status, x, y, orient) or None)"""
    components = {}
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("COMPONENTS "):
                    declared = int(text.split()[1])
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement = (statement + " " + text).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                sys.exit(f"def_diff: unread component in {path}: {statement[:120]}")
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            where = placed.groups() if placed else None
            components[name] = (master, where)
            statement = ""
    if declared is None:
        sys.exit(f"def_diff: {path} has no COMPONENTS section")
    if declared != len(components):
        sys.exit(f"def_diff: {path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--fill", default=r"^sg13g2_fill_\d+$", help="masters left out of the counts")
    parser.add_argument("--names", help="file for the added, moved and resized instances")
    args = parser.parse_args()
    fill = re.compile(args.fill)
    base = read_components(args.base)
    changed = read_components(args.changed)

    def counted(components):
        return {name: data for name, data in components.items() if not fill.match(data[0])}

    base_cells = counted(base)
    changed_cells = counted(changed)
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    common = set(base_cells) & set(changed_cells)
    moved = sorted(n for n in common if base_cells[n][1] != changed_cells[n][1])
    resized = sorted(n for n in common if base_cells[n][0] != changed_cells[n][0])
    fill_added = len(set(changed) - set(base)) - len(added)
    fill_removed = len(set(base) - set(changed)) - len(removed)

    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            master = (changed_cells.get(name) or base_cells[name])[0]
            print(f"{label:8s} {master:24s} {name}")
    print(f"def_diff: {len(added)} added, {len(moved)} moved, {len(resized)} resized, "
          f"{len(removed)} removed; fillers {fill_added} added, {fill_removed} removed")
    if args.names:
        with open(args.names, "w") as handle:
            for name in sorted(set(added) | set(moved) | set(resized)):
                handle.write(name + "\n")


if __name__ == "__main__":
    main()
