#!/usr/bin/env python3
"""One CSV row of figures for a synthesized level, from gatesyn's log."""

import argparse
import re
import sys

KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
COUNT_ROW = re.compile(r"^\s*(?P<count>\d+)\s+(?P<area>[\d.]+)\s+(?P<name>\S+)\s*$")
PORT_ROW = re.compile(r"^\s*\d+\s+-\s+(ports|port bits)\s*$")
TOTAL_ROW = re.compile(r"^\s*(?P<count>\d+)\s+[\d.]+\s+cells\s*$")
ESTIMATE = re.compile(
    r"\[FLOW-040\] (?P<cells>\d+) cells, (?P<registers>\d+) of them registers, area (?P<area>[\d.]+); "
    r"the clock of (?P<period>\d+) ps is (?P<verdict>met with|missed by) (?P<slack>\d+) ps")
FLAVOURS = {"L": "lvt", "R": "rvt", "SL": "slvt", "SRAM": "sram"}
COLUMNS = ["level", "cells", "logic_cells", "flops", "inverters", "buffers", "macros",
           "cell_area_um2", "area_um2", "lvt_pct", "rvt_pct", "slvt_pct", "period_ps", "slack_ps"]


def kind(base):
    if base.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def read_counts(path, top):
    rows = []
    total = None
    inside = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            text = line.strip()
            if text == f"=== {top} ===":
                inside = True
                continue
            if not inside or not text or PORT_ROW.match(line):
                continue
            if text.startswith("Chip area"):
                break
            if TOTAL_ROW.match(line):
                total = int(TOTAL_ROW.match(line)["count"])
                continue
            match = COUNT_ROW.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unread line: {text}")
            rows.append((match["name"], int(match["count"]), float(match["area"])))
    if not rows or total is None:
        sys.exit(f"{path}: no cell table for {top}")
    if sum(count for _, count, _ in rows) != total:
        sys.exit(f"{path}: the cell rows do not add up to {total}")
    return rows


def read_estimate(path):
    with open(path) as log:
        found = ESTIMATE.search(log.read())
    if not found:
        sys.exit(f"{path}: no FLOW-040 estimate")
    slack = int(found["slack"])
    return int(found["period"]), slack if found["verdict"] == "met with" else -slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log")
    parser.add_argument("--header", action="store_true")
    args = parser.parse_args()

    totals = {"flop": 0, "gate": 0, "buffer": 0, "inverter": 0, "tie": 0, "logic": 0}
    flavours = {name: 0 for name in FLAVOURS.values()}
    macros = 0
    cell_area = 0.0
    area = 0.0
    for name, count, row_area in read_counts(args.log, args.level):
        area += row_area
        cell = KIT_CELL.match(name)
        if not cell:
            macros += count
            continue
        totals[kind(cell["base"])] += count
        flavours[FLAVOURS[cell["flavour"]]] += count
        cell_area += row_area

    cells = sum(totals.values())
    period, slack = read_estimate(args.log)
    share = {name: 100.0 * count / cells for name, count in flavours.items()}
    row = [args.level, cells, cells - totals["buffer"] - totals["tie"], totals["flop"], totals["inverter"],
           totals["buffer"], macros, f"{cell_area:.1f}", f"{area:.1f}", f"{share['lvt']:.1f}",
           f"{share['rvt']:.1f}", f"{share['slvt']:.1f}", period, slack]
    if args.header:
        print(",".join(COLUMNS))
    print(",".join(str(value) for value in row))


if __name__ == "__main__":
    main()
