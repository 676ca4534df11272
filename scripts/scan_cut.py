#!/usr/bin/env python3
"""Cuts one link of a stitched scan chain in a netlist: the scan input of the
chosen flop is tied low, so the shift simulation must fail."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order, a line 'scan_in[N] INSTANCE' per flop")
    parser.add_argument("output")
    parser.add_argument("--chain", default="scan_in[2]")
    parser.add_argument("--link", type=int, default=900)
    args = parser.parse_args()

    with open(args.order) as handle:
        chain = [line.split(None, 1)[1].strip() for line in handle if line.split(None, 1)[0] == args.chain]
    instance = chain[args.link].replace("\\", "")
    escaped = "\\" + instance + " " if re.search(r"[^A-Za-z0-9_]", instance) else instance + " "

    with open(args.netlist) as handle:
        text = handle.read()
    start = text.index(" " + escaped)
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"no single SI pin on {instance}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"cut {args.chain} at flop {args.link} ({instance})")


if __name__ == "__main__":
    main()
