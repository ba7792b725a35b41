#!/usr/bin/env python3
"""Routed netlist with the scan inputs of the 100th and 200th flops of chain 0 swapped."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

source, target, top = sys.argv[1:4]
lefs = sys.argv[4:]
module = netlist.read_netlist(source, netlist.read_lef_directions(lefs))[top]
flops, _, _, faults, _ = scan_chains.trace_chain(module, 0)
if faults:
    sys.exit(f"{source}: chain 0 cannot be traced")
first, second = flops[99], flops[199]

with open(source) as text:
    lines = text.read()


def scan_input(name):
    pattern = re.compile(r"^ SDF\S+ \\?" + re.escape(name) + r" +\(.*?\.SI\(([^)]*)\)", flags=re.M | re.S)
    return pattern.search(lines).span(1)


spans = sorted([scan_input(first), scan_input(second)])
nets = [lines[start:end] for start, end in spans]
(first_start, first_end), (second_start, second_end) = spans
lines = lines[:first_start] + nets[1] + lines[first_end:second_start] + nets[0] + lines[second_end:]
print(f"{first} and {second}: scan inputs swapped")

with open(target, "w") as text:
    text.write(lines)
