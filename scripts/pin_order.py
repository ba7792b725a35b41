#!/usr/bin/env python3
"""Pin order of a block from its LEF abstract: each signal pin with its edge, layer and place along
the edge, edge by edge (south and north from west to east, west and east from south to north)."""

import re
import sys

EDGES = ("south", "east", "north", "west")


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not direction or not shape:
            sys.exit(f"{path}: pin {name} has no direction or shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        along = x if edge in ("south", "north") else y
        pins.append((EDGES.index(edge), along, name, direction.group(1).lower(), edge, layer))
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return sorted(pins)


def main():
    for path in sys.argv[1:]:
        print(f"# {path}: pin, direction, edge, layer, place along the edge (um)")
        for _, along, name, direction, edge, layer in read_pins(path):
            print(f"{name:32} {direction:7} {edge:6} {layer:4} {along:9.3f}")


if __name__ == "__main__":
    main()
