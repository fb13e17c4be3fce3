#!/usr/bin/env python3
"""Compare the outline of two routed DEFs of one level: die, core, pins, macros or partitions, rows and power grid."""

import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
PARSED = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
SKIPPED = {"NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "NETS", "GROUPS", "FILLS", "SLOTS", "SCANCHAINS",
           "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
LISTED = 10
EDGES = ("W", "S", "E", "N")

# the hard instances that each level must hold, by master, and by name where
# the name is fixed by the floorplan
EXPECTED = {
    "pta_adapter": {"masters": {"fakeram_256x64": 6}, "names": {}},
    "pta_hub": {"masters": {"fakeram7_64x256": 8}, "names": {}},
    "pta_top": {"masters": {"pta_adapter": 4, "pta_hub": 1},
                "names": {"u_adapter0": "pta_adapter", "u_adapter1": "pta_adapter", "u_adapter2": "pta_adapter",
                          "u_adapter3": "pta_adapter", "u_hub": "pta_hub"}},
}


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = {}
        self.vias = {}
        self.macros = {}
        self.pins = {}
        self.special = {}


def statements(path):
    """Yield (section, line number, words) per statement; skipped sections yield nothing."""
    opener = gzip.open if path.endswith(".gz") else open
    section = None
    declared = counted = 0
    words = []
    start = 0
    ended = False
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise Unreadable(f"line {number}: text after END DESIGN")

            if section is not None and text == f"END {section}":
                if words:
                    raise Unreadable(f"line {start}: statement without ';' before END {section}")
                if section != "PROPERTYDEFINITIONS" and counted != declared:
                    raise Unreadable(f"{section} declares {declared} entries, {counted} found")
                section = None
                continue
            if section is None and not words and text == "END DESIGN":
                ended = True
                continue
            if section is None and not words and text == "PROPERTYDEFINITIONS":
                section = text
                continue
            if section in SKIPPED:
                if text.startswith("- "):
                    counted += 1
                continue

            if not words:
                start = number
            words.extend(text.split())
            if words[-1] != ";":
                continue
            statement, words = words[:-1], []

            if section is not None:
                if statement[0] != "-":
                    raise Unreadable(f"line {start}: cannot parse {section} entry: {' '.join(statement)[:80]}")
                counted += 1
                yield section, start, statement
            elif statement[0] in PARSED | SKIPPED:
                section = statement[0]
                counted = 0
                if len(statement) == 2 and statement[1].isdigit():
                    declared = int(statement[1])
                else:
                    raise Unreadable(f"line {start}: cannot parse section header: {' '.join(statement)}")
            elif statement[0] in HEADER:
                yield None, start, statement
            else:
                raise Unreadable(f"line {start}: cannot parse: {' '.join(statement)[:80]}")
    if words:
        raise Unreadable(f"line {start}: statement without ';' at the end of the file")
    if section is not None:
        raise Unreadable(f"{section} has no END")
    if not ended:
        raise Unreadable("no END DESIGN; the file is cut short")


def point(words, index, previous=None):
    """Read '( x y [extension] )' at index, with '*' for a repeated coordinate."""
    if words[index] != "(":
        raise ValueError(f"expected '(' at {words[index]!r}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"point of {len(values)} values")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ValueError("'*' without an earlier point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates) + tuple(values[2:]), end + 1


def parse_header(layout, words):
    keyword = words[0]
    if keyword == "DESIGN":
        layout.design = words[1]
    elif keyword == "UNITS":
        layout.units = tuple(words[1:])
    elif keyword == "DIEAREA":
        points = []
        index = 1
        while index < len(words):
            value, index = point(words, index)
            points.append(value)
        layout.die = tuple(points)
    elif keyword == "ROW":
        if len(words) < 6:
            raise ValueError("short ROW")
        name, site, x, y, orientation = words[1:6]
        rest = words[6:]
        if rest[:1] == ["DO"]:
            if rest[2] != "BY":
                raise ValueError("ROW DO without BY")
            if len(rest) > 4 and rest[4] != "STEP":
                raise ValueError(f"ROW option {rest[4]!r}")
        elif rest:
            raise ValueError(f"ROW option {rest[0]!r}")
        layout.rows[name] = (site, int(x), int(y), orientation, tuple(rest))


def parse_component(layout, words, cell):
    name, master = words[1], words[2]
    placement = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected {words[index]!r}")
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            location, index = point(words, index + 2)
            placement = (keyword, location, words[index])
            index += 1
        elif keyword == "UNPLACED":
            placement = ("UNPLACED",)
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 2
            if words[index] == "SOFT":
                index += 1
            index += 4
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise ValueError(f"component option {keyword!r}")
    if not cell.search(master):
        if name in layout.macros:
            raise ValueError(f"component {name} given twice")
        layout.macros[name] = (master, placement)


def parse_via(layout, words):
    layout.vias[words[1]] = tuple(words[2:])


def parse_pin(layout, words):
    name = words[1]
    fields = {}
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            fields[keyword] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            fields[keyword] = True
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                ports.append(port)
            if keyword in PLACEMENTS:
                location, index = point(words, index)
                port["placement"] = (keyword, location, words[index])
                index += 1
            elif keyword == "VIA":
                via = words[index]
                index += 1
                options = []
                while words[index] != "(":
                    options.append(words[index])
                    index += 1
                location, index = point(words, index)
                port["shapes"].append(("VIA", via, tuple(options), (location,)))
            else:
                layer = words[index]
                index += 1
                options = []
                while words[index] != "(":
                    options.append(words[index])
                    index += 1
                points = []
                previous = None
                while index < len(words) and words[index] == "(":
                    previous, index = point(words, index, previous)
                    points.append(previous)
                if keyword == "LAYER" and len(points) != 2:
                    raise ValueError(f"pin rectangle of {len(points)} points")
                port["shapes"].append((keyword, layer, tuple(options), tuple(points)))
        else:
            raise ValueError(f"pin option {keyword!r}")
    for port in ports:
        port["shapes"].sort()
    if name in layout.pins:
        raise ValueError(f"pin {name} given twice")
    layout.pins[name] = (tuple(sorted(fields.items())),
                         tuple((tuple(port["shapes"]), port["placement"]) for port in ports))


def parse_wiring(words, index, status, wires):
    """Read a special wire and its NEW segments from index; return the index after them."""
    while True:
        layer, width = words[index], words[index + 1]
        index += 2
        options = []
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            options.append((words[index + 1], words[index + 2]))
            index += 3
        points = []
        vias = []
        previous = None
        while index < len(words) and words[index] not in ("+", "NEW"):
            if words[index] == "(":
                previous, index = point(words, index, previous)
                points.append(previous)
            elif words[index] == "MASK":
                options.append(("MASK", words[index + 1]))
                index += 2
            else:
                if previous is None:
                    raise ValueError(f"via {words[index]!r} before a point")
                via = [words[index], previous]
                index += 1
                if index < len(words) and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise ValueError("via array without BY and STEP")
                    via.extend(words[index + 1:index + 7:2] + [words[index + 6]])
                    index += 7
                vias.append(tuple(via))
        if not points:
            raise ValueError(f"wire on {layer} without points")
        wires[(status, layer, width, tuple(sorted(options)), tuple(points), tuple(vias))] += 1
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def parse_special(layout, words):
    name = words[1]
    connections = []
    fields = {}
    wires = collections.Counter()
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(tuple(words[index + 1:end]))
        index = end + 1
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected {words[index]!r}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = parse_wiring(words, index, keyword, wires)
        elif keyword == "SHIELD":
            index = parse_wiring(words, index + 1, f"SHIELD {words[index]}", wires)
        elif keyword in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            points = []
            while index < len(words) and words[index] == "(":
                value, index = point(words, index)
                points.append(value)
            wires[(keyword, layer, tuple(points))] += 1
        elif keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
            fields[keyword] = words[index]
            index += 1
        else:
            raise ValueError(f"special net option {keyword!r}")
    layout.special[name] = (tuple(sorted(connections)), tuple(sorted(fields.items())), wires)


def read(path, cell):
    layout = Layout()
    parsers = {None: parse_header, "VIAS": parse_via, "PINS": parse_pin, "SPECIALNETS": parse_special}
    for section, number, words in statements(path):
        try:
            if section == "COMPONENTS":
                parse_component(layout, words, cell)
            else:
                parsers[section](layout, words)
        except (ValueError, IndexError) as error:
            raise Unreadable(f"line {number}: cannot parse {section or words[0]} ({error}): {' '.join(words)[:80]}")
    for key, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise Unreadable(f"no {key}")
    return layout


def compare_tables(label, base, final, differences):
    """Compare two name-keyed tables and note every name that is missing or differs."""
    missing = sorted(base.keys() - final.keys())
    added = sorted(final.keys() - base.keys())
    changed = sorted(name for name in base.keys() & final.keys() if base[name] != final[name])
    notes = [f"{name} only in base" for name in missing] + [f"{name} only in final" for name in added]
    notes += [f"{name} differs: base {describe(base[name])}, final {describe(final[name])}" for name in changed]
    differences.extend(f"{label}: {note}" for note in notes)
    return len(notes)


def describe(value):
    text = repr(value)
    return text if len(text) <= 160 else text[:157] + "..."


def box(points):
    xs = [value[0] for value in points]
    ys = [value[1] for value in points]
    return min(xs), min(ys), max(xs), max(ys)


def box_size(layout, corners):
    scale = int(layout.units[-1]) if layout.units[-1].isdigit() else 1
    left, bottom, right, top = corners
    return f"{(right - left) / scale:.3f} x {(top - bottom) / scale:.3f} um"


def core(layout):
    """Return the box that the rows span, or None without rows."""
    if not layout.rows:
        return None
    lefts, rights = [], []
    for _, x, _, _, rest in layout.rows.values():
        count = int(rest[1]) if rest[:1] == ("DO",) else 1
        step = int(rest[5]) if len(rest) > 4 else 0
        lefts.append(x)
        rights.append(x + count * step)

    # rows abut, so the row height is the smallest step between row origins
    origins = sorted({row[2] for row in layout.rows.values()})
    height = min(upper - lower for lower, upper in zip(origins, origins[1:])) if len(origins) > 1 else 0
    return min(lefts), origins[0], max(rights), origins[-1] + height


def pin_order(layout):
    """Return the signal pins of each die edge, sorted along it, by the edge nearest each pin's place."""
    left, bottom, right, top = box(layout.die)
    sides = {side: [] for side in EDGES + ("unplaced",)}
    for name, (fields, ports) in layout.pins.items():
        fields = dict(fields)
        if fields.get("SPECIAL") or fields.get("USE") in ("POWER", "GROUND"):
            continue
        for shapes, placement in ports:
            if placement is None:
                sides["unplaced"].append((0, name))
                continue
            x, y = placement[1][:2]
            distance = {"W": x - left, "S": y - bottom, "E": right - x, "N": top - y}
            side = min(EDGES, key=distance.get)
            sides[side].append((y if side in ("W", "E") else x, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in sides.items()}


def compare_order(base, final, differences):
    base_order, final_order = pin_order(base), pin_order(final)
    differing = 0
    for side in base_order:
        base_names, final_names = base_order[side], final_order[side]
        if base_names == final_names:
            continue
        differing += 1
        position = next((index for index, (one, other) in enumerate(zip(base_names, final_names)) if one != other),
                        min(len(base_names), len(final_names)))
        base_name = base_names[position] if position < len(base_names) else "the end"
        final_name = final_names[position] if position < len(final_names) else "the end"
        differences.append(f"pin order: edge {side} has {len(base_names)} pins in base, {len(final_names)} in final, "
                           f"first differing at place {position} (base {base_name}, final {final_name})")
    counts = ", ".join(f"{side} {len(base_order[side])}" for side in EDGES)
    if base_order["unplaced"]:
        counts += f", {len(base_order['unplaced'])} unplaced"
    return f"{counts} signal pins along the edges", differing


def check_expected(layout, level, revision, problems):
    """Note every way in which a DEF's hard instances differ from what the level must hold."""
    expected = EXPECTED[level]
    masters = collections.Counter(master for master, _ in layout.macros.values())
    found = sum(min(masters[master], count) for master, count in expected["masters"].items())
    wanted = sum(expected["masters"].values())
    if found == 0:
        problems.append(f"{revision} DEF holds none of the {wanted} expected instances")
    for master in sorted(expected["masters"].keys() | masters.keys()):
        if masters[master] != expected["masters"].get(master, 0):
            problems.append(f"{revision} DEF holds {masters[master]} {master}, "
                            f"expected {expected['masters'].get(master, 0)}")
    for name, master in sorted(expected["names"].items()):
        if name not in layout.macros:
            problems.append(f"{revision} DEF has no {name}")
        elif layout.macros[name][0] != master:
            problems.append(f"{revision} DEF has {name} of {layout.macros[name][0]}, expected {master}")
    for name, (master, placement) in sorted(layout.macros.items()):
        if placement is None or placement[0] not in PLACEMENTS:
            problems.append(f"{revision} DEF has {name} ({master}) not placed")


def compare_grid(base, final, differences):
    """Compare the special nets, their wires as multisets, and the DEF's own vias that the wires use."""
    differing = compare_tables("special nets", {name: entry[:2] for name, entry in base.special.items()},
                               {name: entry[:2] for name, entry in final.special.items()}, differences)
    wires = 0
    used_vias = set()
    for name in sorted(base.special.keys() & final.special.keys()):
        base_wires, final_wires = base.special[name][2], final.special[name][2]
        wires += sum(base_wires.values())
        for wire in list(base_wires) + list(final_wires):
            if len(wire) == 6:
                used_vias.update(via[0] for via in wire[5])
        only_base = base_wires - final_wires
        only_final = final_wires - base_wires
        if only_base or only_final:
            differing += 1
            differences.append(f"special net {name}: {sum(only_base.values())} wires only in base, "
                               f"{sum(only_final.values())} only in final")
            differences.extend(f"special net {name}: base only {describe(wire)}" for wire in list(only_base)[:3])
            differences.extend(f"special net {name}: final only {describe(wire)}" for wire in list(only_final)[:3])
    grid = (f"{len(base.special)} special nets ({', '.join(sorted(base.special))}), {wires} wires", differing)

    base_vias = {name: base.vias[name] for name in used_vias if name in base.vias}
    final_vias = {name: final.vias[name] for name in used_vias if name in final.vias}
    vias = (f"{len(base_vias)} defined in the DEF, {len(used_vias - base.vias.keys())} from the LEF",
            compare_tables("grid vias", base_vias, final_vias, differences))
    return grid, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base revision's routed DEF")
    parser.add_argument("final", help="the final revision's routed DEF")
    parser.add_argument("--level", choices=sorted(EXPECTED),
                        help="the level that both DEFs must be; by default the base DEF's design")
    parser.add_argument("--cell-pattern", default=CELL.pattern,
                        help="regular expression for standard-cell masters; every other component is a macro")
    args = parser.parse_args()
    cell = re.compile(args.cell_pattern)

    layouts = {}
    for revision, path in (("base", args.base), ("final", args.final)):
        try:
            layouts[revision] = read(path, cell)
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            print(f"{path}: cannot read: {error}")
            level = f"{args.level} cannot be compared, " if args.level else ""
            print(f"OUTLINE FAIL: {level}the {revision} DEF cannot be read")
            return 1
    base, final = layouts["base"], layouts["final"]
    print(f"base  {args.base}")
    print(f"final {args.final}")

    # header
    level = args.level or base.design
    differences = []
    for label, base_value, final_value in (("design", base.design, final.design), ("units", base.units, final.units)):
        if base_value != final_value:
            differences.append(f"{label}: base {base_value}, final {final_value}")
    if level != base.design:
        differences.append(f"design: base {base.design}, expected {level}")
    header = len(differences)

    # hard instances that the level must hold
    if level not in EXPECTED:
        print(f"OUTLINE FAIL: no expected instances are known for {level}")
        return 1
    problems = []
    check_expected(base, level, "base", problems)
    check_expected(final, level, "final", problems)
    differences.extend(f"expected: {problem}" for problem in problems)

    # die and core
    results = {"die area": (box_size(base, box(base.die)), int(base.die != final.die))}
    if base.die != final.die:
        differences.append(f"die area: base {base.die}, final {final.die}")
    base_core, final_core = core(base), core(final)
    results["core"] = (box_size(base, base_core) if base_core else "no rows", int(base_core != final_core))
    if base_core != final_core:
        differences.append(f"core: base {base_core}, final {final_core}")

    # pins, hard instances and rows by name
    shapes = sum(len(port_shapes) for _, ports in base.pins.values() for port_shapes, _ in ports)
    results["pins"] = (f"{len(base.pins)} pins, {shapes} shapes",
                       compare_tables("pins", base.pins, final.pins, differences))
    results["pin order"] = compare_order(base, final, differences)
    masters = collections.Counter(master for master, _ in base.macros.values())
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    wanted = sum(EXPECTED[level]["masters"].values())
    results["instances"] = (f"{len(base.macros)} by name ({kinds or 'none'})",
                            compare_tables("instances", base.macros, final.macros, differences))
    results["rows"] = (f"{len(base.rows)} rows", compare_tables("rows", base.rows, final.rows, differences))

    results["power grid"], results["grid vias"] = compare_grid(base, final, differences)

    print(f"level {level}")
    print(f"  {'expected':<12} {wanted} instances in each DEF: {'held' if not problems else f'{len(problems)} faults'}")
    for label, (summary, differing) in results.items():
        print(f"  {label:<12} {summary}: {'same' if differing == 0 else f'{differing} differ'}")
    for note in differences[:LISTED * len(results)]:
        print(f"  {note}")
    if len(differences) > LISTED * len(results):
        print(f"  ... {len(differences) - LISTED * len(results)} more")

    if differences:
        failed = (["the DEF header"] if header else []) + (["the expected instances"] if problems else [])
        failed += [label for label, (_, differing) in results.items() if differing]
        print(f"OUTLINE FAIL: {level} differs in {', '.join(failed)}")
        return 1
    print(f"OUTLINE PASS: {level} has the same die, core, pins, instances, rows and power grid in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
