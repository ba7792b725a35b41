#!/usr/bin/env python3
"""Fails unless each named check of a sign-off report passed, so that a pending row hides nothing here."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    with open(args.report) as text:
        checks = json.load(text)["checks"]
    faults = []
    for name in args.checks:
        status = checks.get(name, {}).get("status", "not run")
        if status != "pass":
            faults.append(f"{args.report}: {name} is {status}")
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
