#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Placed level against its floorplan and scan targets
# ----------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

# ==== targets =========================================================

TARGETS = {
    "age_slice": {
        "start_utilization_pct": (54.0, 0.6),
        "utilization_pct": (45.0, 70.0),
        "top_layer":       "M5",
        "scan_chains":     8,
        "macro_master":    "fakeram_256x128",
        "macro_count":     4,
        "macro_orient":    {"*": "N"},
        "pin_edge":        "west",
        "keepout_um":      1.0,
    },
    "age_top": {
        "utilization_pct": (0.0, 100.0),
        "top_layer":       "M7",
        "scan_chains":     4,
        "macro_master":    "age_slice",
        "macro_count":     8,
        "macro_orient":    {"u_slice_0": "FN", "u_slice_1": "FN", "u_slice_2": "FN", "u_slice_3": "FN",
                            "u_slice_4": "N", "u_slice_5": "N", "u_slice_6": "N", "u_slice_7": "N"},
        "pin_edge":        "south",
        "keepout_um":      0.5,
        "channel_um":      10.0,
    },
}

# spine-edge order of the slice, south to north
SLICE_PIN_GROUPS = [("drain", r"drain_(?!chunk_end)"), ("credit return", r"credit_return"),
                    ("chunk end", r"drain_chunk_end"), ("error", r"err_duplicate"), ("idle", r"idle")] + \
                   [(f"broadcast lane {lane}", rf"bc_lane{lane}") for lane in range(7)] + \
                   [("configuration", r"cfg_"), ("clock reset scan", r"clk|rst_n|scan_")]



# South-edge order of the top, west to east, in the link layer's order.
# The fabric clock and reset enter with the AHB-Lite port that they serve.
def top_pin_groups():
    groups = []
    for index in range(7):
        groups += [(f"rx{index}", rf"rx{index}_"), (f"drain{index}", rf"drain{index}_")]
        if index == 3:
            groups.append(("clock reset scan", r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"))
    groups.append(("drain7", r"drain7_"))
    groups.append(("AHB-Lite", r"(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hmastlock|hwdata|"
                               r"hready|hrdata|hreadyout|hresp)(\[\d+\])?$"))
    return groups


TOP_PIN_GROUPS = top_pin_groups()

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


# ==== pin groups ========================================================

def slice_group(name):
    lane = re.match(r"bc_(valid|line|data)\[(\d+)\]", name)
    if lane:
        index = int(lane.group(2))
        width = {"valid": 1, "line": 10, "data": 128}[lane.group(1)]
        name = f"bc_lane{index // width}"
    for number, (_, pattern) in enumerate(SLICE_PIN_GROUPS):
        if re.match(pattern, name):
            return number
    return None


def top_group(name):
    for number, (_, pattern) in enumerate(TOP_PIN_GROUPS):
        if re.match(pattern, name):
            return number
    return None


# ==== readers ==========================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "die": None, "units": 1000.0, "rows": 0, "core": None}
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = [number / design["units"] for number in numbers[:4]]
            elif words[0] == "ROW":
                design["rows"] += 1
                row_x, row_y = float(words[3]) / design["units"], float(words[4]) / design["units"]
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]) / design["units"], float(words[12]) / design["units"]
                row = design.setdefault("row_boxes", [])
                row.append((row_x, row_y, row_x + count_x * step_x, row_y + count_y * step_y))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                design["components"].append({
                    "name":   words[1].replace("\\", ""),
                    "master": words[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x":      int(match.group(2)) / design["units"] if match else None,
                    "y":      int(match.group(3)) / design["units"] if match else None,
                    "orient": match.group(4) if match else None,
                })
            elif section == "PINS":
                if words[0] == "-":
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words,
                           "direction": direction.group(1) if direction else None,
                           "layer": None, "rect": None, "x": None, "y": None, "orient": None}
                    design["pins"].append(pin)
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer and pin and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                    pin["rect"] = [int(value) / design["units"] for value in layer.groups()[1:]]
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place and pin:
                    pin["x"] = int(place.group(2)) / design["units"]
                    pin["y"] = int(place.group(3)) / design["units"]
                    pin["orient"] = place.group(4)
    return design


def read_setup(path):
    settings = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split()[:3]
            chains.setdefault(int(chain), []).append(instance.replace("\\", ""))
    return chains


# ==== checks ===========================================================

def check_utilization(design, sizes, target):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    area = 0.0
    unknown = set()
    for component in design["components"]:
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if unknown:
        fail(f"utilization: no LEF size for {sorted(unknown)[:5]}")
        return
    share = 100.0 * area / ((die_x1 - die_x0) * (die_y1 - die_y0))
    low, high = target["utilization_pct"]
    if low <= share <= high:
        passed(f"utilization {share:.1f}% of the die, target {low:.0f} to {high:.0f}%")
    else:
        fail(f"utilization {share:.1f}% of the die, target {low:.0f} to {high:.0f}%")


# Cells, taps and macros over the core, after the scan swap and the taps
# and before any repair. The core is the hull of the rows, each one row
# pitch high.
def check_start_utilization(design, sizes, target):
    boxes = design.get("row_boxes", [])
    heights = sorted({box[1] for box in boxes})
    if len(heights) < 2:
        fail("start utilization: the floorplan has fewer than two rows")
        return
    site_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[1] for box in boxes) + site_height
    area = 0.0
    unknown = set()
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if unknown:
        fail(f"start utilization: no LEF size for {sorted(unknown)[:5]}")
        return
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    aim, tolerance = target["start_utilization_pct"]
    message = f"start utilization {share:.2f}% of the core ({x1 - x0:.3f} x {y1 - y0:.3f} um), " \
              f"target {aim:.1f} +- {tolerance:.1f}%"
    if abs(share - aim) <= tolerance:
        passed(message)
    else:
        fail(message)


def check_macros(design, sizes, target):
    macros = [c for c in design["components"] if c["master"] == target["macro_master"]]
    if len(macros) != target["macro_count"]:
        fail(f"macros: {len(macros)} of {target['macro_master']}, expected {target['macro_count']}")
        return macros
    for macro in macros:
        wanted = target["macro_orient"].get(macro["name"], target["macro_orient"].get("*"))
        if macro["status"] not in ("FIXED", "PLACED"):
            fail(f"macro {macro['name']} is not placed")
        elif macro["orient"] != wanted:
            fail(f"macro {macro['name']} is {macro['orient']}, expected {wanted}")
    if not any(f.startswith("macro") for f in failures):
        passed(f"macros: {len(macros)} of {target['macro_master']}, orientations as planned")
    return macros


def check_keepouts(design, sizes, macros, target):
    keepout = target["keepout_um"]
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((macro["x"] - keepout, macro["y"] - keepout,
                      macro["x"] + width + keepout, macro["y"] + height + keepout, macro["name"]))
    intruders = 0
    for component in design["components"]:
        if component["master"] == target["macro_master"] or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        for x0, y0, x1, y1, name in boxes:
            if component["x"] < x1 and component["x"] + width > x0 and \
               component["y"] < y1 and component["y"] + height > y0:
                intruders += 1
                if intruders <= 3:
                    print(f"     {component['name']} inside the keep-out of {name}")
                break
    if intruders:
        fail(f"keep-outs: {intruders} cells within {keepout} um of a macro")
    else:
        passed(f"keep-outs: no cell within {keepout} um of a macro")


def check_slice_pins(design):
    die_x0 = design["die"][0]
    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    off_edge = [pin["name"] for pin in signal_pins if pin["x"] is None or abs(pin["x"] - die_x0) > 0.5]
    if off_edge:
        fail(f"pin sides: {len(off_edge)} slice pins off the west edge, such as {off_edge[:3]}")
    else:
        passed(f"pin sides: all {len(signal_pins)} slice signal pins on the west edge")

    ordered = sorted(signal_pins, key=lambda pin: pin["y"] if pin["y"] is not None else -1.0)
    groups = [slice_group(pin["name"]) for pin in ordered]
    unknown = [pin["name"] for pin, group in zip(ordered, groups) if group is None]
    if unknown:
        fail(f"pin order: pins in no group, such as {unknown[:3]}")
    elif groups != sorted(groups):
        first = next(i for i in range(1, len(groups)) if groups[i] < groups[i - 1])
        fail(f"pin order: {ordered[first]['name']} lies north of a later group")
    else:
        passed("pin order: spine edge runs drain, credit, chunk end, error, idle, lanes 0 to 6, configuration, clock and scan")


def check_top_pins(design):
    die_y0 = design["die"][1]
    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    if not signal_pins:
        fail("pin order: the top has no signal pins")
        return
    off_edge = [pin["name"] for pin in signal_pins if pin["y"] is None or abs(pin["y"] - die_y0) > 0.5]
    if off_edge:
        fail(f"pin sides: {len(off_edge)} top pins off the south edge, such as {off_edge[:3]}")
    else:
        passed(f"pin sides: all {len(signal_pins)} top signal pins on the south edge")

    group = {pin["name"]: top_group(pin["name"]) for pin in signal_pins}
    unknown = [name for name, number in group.items() if number is None]
    if unknown:
        fail(f"pin order: {len(unknown)} pins in no interface group, such as {unknown[:3]}")
    placed = [pin for pin in signal_pins if pin["x"] is not None and group[pin["name"]] is not None]
    members = {number: [pin for pin in placed if group[pin["name"]] == number]
               for number in range(len(TOP_PIN_GROUPS))}

    # Each group spans from its westmost to its eastmost pin, and no pin of
    # another group may lie inside that span.
    spans = {}
    for number, (name, _) in enumerate(TOP_PIN_GROUPS):
        if not members[number]:
            fail(f"pin order: group {name} has no pin")
            continue
        spans[number] = (min(pin["x"] for pin in members[number]), max(pin["x"] for pin in members[number]))
    for number, (west, east) in spans.items():
        intruders = [pin["name"] for pin in placed
                     if group[pin["name"]] != number and west <= pin["x"] <= east]
        if intruders:
            fail(f"pin order: {len(intruders)} pins of other groups inside the span of "
                 f"{TOP_PIN_GROUPS[number][0]} ({west:.3f} to {east:.3f} um), such as {intruders[:3]}")
    listed = sorted(spans)
    for before, after in zip(listed, listed[1:]):
        if spans[after][0] < spans[before][0]:
            fail(f"pin order: {TOP_PIN_GROUPS[after][0]} starts at {spans[after][0]:.3f} um, "
                 f"west of {TOP_PIN_GROUPS[before][0]} at {spans[before][0]:.3f} um")
    if not any(message.startswith("pin order") for message in failures):
        passed(f"pin order: {len(TOP_PIN_GROUPS)} groups west to east, rx0, drain0 to rx3, drain3, "
               f"clock, reset and scan, rx4, drain4 to rx6, drain6, drain7, AHB-Lite")


def check_top_channels(design, sizes, macros, target):
    columns = {"west": [], "east": []}
    for macro in macros:
        index = int(macro["name"].rsplit("_", 1)[1])
        columns["west" if index < 4 else "east"].append((index % 4, macro))
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    widest = 0.0
    for side, members in columns.items():
        members.sort(key=lambda item: item[0])
        rows = [macro["y"] for _, macro in members]
        if rows != sorted(rows):
            fail(f"rows: {side} column is not stacked by row from the south")
        for (_, lower), (_, upper) in zip(members, members[1:]):
            gap = upper["y"] - (lower["y"] + sizes[lower["master"]][1])
            widest = max(widest, gap)
        edge = members[0][1]
        width = sizes[edge["master"]][0]
        outer = edge["x"] - die_x0 if side == "west" else die_x1 - (edge["x"] + width)
        widest = max(widest, outer)
        top_gap = die_y1 - (members[-1][1]["y"] + sizes[edge["master"]][1])
        widest = max(widest, top_gap)
    if widest > target["channel_um"]:
        fail(f"channels: widest plain channel {widest:.2f} um, limit {target['channel_um']} um")
    else:
        passed(f"channels: widest plain channel {widest:.2f} um, limit {target['channel_um']} um")


def check_layers(settings, target):
    layers = settings.get("signal_layers")
    if layers is None:
        fail("routing layers: no signal_layers setting in the flow's setup")
        return
    top = layers.split("-")[-1]
    if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index(target["top_layer"]):
        fail(f"routing layers: signals up to {top}, limit {target['top_layer']}")
    else:
        passed(f"routing layers: signals {layers}, limit {target['top_layer']}")


def check_chains(design, chains, target):
    flops = {c["name"] for c in design["components"] if c["master"].startswith(("SDFH", "SDFL"))}
    plain = [c["name"] for c in design["components"] if c["master"].startswith(("DFFH", "DFFL"))]
    if plain:
        fail(f"scan: {len(plain)} flops without scan, such as {plain[:3]}")
    if len(chains) != target["scan_chains"]:
        fail(f"scan: {len(chains)} chains, expected {target['scan_chains']}")
        return
    stitched = [name for chain in chains.values() for name in chain]
    missing = flops - set(stitched)
    unknown = set(stitched) - flops
    repeated = len(stitched) - len(set(stitched))
    lengths = sorted(len(chain) for chain in chains.values())
    if missing or unknown or repeated:
        fail(f"scan: {len(missing)} flops in no chain, {len(unknown)} chain entries not scan flops, "
             f"{repeated} repeated")
    elif lengths[-1] - lengths[0] > 1:
        fail(f"scan: chain lengths {lengths[0]} to {lengths[-1]} are unbalanced")
    else:
        passed(f"scan: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops hold all {len(flops)} scan flops")


# ==== main =============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup")
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", help="floorplan after the scan swap and taps")
    args = parser.parse_args()

    # The routed top is held to its pin order alone. The other targets are
    # judged on the placed level, with the flow's settings and chain list.
    placed = args.setup is not None or args.chains is not None
    if args.level == "age_slice" and not placed:
        fail("the slice needs --setup and --chains")
    if placed and (args.setup is None or args.chains is None):
        fail("--setup and --chains go together")
    target = TARGETS[args.level]
    for path in [args.def_file] + ([args.setup, args.chains] if placed else []) + args.lef:
        if path is not None and not os.path.isfile(path):
            fail(f"input {path} is missing")
    if failures:
        return 1

    design = read_def(args.def_file)
    if design["die"] is None or not design["pins"]:
        fail(f"{args.def_file} has no die area or no pins")
        return 1

    if not placed:
        check_top_pins(design)
        print(f"{'FAIL' if failures else 'PASS'} pin order {args.level}: {len(failures)} failed")
        return 1 if failures else 0

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(platform, "fakeram_256x128.lef")]
    sizes = read_lef_sizes(lefs)
    settings = read_setup(args.setup)
    chains = read_chains(args.chains)

    if not design["components"]:
        fail(f"{args.def_file} has no components")
        return 1

    if "start_utilization_pct" in target:
        if not args.start_def or not os.path.isfile(args.start_def):
            fail(f"start utilization: floorplan DEF {args.start_def} is missing")
        else:
            check_start_utilization(read_def(args.start_def), sizes, target)
    check_utilization(design, sizes, target)
    macros = check_macros(design, sizes, target)
    if len(macros) == target["macro_count"] and all(m["master"] in sizes for m in macros):
        check_keepouts(design, sizes, macros, target)
        if args.level == "age_top":
            check_top_channels(design, sizes, macros, target)
    if args.level == "age_slice":
        check_slice_pins(design)
    else:
        check_top_pins(design)
    check_layers(settings, target)
    check_chains(design, chains, target)

    print(f"{'FAIL' if failures else 'PASS'} floorplan {args.level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
