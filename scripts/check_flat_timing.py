#!/usr/bin/env python3
"""Holds flat setup and hold slack by path group to zero, unless signoff/pending lists the miss."""

import argparse
import sys

from check_placed import pending_keys

CHECKS = ("setup", "hold")
COUNTS = ("unannotated_drivers", "partially_annotated_drivers", "drivers_without_load")


def read_session(path):
    groups = {}
    counts = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(fields) == 2 and fields[0] in COUNTS:
                counts[fields[0]] = int(fields[1])
            elif len(fields) == 5 and fields[1] in CHECKS:
                group, check, worst, total, failing = fields
                try:
                    figures = None if worst == "none" else (float(worst), float(total), int(failing))
                except ValueError:
                    raise ValueError(f"{where}: cannot read '{line.strip()}'")
                groups[(group, check)] = figures
            else:
                raise ValueError(f"{where}: cannot read '{line.strip()}'")
    for name in COUNTS:
        if name not in counts:
            raise ValueError(f"{path}: no {name}")
    if not groups:
        raise ValueError(f"{path}: no path group")
    return groups, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--group", action="append", required=True, help="a path group that must hold timed paths")
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER=build/.../timing.txt")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    faults = []
    print(f"{'session':12} {'group':28} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
    for item in args.sessions:
        session, _, path = item.partition("=")
        try:
            groups, counts = read_session(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue

        # Parasitics
        if counts["unannotated_drivers"] or counts["partially_annotated_drivers"]:
            faults.append(f"{session}: {counts['unannotated_drivers']} drivers without parasitics and "
                          f"{counts['partially_annotated_drivers']} with parts missing ({path})")

        # Groups that must hold paths
        for group in args.group:
            if all(groups.get((group, check)) is None for check in CHECKS):
                faults.append(f"{session}: no timed path in group {group}")

        # Slack
        worst = {check: None for check in CHECKS}
        for (group, check), figures in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
            if figures is None:
                continue
            slack, total, failing = figures
            print(f"{session:12} {group:28} {check:6} {slack:9.1f} {total:11.1f} {failing:8d}")
            if worst[check] is None or slack < worst[check][0]:
                worst[check] = (slack, group, failing)
        for check in CHECKS:
            if worst[check] is None:
                faults.append(f"{session}: no {check} path at all")
                continue
            slack, group, _ = worst[check]
            if slack >= 0:
                continue
            failing = sum(figures[2] for (_, kind), figures in groups.items() if figures and kind == check)
            key = f"flat_{check}_{session}"
            text = f"{session}: {check} WNS {slack:.1f} ps in {group}, {failing} failing endpoints"
            if key in pending:
                print(f"{text} (open as {key})")
            else:
                faults.append(f"{text}, and signoff/pending has no {key}")

    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
