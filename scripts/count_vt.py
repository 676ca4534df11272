#!/usr/bin/env python3
"""Count the standard cells of a netlist or DEF by threshold voltage."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif in_components and words[0] == "-" and len(words) > 2:
                yield words[2]


def verilog_masters(path):
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=25.0,
                        help="largest SLVT share in percent (default: the specification's 25)")
    args = parser.parse_args()

    masters = def_masters(args.path) if args.path.endswith(".def") else verilog_masters(args.path)
    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif not PHYSICAL_ONLY.match(match.group("base")):
            counts[VT_NAMES[match.group("vt")]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"no standard cells found in {args.path}")
        return 1
    print(f"{'Vt':6} {'cells':>8} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {counts[vt]:8d} {100.0 * counts[vt] / total:6.1f}%")
    print(f"{'total':6} {total:8d}")
    for master, count in sorted(others.items()):
        print(f"not counted: {count} x {master}")

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
