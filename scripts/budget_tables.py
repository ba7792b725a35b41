#!/usr/bin/env python3
"""Partition budget and clock-latency tables from flat timing, with the rebudgeted values."""

import argparse
import math
import re
import sys
from collections import defaultdict

import netlist
from check_budgets import port_budget, port_group, read_config, read_pins, register_means
from check_clocks import read_sinks

# Rebudget rule, as the partition budgets document states it
# The margin goes to the side that drives a hop. A setup budget becomes the latest arrival after
# the mean at either corner plus 20 ps, rounded up to 5 ps, and a hold budget the earliest arrival
# minus 10 ps, rounded down to 5 ps. No budget passes the hop limits below, which the 741 ps period
# leaves. A clock sink group takes its mean arrival at each corner, rounded to 5 ps, as its centre,
# and the largest distance of its sinks from that centre plus 5 ps, rounded up to 5 ps, as its
# window. No window reaches past the insertion limit of its clock, and the core_clk windows
# together are held against the skew limit. A flat figure past a limit keeps the limit and stays
# open ("at limit"), and a margin that would pass one is cut to it ("margin cut").
SETUP_MARGIN_PS = 20.0
HOLD_MARGIN_PS = 10.0
WINDOW_MARGIN_PS = 5.0
STEP_PS = 5.0

# Hop limits, as (direction, check): (bound, which side binds)
HOP_LIMITS = {
    ("input", "setup"): (500.0, "max"),
    ("output", "setup"): (180.0, "max"),
    ("input", "hold"): (-30.0, "min"),
    ("output", "hold"): (25.0, "min"),
}

STATIONS = ("u_input_station.", "u_output_station.")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)|^(compute_tile|stream_unit)$")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def up(value):
    return math.ceil(value / STEP_PS - 1e-9) * STEP_PS


def down(value):
    return math.floor(value / STEP_PS + 1e-9) * STEP_PS


def nearest(value):
    return round(value / STEP_PS) * STEP_PS


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def whole(value):
    return "-" if value is None else f"{value:g}"


# Simple reStructuredText table
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Plan's clock-latency budgets
# The partition budgets document holds them in the simple table of its "Clock latency" section,
# one row a sink group: "470 +/- 25 ps" or "220 ps" in the second column.
def read_latency_budgets(path):
    text = open(path).read()
    section = re.search(r"^Clock latency\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n|\Z)", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no section 'Clock latency'")
    lines = section.group(1).splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise ValueError(f"{path}: the 'Clock latency' section has no simple table")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    budgets = {}
    label = None
    for line in lines[rules[1] + 1:rules[2]]:
        first = line[:starts[1]].strip()
        second = line[starts[1]:starts[2] if len(starts) > 2 else None].strip()
        if first:
            label = first.replace("``", "")
            found = re.fullmatch(r"(\d+)(?: \+/- (\d+))? ps", second)
            if not found:
                raise ValueError(f"{path}: cannot read the budget '{second}' of '{label}'")
            budgets[label] = (float(found.group(1)), float(found.group(2)) if found.group(2) else None)
    return budgets


# Port registers of the top: the registers on a combinational path from an input port or to an
# output port, as the plan names them. The stations count apart, and the clock splits the rest.
def port_registers(path, lefs, top):
    directions = netlist.read_lef_directions(lefs)
    module = netlist.read_netlist(path, directions)[top]
    found = set()
    seen = set()

    def outputs(cell):
        return [(pin, net) for pin, net in cell.pins.items()
                if netlist.pin_direction(cell.master, pin, {}, directions) == "output"]

    def inputs(cell):
        return [(pin, net) for pin, net in cell.pins.items()
                if netlist.pin_direction(cell.master, pin, {}, directions) == "input"]

    def forward(net):
        for name, pin in module.loads.get(net, []):
            if name == "port" or (name, pin) in seen:
                continue
            seen.add((name, pin))
            cell = module.instances[name]
            if SEQUENTIAL.match(cell.master):
                if pin in ("D", "SI"):
                    found.add(name)
            elif cell.master in directions or cell.master == "assign":
                for _, out_net in outputs(cell):
                    forward(out_net)

    def backward(net):
        driver = module.drivers.get(net)
        if not driver or driver[0] == "port" or driver in seen:
            return
        seen.add(driver)
        name, pin = driver
        cell = module.instances[name]
        if SEQUENTIAL.match(cell.master):
            found.add(name)
        elif cell.master in directions or cell.master == "assign":
            for _, in_net in inputs(cell):
                backward(in_net)

    for name, (direction, _) in module.ports.items():
        for bit in module.port_bits(name):
            if direction == "input":
                forward(bit)
            else:
                backward(bit)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", nargs="+", required=True, metavar="INSTANCE=PARTITION")
    parser.add_argument("--corners", nargs="+", required=True, metavar="CORNER=DIR",
                        help="a folder of the functional flat run, with its ports.txt and clocks.txt")
    parser.add_argument("--budgets", default="doc/budgets.rst")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--insertion", action="append", required=True, metavar="CLOCK=PS")
    parser.add_argument("--skew", required=True, metavar="CLOCK=PS")
    parser.add_argument("--run", required=True, help="name of the run whose figures these are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    partition_of = dict(item.split("=", 1) for item in args.instances)
    insertion_limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.insertion)}
    skew_clock, _, skew_limit = args.skew.partition("=")
    skew_limit = float(skew_limit)
    try:
        configs = {partition: read_config(f"signoff/{partition}.toml") for partition in set(partition_of.values())}
        latency_budgets = read_latency_budgets(args.budgets)
        top_ports = port_registers(args.top_netlist, args.lef, "shuffle_engine")
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        sys.exit(f"budget tables: {error}")
    if not top_ports:
        sys.exit(f"budget tables: no port register in {args.top_netlist}")

    corners = []
    ports = defaultdict(dict)
    groups = defaultdict(dict)
    for item in args.corners:
        corner, _, folder = item.partition("=")
        if corner not in CORNER_NAMES:
            faults.append(f"{corner}: not slow or fast")
            continue
        try:
            pins = read_pins(f"{folder}/ports.txt")
            sinks, unclocked = read_sinks(f"{folder}/clocks.txt")
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if unclocked:
            faults.append(f"{corner}: {len(unclocked)} clock pins get no clock")
        corners.append(corner)

        # Port groups, counted from each instance's mean register arrival as the budget check does
        means = register_means(sinks, partition_of, corner, faults)
        for instance, port, direction, times in pins:
            if instance not in means:
                continue
            partition = partition_of[instance]
            budget = port_budget(configs[partition], port, direction, "func")
            if budget is None or times == "unloaded":
                continue
            if times is None:
                faults.append(f"{corner}: no arrival at {instance}/{port}, which has a budget")
                continue
            key = (partition, port_group(port), direction)
            early = times[0] - means[instance][0]
            late = times[1] - means[instance][1]
            entry = ports[key].setdefault(corner, {"latest": late, "earliest": early, "budget": budget})
            entry["latest"] = max(entry["latest"], late)
            entry["earliest"] = min(entry["earliest"], early)
            if entry["budget"] != budget:
                faults.append(f"{partition} {port_group(port)}: ports of one group have different budgets")

        # Clock sink groups, midway between early and late, as the clock check counts them
        def add(label, members):
            if not members:
                faults.append(f"{corner}: no sink in the group '{label}'")
                return
            middles = [(sink.early + sink.late) / 2 for sink in members]
            groups[label][corner] = {"least": min(middles), "most": max(middles),
                                     "mean": sum(middles) / len(middles), "count": len(middles),
                                     "insertion": max(sink.late for sink in members)}

        core = [sink for sink in sinks if sink.clock == "core_clk"]
        flops = [sink for sink in core if sink.kind == "flop"]

        def instance_of(sink):
            return sink.pin.rsplit("/", 1)[0]

        add("compute_tile registers", [sink for sink in flops if partition_of.get(sink.location) == "compute_tile"])
        add("stream_unit registers", [sink for sink in flops if partition_of.get(sink.location) == "stream_unit"])
        top_flops = [sink for sink in flops if sink.location not in partition_of]
        add("top registers", [sink for sink in top_flops if not instance_of(sink).startswith(STATIONS)
                              and instance_of(sink) not in top_ports])
        add("top port registers", [sink for sink in top_flops if instance_of(sink) in top_ports
                                   and not instance_of(sink).startswith(STATIONS)])
        add("input stream station", [sink for sink in top_flops if instance_of(sink).startswith(STATIONS[0])])
        add("output stream station", [sink for sink in top_flops if instance_of(sink).startswith(STATIONS[1])])
        add("SRAM clock pins", [sink for sink in core if sink.kind == "sram"])
        add("cfg_clk registers", [sink for sink in sinks if sink.clock == "cfg_clk"])

        # Partition clock pins, at the first cells inside: the early arrival alone, since the late
        # figure of a clock pin in the flat run also counts the falling edge
        for partition in sorted(set(partition_of.values())):
            arrivals = [times[0] for instance, port, _, times in pins
                        if partition_of.get(instance) == partition and port == "core_clk"
                        and isinstance(times, tuple)]
            if not arrivals:
                faults.append(f"{corner}: no clock pin arrival of {partition}")
                continue
            groups[f"{partition} clock pin (early)"][corner] = {
                "least": min(arrivals), "most": max(arrivals), "mean": sum(arrivals) / len(arrivals),
                "count": len(arrivals), "insertion": max(arrivals)}

    if set(corners) != set(CORNER_NAMES):
        faults.append("the tables need a functional flat run at slow and at fast")
    if faults:
        for fault in faults:
            print(fault, file=sys.stderr)
        sys.exit(1)

    open_items = []
    lines = [f"Partition budgets from flat timing ({args.run})", "=" * 60, "",
             "Generated by scripts/budget_tables.py from the functional flat runs of make check-hierarchy; "
             "do not edit.", "Figures are in ps after the mean register arrival of the partition instance, "
             "worst over its instances.", ""]

    # Port budget table
    header = ["Partition", "Ports", "Dir", "Check", "Budget", "Flat SS", "Flat FF", "Rebudget", "Note"]
    rows = []
    for (partition, group, direction), by_corner in sorted(ports.items()):
        latest_budget, earliest_budget = by_corner["slow"]["budget"]
        for check in ("setup", "hold"):
            if check == "setup":
                old = latest_budget
                figures = [by_corner[corner]["latest"] for corner in ("slow", "fast")]
                new = up(max(figures) + SETUP_MARGIN_PS)
            else:
                old = earliest_budget
                figures = [by_corner[corner]["earliest"] for corner in ("slow", "fast")]
                new = down(min(figures) - HOLD_MARGIN_PS)
            bound, side = HOP_LIMITS[(direction, check)]
            worst = max(figures) if side == "max" else min(figures)
            note = ""
            if (side == "max" and worst > bound) or (side == "min" and worst < bound):
                new = bound
                note = "at limit"
                open_items.append(f"{partition} {group} {check}: the flat figure {worst:.1f} ps is past the "
                                  f"{bound:g} ps limit")
            elif (side == "max" and new > bound) or (side == "min" and new < bound):
                new = bound
                note = "margin cut"
            met = (max(figures) <= old) if check == "setup" else (min(figures) >= old)
            if not met:
                note = (note + ", " if note else "") + "budget missed"
            rows.append([partition, group, direction[:3], check, whole(old), ps(figures[0]), ps(figures[1]),
                         whole(new), note])
    lines += ["Port budgets", "-" * 12, ""]
    lines += table(header, rows)
    lines.append("")

    # Clock-latency table
    plan_rows = {
        "compute_tile clock pin (early)": "compute_tile clock pin",
        "stream_unit clock pin (early)": "stream_unit clock pin",
        "compute_tile registers": "Registers, every level",
        "stream_unit registers": "Registers, every level",
        "top registers": "Registers, every level",
        "output stream station": "Registers, every level",
        "input stream station": "Input stream station (top)",
        "top port registers": "Port registers (top)",
        "SRAM clock pins": "SRAM clock pins, every level",
        "cfg_clk registers": "cfg_clk registers",
    }
    header = ["Sinks", "Count", "Budget at SS", "Flat SS", "Flat FF", "Rebudget SS", "Rebudget FF", "Note"]
    rows = []
    spans = defaultdict(list)
    for label, plan_label in plan_rows.items():
        if plan_label not in latency_budgets:
            sys.exit(f"budget tables: {args.budgets} has no clock-latency budget '{plan_label}'")
        centre, window = latency_budgets[plan_label]
        by_corner = groups[label]
        clock = "cfg_clk" if label.startswith("cfg_clk") else "core_clk"
        old = f"{centre:g} +/- {window:g}" if window is not None else f"{centre:g}"
        figures = []
        news = []
        note = ""
        for corner in ("slow", "fast"):
            figure = by_corner[corner]
            figures.append(f"{figure['least']:.1f} to {figure['most']:.1f}" if figure["count"] > 1
                           else f"{figure['least']:.1f}")
            new_centre = nearest(figure["mean"])
            if window is None:
                news.append("-")
                note = "early arrival only, not rebudgeted"
                continue
            new_window = up(max(figure["most"] - new_centre, new_centre - figure["least"]) + WINDOW_MARGIN_PS)
            reach = new_centre + new_window + (figure["insertion"] - figure["most"])
            if reach > insertion_limits[clock]:
                new_window = down(insertion_limits[clock] - new_centre - (figure["insertion"] - figure["most"]))
                note = "at limit"
                open_items.append(f"{label} at {CORNER_NAMES[corner]}: window reaches past the "
                                  f"{insertion_limits[clock]:g} ps insertion limit")
            news.append(f"{new_centre:g} +/- {new_window:g}")
            if clock == skew_clock:
                spans[corner].append((new_centre - new_window, new_centre + new_window))
        slow = by_corner["slow"]
        if window is not None and (slow["least"] < centre - window or slow["most"] > centre + window):
            note = (note + ", " if note else "") + "outside the budget at SS"
        rows.append([label, by_corner["slow"]["count"], old, figures[0], figures[1], news[0], news[1], note])
    lines += ["Clock latency", "-" * 13, ""]
    lines += table(header, rows)
    lines.append("")
    for corner, windows in sorted(spans.items()):
        span = max(high for _, high in windows) - min(low for low, _ in windows)
        verdict = "within" if span <= skew_limit else "over"
        lines.append(f"The rebudgeted {skew_clock} windows at {CORNER_NAMES[corner]} span {span:g} ps, "
                     f"{verdict} the {skew_limit:g} ps skew limit.")
        if span > skew_limit:
            open_items.append(f"{skew_clock} windows at {CORNER_NAMES[corner]} span {span:g} ps")
    lines.append("")
    lines.append("Open items: " + ("none" if not open_items else "; ".join(open_items)) + ".")

    with open(args.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(ports)} port groups, {len(plan_rows)} clock sink groups, "
          f"{len(open_items)} open items")


if __name__ == "__main__":
    main()
