#!/usr/bin/env python3
"""Fails on negative routed slack, in either mode at either corner, that the pending list does not carry."""
import argparse
import fnmatch
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KINDS = ("setup", "hold")


def read_pending(path):
    keys = []
    try:
        with open(path) as file:
            for line in file:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, design, kind, mode, corner):
    item = f"{design}:slack:{kind}/{mode}/{corner}"
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(f"{design}:slack", key) for key in keys)


def parse(lines, prefix):
    """{(mode, corner): {kind: (wns, tns)}} from the slack lines, and the faults found in reading."""
    number = r"(-?\d+\.\d+)"
    pattern = re.compile(r"^%s (\w+) (\w+) setup WNS %s TNS %s, hold WNS %s TNS %s ns$"
                         % (re.escape(prefix), number, number, number, number))
    found = {}
    faults = []
    for line in lines:
        if not line.startswith(prefix + " ") or " WNS " not in line:
            continue
        match = pattern.match(line)
        if not match:
            faults.append(f"unreadable slack line: {line}")
            continue
        mode, corner = match.group(1), match.group(2)
        if mode not in MODES or corner not in CORNERS:
            faults.append(f"slack line of an unknown mode or corner: {line}")
            continue
        if (mode, corner) in found:
            faults.append(f"slack line repeated for {mode} {corner}")
            continue
        # a figure printed as -0.000 still lies below zero
        values = [(float(match.group(k)), match.group(k).startswith("-")) for k in range(3, 7)]
        found[(mode, corner)] = {"setup": tuple(values[0:2]), "hold": tuple(values[2:4])}
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                faults.append(f"no slack line for {mode} {corner}")
    return found, faults


def judge(lines, prefix, design, keys, quiet=False):
    """True if every line is there and no unlisted figure is negative."""
    found, faults = parse(lines, prefix)
    for fault in faults:
        if not quiet:
            print(f"route slack: {design}: {fault}")
    passed = not faults
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS if (mode, corner) in found]:
        kinds = found[(mode, corner)]
        for kind in KINDS:
            (wns, wns_negative), (tns, tns_negative) = kinds[kind]
            negative = wns_negative or tns_negative
            on_list = listed(keys, design, kind, mode, corner)
            state = "FAIL" if negative and not on_list else ("listed in pending" if negative else "ok")
            if not quiet:
                print(f"route slack: {design} {mode} {corner} {kind} WNS {wns:.3f} TNS {tns:.3f} ns {state}")
            if negative and not on_list:
                passed = False
    return passed


def self_test(lines, prefix, design):
    """Each planted fault in a copy of the slack lines must fail the judgement."""
    slack = [line for line in lines if line.startswith(prefix + " ") and " WNS " in line]
    if not slack:
        return False

    def negative_hold(text):
        return re.sub(r"hold WNS \S+ TNS \S+ ns$", "hold WNS -0.010 TNS -0.010 ns", text)

    def negative_setup_tns(text):
        return re.sub(r"setup WNS (\S+) TNS \S+,", r"setup WNS \1 TNS -0.001,", text)

    faults = []
    for index, line in enumerate(slack):
        if f"{prefix} shift fast " in line:
            faults.append(("a negative hold WNS in shift at the fast corner",
                           slack[:index] + [negative_hold(line)] + slack[index + 1:]))
        if f"{prefix} func slow " in line:
            faults.append(("a negative setup TNS in func at the slow corner",
                           slack[:index] + [negative_setup_tns(line)] + slack[index + 1:]))
            faults.append(("the func line of the slow corner missing", slack[:index] + slack[index + 1:]))
    faults.append(("a slack line repeated", slack + slack[:1]))
    if len(faults) != 4:
        return False
    passed = True
    for fault, planted in faults:
        caught = not judge(planted, prefix, design, [], quiet=True)
        passed = passed and caught
        print(f"route slack: {design}: self-test: {fault} {'fails' if caught else 'PASSES'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the layout's last stage")
    parser.add_argument("pending", help="pending list (signoff/pending)")
    parser.add_argument("--design", required=True, help="name in the pending list's keys (zsm, zsm_eco)")
    parser.add_argument("--prefix", required=True, help="text that starts each slack line")
    args = parser.parse_args()
    try:
        with open(args.log) as file:
            lines = file.read().splitlines()
    except OSError as error:
        sys.exit(f"route slack: cannot read {args.log}: {error}")
    tested = self_test(lines, args.prefix, args.design)
    if not tested:
        print(f"route slack: {args.design}: self-test failed or found no slack lines in {args.log}")
    passed = judge(lines, args.prefix, args.design, read_pending(args.pending))
    sys.exit(0 if passed and tested else 1)


if __name__ == "__main__":
    main()
