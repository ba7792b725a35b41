#!/usr/bin/env python3
"""File lists of the sign-off design descriptions, and a check that they follow rtl/."""

import argparse
import glob
import json
import os
import sys


def load(path):
    with open(path) as text:
        return json.load(text)


def files(args):
    design = load(args.design)
    print(" ".join(design["bench"]["files"] if args.bench else design["files"]))


def runs(args):
    print(" ".join(load(args.design)["bench"]["plusargs"]))


def check(args):
    faults = []
    top = load(args.top)
    top_files = top["files"]
    rtl = sorted(glob.glob("rtl/*.sv"))

    for name in sorted(set(rtl) - set(top_files)):
        faults.append(f"{args.top}: {name} is not among the files")
    for name in sorted({name for name in top_files if top_files.count(name) > 1}):
        faults.append(f"{args.top}: {name} is named twice")

    for path in args.partitions:
        part = load(path)
        bench = part["bench"]
        rtl_in_bench = [name for name in bench["files"] if name.startswith("rtl/")]
        if sorted(part["files"] + rtl_in_bench) != sorted(top_files):
            faults.append(f"{path}: its files and its bench's RTL are not the top's files")
        if bench["plusargs"] != top["bench"]["plusargs"]:
            faults.append(f"{path}: its runs differ from the top's")
        if bench.get("instance", "").split(".")[0] != "dut":
            faults.append(f"{path}: the bench instance is not under dut")

    for path in [args.top] + args.partitions:
        design = load(path)
        for name in design["files"] + design["bench"]["files"]:
            if not os.path.isfile(name):
                faults.append(f"{path}: {name} does not exist")

    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    listing = commands.add_parser("files")
    listing.add_argument("--bench", action="store_true", help="the bench's files rather than the design's")
    listing.add_argument("design")
    listing.set_defaults(run=files)
    bench_runs = commands.add_parser("runs")
    bench_runs.add_argument("design")
    bench_runs.set_defaults(run=runs)
    checking = commands.add_parser("check")
    checking.add_argument("top")
    checking.add_argument("partitions", nargs="*")
    checking.set_defaults(run=check)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
