#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys

# Floorplan plan of the slice, by macro role: column, and order from the south edge.
SLICE_COLUMNS = {
    "west": ["bucket_ram", "vf_ram", "state_ram_1", "state_ram_0"],
    "east": ["link_ram", "state_ram_3", "state_ram_2"],
}
# DEF orientation of a column whose pin edge faces the centre (MY and R0).
SLICE_ORIENT = {"west": "FN", "east": "N"}
ROLE = re.compile(r"u_(state_ram_[0-3]|vf_ram|bucket_ram|link_ram)\b")
MIDDLE_PORTS = re.compile(r"^(dbt|pop)_")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
            for name, value in re.findall(r"\b([A-Z_]+)=(M\d-M\d)\b", line):
                settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": [], "layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    body = []
            elif words[:2] == ["END", section]:
                design[section] = list(statements(body))
                section = None
            else:
                body.append(line)
    dbu = design["dbu"]
    design["die"] = tuple(value / dbu for value in design["die"])

    for words in design["rows"]:
        design.setdefault("row_boxes", []).append(
            (words[2], float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), int(words[9]),
             float(words[11]) / dbu, float(words[12].rstrip(";")) / dbu))

    for text in design.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / dbu, float(y) / dbu, orient)
        else:
            name, master = text.split()[1:3]
            design["components"][name] = (master, None, None, None)

    for text in design.get("PINS", []):
        name = text.split()[1]
        if "+ SPECIAL" in text:
            design["layers"].update(re.findall(r"\+ LAYER (\S+)", text))
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if layer and placed:
            x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
            design["pins"][name] = (layer.group(1), x, y)
            design["layers"].add(layer.group(1))
        else:
            design["pins"][name] = (None, None, None)

    for text in design.get("SPECIALNETS", []):
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+|Pad)\b", text))
    for text in design.get("NETS", []):
        design["nets"].append(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)\b", text))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self, level, listed):
        self.level = level
        self.listed = listed
        self.failures = 0
        self.misses = 0

    # a miss listed in the pending file is printed and counted, but does not fail
    def check(self, name, passed, detail):
        key = f"floorplan-{self.level}-{name.split()[0]}"
        if passed:
            print(f"PASS {name}: {detail}")
        elif key in self.listed:
            print(f"MISS {name}: {detail} (listed as {key})")
            self.misses += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1


def read_pending(path):
    if not path or not os.path.exists(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF, such as build/slice/7_detail_place.def")
    parser.add_argument("--level", default="slice", choices=["slice"])
    parser.add_argument("--settings", default="flow/slice.mk")
    parser.add_argument("--utilization", type=float, help="planned utilization in percent (default: the settings')")
    parser.add_argument("--band", type=float, default=5.0, help="allowed distance from the plan in points")
    parser.add_argument("--chains", type=int, default=4, help="scan chains once stitched")
    parser.add_argument("--top-layer", default="M5")
    parser.add_argument("--pending", help="pending list whose floorplan-LEVEL-CHECK rows are known misses")
    args = parser.parse_args()

    report = Report(args.level, read_pending(args.pending))
    settings = read_settings(args.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, classes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    design = read_def(args.def_file)
    components = design["components"]

    # die and core
    margin_x, margin_y = (float(value) for value in settings["SLICE_CORE_MARGIN"].split())
    core_height = float(settings["SLICE_CORE_HEIGHT"])
    die = design["die"]
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    report.check("die", abs(core[3] - core[1] - core_height) < 1e-3,
                 f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core height {core[3] - core[1]:.3f} um, "
                 f"planned {core_height:g} um")

    unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced")

    # utilization
    macros = {name: value for name, value in components.items() if classes.get(value[0]) == "BLOCK"}
    cell_area = 0.0
    unknown = set()
    for master, *_ in components.values():
        if master not in sizes:
            unknown.add(master)
        elif not re.match(r"^(FILLER|DECAP)", master):
            cell_area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    plan = args.utilization or float(settings["SLICE_UTILIZATION"])
    report.check("utilization", abs(utilization - plan) <= args.band,
                 f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros), plan {plan:g} +- {args.band:g}")

    # macros
    halo_x, halo_y = (float(value) for value in settings["SLICE_MACRO_HALO"].split())
    roles = {}
    for name, (master, x, y, orient) in macros.items():
        match = ROLE.search(name)
        if match:
            roles[match.group(1)] = name
    planned = [role for column in SLICE_COLUMNS.values() for role in column]
    report.check("macro roles", sorted(roles) == sorted(planned) and len(macros) == len(planned),
                 f"{len(macros)} macros, roles {sorted(roles)}")

    for side, column in SLICE_COLUMNS.items():
        previous_top = None
        for role in column:
            if role not in roles:
                continue
            name = roles[role]
            master, x, y, orient = components[name]
            outline = box(x, y, sizes[master], orient)
            flush = abs(outline[0] - core[0]) < 1e-3 if side == "west" else abs(outline[2] - core[2]) < 1e-3
            report.check(f"macro {role}", orient == SLICE_ORIENT[side] and flush,
                         f"{name} {orient} at ({x:.3f}, {y:.3f}), planned {SLICE_ORIENT[side]} flush with the {side} core edge")
            if previous_top is not None:
                report.check(f"macro {role} order", y >= previous_top,
                             f"bottom {y:.3f} um above the macro below it ({previous_top:.3f} um)")
            previous_top = outline[3]

    # keep-outs
    keepouts = []
    for name, (master, x, y, orient) in macros.items():
        outline = box(x, y, sizes[master], orient)
        keepouts.append((name, (outline[0] - halo_x, outline[1] - halo_y, outline[2] + halo_x, outline[3] + halo_y)))
    row_hits = []
    for name, x, y, count, _, step, _ in design.get("row_boxes", []):
        row = (x, y, x + count * step, y + 0.27)
        row_hits += [(name, macro) for macro, area in keepouts if overlaps(row, area)]
    cell_hits = []
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None or master not in sizes:
            continue
        outline = box(x, y, sizes[master], orient)
        cell_hits += [(name, macro) for macro, area in keepouts if overlaps(outline, area)]
    report.check("keep-outs", bool(keepouts) and not row_hits and not cell_hits,
                 f"halo {halo_x} x {halo_y} um around {len(keepouts)} macros, {len(row_hits)} rows and {len(cell_hits)} cells inside")

    # pins
    pin_layer = settings["SLICE_PIN_LAYERS"].split()[1]
    west = max((box(x, y, sizes[m], o)[2] for m, x, y, o in macros.values() if x < (core[0] + core[2]) / 2), default=core[0])
    east = min((box(x, y, sizes[m], o)[0] for m, x, y, o in macros.values() if x > (core[0] + core[2]) / 2), default=core[2])
    misplaced = []
    for name, (layer, x, y) in design["pins"].items():
        if layer is None or abs(y - design["die"][1]) > 0.1 or layer != pin_layer or not west <= x <= east:
            misplaced.append(name)
    report.check("pins", design["pins"] and not misplaced,
                 f"{len(design['pins']) - len(misplaced)} of {len(design['pins'])} signal pins on the south edge on {pin_layer} "
                 f"between the macro columns {sorted(misplaced)[:5]}")
    width = design["die"][2] - design["die"][0]
    middle = (design["die"][0] + 0.3 * width, design["die"][0] + 0.7 * width)
    outside = [name for name, (layer, x, y) in design["pins"].items()
               if MIDDLE_PORTS.match(name) and x is not None and not middle[0] <= x <= middle[1]]
    report.check("debit and pop pins", not outside,
                 f"within {middle[0]:.1f} to {middle[1]:.1f} um, {len(outside)} outside {sorted(outside)[:5]}")

    # scan
    flops = [name for name, (master, *_) in components.items() if re.match(r"^(DFF|SDF|DHL|DLL)", master)]
    plain = [name for name in flops if not components[name][0].startswith("SDFH")]
    report.check("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH scan flops")
    scan_nets = [terms for terms in design["nets"] if any(pin == "SI" for _, pin in terms)]
    # a chain starts at its scan_in pin, directly or through the port's buffer
    port_buffers = {instance for terms in design["nets"] if any(i == "PIN" and p.startswith("scan_in") for i, p in terms)
                    for instance, pin in terms if pin == "A" and components.get(instance, ("",))[0].startswith("BUF")}
    heads = [terms for terms in scan_nets
             if any((instance == "PIN" and pin.startswith("scan_in")) or (instance in port_buffers and pin == "Y")
                    for instance, pin in terms)]
    self_tied = sum(1 for terms in scan_nets for instance, pin in terms if pin == "SI" and (instance, "QN") in terms)
    if not heads:
        report.check("chains", False, f"not stitched: no scan input is reached from scan_in ({self_tied} tied to their own QN)")
    else:
        report.check("chains", self_tied == 0 and len(heads) == args.chains,
                     f"{len(heads)} chains start at scan_in, planned {args.chains}, {self_tied} scan inputs tied to their own QN")

    # routing layers
    signal_layers = settings.get("SIGNAL_LAYERS", "")
    top = LAYER_ORDER.index(args.top_layer)
    above = sorted(layer for layer in design["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    report.check("routing layers", signal_layers.endswith(args.top_layer) and not above,
                 f"signal layers {signal_layers or 'unset'}, shapes above {args.top_layer}: {above or 'none'}")

    print(f"{report.failures} failed, {report.misses} listed misses")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
