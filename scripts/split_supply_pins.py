#!/usr/bin/env python3
"""Writes a copy of a partition's LEF whose supply pin shapes are cut into pieces along their length."""

import argparse
import re
import sys


def split_rect(x0, y0, x1, y1, piece):
    along_x = (x1 - x0) >= (y1 - y0)
    start, end = (x0, x1) if along_x else (y0, y1)
    count = max(1, round((end - start) / piece))
    step = (end - start) / count
    for index in range(count):
        low = start + index * step
        high = end if index == count - 1 else low + step
        yield (low, y0, high, y1) if along_x else (x0, low, x1, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--piece", type=float, default=5.4, help="length of a piece in microns")
    args = parser.parse_args()

    pin = None
    pieces = 0
    shapes = 0
    lines = []
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if pin in args.nets and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            shapes += 1
            for box in split_rect(x0, y0, x1, y1, args.piece):
                lines.append("%sRECT %.4f %.4f %.4f %.4f ;\n" % ((indent,) + box))
                pieces += 1
        else:
            lines.append(line)

    if shapes == 0:
        sys.exit("%s: no supply pin shape of %s" % (args.lef, " ".join(args.nets)))
    with open(args.output, "w") as output:
        output.writelines(lines)
    print("%s: %d supply pin shapes cut into %d pieces" % (args.output, shapes, pieces))


if __name__ == "__main__":
    main()
