#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Reads the level's placed DEF and the LEF files of its cells, SRAMs and
partitions, and checks utilization, the keep-out, the side of every pin,
macro orientations, pin edges and spacing, the hub's port groups, the top's
aspect and channels, the scan chains and the routing layers.
Prints one line per check and exits 1 if any check fails.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# targets from the specification: utilization of the area the SRAMs leave
# free, the highest signal layer, chains, and the edge of each pin group
LEVELS = {
    "pta_adapter": {
        "utilization": 0.51,
        "max_layer": "M6",
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "chains": {"clk": 4},
        "sides": {"N": [r"(dn|up|cfg|sts)_.*", r"clk", r"rst_n", r"scan_en", r"test_mode"],
                  "S": [r"tp_.*", r"scan_(in|out)\[\d\]"]},
        "macros": {"fakeram_256x64": 6},
    },
    "pta_hub": {
        "utilization": 0.53,
        "max_layer": "M6",
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "chains": {"clk": 4},
        "sides": {"N": [r"fab_.*", r"scan_(in|out)\[\d\]"], "S": [r"p[0-3]_.*"],
                  "W": [r"(cfg|sts)_.*", r"clk", r"rst_n", r"scan_en", r"test_mode"]},
        "macros": {"fakeram7_64x256": 8},
        "port_groups": True,
    },
    "pta_top": {
        "utilization": None,
        "max_layer": "M7",
        "supply_layers": {"M1", "M2", "M7", "M8", "M9"},
        "chains": {"clk": 1, "pclk": 1},
        "sides": {"N": [r"fab_.*", r"scan_(in|out)\[1[6-9]\]"],
                  "S": [r"tp[0-3]_.*", r"scan_(in|out)\[([0-9]|1[0-5])\]"],
                  "W": [r"apb_.*", r"p?clk", r"rst_n", r"presetn", r"scan_en", r"test_mode", r"scan_(in|out)\[2[01]\]"]},
        "macros": {"pta_adapter": 4, "pta_hub": 1},
        "orientations": {"u_adapter0": "N", "u_adapter1": "N", "u_adapter2": "FN", "u_adapter3": "FN", "u_hub": "N"},
        "channel_max": 12.0,
        "keepout": True,
        "aspect": 2.5,
    },
}
UTILIZATION_TOLERANCE = 0.04
HOLD_BUFFERS = 5
CLOCK_SINKS = 20
# a macro's pin edge needs this much room before another macro
PIN_EDGE_ROOM = 5.0
# SRAMs side by side: their M4 obstructions are wide metal
MACRO_SPACING = 0.072
# the downstream buffers' read data drive the hub's port pins straight
DOWNSTREAM_REACH = 60.0
ASPECT_TOLERANCE = 0.05
# cells that may stand in the channel under the hub, as repeaters
REPEATERS = r"(BUF|INV|HB)"
RELAYS = "g_adapter_relay["


class Result:
    def __init__(self):
        self.failed = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not ok:
            self.failed += 1


def matches(patterns, name):
    return any(re.fullmatch(pattern + r"(\[\d+\])?", name) for pattern in patterns)


def read_lef_sizes(paths, pins=None, inputs=None):
    """Size and class of every MACRO in the LEF files, and the pin centres of blocks."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
            if block and inputs is not None:
                inputs[name] = sum(1 for pin, way in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body)
                                   if way == "INPUT" and pin != "clk")
            if block and pins is not None:
                for pin, shape in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                    rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", shape)
                    if rect:
                        x0, y0, x1, y1 = (float(v) for v in rect.groups())
                        pins[name][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes


def read_def(path):
    """The parts of a DEF that the checks need."""
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special_layers": set(),
              "special_wires": []}
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) * scale for v in die.groups())

    for name, site, x, y, orient, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        design["rows"].append((int(x) * scale, int(y) * scale, int(count) * int(step) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name.replace("\\", "")] = (
            master, (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4)) if place else None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for name, rest in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section.group(1), re.S | re.M):
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"][name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for kind, rest in re.findall(r"^\s*-\s+(LAYER\s+\S+|PLACEMENT)(.*?);", section.group(1), re.S | re.M):
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if box:
                design["blockages"].append((kind.split()[-1], tuple(int(v) * scale for v in box.groups())))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        # straps and rails only; vias are written as segments of no width
        design["special_layers"] = {layer for layer, width in re.findall(
            r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)", section.group(1)) if int(width) > 0}
        # supply wires as boxes: a path widens across its direction only
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                section.group(1)):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if half and x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif half:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                continue
            design["special_wires"].append((layer, tuple(v * scale for v in box)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design["nets"][name] = terms
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(place, size):
    x, y, orient = place
    width, height = (size[1], size[0]) if orient in {"E", "W", "FE", "FW"} else (size[0], size[1])
    return (x, y, x + width, y + height)


def check_utilization(design, sizes, lef_inputs, target, result):
    """Utilization at placement, with what the clock tree and hold repair add later.

    Each SRAM input gets HOLD_BUFFERS hold buffers, and each CLOCK_SINKS flops
    a clock buffer, as the floorplan was sized for.
    """
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = cell_area = 0.0
    hold = clock = 0.0
    for name, (master, place) in design["components"].items():
        width, height, block = sizes.get(master, (0.0, 0.0, False))
        if block:
            macro_area += width * height
            hold += lef_inputs.get(master, 0) * HOLD_BUFFERS * area_of(sizes, "BUFx2_ASAP7_75t_L")
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
            if master.startswith(("SDFH", "DFF")):
                clock += area_of(sizes, "BUFx4_ASAP7_75t_L") / CLOCK_SINKS
    free = core_area - macro_area
    placed = cell_area / free
    expected = (cell_area + hold + clock) / free
    detail = (f"{100 * placed:.1f}% placed, {100 * expected:.1f}% with hold buffers and clock tree, "
              f"of {free:.0f} um2 free, target {100 * target:.0f}%")
    result.check(abs(expected - target) <= UTILIZATION_TOLERANCE, "utilization", detail)


def area_of(sizes, master):
    width, height, _ = sizes[master]
    return width * height


def check_macros(level, design, sizes, spec, result):
    macros = {name: (master, place) for name, (master, place) in design["components"].items()
              if sizes.get(master, (0, 0, False))[2]}
    counts = defaultdict(int)
    for master, _ in macros.values():
        counts[master] += 1
    result.check(dict(counts) == spec["macros"], "macro count", ", ".join(f"{m} {n}" for m, n in sorted(counts.items())))

    boxes = {name: footprint(place, sizes[master]) for name, (master, place) in macros.items() if place}
    result.check(len(boxes) == len(macros), "every macro placed")
    die = design["die"]
    inside = all(b[0] >= die[0] and b[1] >= die[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    result.check(inside, "macros inside the die")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    result.check(not clashes, "macros overlap nothing", " ".join(f"{a}/{b}" for a, b in clashes[:4]))
    grown = {name: (b[0] - MACRO_SPACING + 1e-6, b[1], b[2] + MACRO_SPACING - 1e-6, b[3]) for name, b in boxes.items()}
    close = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(grown[a], boxes[b])]
    result.check(not close, f"macros at least {MACRO_SPACING} um apart", " ".join(f"{a}/{b}" for a, b in close[:4]))

    # SRAM pins all sit on the left edge: upright or mirrored only, and the
    # pin edge must face cells, not another macro
    for name, (master, place) in sorted(macros.items()):
        if not master.startswith("fakeram"):
            continue
        x, y, orient = place
        result.check(orient in {"N", "FN", "S", "FS"}, f"{name} orientation", orient)
        box = boxes[name]
        faces_west = orient in {"N", "FS"}
        front = (box[0] - PIN_EDGE_ROOM, box[1], box[0], box[3]) if faces_west else (box[2], box[1], box[2] + PIN_EDGE_ROOM, box[3])
        blocked = [other for other, b in boxes.items() if other != name and overlap(front, b)]
        edge_ok = not blocked and front[0] >= die[0] - 1e-6 and front[2] <= die[2] + 1e-6
        result.check(edge_ok, f"{name} pin edge faces cells", "west" if faces_west else "east")

    for name, orient in spec.get("orientations", {}).items():
        place = macros.get(name, (None, None))[1]
        result.check(place is not None and place[2] == orient, f"{name} orientation", place[2] if place else "missing")

    # channels: the gap between each partition and its nearest neighbour on a side
    if "channel_max" in spec:
        gaps = []
        for a in names:
            for b in names:
                ba, bb = boxes[a], boxes[b]
                if a == b or bb[0] < ba[2] - 1e-6 or not (ba[1] < bb[3] and bb[1] < ba[3]):
                    continue
                between = [c for c in names if c not in (a, b) and boxes[c][0] >= ba[2] - 1e-6
                           and boxes[c][2] <= bb[0] + 1e-6 and boxes[c][1] < ba[3] and ba[1] < boxes[c][3]]
                if not between:
                    gaps.append(bb[0] - ba[2])
            for b in names:
                ba, bb = boxes[a], boxes[b]
                if a == b or bb[1] < ba[3] - 1e-6 or not (ba[0] < bb[2] and bb[0] < ba[2]):
                    continue
                between = [c for c in names if c not in (a, b) and boxes[c][1] >= ba[3] - 1e-6
                           and boxes[c][3] <= bb[1] + 1e-6 and boxes[c][0] < ba[2] and ba[0] < boxes[c][2]]
                if not between:
                    gaps.append(bb[1] - ba[3])
        widest = max(gaps) if gaps else 0.0
        result.check(widest <= spec["channel_max"] + 1e-6, "channels between partitions", f"widest {widest:.3f} um")
    return boxes


def check_pins(design, spec, boxes, result):
    die = design["die"]
    # a pin's origin lies within its own length of the edge it sits on
    edges = {"N": lambda at: abs(at[1] - die[3]) < 0.5, "S": lambda at: abs(at[1] - die[1]) < 0.5,
             "W": lambda at: abs(at[0] - die[0]) < 0.5, "E": lambda at: abs(at[0] - die[2]) < 0.5}
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
    wrong, unmatched, unplaced = [], [], []
    for name, pin in signal.items():
        if pin["at"] is None:
            unplaced.append(name)
            continue
        side = next((edge for edge, patterns in spec["sides"].items() if matches(patterns, name)), None)
        if side is None:
            unmatched.append(name)
        elif not edges[side](pin["at"]):
            wrong.append(name)
    result.check(not unplaced, "every pin placed", " ".join(unplaced[:5]))
    result.check(not unmatched, "every pin in a group", " ".join(unmatched[:5]))
    result.check(not wrong, "pins on their edges", " ".join(wrong[:5]))

    # a pin must not sit where a macro meets its edge
    under = []
    for name, pin in signal.items():
        if pin["at"] is None:
            continue
        x, y = pin["at"]
        for box in boxes.values():
            near = abs(y - box[3]) < 1.2 or abs(y - box[1]) < 1.2
            if near and box[0] <= x <= box[2] and (abs(y - die[3]) < 0.5 or abs(y - die[1]) < 0.5):
                under.append(name)
                break
    result.check(not under, "no pin under a macro", " ".join(under[:5]))


def check_layers(level, design, spec, config_layer, result):
    top = LAYERS.index(spec["max_layer"])
    high = [name for name, pin in design["pins"].items()
            if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top and pin["use"] not in {"POWER", "GROUND"}]
    result.check(not high, f"signal pins at or below {spec['max_layer']}", " ".join(high[:5]))
    extra = design["special_layers"] - spec["supply_layers"]
    result.check(not extra, "supply layers", " ".join(sorted(design["special_layers"])))
    result.check(config_layer == spec["max_layer"], "flow's top routing layer", str(config_layer))


def check_keepout(design, sizes, result):
    die = design["die"]
    side = (die[3] - die[1]) / 6
    box = (die[2] - side, die[3] - side, die[2], die[3])
    tolerance = 0.01
    placement = any(kind == "PLACEMENT" and b[0] <= box[0] + tolerance and b[1] <= box[1] + tolerance
                    and b[2] >= box[2] - tolerance and b[3] >= box[3] - tolerance for kind, b in design["blockages"])
    result.check(placement, "keep-out placement blockage", f"{side:.2f} um square")
    routed = {kind for kind, b in design["blockages"] if kind in LAYERS and overlap(b, box)
              and b[0] <= box[0] + tolerance and b[1] <= box[1] + tolerance}
    result.check(routed >= set(LAYERS), "keep-out routing blockages", " ".join(sorted(routed)))
    inside = [name for name, (master, place) in design["components"].items()
              if place and overlap(footprint(place, sizes.get(master, (0.01, 0.01, False))), box)]
    result.check(not inside, "keep-out holds no cell", " ".join(inside[:5]))
    pins = [name for name, pin in design["pins"].items()
            if pin["at"] and box[0] - 0.5 <= pin["at"][0] <= box[2] + 0.5 and box[1] - 0.5 <= pin["at"][1] <= box[3] + 0.5]
    result.check(not pins, "keep-out holds no pin", " ".join(pins[:5]))
    wires = [layer for layer, wire in design["special_wires"] if overlap(wire, box)]
    result.check(not wires, "keep-out holds no supply wire", " ".join(sorted(set(wires))))


def check_chains(design, spec, result):
    components = design["components"]
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    loads = defaultdict(list)
    driver = {}
    clock = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            loads[net].append((inst, pin))
            master = components.get(inst, ("",))[0]
            if pin in {"QN", "Y"} or (master.startswith("SDFH") and pin == "QN"):
                driver[(inst, pin)] = net
            if pin == "CLK" and inst in flops:
                clock[inst] = net
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def follow(net, seen):
        """Flops reached from a net through buffers and inverters, and the scan output reached."""
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SI" and inst in flops:
                return inst
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    reached = follow(out, seen)
                    if reached:
                        return reached
        return None

    def reaches_port(net, seen):
        terms = design["nets"].get(net, [])
        ports = [pin for inst, pin in terms if inst == "PIN" and pin.startswith("scan_out")]
        if ports:
            return ports[0]
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("",))[0]
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    port = reaches_port(out, seen)
                    if port:
                        return port
        return None

    chained = set()
    chains = defaultdict(int)
    problems = []
    for pin_name in sorted(design["pins"]):
        if not pin_name.startswith("scan_in"):
            continue
        net = net_of.get(("PIN", pin_name))
        first = follow(net, {net}) if net else None
        if first is None:
            continue
        chain_clock = clock.get(first)
        inst, length, end = first, 0, None
        while inst:
            if inst in chained:
                problems.append(f"{inst} twice")
                break
            chained.add(inst)
            length += 1
            if clock.get(inst) != chain_clock:
                problems.append(f"{pin_name} changes clock at {inst}")
            out = net_of.get((inst, "QN"))
            nxt = follow(out, {out}) if out else None
            if nxt is None:
                end = reaches_port(out, {out}) if out else None
                last = inst
            inst = nxt
        if end is None:
            problems.append(f"{pin_name} reaches no scan output")
        elif "sync_q1" in last:
            problems.append(f"{pin_name} ends on the synchronizer stage {last}")
        chains[chain_clock] += 1
        print(f"     chain {pin_name} -> {end}: {length} flops on {chain_clock}")
    expected = spec["chains"]
    result.check(dict(chains) == expected, "chains per clock", ", ".join(f"{c} {n}" for c, n in sorted(chains.items())))
    loose = flops - chained
    result.check(not loose, "every scan flop in a chain", f"{len(loose)} outside" if loose else f"{len(chained)} flops")
    result.check(not problems, "chain structure", "; ".join(problems[:4]))
    plain = [name for name, (master, _) in components.items() if re.match(r"DFFHQN", master)]
    result.check(not plain, "no plain flop left unswapped", " ".join(plain[:5]))


def check_alignment(design, sizes, pins, result):
    """Each hub port pin straight above its adapter's pin, on the same track."""
    components = design["components"]
    hub_master, (hx, hy, horient) = components["u_hub"]
    worst = 0.0
    count = 0
    for index in range(4):
        master, (ax, ay, orient) = components[f"u_adapter{index}"]
        width = sizes[master][0]
        for name, (px, py) in pins[master].items():
            if not re.match(r"(dn|up)_", name):
                continue
            hub_pin = pins[hub_master].get(f"p{index}_{name}")
            if hub_pin is None:
                worst = float("inf")
                continue
            adapter_x = ax + (width - px if orient == "FN" else px)
            worst = max(worst, abs(adapter_x - (hx + hub_pin[0])))
            count += 1
    result.check(worst < 0.001, "hub port pins above adapter pins", f"{count} pins, largest offset {worst:.3f} um")


def check_port_groups(design, boxes, result):
    """Each hub port group under its own SRAMs, and its downstream buffer's
    read data within reach of the group's pins."""
    for port in range(4):
        xs = [pin["at"][0] for name, pin in design["pins"].items() if name.startswith(f"p{port}_") and pin["at"]]
        srams = {kind: box for name, box in boxes.items() for kind in ("dn", "up") if name.startswith(f"g_{kind}[{port}]")}
        if not xs or len(srams) != 2:
            result.check(False, f"port {port} group under its SRAMs", "pins or SRAMs missing")
            continue
        centre = (min(xs) + max(xs)) / 2
        west = min(box[0] for box in srams.values())
        east = max(box[2] for box in srams.values())
        result.check(west <= centre <= east, f"port {port} group under its SRAMs",
                     f"centre {centre:.1f} um, SRAMs {west:.1f} to {east:.1f} um")
        place = design["components"][next(n for n in design["components"] if n.startswith(f"g_dn[{port}]") and "u_ram" in n)][1]
        box = srams["dn"]
        edge = box[0] if place[2] in {"N", "FS"} else box[2]
        reach = max(abs(x - edge) for x in xs)
        result.check(reach <= DOWNSTREAM_REACH, f"port {port} downstream read data reach", f"{reach:.1f} um")


def check_top_band(design, sizes, boxes, result):
    """The die's aspect, and the channels between partitions: none of the
    top's cells between adapters, and under the hub only repeaters and the
    relay registers of the adapters' links, which belong between the register
    file and each adapter."""
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    result.check(abs(aspect - LEVELS["pta_top"]["aspect"]) <= ASPECT_TOLERANCE, "die aspect", f"{aspect:.3f}")
    adapters = sorted((b for n, b in boxes.items() if n.startswith("u_adapter")), key=lambda b: b[0])
    hub = boxes["u_hub"]
    edge = 0.001
    between = [(a[2] + edge, a[1] + edge, b[0] - edge, a[3] - edge) for a, b in zip(adapters, adapters[1:])]
    under = (hub[0] + edge, max(a[3] for a in adapters) + edge, hub[2] - edge, hub[1] - edge)
    stray, logic = [], []
    for name, (master, place) in design["components"].items():
        width, height, block = sizes.get(master, (0.0, 0.0, False))
        if block or place is None or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        box = footprint(place, (width, height))
        if any(overlap(box, channel) for channel in between):
            stray.append(name)
        elif overlap(box, under) and not re.match(REPEATERS, master) and not name.startswith(RELAYS):
            logic.append(name)
    result.check(not stray, "no cell between adapters", " ".join(stray[:5]))
    result.check(not logic, "only repeaters and link relays under the hub", " ".join(logic[:5]))


def config_top_layer(level):
    for path in (ROOT / "flow" / level / "config.mk", ROOT / "flow" / "common.mk"):
        match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", path.read_text(), re.M)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partitions' abstracts")
    parser.add_argument("--utilization", type=float, help="target in place of the level's, such as 0.55 for the final adapter")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: chains are not traced, since the clock tree splits the clock net")
    args = parser.parse_args()

    spec = dict(LEVELS[args.level])
    if args.utilization is not None:
        spec["utilization"] = args.utilization
    lefs = [PLATFORM / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                 "fakeram_256x64.lef", "fakeram7_64x256.lef")]
    pins = defaultdict(dict)
    inputs = {}
    sizes = read_lef_sizes(lefs + args.lef, pins, inputs)
    design = read_def(args.def_file)
    result = Result()

    if spec["utilization"] is not None:
        check_utilization(design, sizes, inputs, spec["utilization"], result)
    boxes = check_macros(args.level, design, sizes, spec, result)
    check_pins(design, spec, boxes, result)
    check_layers(args.level, design, spec, config_top_layer(args.level), result)
    if spec.get("port_groups"):
        check_port_groups(design, boxes, result)
    if spec.get("keepout"):
        check_keepout(design, sizes, result)
        check_alignment(design, sizes, pins, result)
        check_top_band(design, sizes, boxes, result)
    if args.routed:
        print("     chains not traced on a routed DEF (the scan shift simulation runs them)")
    else:
        check_chains(design, spec, result)

    print(f"{args.level}: {result.failed} checks failed")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
