#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_bus_plan.py  Routed top against the bus plan
# ----------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG|fakeram|age_slice)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# the top's scan chain outputs, where a chain may end on a relay
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
PLAN_FIELDS = ["bus", "slices", "slice_pins", "width", "stations", "layers_over_slices",
               "corridor_x", "turn_top_y", "slices_crossed"]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


# ======================================================================
# Plan
# ======================================================================

def number_list(text, row, field):
    if text == "none":
        return []
    try:
        return [float(value) for value in text.split()]
    except ValueError:
        fail_input(f"plan line {row}: {field} '{text}' is not a list of numbers")


def read_plan(path):
    buses = []
    with open(path, newline="") as channel:
        reader = csv.reader(channel)
        header = next(reader, None)
        if header != PLAN_FIELDS:
            fail_input(f"plan header {header} is not {PLAN_FIELDS}")
        for row, fields in enumerate(reader, start=2):
            if len(fields) != len(PLAN_FIELDS):
                fail_input(f"plan line {row} has {len(fields)} fields")
            bus = dict(zip(PLAN_FIELDS, [field.strip() for field in fields]))
            if not bus["width"].isdigit():
                fail_input(f"plan line {row}: width '{bus['width']}'")
            bus["width"] = int(bus["width"])
            bus["slices"] = [int(value) for value in number_list(bus["slices"], row, "slices")]
            bus["slice_pins"] = bus["slice_pins"].split()
            bus["stations"] = bus["stations"].split()
            layers = bus["layers_over_slices"]
            bus["layers_over_slices"] = [] if layers == "none" else layers.split()
            if not set(bus["layers_over_slices"]) <= SIGNAL_LAYERS:
                fail_input(f"plan line {row}: layers '{layers}'")
            bus["corridor_x"] = number_list(bus["corridor_x"], row, "corridor_x")
            bus["turn_top_y"] = number_list(bus["turn_top_y"], row, "turn_top_y")
            bus["slices_crossed"] = {int(v) for v in number_list(bus["slices_crossed"], row, "slices_crossed")}
            if not bus["slices"] or not bus["slice_pins"] or not bus["stations"]:
                fail_input(f"plan line {row} leaves a field empty")
            if bus["layers_over_slices"] and (len(bus["corridor_x"]) != 2 or len(bus["turn_top_y"]) != 1):
                fail_input(f"plan line {row}: a bus over slices needs its corridor and turn strip")
            buses.append(bus)
    if not buses:
        fail_input(f"plan {path} lists no bus")
    return buses


# ======================================================================
# Layout
# ======================================================================

def read_slice_lef(path):
    size = None
    directions = {}
    pin = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        fail_input(f"{path} gives no SIZE")
    return size, directions


def read_def(path):
    units = None
    masters = {}
    places = {}
    nets = {}
    section = None
    current = None
    layer = None
    point = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "wires": []}
                    nets[words[1]] = current
                    layer = None
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if inst == "*" or re.match(r"^-?\d+$", inst):
                        continue
                    current["pins"].append((inst, pin))
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer = tokens[index + 1]
                        point = None
                        index += 2
                        continue
                    if token == "(" and layer and index + 2 < len(tokens) and tokens[index + 2] != ")" \
                            and re.match(r"^(-?\d+|\*)$", tokens[index + 1]):
                        x_text, y_text = tokens[index + 1], tokens[index + 2]
                        x = point[0] if x_text == "*" else int(x_text)
                        y = point[1] if y_text == "*" else int(y_text)
                        if point is not None and (x, y) != point:
                            current["wires"].append((layer, point, (x, y)))
                        point = (x, y)
                        index += 3
                        continue
                    if token == "RECT":
                        index += 7
                        continue
                    if token == "VIRTUAL":
                        index += 5
                        continue
                    index += 1
                if line.rstrip().endswith(";"):
                    layer = None
    if units is None:
        fail_input(f"{path} gives no UNITS")
    return units, masters, places, nets


# ======================================================================
# Tracing
# ======================================================================

class Design:
    def __init__(self, units, masters, places, nets, slice_size, slice_directions):
        self.units = units
        self.masters = masters
        self.places = places
        self.nets = nets
        self.net_of = {}
        self.pins_of = defaultdict(list)
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = name
                self.pins_of[inst].append(pin)
        self.slices = {}
        self.spine_x = [None, None]
        width, height = slice_size
        for inst, master in masters.items():
            if master != "age_slice":
                continue
            x, y, orient = places[inst]
            k = int(inst.rsplit("_", 1)[1])
            box = (x / units, y / units, x / units + width, y / units + height)
            self.slices[k] = {"box": box, "west": orient in ("FN", "MY")}
        self.slice_directions = slice_directions
        self.relays = {}
        west = [s["box"][2] for s in self.slices.values() if s["west"]]
        east = [s["box"][0] for s in self.slices.values() if not s["west"]]
        self.spine_x = (max(west), min(east))
        self.band_y = min(s["box"][1] for s in self.slices.values())

    def matches(self, end, token):
        """A far end against one station token: a name pattern, port:NAME,
        relay:PATTERN (a relay station's cells), band (placed in the south
        band), foot (the band below the spine) or logic (a cell that holds
        no state, anywhere)."""
        inst, pin = end
        if inst == "PIN":
            return fnmatch.fnmatchcase("port:" + pin, token)
        if token.startswith("relay:"):
            return inst in self.relay_cells(token[len("relay:"):])
        if token == "logic":
            return not REGISTER.match(self.masters.get(inst, ""))
        if token in ("band", "foot"):
            x, y, _ = self.places[inst]
            x, y = x / self.units, y / self.units
            inside = y < self.band_y
            if token == "foot":
                inside = inside and self.spine_x[0] <= x <= self.spine_x[1]
            return inside
        return fnmatch.fnmatchcase(inst, token)

    def relay_cells(self, pattern):
        """Cells of a relay: those named by the pattern and, as the layout
        flow finds them, the unnamed gates that serve them, seen through
        repeaters. Synthesis names only a relay's registers and clock gates.
        A gate joins when it drives a relay register's data input, or when
        every load of its output is a relay cell."""
        if pattern in self.relays:
            return self.relays[pattern]
        inside = {inst for inst in self.masters if fnmatch.fnmatchcase(inst, pattern)}
        changed = True
        while changed:
            changed = False
            for inst in list(inside):
                for pin in self.pins_of[inst]:
                    if self.is_output(inst, pin):
                        continue
                    for cell, _ in self.trace(inst, pin)[1]:
                        master = self.masters.get(cell, "")
                        if cell in inside or cell == "PIN" or master == "age_slice" or REGISTER.match(master):
                            continue
                        enclosed = all(end[0] in inside for other in self.pins_of[cell]
                                       if self.is_output(cell, other) for end in self.trace(cell, other)[1])
                        if pin == "D" or enclosed:
                            inside.add(cell)
                            changed = True
        self.relays[pattern] = inside
        return inside

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.masters.get(inst, "")
        if master == "age_slice":
            return self.slice_directions.get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT" or \
                self.slice_directions.get(pin) == "OUTPUT"
        return pin in CELL_OUTPUTS

    def is_repeater(self, inst):
        return inst != "PIN" and bool(REPEATER.match(self.masters.get(inst, "")))

    def trace(self, inst, pin):
        """Nets and far ends of one slice pin, through repeaters."""
        visited = set()
        ends = set()
        start = self.net_of.get((inst, pin))
        if start is None:
            return visited, ends
        backward = not self.is_output(inst, pin)
        pending = [start]
        while pending:
            name = pending.pop()
            if name in visited:
                continue
            visited.add(name)
            for other, other_pin in self.nets[name]["pins"]:
                if (other, other_pin) == (inst, pin):
                    continue
                if other != "PIN" and self.masters.get(other) == "age_slice":
                    continue
                if backward:
                    if other == "PIN":
                        ends.add(("PIN", other_pin))
                    elif self.is_output(other, other_pin):
                        if self.is_repeater(other):
                            upstream = self.net_of.get((other, "A"))
                            if upstream:
                                pending.append(upstream)
                        else:
                            ends.add((other, other_pin))
                else:
                    if other == "PIN":
                        ends.add(("PIN", other_pin))
                    elif not self.is_output(other, other_pin):
                        if self.is_repeater(other):
                            downstream = self.net_of.get((other, "Y"))
                            if downstream:
                                pending.append(downstream)
                        else:
                            ends.add((other, other_pin))
        return visited, ends

    def over_slices(self, wire, tolerance):
        """Slices whose outline a wire lies over, the spine edge eased by the tolerance."""
        layer, (x0, y0), (x1, y1) = wire
        x0, x1 = sorted((x0 / self.units, x1 / self.units))
        y0, y1 = sorted((y0 / self.units, y1 / self.units))
        found = []
        for k, piece in self.slices.items():
            bx0, by0, bx1, by1 = piece["box"]
            if piece["west"]:
                bx1 -= tolerance
            else:
                bx0 += tolerance
            if x1 > bx0 and x0 < bx1 and y1 > by0 and y0 < by1:
                found.append(k)
        return found


# ======================================================================
# Checks
# ======================================================================

def check_bus(design, bus, tolerance, owned):
    faults = []
    signals = set()
    nets = set()
    ends = set()
    pins_found = 0
    for k in bus["slices"]:
        inst = f"u_slice_{k}"
        for pin in design.pins_of[inst]:
            if not any(pin == p or pin.startswith(p) for p in bus["slice_pins"]):
                continue
            pins_found += 1
            visited, far = design.trace(inst, pin)
            nets |= visited
            ends |= far
            if design.is_output(inst, pin):
                signals.add((inst, pin))
            else:
                signals |= far
    # A relay station passes the bus on. Every net of its cells, its clock,
    # reset and scan outputs included, belongs to the bus, and each line it
    # drives on ends at the bus's other stations. A scan input belongs to
    # the cell before it in the chain, which may be another bus's relay, and
    # the chain may go on from a relay to any cell or end at a scan output
    # port of the top.
    onward = [token for token in bus["stations"] if not token.startswith("relay:")]
    for token in bus["stations"]:
        if not token.startswith("relay:"):
            continue
        cells = design.relay_cells(token[len("relay:"):])
        if not cells:
            faults.append(f"no cell matches {token}")
            continue
        relay_strays = set()
        for inst in sorted(cells):
            for pin in design.pins_of[inst]:
                if pin == "SI":
                    continue
                visited, far = design.trace(inst, pin)
                nets |= visited
                if design.is_output(inst, pin):
                    relay_strays |= {end[0] if end[0] != "PIN" else end[1] for end in far
                                     if end[0] not in cells and end[1] != "SI"
                                     and not (end[0] == "PIN" and SCAN_OUT_PORT.match(end[1]))
                                     and not any(design.matches(end, other) for other in onward)}
        if relay_strays:
            faults.append(f"{len(relay_strays)} ends of {token} at no station of {' '.join(onward)}, "
                          f"such as {sorted(relay_strays)[0]}")
    for name in nets:
        owned[name] = bus["bus"]

    if pins_found == 0:
        faults.append("no slice pin matches")
    if len(signals) != bus["width"]:
        faults.append(f"width {len(signals)}, plan {bus['width']}")
    strays = sorted({inst if inst != "PIN" else pin for inst, pin in ends
                     if not any(design.matches((inst, pin), token) for token in bus["stations"])})
    if strays:
        faults.append(f"{len(strays)} ends at no station of {' '.join(bus['stations'])}, such as {strays[0]}")

    crossed = set()
    off_layer = 0
    off_corridor = 0
    own = bus["slices"][0] if len(bus["slices"]) == 1 else None
    for name in nets:
        for wire in design.nets[name]["wires"]:
            layer = wire[0]
            if layer not in SIGNAL_LAYERS:
                off_layer += 1
                continue
            for k in design.over_slices(wire, tolerance):
                if k != own:
                    crossed.add(k)
                if layer not in bus["layers_over_slices"]:
                    off_corridor += 1
                    continue
                if not corridor_allows(design, bus, wire, k, own, tolerance):
                    off_corridor += 1
    if off_layer:
        faults.append(f"{off_layer} wires on layers above M7")
    if off_corridor:
        faults.append(f"{off_corridor} wires over slices outside the plan's layers and corridor")
    if crossed != bus["slices_crossed"]:
        plan = " ".join(str(k) for k in sorted(bus["slices_crossed"])) or "none"
        seen = " ".join(str(k) for k in sorted(crossed)) or "none"
        faults.append(f"crosses slices {seen}, plan {plan}")
    return faults, len(signals), len(nets)


def corridor_allows(design, bus, wire, k, own, tolerance):
    layer, (x0, y0), (x1, y1) = wire
    units = design.units
    x_low, x_high = sorted((x0 / units, x1 / units))
    y_high = max(y0, y1) / units
    corridor_x0, corridor_x1 = bus["corridor_x"]
    turn_top = bus["turn_top_y"][0]
    west = design.slices[k]["west"]
    if layer == "M6":
        return k == own and y_high <= turn_top + tolerance
    if west:
        return x_low >= corridor_x0 - tolerance and x_high <= design.spine_x[0]
    return x_low >= design.spine_x[1] and x_high <= corridor_x1 + tolerance


def main():
    parser = argparse.ArgumentParser(description="Check the routed top against the bus plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--tolerance", type=float, default=0.6)
    args = parser.parse_args()

    buses = read_plan(args.plan)
    try:
        slice_size, directions = read_slice_lef(args.slice_lef)
        design = Design(*read_def(args.def_file), slice_size, directions)
    except OSError as error:
        fail_input(str(error))
    if len(design.slices) != 8:
        fail_input(f"{args.def_file} places {len(design.slices)} slices")
    routed = sum(len(net["wires"]) for net in design.nets.values())
    if routed == 0:
        fail_input(f"{args.def_file} holds no routed wire")

    owned = {}
    failed = 0
    for bus in buses:
        faults, width, net_count = check_bus(design, bus, args.tolerance, owned)
        verdict = "FAIL" if faults else "PASS"
        failed += bool(faults)
        detail = "; ".join(faults) if faults else "width, top ends, layers and crossed slices as planned"
        print(f"{verdict} {bus['bus']:<28} width {width:5d}  nets {net_count:6d}  {detail}")

    # every other net of the top stays off the slices
    others = 0
    other_names = []
    for name, net in design.nets.items():
        if name in owned:
            continue
        bad = [wire for wire in net["wires"]
               if wire[0] not in SIGNAL_LAYERS or design.over_slices(wire, args.tolerance)]
        if bad:
            others += 1
            other_names.append(name)
    verdict = "FAIL" if others else "PASS"
    failed += bool(others)
    detail = f"{others} nets over slices or above M7, such as {other_names[0]}" if others else \
        "none over slices or above M7"
    print(f"{verdict} {'other nets of the top':<28} {detail}")

    print(f"{len(buses) + 1 - failed} of {len(buses) + 1} checks pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
