#!/usr/bin/env python3
"""Routed netlist with the scan input of its first scan flop cut off the chain."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as text:
    netlist = text.read()

flop = re.search(r"^ SDF\S+ (\S+) +\(.*?\.SI\(([^)]*)\)", netlist, flags=re.M | re.S)
start, end = flop.span(2)
netlist = netlist[:start] + "scan_cut" + netlist[end:]
print(f"{flop.group(1)}: SI taken off {flop.group(2).strip()}")

with open(target, "w") as text:
    text.write(netlist)
