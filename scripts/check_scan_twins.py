#!/usr/bin/env python3
"""Fail when a netlist holds a flip-flop without a scan twin, or a latch.

The layout swaps every flip-flop for the kit cell of the same name with an s
after the prefix (sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1). The integrated
clock gate is the only latch allowed.
"""
import collections
import re
import sys


def read_liberty(path):
    flops, latches, gates, scan = set(), set(), set(), set()
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
            elif cell and re.match(r"\s*latch\s*\(", line):
                latches.add(cell)
            elif cell and "clock_gating_integrated_cell" in line:
                gates.add(cell)
            elif cell and re.match(r"\s*test_cell\s*\(", line):
                scan.add(cell)
    return flops, latches - gates, scan


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_scan_twins.py NETLIST LIBERTY")
    netlist, liberty = sys.argv[1:]
    flops, latches, scan = read_liberty(liberty)
    used = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(sg13g2_\w+)\s", line)
            if found:
                used[found.group(1)] += 1

    faults = []
    for cell, count in sorted(used.items()):
        twin = cell.replace("sg13g2_", "sg13g2_s", 1)
        if cell in latches:
            faults.append(f"{count} latch cells {cell}")
        elif cell in flops and cell not in scan and twin not in scan:
            faults.append(f"{count} flip-flops {cell} without a scan twin")
    registers = sum(count for cell, count in used.items() if cell in flops)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{registers} flip-flops in {len(used)} kinds of kit cell, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
