#!/usr/bin/env python3
"""Fails on negative routed slack that the pending list does not carry."""
import re
import sys

log_path, pending_path = sys.argv[1], sys.argv[2]

try:
    lines = open(log_path).read().splitlines()
except OSError as error:
    sys.exit(f"route slack: cannot read {log_path}: {error}")

pattern = re.compile(r"^finish: (\w+) setup WNS (\S+) TNS (\S+), hold WNS (\S+) TNS (\S+) ns$")
found = {}
for line in lines:
    match = pattern.match(line)
    if match:
        corner = match.group(1)
        found[corner] = {"setup": float(match.group(2)), "hold": float(match.group(4))}
if set(found) != {"slow", "fast"}:
    sys.exit(f"route slack: {log_path} lacks the slow and fast slack lines")

pending = []
try:
    for line in open(pending_path):
        line = line.strip()
        if line and not line.startswith("#"):
            pending.append(line.split()[0])
except FileNotFoundError:
    pass

failed = False
for corner, slacks in sorted(found.items()):
    for kind, value in slacks.items():
        listed = any(re.fullmatch(key.replace("*", ".*"), f"zsm:slack:{kind}/func/{corner}")
                     or key in ("zsm:slack", "zsm:*") for key in pending)
        state = "ok" if value >= 0 else ("listed in pending" if listed else "FAIL")
        print(f"route slack: {corner} {kind} WNS {value:.3f} ns {state}")
        if value < 0 and not listed:
            failed = True
sys.exit(1 if failed else 0)
