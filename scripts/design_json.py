#!/usr/bin/env python3
"""Print one entry of design.json, or of the file that DESIGN_JSON names, a list one item a line."""
import json
import os
import sys

entry = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
for key in sys.argv[1].split("."):
    entry = entry[key]
for item in entry if isinstance(entry, list) else [entry]:
    print(item)
