#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{port} is no port of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_start = header.start() + len("module")
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        found = declaration.search(text, body_start)
        if not found:
            sys.exit(f"no output declaration of {port} in {top}")
        text = text[:found.start()] + f"{found.group(1)}wire{found.group(2).replace('wire', '', 1)}{port};" + text[found.end():]
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py TOP IN OUT PORT..")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
