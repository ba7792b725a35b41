#!/usr/bin/env python3
"""Prints each partition instance's power for the top's drop analysis, from the sign-off reports.

Each partition counts with the power of its own sign-off run. The top's own cells, whose power is
the top run's figure less its macros', are spread over the partitions in proportion.
"""

import argparse
import json
import sys


def figure(path, name):
    try:
        value = json.load(open(path))["figures"][name]
        return float(value["value"] if isinstance(value, dict) else value)
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("%s: no figure %s (%s)" % (path, name, error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off report")
    parser.add_argument("instances", nargs="+", help="INSTANCE=REPORT of each partition")
    args = parser.parse_args()

    own = figure(args.top, "power_mw") - figure(args.top, "macro_power_mw")
    if own < 0:
        sys.exit("%s: its macros draw more than the whole top" % args.top)
    powers = {}
    for item in args.instances:
        instance, report = item.split("=", 1)
        powers[instance] = figure(report, "power_mw")
    scale = 1.0 + own / sum(powers.values())
    print(" ".join("%s=%.3f" % (instance, power * scale) for instance, power in powers.items()))


if __name__ == "__main__":
    main()
