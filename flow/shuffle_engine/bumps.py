# Power sources of the top for sign-off, printed as the [power] section of its configuration

import re
import sys

# Each rail has a bump every 50 um both ways, the VSS grid half a pitch off
# the VDD grid. A bump is a square pad of source points, one every 2 um along
# each strap of its rail under the pad. Where no strap of its rail lies under
# a pad, the pad goes to the nearest one.
PITCH = 50.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"
OFFSETS = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in OFFSETS:
            continue
        for x0, y0, x1, y1 in re.findall(
            r"\b%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % LAYER, block
        ):
            if x0 != x1:
                raise SystemExit("%s strap of %s is not upright at %s" % (LAYER, net, x0))
            straps.setdefault(net, []).append((float(x0) / units, float(y0) / units, float(y1) / units))
    for net in OFFSETS:
        if not straps.get(net):
            raise SystemExit("no %s straps of %s in %s" % (LAYER, net, path))
    return die, straps


def bumps(die, straps, net):
    found = []
    x_offset, y_offset = OFFSETS[net]
    x = die[0] + x_offset
    while x <= die[2] - PAD / 2:
        y = die[1] + y_offset
        while y <= die[3] - PAD / 2:
            under = [s for s in straps if abs(s[0] - x) <= PAD / 2]
            if not under:
                under = [min(straps, key=lambda s: abs(s[0] - x))]
            points = []
            for strap_x, bottom, top in under:
                along = y - PAD / 2
                while along <= y + PAD / 2 + 1e-6:
                    if bottom <= along <= top:
                        points.append((strap_x, along))
                    along += STEP
            found.append(points)
            y += PITCH
        x += PITCH
    return found


def main():
    die, straps = read_def(sys.argv[1])
    print("# Flip-chip bumps on %s, %g um apart on each rail, each a %g um pad of source points" % (LAYER, PITCH, PAD))
    print("# on its rail's straps, a line a bump (written by flow/shuffle_engine/bumps.py from the grid's DEF)")
    print("[power]")
    for net in OFFSETS:
        print("sources.%s = [" % net)
        for points in bumps(die, straps[net], net):
            print("  " + ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
