#!/usr/bin/env python3
"""Partition pin arrivals of a flat run against each partition's hop budgets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

from check_clocks import read_sinks
from check_placed import pending_keys

TWO_WORD_GROUPS = ("exchange_in", "exchange_out", "s_axis", "m_axis", "scan_in", "scan_out", "rst_n")


# The budgets are read from each partition's sign-off configuration, whose [[timing.port]] entries
# hold the figures of the partition budgets document, and the first entry that names a port binds.
def read_config(path):
    with open(path, "rb") as text:
        config = tomllib.load(text)
    if "include" in config:
        with open(config["include"], "rb") as text:
            limits = tomllib.load(text)
        config = {**limits, **config, "timing": {
            "port": config.get("timing", {}).get("port", []) + limits.get("timing", {}).get("port", []),
            "clock": config.get("timing", {}).get("clock", []) + limits.get("timing", {}).get("clock", []),
        }}
    return config


def applies(entry, mode):
    return mode in entry.get("modes", [mode])


def period_ps(config, clock, mode):
    for entry in config["timing"]["clock"]:
        if applies(entry, mode) and "period_ns" in entry and clock in entry["name"]:
            return entry["period_ns"] * 1000
    raise ValueError(f"no period of {clock} in mode {mode}")


def port_budget(config, port, direction, mode):
    """(latest, earliest) arrival after the mean, in ps, or None where no entry gives one."""
    key = "input_ns" if direction == "input" else "output_ns"
    base = re.sub(r"\[\d+\]$", "", port)
    for entry in config["timing"]["port"]:
        if key not in entry or not applies(entry, mode):
            continue
        if any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in entry["name"]):
            earliest, latest = (value * 1000 for value in entry[key])
            if direction == "input":
                return latest, earliest
            return period_ps(config, "core_clk", mode) - latest, -earliest
    return None


def port_group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for group in TWO_WORD_GROUPS:
        if base == group or base.startswith(group + "_"):
            return group
    return base.split("_")[0]


def read_pins(path):
    pins = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 5 or fields[2] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            instance, port, direction, early, late = fields
            if early == "unloaded":
                pins.append((instance, port, direction, early))
                continue
            try:
                times = None if early == "-" else (float(early), float(late))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            pins.append((instance, port, direction, times))
    if not pins:
        raise ValueError(f"{path}: no partition pin")
    return pins


def register_means(sinks, instances, corner, faults):
    """Mean early and late core_clk arrival at each instance's registers."""
    means = {}
    for instance in instances:
        registers = [sink for sink in sinks
                     if sink.location == instance and sink.kind == "flop" and sink.clock == "core_clk"]
        if not registers:
            faults.append(f"{corner}: no core_clk register of {instance}")
            continue
        means[instance] = (sum(sink.early for sink in registers) / len(registers),
                           sum(sink.late for sink in registers) / len(registers))
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--instances", nargs="+", required=True, metavar="INSTANCE=PARTITION")
    parser.add_argument("--corners", nargs="+", required=True,
                        metavar="CORNER=DIR", help="a folder with the flat run's ports.txt and clocks.txt")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    faults = []
    partition_of = dict(item.split("=", 1) for item in args.instances)
    configs = {}
    for partition in set(partition_of.values()):
        try:
            configs[partition] = read_config(f"signoff/{partition}.toml")
            period_ps(configs[partition], "core_clk", args.mode)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{partition}: {error}")

    # Worst figure of each instance, port group, direction and check over the corners
    worst = {}
    counted = defaultdict(set)
    unbudgeted = defaultdict(set)
    unloaded = defaultdict(set)
    for item in args.corners:
        corner, _, folder = item.partition("=")
        try:
            pins = read_pins(f"{folder}/ports.txt")
            sinks, _ = read_sinks(f"{folder}/clocks.txt")
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue

        # Each side counts from the mean register arrival on the same side, early or late, as the
        # partition's own constraints do through their reference register. The tree's derate then
        # falls out, and the data path's stays in.
        means = register_means(sinks, partition_of, corner, faults)
        seen = {instance for instance, *_ in pins}
        for instance in partition_of:
            if instance not in seen:
                faults.append(f"{corner}: no pin of {instance}")

        for instance, port, direction, times in pins:
            if instance not in means or partition_of[instance] not in configs:
                continue
            budget = port_budget(configs[partition_of[instance]], port, direction, args.mode)
            if budget is None:
                unbudgeted[instance].add(port)
                continue
            if times == "unloaded":
                unloaded[instance].add(port)
                continue
            if times is None:
                faults.append(f"{corner}: no arrival at {instance}/{port}, which has a budget")
                continue
            latest, earliest = budget
            early = times[0] - means[instance][0]
            late = times[1] - means[instance][1]
            group = (instance, port_group(port), direction)
            counted[group].add(port)
            for check, margin in (("setup", latest - late), ("hold", early - earliest)):
                key = group + (check,)
                if key not in worst or margin < worst[key][0]:
                    after = late if check == "setup" else early
                    limit = latest if check == "setup" else earliest
                    worst[key] = (margin, after, limit, corner, port)
        print(f"{corner}: mean register arrival, early and late: " +
              ", ".join(f"{instance} {early:.1f} and {late:.1f} ps" for instance, (early, late) in sorted(means.items())))

    if not worst and not faults:
        faults.append("no partition pin has a budget")

    # Table and misses
    print(f"{'instance':10} {'ports':14} {'dir':4} {'count':>5} {'check':6} {'after mean':>10} {'limit':>7} "
          f"{'margin':>7} {'corner':7} worst port")
    for key in sorted(worst):
        instance, group, direction, check = key
        margin, after, limit, corner, port = worst[key]
        relation = "<=" if check == "setup" else ">="
        print(f"{instance:10} {group:14} {direction[:3]:4} {len(counted[key[:3]]):5d} {check:6} {after:10.1f} "
              f"{relation}{limit:5.0f} {margin:7.1f} {corner:7} {port}")
        if margin < 0:
            pending_key = f"budget_{instance}_{group}_{check}"
            text = (f"{instance}/{port} at {corner}: {after:.1f} ps after the mean, "
                    f"{'over' if check == 'setup' else 'under'} the {limit:g} ps budget")
            if pending_key in pending:
                print(f"{text} (open as {pending_key})")
            else:
                faults.append(f"{text}, and signoff/pending has no {pending_key}")
    for instance, ports in sorted(unbudgeted.items()):
        print(f"{instance}: no {args.mode} budget for {', '.join(sorted(ports))}")
    for instance, ports in sorted(unloaded.items()):
        print(f"{instance}: nothing inside reads {', '.join(sorted(ports))}")

    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
