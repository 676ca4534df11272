#!/usr/bin/env python3
"""Sum the global router's overflow by band of x across the die.

Reads a congestion report written by global_route -congestion_report_file
and prints the overflow within EDGE um of the west and east die edges and in
between, so that a floorplan change at the bus pins can be judged at global
route.  Usage: congestion_bands.py REPORT DIE_WIDTH_UM [EDGE_UM]
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    report, width = sys.argv[1], float(sys.argv[2])
    edge = float(sys.argv[3]) if len(sys.argv) == 4 else 25.0
    bands = {"west": 0, "middle": 0, "east": 0}
    entries = 0
    overflow = None
    with open(report) as handle:
        for line in handle:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                if overflow is None:
                    sys.exit(f"{report}: a bbox without its overflow: {line.strip()}")
                x = (float(found.group(1)) + float(found.group(3))) / 2
                band = "west" if x < edge else "east" if x > width - edge else "middle"
                bands[band] += overflow
                entries += 1
                overflow = None
    if entries == 0:
        sys.exit(f"{report}: no congestion entries read")
    total = sum(bands.values())
    print(f"{entries} congested gcells, overflow {total}: "
          f"west {bands['west']}, middle {bands['middle']}, east {bands['east']} (edge bands {edge:g} um)")


if __name__ == "__main__":
    main()
