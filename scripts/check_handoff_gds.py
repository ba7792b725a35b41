#!/usr/bin/env python3
"""Partition placements and SRAM cells of the assembled top GDS, against the top's DEF."""

import argparse
import re
import sys

import klayout.db as kdb

# DEF orientation, as the name the floorplan uses and as a KLayout rotation and mirror code
ORIENTATIONS = {
    "N": ("R0", kdb.Trans.R0.rot),
    "FN": ("MY", kdb.Trans.M90.rot),
    "FS": ("MX", kdb.Trans.M0.rot),
    "S": ("R180", kdb.Trans.R180.rot),
}


def read_placements(path, masters):
    """Placements of the instances of the given masters in the DEF's COMPONENTS section."""
    placements = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    inside = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orientation = match.groups()
                placements.append((name, master, int(x) / units, int(y) / units, orientation))
    if units is None or not inside:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    return placements


def placements_in(layout, index, top_index, known):
    """How often a cell stands in the top, counted through every parent."""
    if index == top_index:
        return 1
    if index not in known:
        total = 0
        for parent in layout.cell(index).each_parent_inst():
            instance = parent.inst()
            total += instance.size() * placements_in(layout, parent.parent_cell_index(), top_index, known)
        known[index] = total
    return known[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=COUNT",
                        help="a partition master and the number of its placements")
    parser.add_argument("--orientations", required=True, metavar="MASTER=ORIENT,...",
                        action="append", help="the orientations that the placements of a master must have")
    parser.add_argument("--sram", action="append", required=True, metavar="CELL=COUNT",
                        help="a macro cell that must stand empty in the GDS, and its number of instances")
    args = parser.parse_args()

    faults = []
    counts = {master: int(count) for master, _, count in (item.partition("=") for item in args.partition)}
    wanted = {master: sorted(names.split(",")) for master, _, names in (item.partition("=") for item in args.orientations)}

    layout = kdb.Layout()
    try:
        placements = read_placements(args.def_file, set(counts))
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"handoff GDS check: {error}")
    dbu = layout.dbu
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no cell {args.top}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"{args.gds}: top cells are {', '.join(tops)}, not {args.top} alone")

    # Partition placements
    print(f"{'instance':10} {'master':14} {'DEF':>4} {'GDS':>5} {'lower left (um)':>20}  {'status'}")
    for master, count in sorted(counts.items()):
        cell = layout.cell(master)
        if cell is None or cell.is_empty():
            faults.append(f"{args.gds}: no layout of {master}")
            continue
        instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        mine = [placement for placement in placements if placement[1] == master]
        if len(instances) != count or len(mine) != count:
            faults.append(f"{master}: {len(instances)} placements in the GDS and {len(mine)} in the DEF, "
                          f"where {count} are wanted")
        outline = cell.bbox()
        seen = sorted(ORIENTATIONS[placement[4]][0] if placement[4] in ORIENTATIONS else placement[4]
                      for placement in mine)
        if master in wanted and seen != wanted[master]:
            faults.append(f"{master}: orientations {', '.join(seen)} in the DEF, not {', '.join(wanted[master])}")
        for name, _, x, y, orientation in mine:
            if orientation not in ORIENTATIONS:
                faults.append(f"{name}: orientation {orientation} in the DEF")
                continue
            label, code = ORIENTATIONS[orientation]
            match = None
            for instance in instances:
                box = instance.bbox()
                if (instance.trans.rot == code and not instance.is_complex() and not instance.is_regular_array()
                        and abs(box.left * dbu - x) < 0.001 and abs(box.bottom * dbu - y) < 0.001
                        and box.width() == outline.width() and box.height() == outline.height()):
                    match = instance
            status = "ok" if match else "missing"
            print(f"{name:10} {master:14} {label:>4} {(label if match else '-'):>5} {x:9.3f}, {y:9.3f}  {status}")
            if not match:
                faults.append(f"{name}: no {master} placement {label} at ({x:.3f}, {y:.3f}) um in the GDS")

    # SRAM cells
    # The kit has no layout of its SRAMs, so each must stand as an empty cell, placed where the
    # partitions place it.
    for item in args.sram:
        name, _, count = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"{args.gds}: no cell {name}")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        placed = placements_in(layout, cell.cell_index(), top.cell_index(), {})
        print(f"{name}: {placed} placements, {shapes} shapes, {cell.child_cells()} child cells")
        if shapes or cell.child_cells():
            faults.append(f"{name}: {shapes} shapes and {cell.child_cells()} child cells, where the kit gives none")
        if placed != int(count):
            faults.append(f"{name}: {placed} placements, where {count} are wanted")

    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
