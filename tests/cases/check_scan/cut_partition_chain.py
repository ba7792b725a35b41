#!/usr/bin/env python3
"""Routed partition netlist with one chain cut at the scan input of a flop, given by its place on the chain."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

source, target, top, chain, place = sys.argv[1:6]
lefs = sys.argv[6:]
chain = int(chain)
place = int(place)
module = netlist.read_netlist(source, netlist.read_lef_directions(lefs))[top]
flops, _, _, faults, _ = scan_chains.trace_chain(module, chain)
if faults or not 0 < place < len(flops):
    sys.exit(f"{source}: chain {chain} cannot be traced to flop {place}")

with open(source) as text:
    lines = text.read()

pattern = re.compile(r"^ SDF\S+ \\?" + re.escape(flops[place]) + r" +\(.*?\.SI\(([^)]*)\)", flags=re.M | re.S)
start, end = pattern.search(lines).span(1)
lines = lines[:start] + "scan_cut" + lines[end:]
print(f"{flops[place]}: SI cut off the chain after {flops[place - 1]}", file=sys.stderr)

# The flop before the cut, where the chain now ends
print(flops[place - 1])

with open(target, "w") as text:
    text.write(lines)
