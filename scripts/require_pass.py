#!/usr/bin/env python3
"""Fails unless each named check of a sign-off report passed, so that a pending row hides nothing here."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("checks", nargs="+")
    parser.add_argument("--open-ok", nargs="*", default=[],
                        help="checks that may be open, which the sign-off command allows only for a pending row")
    args = parser.parse_args()

    with open(args.report) as text:
        checks = json.load(text)["checks"]
    faults = []
    for name in args.checks:
        status = checks.get(name, {}).get("status", "not run")
        if status == "open" and name in args.open_ok:
            print(f"{args.report}: {name} is open, as signoff/pending lists it")
            continue
        if status != "pass":
            faults.append(f"{args.report}: {name} is {status}")
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
