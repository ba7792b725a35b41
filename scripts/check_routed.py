#!/usr/bin/env python3
"""Fails on a routed level with negative slack, router faults, unrouted nets, antenna or electrical
faults, unless signoff/pending lists the miss."""

import argparse
import sys

from check_placed import pending_keys

# Figure, the pending key's stem and how the miss reads
CHECKS = (
    ("setup_wns_slow_ps", "routed_setup", "setup WNS at SS {:.1f} ps", lambda value: value < 0),
    ("setup_wns_fast_ps", "routed_setup", "setup WNS at FF {:.1f} ps", lambda value: value < 0),
    ("hold_wns_slow_ps", "routed_hold", "hold WNS at SS {:.1f} ps", lambda value: value < 0),
    ("hold_wns_fast_ps", "routed_hold", "hold WNS at FF {:.1f} ps", lambda value: value < 0),
    ("router_violations", "routed_drc", "{:.0f} router violations", lambda value: value > 0),
    ("unrouted_nets", "routed_open", "{:.0f} unrouted nets", lambda value: value > 0),
    ("antenna_violations", "routed_antenna", "{:.0f} antenna violations", lambda value: value > 0),
    ("electrical_faults", "routed_electrical", "{:.0f} slew, capacitance or fanout faults", lambda value: value > 0),
)


def read_figures(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                raise ValueError(f"{path}:{number}: '{fields[1]}' is not a number") from None
    for name, *_ in CHECKS:
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", help="LEVEL=build/LEVEL/5_route.rpt")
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
        for name, stem, text, missed in CHECKS:
            value = figures[name]
            key = f"{stem}_{level}"
            if not missed(value):
                continue
            if key in pending:
                print(f"{level}: {text.format(value)} (open as {key})")
            else:
                faults.append(f"{level}: {text.format(value)}, and signoff/pending has no {key}")
        print(f"{level}: setup WNS {figures['setup_wns_slow_ps']:.1f} / {figures['setup_wns_fast_ps']:.1f} ps, "
              f"hold WNS {figures['hold_wns_slow_ps']:.1f} / {figures['hold_wns_fast_ps']:.1f} ps (SS / FF), "
              f"{figures['router_violations']:.0f} router violations, {figures['unrouted_nets']:.0f} unrouted nets")
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
