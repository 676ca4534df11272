#!/usr/bin/env python3
import math
import re
import sys

# The rules are those of the flow: the slice core at 53% of cells, taps and
# macros with the slice floorplan's margins, and the top floorplan's channel
# of at least 10 um on a 1.728 um slice pitch, 10.368 um edges for the bus
# pins, and a spine sized for the top's cells and taps at 62% density but
# never lower than the measured top's spine, since the spine's height is set
# by its horizontal wiring, which does not shrink with the die's width.
UTILIZATION = 0.53
MARGIN_X, MARGIN_Y = 0.432, 1.08
ROW, SITE, STEP = 1.08, 0.054, 1.728
EDGE_X, EDGE_Y = 6 * STEP, 1.08
SPINE_DENSITY, KEEP_OUT = 0.62, 1.08


def areas(path):
    for line in open(path):
        if line.startswith("AREAS "):
            fields = line.split()[1:]
            return {key: float(value) for key, value in zip(fields[::2], fields[1::2])}
    raise SystemExit(f"no AREAS line in {path}")


def outline(slice_core, top_used, least_spine, core_height):
    core_height = math.ceil(core_height / ROW) * ROW
    core_width = math.ceil(slice_core / core_height / SITE) * SITE
    width = core_width + 2 * MARGIN_X
    height = core_height + 2 * MARGIN_Y
    channel = math.ceil((width + 10.0) / STEP) * STEP - width
    die_width = 2 * EDGE_X + 4 * width + 3 * channel
    spine = max(top_used / (die_width * SPINE_DENSITY) + 2 * KEEP_OUT, least_spine)
    spine = math.ceil(spine / ROW) * ROW
    die_height = 2 * EDGE_Y + 2 * height + spine
    return width, height, channel, spine, die_width, die_height


def main():
    slice_areas, top_areas = areas(sys.argv[1]), areas(sys.argv[2])
    slice_used = slice_areas["cells"] + slice_areas["taps"] + slice_areas["macros"]
    top_used = top_areas["cells"] + top_areas["taps"]
    slice_core = slice_used / UTILIZATION
    least_spine = top_areas["rows_height"] + 2 * KEEP_OUT
    print(f"slice measured: cells {slice_areas['cells']:.0f} um2, taps {slice_areas['taps']:.0f} um2, "
          f"macros {slice_areas['macros']:.0f} um2, die {slice_areas['die_width']:.3f} x {slice_areas['die_height']:.3f} um")
    print(f"top measured: cells {top_areas['cells']:.0f} um2, taps {top_areas['taps']:.0f} um2, "
          f"die {top_areas['die_width']:.3f} x {top_areas['die_height']:.3f} um, spine {least_spine:.2f} um")
    best = None
    for rows in range(60, 400):
        shape = outline(slice_core, top_used, least_spine, rows * ROW)
        ratio = max(shape[4], shape[5]) / min(shape[4], shape[5])
        if best is None or ratio < best[0]:
            best = (ratio,) + shape
    ratio, width, height, channel, spine, die_width, die_height = best
    print(f"derived slice: {width:.3f} x {height:.3f} um, {width * height:.0f} um2 "
          f"(core {slice_core:.0f} um2 at {UTILIZATION:.0%})")
    print(f"derived top: channel {channel:.3f} um, spine {spine:.2f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"{die_width * die_height:.0f} um2, aspect {ratio:.3f}")


if __name__ == "__main__":
    main()
