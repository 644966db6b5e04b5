#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a plain wire."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_port.py NETLIST PORT OUTPUT")
netlist, port, output = sys.argv[1:]
text = open(netlist).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_port: no module header in {netlist}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {port} is not a port of {netlist}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(output, "w").write(text)
