#!/usr/bin/env python3
"""Clock insertion delay and skew of a flat run, per partition, tile placement and SRAM clock pin,
in every mode and corner, with the limits beside them."""

import argparse
import sys
from collections import defaultdict

from check_clocks import partition_of, read_sinks, spread

PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def limit_text(value):
    return f"{value:g}" if value is not None else "-"


def verdict(figure, limit):
    if limit is None:
        return ""
    return "met" if figure <= limit else "OVER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--insertion", action="append", required=True, metavar="CLOCK=PS")
    parser.add_argument("--skew", action="append", required=True, metavar="CLOCK=PS")
    parser.add_argument("--placement", action="append", default=[], metavar="INSTANCE=ORIENTATION",
                        help="orientation of a partition instance, for the labels")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="MODE_CORNER=build/.../clocks.txt")
    args = parser.parse_args()

    insertion_limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.insertion)}
    skew_limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.skew)}
    orientation = dict(item.split("=", 1) for item in args.placement)

    faults = []
    runs = []
    for item in args.runs:
        label, _, path = item.partition("=")
        mode, _, corner = label.partition("_")
        if corner not in PROCESS:
            faults.append(f"{label}: no corner slow, typical or fast in the name")
            continue
        try:
            sinks, unclocked = read_sinks(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if unclocked:
            faults.append(f"{label}: {len(unclocked)} flop or SRAM clock pins get no clock, {unclocked[0]} first")
        clocks = {sink.clock for sink in sinks}
        for clock in sorted(set(insertion_limits) - clocks):
            faults.append(f"{label}: no sink of {clock} in {path}")
        runs.append((mode, PROCESS[corner], path, sinks))

    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        sys.exit(1)

    lines = []
    lines.append("Clock insertion delay and skew, flat over the hierarchy, in ps from the top's core_clk port.")
    lines.append("Insertion is the latest late arrival of the rising edge. Skew is the spread of the arrivals")
    lines.append("midway between early and late. Limits: insertion " +
                 ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(insertion_limits.items())) +
                 "; skew " + ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(skew_limits.items())) +
                 " over the whole hierarchy.")
    lines.append("Sources: " + ", ".join(f"{mode} {corner} {path}" for mode, corner, path, _ in runs))
    lines.append("")

    # Groups of each run
    header = (f"{'mode':5} {'corner':6} {'clock':8} {'sinks':34} {'count':>6} {'insertion':>9} {'limit':>6} "
              f"{'':4} {'least':>7} {'mean':>7} {'most':>7} {'skew':>6} {'limit':>6} {'':4}")
    lines.append(header)
    lines.append("-" * len(header))
    for mode, corner, _, sinks in runs:
        by_clock = defaultdict(list)
        for sink in sinks:
            by_clock[sink.clock].append(sink)
        for clock, members in sorted(by_clock.items()):
            groups = [("whole hierarchy", members)]
            by_partition = defaultdict(list)
            by_instance = defaultdict(list)
            for sink in members:
                by_partition[partition_of(sink.location)].append(sink)
                if sink.location in orientation:
                    by_instance[sink.location].append(sink)
            groups += [(partition, group) for partition, group in sorted(by_partition.items())]
            groups += [(f"{instance} ({orientation[instance]})", group) for instance, group in sorted(by_instance.items())]
            groups += [(f"SRAM clock pins", [sink for sink in members if sink.kind == "sram"])]
            insertion_limit = insertion_limits.get(clock)
            skew_limit = skew_limits.get(clock)
            for label, group in groups:
                if not group:
                    continue
                figures = spread(group)
                lines.append(
                    f"{mode:5} {corner:6} {clock:8} {label:34} {figures['sinks']:6d} {figures['insertion']:9.1f} "
                    f"{limit_text(insertion_limit):>6} {verdict(figures['insertion'], insertion_limit):4} "
                    f"{figures['least']:7.1f} {figures['mean']:7.1f} {figures['most']:7.1f} {figures['skew']:6.1f} "
                    f"{limit_text(skew_limit):>6} {verdict(figures['skew'], skew_limit):4}".rstrip())
        lines.append("")

    # SRAM clock pins, one column a run
    pins = defaultdict(dict)
    clock_of = {}
    for mode, corner, _, sinks in runs:
        for sink in sinks:
            if sink.kind == "sram":
                pins[sink.pin][(mode, corner)] = sink.late
                clock_of[sink.pin] = sink.clock
    columns = [(mode, corner) for mode, corner, _, _ in runs]
    lines.append("Insertion at each SRAM clock pin (latest late arrival)")
    header = f"{'SRAM clock pin':60} {'clock':8} " + " ".join(f"{mode + ' ' + corner:>10}" for mode, corner in columns) + \
        f" {'limit':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    for pin in sorted(pins):
        figures = " ".join(f"{pins[pin][column]:10.1f}" if column in pins[pin] else f"{'-':>10}" for column in columns)
        limit = insertion_limits.get(clock_of[pin])
        worst = max(pins[pin].values())
        lines.append(f"{pin:60} {clock_of[pin]:8} {figures} {limit_text(limit):>6} {verdict(worst, limit)}".rstrip())

    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")

    over = [line for line in lines if line.endswith("OVER") or " OVER " in line]
    print(f"{args.out}: {len(runs)} runs, {len(pins)} SRAM clock pins, {len(over)} rows over a limit")


if __name__ == "__main__":
    main()
