#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size and what it holds."""

import argparse
import os
import re
import subprocess
import sys

LEVELS = ("compute_tile", "stream_unit", "shuffle_engine")


def describe(path, spef_corner):
    folder, name = os.path.split(path)
    level = folder if folder in LEVELS else None
    patterns = [
        (r"shuffle_engine\.gds", "assembled layout: the top with the partitions' layouts at their placements "
                                "(tiles R0, MY, MX, R180, stream unit R0), the SRAMs as the kit's empty cells"),
        (rf"{level}\.gds", "routed layout, the SRAMs as the kit's empty cells"),
        (rf"{level}\.lef", "abstract as the flow writes it: outline, pins, and obstructions on every layer used"),
        (rf"{level}_slow\.lib", "timing view at SS"),
        (rf"{level}_typical\.lib", "timing view at TT"),
        (rf"{level}_fast\.lib", "timing view at FF"),
        (rf"{level}\.v", "routed netlist"),
        (rf"{level}\.spef", f"parasitics of the routed wires, {spef_corner}"),
        (rf"{level}_func\.sdc", "constraints, functional mode"),
        (rf"{level}_multicycle\.sdc", "timing exceptions that the functional mode reads with its constraints"),
        (rf"{level}_shift\.sdc", "constraints, scan shift mode"),
        (rf"{level}\.pins", "pin order, edge by edge, from the abstract"),
    ] if level else [
        (r"budgets\.rst", "partition budget and clock-latency tables: plan, flat figures at SS and FF, rebudget"),
        (r"clock_insertion\.txt", "core_clk and cfg_clk insertion and skew, flat, func and shift at SS and FF, "
                                  "with the limits"),
        (r"gds_check\.txt", "placements and SRAM cells found in the top's GDS"),
        (r"MANIFEST\.txt", "this list"),
    ]
    for pattern, text in patterns:
        if re.fullmatch(pattern, name):
            return text
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", required=True, help="name of the run whose figures the folder holds")
    parser.add_argument("--spef-corner", required=True, help="what extraction the SPEF files are")
    args = parser.parse_args()

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            files.append(os.path.relpath(os.path.join(root, name), args.folder))
    files.append("MANIFEST.txt")
    files = sorted(set(files), key=lambda path: (path.count("/"), path))

    unknown = []
    rows = []
    for path in files:
        text = describe(path, args.spef_corner)
        if text is None:
            unknown.append(path)
            continue
        full = os.path.join(args.folder, path)
        size = os.path.getsize(full) if os.path.exists(full) else None
        if size == 0:
            unknown.append(f"{path} (empty)")
        rows.append((path, size, text))
    if unknown:
        sys.exit("handoff manifest: no description for " + ", ".join(unknown))

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = [f"Hand-off views of the shuffle engine, {args.run}", f"Checkout: commit {commit or 'unknown'}", ""]
    width = max(len(path) for path, _, _ in rows)
    lines.append(f"{'file':{width}} {'bytes':>11}  holds")
    for path, size, text in rows:
        lines.append(f"{path:{width}} {size if size is not None else '':>11}  {text}")
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"{args.folder}/MANIFEST.txt: {len(rows)} files")


if __name__ == "__main__":
    main()
