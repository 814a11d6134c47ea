#!/usr/bin/env python3
"""Print one entry of design.json, a list one item a line."""
import json
import sys

entry = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    entry = entry[key]
for item in entry if isinstance(entry, list) else [entry]:
    print(item)
