#!/usr/bin/env python3
"""Fails on a placed level whose setup slack or electrical limits are missed, unless signoff/pending lists it."""

import argparse
import sys

REQUIRED = ("setup_wns_ps", "failing_endpoints", "electrical_faults")


def read_figures(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[fields[0]] = float(fields[1])
    for name in REQUIRED:
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", help="LEVEL=build/LEVEL/3_place.rpt")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    faults = []
    for item in args.reports:
        level, _, path = item.partition("=")
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        misses = []
        if figures["setup_wns_ps"] < 0 or figures["failing_endpoints"] > 0:
            misses.append((f"placed_setup_{level}",
                           f"setup WNS {figures['setup_wns_ps']:.1f} ps, "
                           f"{figures['failing_endpoints']:.0f} failing endpoints"))
        if figures["electrical_faults"] > 0:
            misses.append((f"placed_electrical_{level}",
                           f"{figures['electrical_faults']:.0f} slew, capacitance or fanout faults"))
        for key, text in misses:
            if key in pending:
                print(f"{level}: {text} (open as {key})")
            else:
                faults.append(f"{level}: {text}, and signoff/pending has no {key}")
        if not misses:
            print(f"{level}: setup WNS {figures['setup_wns_ps']:.1f} ps, no electrical fault")
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
