#!/usr/bin/env python3
import argparse
import re
import sys

# CHIP STRAPS
# The chip runs TopMetal2 east-west over the block in VDD and VSS pairs, 300 um
# apart, VDD at y = 150 um and VSS 20 um above it.
PAIR_PITCH_UM = 300.0
FIRST_VDD_UM = 150.0
VSS_ABOVE_UM = 20.0


def block_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"{path} has no SPECIALNETS section")
    straps = {}
    for block in special[0].split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        for x0, y0, x1, y1 in re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 == x1:
                straps.setdefault(name[1], []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps


def main():
    parser = argparse.ArgumentParser(description="Writes a sign-off [power] table that feeds the block where the chip's"
                                     " TopMetal2 straps cross the block's TopMetal1 straps of the same net.")
    parser.add_argument("layout", help="DEF of the finished block")
    arguments = parser.parse_args()
    straps = block_straps(arguments.layout)
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"expected upright TopMetal1 straps of VDD and VSS, found {sorted(straps)}")
    top = max(y1 for points in straps.values() for _, _, y1 in points)
    print("# SUPPLY FEED")
    print(f"# Written by signoff/supply_feed.py from the finished layout's DEF. The chip's")
    print(f"# TopMetal2 straps run east-west in VDD and VSS pairs {PAIR_PITCH_UM:.0f} um apart, VDD at")
    print(f"# y = {FIRST_VDD_UM:.0f} um and VSS {VSS_ABOVE_UM:.0f} um above it, and each source is a TopVia2")
    print("# where such a strap crosses a TopMetal1 strap of its own net.")
    print("[power]")
    for net, offset in (("VDD", 0.0), ("VSS", VSS_ABOVE_UM)):
        points = []
        y = FIRST_VDD_UM + offset
        while y < top:
            points += [(x, y) for x, y0, y1 in sorted(straps[net]) if y0 <= y <= y1]
            y += PAIR_PITCH_UM
        rows = [", ".join(f'["TopMetal1", {x:.2f}, {y:.1f}]' for x, y in points[k:k + 4]) for k in range(0, len(points), 4)]
        print(f"sources.{net} = [")
        for row in rows:
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
