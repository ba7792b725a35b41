#!/usr/bin/env python3
"""Clock insertion delay and skew over the flat hierarchy, by partition, tile placement and SRAM."""

import argparse
import sys
from collections import defaultdict

from check_placed import pending_keys

PARTITION_OF = {"u_tile": "compute_tile", "u_stream": "stream_unit"}


class Sink:
    def __init__(self, pin, location, kind, clock, early, late):
        self.pin = pin
        self.location = location
        self.kind = kind
        self.clock = clock
        self.early = early
        self.late = late
        self.middle = (early + late) / 2


def read_sinks(path):
    sinks = []
    unclocked = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 6 or fields[2] not in ("flop", "sram"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            pin, location, kind, clock, early, late = fields
            if clock == "none":
                unclocked.append(pin)
                continue
            try:
                sinks.append(Sink(pin, location, kind, clock, float(early), float(late)))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not sinks:
        raise ValueError(f"{path}: no clock sink")
    return sinks, unclocked


def partition_of(location):
    for prefix, partition in PARTITION_OF.items():
        if location.startswith(prefix):
            return partition
    return location


# Insertion is the latest late arrival of the rising edge, from the top's core_clk port. Skew is
# the spread of the arrivals midway between early and late, as the port budgets count them. We
# compute it from the arrivals, since report_clock_skew has misread such a spread.
def spread(sinks):
    middles = [sink.middle for sink in sinks]
    return {
        "sinks": len(sinks),
        "insertion": max(sink.late for sink in sinks),
        "least": min(middles),
        "most": max(middles),
        "mean": sum(middles) / len(middles),
        "skew": max(middles) - min(middles),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--insertion", action="append", required=True, metavar="CLOCK=PS",
                        help="most insertion delay of each clock, at every flop and SRAM clock pin")
    parser.add_argument("--skew", action="append", required=True, metavar="CLOCK=PS",
                        help="most skew of each clock over the whole hierarchy")
    parser.add_argument("corners", nargs="+", help="CORNER=build/.../clocks.txt")
    args = parser.parse_args()

    insertion_limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.insertion)}
    skew_limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.skew)}
    pending = pending_keys(args.pending)
    faults = []
    misses = []

    for item in args.corners:
        corner, _, path = item.partition("=")
        try:
            sinks, unclocked = read_sinks(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if unclocked:
            misses.append(("flat_clock_unclocked", f"{corner}: {len(unclocked)} flop or SRAM clock pins get no "
                           f"clock, {unclocked[0]} first"))

        by_clock = defaultdict(list)
        for sink in sinks:
            by_clock[sink.clock].append(sink)
        for clock in sorted(set(insertion_limits) | set(skew_limits)):
            if clock not in by_clock:
                faults.append(f"{corner}: no sink of {clock} in {path}")

        # Tables by clock
        print(f"{corner}: arrivals from the core_clk port, ps (insertion is the latest late arrival, "
              f"the others are midway between early and late)")
        print(f"  {'clock':8} {'sinks':32} {'count':>6} {'insertion':>10} {'least':>7} {'mean':>7} "
              f"{'most':>7} {'skew':>6}")
        for clock, clock_sinks in sorted(by_clock.items()):
            rows = [("whole hierarchy", clock_sinks)]
            groups = defaultdict(list)
            placements = defaultdict(set)
            for sink in clock_sinks:
                placements[partition_of(sink.location)].add(sink.location)
            for sink in clock_sinks:
                partition = partition_of(sink.location)
                groups[f"{partition} {sink.kind}s"].append(sink)
                if len(placements[partition]) > 1:
                    groups[f"{sink.location} {sink.kind}s"].append(sink)
            rows += sorted(groups.items())
            for label, members in rows:
                figures = spread(members)
                print(f"  {clock:8} {label:32} {figures['sinks']:6d} {figures['insertion']:10.1f} "
                      f"{figures['least']:7.1f} {figures['mean']:7.1f} {figures['most']:7.1f} {figures['skew']:6.1f}")

            # Limits
            whole = spread(clock_sinks)
            if clock in insertion_limits and whole["insertion"] > insertion_limits[clock]:
                latest = max(clock_sinks, key=lambda sink: sink.late)
                misses.append((f"flat_clock_insertion_{clock}",
                               f"{corner}: {clock} reaches {latest.pin} after {latest.late:.1f} ps, "
                               f"over {insertion_limits[clock]:g} ps"))
            if clock in skew_limits and whole["skew"] > skew_limits[clock]:
                misses.append((f"flat_clock_skew_{clock}",
                               f"{corner}: {clock} skew {whole['skew']:.1f} ps over the hierarchy, "
                               f"over {skew_limits[clock]:g} ps"))

        # SRAM clock pins
        srams = sorted((sink for sink in sinks if sink.kind == "sram"), key=lambda sink: sink.pin)
        if srams:
            print(f"  {'SRAM clock pin':64} {'clock':8} {'early':>7} {'late':>7}")
        for sink in srams:
            print(f"  {sink.pin:64} {sink.clock:8} {sink.early:7.1f} {sink.late:7.1f}")
        print()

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
