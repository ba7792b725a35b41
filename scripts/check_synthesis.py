#!/usr/bin/env python3
"""Holds each level's synthesis figures to the SLVT bar and prints them as one table."""

import argparse
import csv
import sys

NUMBERS = ["cells", "logic_cells", "flops", "inverters", "buffers", "macros", "cell_area_um2",
           "area_um2", "lvt_pct", "rvt_pct", "slvt_pct", "period_ps", "slack_ps"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    rows = []
    for path in args.summaries:
        with open(path, newline="") as summary:
            for row in csv.DictReader(summary):
                missing = [name for name in ["level"] + NUMBERS if not row.get(name)]
                if missing:
                    sys.exit(f"{path}: no {', '.join(missing)}")
                try:
                    rows.append({"level": row["level"], **{name: float(row[name]) for name in NUMBERS}})
                except ValueError as error:
                    sys.exit(f"{path}: {error}")
    if not rows:
        sys.exit("no synthesis figures")

    print(f"{'level':16} {'cells':>8} {'logic':>8} {'flops':>7} {'area um2':>10} {'SLVT %':>7} {'slack ps':>9}")
    failed = []
    for row in rows:
        print(f"{row['level']:16} {row['cells']:8.0f} {row['logic_cells']:8.0f} {row['flops']:7.0f} "
              f"{row['area_um2']:10.1f} {row['slvt_pct']:7.1f} {row['slack_ps']:9.0f}")
        if row["slvt_pct"] > args.max_slvt_pct:
            failed.append(f"{row['level']}: SLVT is {row['slvt_pct']:.1f}% of cells, over {args.max_slvt_pct:g}%")
    for message in failed:
        print(message, file=sys.stderr)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
