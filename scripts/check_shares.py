#!/usr/bin/env python3
"""Hold-buffer area, SLVT count and utilization of each level's final DEF."""

import argparse
import gzip
import re
import sys

from check_placed import pending_keys

# Standard cells are those of class CORE but fill, decap (both SPACER) and taps (WELLTAP).
LEFT_OUT = ("SPACER", "WELLTAP")


def read_lef(paths):
    """Class and size in microns of each macro, and the size of each site."""
    masters = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        kind = None
        with opener(path, "rt") as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
                    name, kind = fields[1], fields[0]
                    if kind == "MACRO":
                        masters[name] = {"class": None, "size": None}
                elif name and fields[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    size = (float(fields[1]), float(fields[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                    name = None
    return masters, sites


def read_def(path):
    """Units, rows and (instance, master) pairs of a DEF."""
    units = None
    rows = []
    components = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    expected = None
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = row.match(line)
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                rows.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            elif line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if match:
                    components.append((match.group(1), match.group(2)))
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    if not rows:
        raise ValueError(f"{path}: no ROW")
    if expected is None or expected != len(components):
        raise ValueError(f"{path}: COMPONENTS gives {expected}, and {len(components)} were read")
    return units, rows, components


def is_hold_cell(instance, master):
    # The flow's hold repair names its cells hold* and is the only user of the HB delay cells.
    return instance.startswith("hold") or master.startswith("HB")


def measure(def_path, masters, sites):
    units, rows, components = read_def(def_path)
    figures = dict(cells=0, cell_area=0.0, slvt=0, hold_cells=0, hold_area=0.0,
                   macros=0, macro_area=0.0, taps=0, fill=0)
    for instance, master in components:
        if master not in masters or masters[master]["size"] is None:
            raise ValueError(f"{def_path}: no LEF size for {master} ({instance})")
        width, height = masters[master]["size"]
        area = width * height
        kind = masters[master]["class"] or ""
        if kind.startswith("BLOCK"):
            figures["macros"] += 1
            figures["macro_area"] += area
        elif kind.endswith("SPACER"):
            figures["fill"] += 1
        elif kind.endswith("WELLTAP"):
            figures["taps"] += 1
        elif kind.startswith("CORE"):
            figures["cells"] += 1
            figures["cell_area"] += area
            if master.endswith("_SL"):
                figures["slvt"] += 1
            if is_hold_cell(instance, master):
                figures["hold_cells"] += 1
                figures["hold_area"] += area
        else:
            raise ValueError(f"{def_path}: {master} is of class '{kind}', which we do not count")

    # Core area as the outline of the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"{def_path}: no LEF size for site {site}")
        site_width, site_height = (value * units for value in sites[site])
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (count_x - 1) * step_x + site_width)
        top = max(top, y + (count_y - 1) * step_y + site_height)
    figures["core_area"] = (right - left) * (top - bottom) / units / units
    if not figures["cells"]:
        raise ValueError(f"{def_path}: no standard cell")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-under-pct", type=float, default=7.0)
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    parser.add_argument("--levels", nargs="+", required=True, metavar="LEVEL=DEF")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    faults = []
    misses = []
    try:
        masters, sites = read_lef(args.lef)
    except (OSError, ValueError) as error:
        sys.exit(str(error))

    print("Standard cells leave out fill, decap and taps. Utilization is their area and the macros' over the core.")
    print(f"{'level':16} {'cells':>8} {'area um2':>10} {'hold cells':>10} {'hold area':>10} {'hold %':>7} "
          f"{'SLVT':>7} {'SLVT %':>7} {'macros':>6} {'core um2':>10} {'util %':>7}")
    for item in args.levels:
        level, _, def_path = item.partition("=")
        try:
            figures = measure(def_path, masters, sites)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        hold_pct = 100.0 * figures["hold_area"] / figures["cell_area"]
        slvt_pct = 100.0 * figures["slvt"] / figures["cells"]
        used = figures["cell_area"] + figures["macro_area"]
        utilization = 100.0 * used / figures["core_area"]
        print(f"{level:16} {figures['cells']:8d} {figures['cell_area']:10.1f} {figures['hold_cells']:10d} "
              f"{figures['hold_area']:10.1f} {hold_pct:7.2f} {figures['slvt']:7d} {slvt_pct:7.1f} "
              f"{figures['macros']:6d} {figures['core_area']:10.1f} {utilization:7.1f}")
        if hold_pct >= args.hold_under_pct:
            misses.append((f"hold_share_{level}", f"{level}: hold cells take {hold_pct:.2f}% of the cell area, "
                           f"not under {args.hold_under_pct:g}%"))
        if slvt_pct > args.slvt_max_pct:
            misses.append((f"slvt_share_{level}", f"{level}: SLVT is {slvt_pct:.1f}% of cells, "
                           f"over {args.slvt_max_pct:g}%"))

    for key, text in misses:
        if key in pending:
            print(f"{text} (open as {key})")
        else:
            faults.append(f"{text}, and signoff/pending has no {key}")
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
