#!/usr/bin/env python3
"""Top netlist with a register station more (or a given count more) in front of u_tile2's exchange input."""

import re
import sys

source, target = sys.argv[1:3]
stations = int(sys.argv[3]) if len(sys.argv) > 3 else 1
with open(source) as text:
    netlist = text.read()

# Exchange input of tile 2
start = netlist.index(" compute_tile u_tile2 (")
end = netlist.index(";", start)
block = netlist[start:end]
connection = re.search(r"\.exchange_in_data\(\{(.*?)\}\)", block, flags=re.S)
nets = [net.strip() for net in connection.group(1).split(",")]

# Station registers
declarations = []
cells = []
for station in range(stations):
    renamed = []
    for index, net in enumerate(nets):
        bit = len(nets) - 1 - index
        name = f"extra_station{station}"
        declarations.append(f" wire {name}_qn_{bit};\n wire {name}_{bit};\n")
        cells.append(f" DFFHQNx1_ASAP7_75t_R {name}_register_{bit} (.CLK(core_clk),\n"
                     f"    .D({net} ),\n    .QN({name}_qn_{bit}));\n"
                     f" INVx1_ASAP7_75t_R {name}_inverter_{bit} (.A({name}_qn_{bit}),\n"
                     f"    .Y({name}_{bit}));\n")
        renamed.append(f"{name}_{bit}")
    nets = renamed

block = block.replace(connection.group(0), ".exchange_in_data({" + ",\n    ".join(nets) + "})")
netlist = netlist[:start] + block + netlist[end:]
header_end = netlist.index("\n\n") + 1
netlist = netlist[:header_end] + "".join(declarations) + netlist[header_end:]
netlist = netlist.replace("endmodule", "".join(cells) + "endmodule")

with open(target, "w") as text:
    text.write(netlist)
