#!/usr/bin/env python3
"""Copy of a layout netlist for an equivalence proof, without fill, tap and decap cells, and with the
scan outputs taken off the ports, since the RTL drives them low and the layout drives them from the chains."""

import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\);\n", re.M)
HEADER = re.compile(r"module\s+(\S+)\s*\((.*?)\);", re.S)


def main():
    source, copy, top = sys.argv[1:4]
    text = open(source).read()
    text, removed = PHYSICAL.subn("", text)

    for match in HEADER.finditer(text):
        if match.group(1) == top:
            break
    else:
        sys.exit(f"{source}: no module {top}")
    ports = [port.strip() for port in match.group(2).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"{source}: {top} has no scan_out port")
    header = "module %s (%s);" % (top, ",\n    ".join(port for port in ports if port != "scan_out"))
    text = text[:match.start()] + header + text[match.end():]

    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", re.M)
    text, count = declaration.subn(r"\1wire\2 scan_out;", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of scan_out")

    open(copy, "w").write(text)
    print(f"{copy}: {removed} fill, tap and decap cells left out, scan_out taken off the ports")


if __name__ == "__main__":
    main()
