#!/usr/bin/env python3
"""Derive the outline, macro places and pin groups of a level.

The outlines follow from the cell areas of the first synthesis of each level
(flow/outline.toml), the SRAM footprints in the platform's LEF and the
utilization targets. The hub's SRAM row sets where the adapters' link groups
stand, and the hub and the top then line up with the adapters, so every level
is derived on each call and only the named level's files are written.
"""

import argparse
import math
import os
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = PLATFORM / "lef"

# ASAP7 grid, in um
SITE = 0.054
ROW = 0.270
M5_OFFSET, M5_PITCH = 0.012, 0.048
M4_OFFSET, M4_PITCH = 0.012, 0.048
# six M2 tracks a row besides the rail
M2_PITCH = 0.270 / 6
M3_PITCH = 0.036
M6_OFFSET, M6_PITCH = 0.016, 0.064
# a partition placed at a multiple of this lands on the site grid and on the
# M3 to M5 tracks of the top
PLACE_GRID = 0.432

UTILIZATION = {"pta_adapter": 0.51, "pta_hub": 0.53}
CHANNEL = 12.0
ASPECT = 2.5
PARTITION_MARGIN = 1.08
TOP_MARGIN = 1.08
# rows under the adapters for the top's port buffers
TOP_STRIP = 4.05

# hold buffers that the SRAMs' 50 ps hold needs on each input
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
CLOCK_SINKS_PER_BUFFER = 20
CLOCK_BUFFER = "BUFx4_ASAP7_75t_L"
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_PITCH = 25.0
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"

# egress banks in two facing columns with the bank logic between them
EGRESS_CHANNEL = 10.8
# Rows between SRAMs stacked in a column. The lowest pins of the upper SRAM sit
# at its bottom edge, and with the two abutted the router could reach them only
# against the lower SRAM's obstruction.
STACK_GAP = 4 * 0.270
# rows at the hub's west end for the configuration registers and their pins,
# which would otherwise meet the back of the first SRAM
HUB_WEST_STRIP = 10.8
PIN_EDGE_CLEARANCE = 2.0
# Wires that leave an SRAM pin edge down its channel to the port pins: the
# read data of a downstream buffer or the write data of an upstream one, with
# address and controls. A channel in front of one edge carries them on its own
# M3 and M5 tracks (less the M5 straps and the router's 25% reserve) at this
# fill. A channel between two edges is narrower than twice that, since each
# edge's wires can also leave over its own SRAM on M6 and M5.
CHANNEL_WIRES_PER_EDGE = 264
CHANNEL_FILL = 0.9
M5_STRAP_SHARE = 0.312 / 5.4
ROUTER_RESERVE = 0.25
HUB_PAIR_CHANNEL = 10.8
# rows under the SRAM row for the port registers and the buses along the hub
HUB_SOUTH_STRIP = 13.5


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def nm(value):
    return int(round(value * 1000))


def lef_macro(path, name):
    text = Path(path).read_text()
    body = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not body:
        sys.exit(f"{name} not found in {path}")
    return body.group(1)


def macro_size(lef, name):
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_macro(lef, name)).groups()
    return float(width), float(height)


def macro_inputs(lef, name):
    pins = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", lef_macro(lef, name))
    return sum(1 for pin, way in pins if way == "INPUT" and pin != "clk")


def cell_area(name):
    width, height = macro_size(LEF / "asap7sc7p5t_28_L_1x_220121a.lef", name)
    return width * height


def netlist_ports(path, module):
    """Port names, directions and widths from a synthesized netlist."""
    text = Path(path).read_text()
    body = re.search(rf"module {module}\b(.*?)endmodule", text, re.S)
    if not body:
        sys.exit(f"module {module} not found in {path}")
    ports = {}
    for way, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (way, width)
    return ports


@dataclass
class Slots:
    """Pins on one edge and layer, one every step um from first."""
    edge: str
    layer: str
    first: float
    step: float
    patterns: list
    count: int

    def position(self, index):
        return round(self.first + index * self.step, 4)

    def span(self):
        ends = (self.position(0), self.position(self.count - 1))
        return min(ends), max(ends)


@dataclass
class Level:
    name: str
    die: tuple = (0.0, 0.0)
    core: tuple = (0.0, 0.0, 0.0, 0.0)
    macros: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    keepout: tuple = ()
    channels: list = field(default_factory=list)
    # boxes that hold the level's own standard cells, if any
    region: list = field(default_factory=list)
    # placement blockages: x0 y0 x1 y1 and the highest cell density in
    # percent, 0 for none at all
    blockages: list = field(default_factory=list)
    chains: list = field(default_factory=lambda: [("clk", [0, 1, 2, 3])])
    notes: dict = field(default_factory=dict)


def count_pins(ports, patterns):
    total = 0
    for pattern in patterns:
        if pattern.endswith("\\]"):
            total += 1
            continue
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        total += sum(width for name, (way, width) in ports.items() if regex.match(name))
    return total


def track(value, offset, pitch, up=False):
    return round(offset + snap(value - offset, pitch, up), 4)


def standard_cell_area(record, sram, srams):
    """Cell area expected once the clock tree and hold repair are in.

    The synthesized cells with the scan swap grow by the share that the first
    placement of the level added (repair buffers and larger drives); the clock
    tree and the SRAMs' hold buffers come on top. Taps follow from the outline.
    """
    parts = {"synthesized": record["cell_area"]}
    parts["scan swap"] = record["registers"] * (cell_area(SCAN_FLOP) - cell_area(PLAIN_FLOP))
    parts["placement"] = (parts["synthesized"] + parts["scan swap"]) * (record.get("placement_growth", 1.0) - 1.0)
    parts["clock tree"] = record["registers"] / CLOCK_SINKS_PER_BUFFER * cell_area(CLOCK_BUFFER)
    parts["SRAM hold buffers"] = srams * macro_inputs(LEF / f"{sram}.lef", sram) * HOLD_BUFFERS_PER_INPUT * cell_area(HOLD_BUFFER)
    return parts


def tap_area(width, height):
    """Taps every TAP_PITCH um along each row, and one at each end of a row."""
    rows = height / ROW
    return rows * (width / TAP_PITCH + 2) * cell_area(TAP_CELL)


# adapter link pins in the order that the hub's port groups repeat
ADAPTER_LINK = ["dn_valid", "dn_data", "dn_last", "dn_ready", "up_valid", "up_data", "up_last", "up_ready"]
ADAPTER_OTHER = ["clk", "rst_n", "cfg_*", "sts_*", "test_mode", "scan_en"]
ADAPTER_SCAN = ["scan_in", "scan_out"]
ADAPTER_TX = ["tp_tx_valid", "tp_tx_sop", "tp_tx_data", "tp_tx_ready"]
ADAPTER_RX = ["tp_rx_valid", "tp_rx_sop", "tp_rx_data", "tp_rx_ready"]
HUB_FABRIC = ["fab_dn_valid", "fab_dn_data", "fab_dn_last", "fab_dn_ready",
              "fab_up_valid", "fab_up_data", "fab_up_last", "fab_up_ready", "fab_up_accept"]
# The hub's west edge takes its 620 configuration, status, clock and scan pins
# on two layers, every third track of each, so that the top's wires can reach
# them from its register file.
HUB_WEST_M4 = ["clk", "rst_n", "test_mode", "scan_en", "cfg_mem_base", "cfg_mem_limit"]
HUB_WEST_M6 = ["cfg_bus_*", "cfg_completer_id", "cfg_io_*", "cfg_port_enable", "cfg_stop", "sts_*"]
HUB_SCAN = ["scan_in", "scan_out"]
# 256-bit data each way with valid, ready, last and the three accept bits.
# The hub's row, and through it the adapter's link pins, are laid out for these.
FABRIC_PINS = 521
# the top's own chains; those of the partitions leave beside each partition
TOP_WEST = ["clk", "rst_n", "pclk", "presetn", "apb_*", "test_mode", "scan_en",
            "scan_in\\[20\\]", "scan_in\\[21\\]", "scan_out\\[20\\]", "scan_out\\[21\\]"]


def scan_bits(chains):
    """Scan inputs then outputs of the given chains, as single-bit port names."""
    return [f"scan_{way}\\[{chain}\\]" for way in ("in", "out") for chain in chains]


def adapter(record, ports, link_offset=None):
    """The adapter; link_offset is the distance from the inner (east) edge of
    the die to the centre of the hub link group."""
    level = Level("pta_adapter")
    sram = "fakeram_256x64"
    sram_w, sram_h = macro_size(LEF / f"{sram}.lef", sram)
    parts = standard_cell_area(record, sram, 6)
    cells = sum(parts.values())
    macros = 6 * sram_w * sram_h

    # nearly square, a little taller than wide as the plan has it; the taps
    # follow from the outline, so it is sized twice
    taps = 0.0
    for _ in range(2):
        free = (cells + taps) / UTILIZATION[level.name]
        height = snap(math.sqrt((free + macros) * 1.04), ROW, up=True)
        width = snap((free + macros) / height, SITE, up=True)
        taps = tap_area(width, height)
    if height < 2 * sram_h + 14.0:
        sys.exit("adapter too short for two banks and a row strip")

    left = bottom = PARTITION_MARGIN
    core = (left, bottom, round(left + width, 4), round(bottom + height, 4))
    die_w = core[2] + PARTITION_MARGIN
    # the die width must be 24 nm past the M5 grid so that a mirrored copy's
    # pins fall on the top's tracks
    while (nm(die_w) - 24) % 48:
        die_w = round(die_w + 0.001, 4)
    level.die = (die_w, round(core[3] + PARTITION_MARGIN, 4))
    level.core = core

    # egress banks: two columns facing a shared channel at the north-west
    x_west = core[0]
    x_east = snap(core[0] + sram_w + EGRESS_CHANNEL, SITE, up=True)
    y_top = snap(core[3] - 2 * sram_h - STACK_GAP - core[1], ROW) + core[1]
    egress = []
    for row in range(2):
        y = round(y_top + row * (sram_h + STACK_GAP), 4)
        egress.append((x_west, y, "MY"))
        egress.append((x_east, y, "R0"))
    level.macros.append((sram, "u_banks.*", egress))

    # reassembly banks: one column at the south-east, pins facing west
    x_rx = snap(core[2] - sram_w, SITE)
    level.macros.append((sram, "u_rx.*", [(x_rx, core[1], "R0"), (x_rx, round(core[1] + sram_h + STACK_GAP, 4), "R0")]))

    # hub interface at the north edge, the link group where the hub's SRAMs
    # for the port stand, and the other pins on its west side
    link = count_pins(ports, ADAPTER_LINK)
    other = count_pins(ports, ADAPTER_OTHER)
    if link_offset is None:
        link_offset = PIN_EDGE_CLEARANCE + link * M5_PITCH / 2
    link_first = track(level.die[0] - link_offset - (link - 1) * M5_PITCH / 2, M5_OFFSET, M5_PITCH)
    link_last = round(link_first + (link - 1) * M5_PITCH, 4)
    if link_last > level.die[0] - PIN_EDGE_CLEARANCE:
        sys.exit("adapter link group runs past the east edge")
    other_last = round(link_first - 10 * M5_PITCH, 4)
    other_first = round(other_last - (other - 1) * M5_PITCH, 4)
    if other_first < x_east + sram_w + PIN_EDGE_CLEARANCE:
        sys.exit("adapter configuration pins would lie over the egress banks")
    level.pins.append(Slots("N", "M5", other_first, M5_PITCH, ADAPTER_OTHER, other))
    level.pins.append(Slots("N", "M5", link_first, M5_PITCH, ADAPTER_LINK, link))

    # transport at the south edge: transmit under the egress channel,
    # receive beside the reassembly column
    tx = count_pins(ports, ADAPTER_TX)
    rx = count_pins(ports, ADAPTER_RX)
    tx_centre = (x_west + sram_w + x_east) / 2
    tx_first = track(tx_centre - tx * M5_PITCH / 2, M5_OFFSET, M5_PITCH)
    rx_first = track(x_rx - PIN_EDGE_CLEARANCE - rx * M5_PITCH, M5_OFFSET, M5_PITCH)
    level.pins.append(Slots("S", "M5", tx_first, M5_PITCH, ADAPTER_TX, tx))
    level.pins.append(Slots("S", "M5", rx_first, M5_PITCH, ADAPTER_RX, rx))

    # scan data beside the transmit group, so that the top's scan pins can sit
    # under them
    scan_pins = count_pins(ports, ADAPTER_SCAN)
    level.pins.append(Slots("S", "M5", round(tx_first - (scan_pins + 10) * M5_PITCH, 4), M5_PITCH, ADAPTER_SCAN, scan_pins))

    level.notes = {f"{name} area": value for name, value in parts.items()}
    level.notes.update({
        "tap area": taps, "standard cell area": cells + taps, "free core area": width * height - macros,
        "core": f"{width:.3f} x {height:.3f}", "die": f"{level.die[0]:.3f} x {level.die[1]:.3f}",
        "utilization target": UTILIZATION[level.name],
        "utilization of free area": (cells + taps) / (width * height - macros),
    })
    return level


def adapter_places(adapter_level, origin_x, origin_y):
    """Lower-left corners and orientations of the four adapters."""
    places = []
    # a pitch on the placement grid that keeps each channel at most CHANNEL wide
    pitch = snap(adapter_level.die[0] + CHANNEL, PLACE_GRID)
    first = snap(origin_x, PLACE_GRID, up=True)
    for index in range(4):
        places.append((round(first + index * pitch, 4), origin_y, "R0" if index < 2 else "MY"))
    return places


def adapter_link_global(adapter_level, place):
    """Global x of each adapter link pin, in the order of its slots."""
    slots = next(s for s in adapter_level.pins if s.patterns == ADAPTER_LINK)
    x0, _, orient = place
    local = [slots.position(index) for index in range(slots.count)]
    if orient == "MY":
        return [round(x0 + adapter_level.die[0] - x, 4) for x in local]
    return [round(x0 + x, 4) for x in local]


def channel_width(edges):
    """Width of a channel in front of one pin edge or between two."""
    per_um = (1 / M3_PITCH + (1 - M5_STRAP_SHARE) / M5_PITCH) * (1 - ROUTER_RESERVE)
    if edges == 1:
        return snap(CHANNEL_WIRES_PER_EDGE / per_um / CHANNEL_FILL, SITE, up=True)
    return HUB_PAIR_CHANNEL


def hub_row():
    """The hub's SRAM row from west to east, in core coordinates.

    Each port's upstream buffer, whose read data goes to the merge, faces the
    centre or its pair channel, so that past any SRAM at most the broadcast
    write data and one port's read data run to the centre. The inner ports'
    downstream buffers face channels of their own.
    """
    sram = "fakeram7_64x256"
    sram_w, _ = macro_size(LEF / f"{sram}.lef", sram)
    gap = snap(FABRIC_PINS * M5_PITCH + 2 * PIN_EDGE_CLEARANCE, SITE, up=True)
    pair = channel_width(2)
    single = channel_width(1)
    # (kind, name, width, orientation), with R0 facing the pins west and MY east
    items = [("strip", "west", HUB_WEST_STRIP, None),
             ("sram", "dn0", sram_w, "MY"), ("channel", "port 0", pair, None), ("sram", "up0", sram_w, "R0"),
             ("sram", "dn1", sram_w, "MY"), ("channel", "port 1", single, None), ("sram", "up1", sram_w, "MY"),
             ("gap", "centre", gap, None),
             ("sram", "up2", sram_w, "R0"), ("channel", "port 2", single, None), ("sram", "dn2", sram_w, "R0"),
             ("sram", "up3", sram_w, "MY"), ("channel", "port 3", pair, None), ("sram", "dn3", sram_w, "R0")]
    row = {}
    x = 0.0
    previous = None
    for kind, name, width, orient in items:
        # SRAMs back to back stay two sites apart, since their M4
        # obstructions count as wide metal, which keeps 72 nm
        if kind == previous == "sram":
            x = round(x + 2 * SITE, 4)
        row[name] = (kind, x, width, orient)
        x = snap(x + width, SITE, up=True)
        previous = kind
    return row, x


def hub(record, ports, adapter_level, row, row_width):
    level = Level("pta_hub")
    sram = "fakeram7_64x256"
    sram_w, sram_h = macro_size(LEF / f"{sram}.lef", sram)
    parts = standard_cell_area(record, sram, 8)
    cells = sum(parts.values())
    macros = 8 * sram_w * sram_h

    # the adapters' link groups, placed as the top places them
    places = adapter_places(adapter_level, TOP_MARGIN, 0.0)
    links = [adapter_link_global(adapter_level, place) for place in places]

    # placed so that port 1's group lies under its upstream buffer
    _, x, _, _ = row["up1"]
    group_centre = (links[1][0] + links[1][-1]) / 2
    hub_x = snap(group_centre - (PARTITION_MARGIN + x + sram_w / 2), PLACE_GRID)

    # The row sets the width, with rows at the east end where port 3's group
    # reaches past the last SRAM, and the utilization target sets the height.
    east_pin = max(max(g) for g in links) - hub_x
    east_strip = max(0.0, snap(east_pin + PIN_EDGE_CLEARANCE - 2 * PARTITION_MARGIN - row_width, SITE, up=True))
    width = round(row_width + east_strip, 4)
    taps = 0.0
    for _ in range(2):
        free = (cells + taps) / UTILIZATION[level.name]
        height = snap((free + macros) / width, ROW, up=True)
        taps = tap_area(width, height)
    strip = height - sram_h
    if strip < HUB_SOUTH_STRIP:
        sys.exit(f"hub strip of {strip:.2f} um is under the {HUB_SOUTH_STRIP} um that the port registers need")

    left = bottom = PARTITION_MARGIN
    core = (left, bottom, round(left + width, 4), round(bottom + height, 4))
    level.core = core
    level.die = (round(core[2] + PARTITION_MARGIN, 4), round(core[3] + PARTITION_MARGIN, 4))

    level.notes["top x"] = hub_x

    # SRAM row flush with the north edge
    y = round(core[1] + snap(core[3] - core[1] - sram_h, ROW), 4)
    for prefix, pattern in (("dn", "g_dn*"), ("up", "g_up*")):
        spots = []
        for port in range(4):
            _, x, _, orient = row[f"{prefix}{port}"]
            spots.append((round(core[0] + x, 4), y, orient))
        level.macros.append((sram, pattern, spots))
    level.channels = [(round(core[0] + x, 4), round(core[0] + x + w, 4)) for kind, x, w, _ in row.values() if kind == "channel"]

    # port groups at the south edge, straight above each adapter's pins
    for port, globals_x in enumerate(links):
        local = [round(g - hub_x, 4) for g in globals_x]
        step = round(local[1] - local[0], 4)
        patterns = [f"p{port}_{name}" for name in ADAPTER_LINK]
        if min(local) < PIN_EDGE_CLEARANCE or max(local) > level.die[0] - PIN_EDGE_CLEARANCE:
            sys.exit(f"hub port {port} pins fall outside the hub")
        level.pins.append(Slots("S", "M5", local[0], step, patterns, len(local)))

    # fabric at the north edge over the centre gap
    fabric = count_pins(ports, HUB_FABRIC)
    if fabric != FABRIC_PINS:
        sys.exit(f"the hub has {fabric} fabric pins, and its row was sized for {FABRIC_PINS}")
    _, gap_west, gap, _ = row["centre"]
    gap_centre = core[0] + gap_west + gap / 2
    fabric_first = track(gap_centre - fabric * M5_PITCH / 2, M5_OFFSET, M5_PITCH)
    level.pins.append(Slots("N", "M5", fabric_first, M5_PITCH, HUB_FABRIC, fabric))
    scan_pins = count_pins(ports, HUB_SCAN)
    level.pins.append(Slots("N", "M5", round(fabric_first - (scan_pins + 10) * M5_PITCH, 4), M5_PITCH, HUB_SCAN, scan_pins))

    # configuration, status, clock, reset and scan at the west edge
    for layer, offset, pitch, patterns in (("M4", M4_OFFSET, M4_PITCH, HUB_WEST_M4), ("M6", M6_OFFSET, M6_PITCH, HUB_WEST_M6)):
        west = count_pins(ports, patterns)
        step = 3 * pitch
        if west * step > level.die[1] - 2 * PARTITION_MARGIN:
            sys.exit(f"the hub's west pins on {layer} run past its edge")
        west_first = track(level.die[1] / 2 - west * step / 2, offset, pitch)
        level.pins.append(Slots("W", layer, west_first, step, patterns, west))

    level.notes.update({f"{name} area": value for name, value in parts.items()})
    level.notes.update({
        "tap area": taps, "standard cell area": cells + taps, "free core area": width * height - macros,
        "core": f"{width:.3f} x {height:.3f}", "die": f"{level.die[0]:.3f} x {level.die[1]:.3f}",
        "south strip": strip,
        "channels": " ".join(f"{b - a:.3f}" for a, b in level.channels),
        "centre gap": gap,
        "east strip": east_strip,
        "utilization target": UTILIZATION[level.name],
        "utilization of free area": (cells + taps) / (width * height - macros),
    })
    return level


def link_offset(adapter_level, row):
    """Distance from an adapter's inner edge to its link group's centre that
    puts the groups of ports 1 and 2 under the hub's inner upstream buffers."""
    places = adapter_places(adapter_level, TOP_MARGIN, 0.0)
    pitch = places[2][0] - places[1][0]
    centres = row["up2"][1] - row["up1"][1]
    return (centres - pitch + adapter_level.die[0]) / 2


def top(record, ports, adapter_level, hub_level):
    level = Level("pta_top", chains=[("clk", [20]), ("pclk", [21])])
    adapter_w, adapter_h = adapter_level.die
    hub_w, hub_h = hub_level.die

    # Every configuration and status wire to the partitions leaves the top's
    # logic at the west end, and the only horizontal tracks out of it are
    # those of the channel under the hub and of the band over it, from which
    # the adapters' wires drop on M7. The band is sized to take the wires of
    # all four adapters and of the hub's west edge on its own, less the
    # router's reserve, at the fill of the hub's channels; a first global route
    # with a band sized for three adapters alone found 1,941 nets to cross the
    # west end's edge against 1,251 tracks.
    other = next(slots.count for slots in adapter_level.pins if slots.patterns == ADAPTER_OTHER)
    hub_west = sum(slots.count for slots in hub_level.pins if slots.edge == "W")
    per_um = (1 / M2_PITCH + 1 / M4_PITCH + 1 / M6_PITCH) * (1 - ROUTER_RESERVE) * CHANNEL_FILL
    north_strip = snap((4 * other + hub_west) / per_um, ROW, up=True)

    core_x0 = TOP_MARGIN
    core_y0 = TOP_MARGIN
    adapter_y = snap(core_y0 + TOP_STRIP, ROW, up=True)
    # on the M4 and M6 grids both, for the hub's west pins
    hub_y = snap(adapter_y + adapter_h + CHANNEL, 3 * M6_PITCH)
    core_y1 = snap(hub_y + hub_h + north_strip, ROW, up=True)
    die_h = round(core_y1 + TOP_MARGIN, 4)

    # 2.5:1, the width beyond the adapter row at the west end for the top's
    # own logic beside the APB pins
    places = adapter_places(adapter_level, core_x0, adapter_y)
    row_width = places[-1][0] + adapter_w - places[0][0]
    die_w = snap(ASPECT * die_h, PLACE_GRID, up=True)
    core_x1 = round(die_w - TOP_MARGIN, 4)
    shift = snap(core_x1 - row_width - places[0][0], PLACE_GRID)
    places = [(round(x + shift, 4), y, orient) for x, y, orient in places]
    hub_x = round(hub_level.notes["top x"] + shift, 4)
    die = (round(die_w, 4), die_h)
    level.die = die
    level.core = (core_x0, core_y0, core_x1, core_y1)

    # keep-out for the reference PLL, a sixth of the die height on a side
    side = die[1] / 6
    level.keepout = (round(die[0] - side, 4), round(die[1] - side, 4), die[0], die[1])
    if hub_x + hub_w > level.keepout[0] and hub_y + hub_h > level.keepout[1]:
        sys.exit("hub overlaps the north-east keep-out")

    level.macros.append(("pta_adapter", "u_adapter*", places))
    level.macros.append(("pta_hub", "u_hub", [(hub_x, hub_y, "R0")]))

    # No cell and no row in the channels between the adapters. The channel
    # under the hub keeps its rows for the repeaters of the wires along it,
    # which 300 to 450 um from the west end need them, and a soft blockage
    # keeps everything else out.
    adapter_top = round(adapter_y + adapter_h, 4)
    level.blockages.append((hub_x, adapter_top, round(hub_x + hub_w, 4), hub_y, -1))
    for (west, _, _), (east, _, _) in zip(places, places[1:]):
        level.blockages.append((round(west + adapter_w, 4), adapter_y, east, adapter_top, 0))

    # The top's own logic stays at the west end beside the APB pins, in the
    # column west of the adapters and the band west of the hub.
    # A lane along the hub's west edge stays free of them, so that the wires
    # to the hub's 620 pins there can fan in; packed up to the edge, the
    # router left 92 faults at the hub's north-west corner.
    lane = 10 * PLACE_GRID
    level.region = [(core_x0, core_y0, places[0][0], adapter_top),
                    (core_x0, adapter_top, round(hub_x - lane, 4), core_y1)]

    # die pins straight under each adapter's transport pins and over the hub's fabric pins
    for index, place in enumerate(places):
        for slots in adapter_level.pins:
            if slots.edge != "S":
                continue
            x0, _, orient = place
            first = x0 + (adapter_w - slots.first if orient == "MY" else slots.first)
            step = -slots.step if orient == "MY" else slots.step
            if slots.patterns == ADAPTER_SCAN:
                patterns = scan_bits(range(4 * index, 4 * index + 4))
            else:
                patterns = [name.replace("tp_", f"tp{index}_") for name in slots.patterns]
            level.pins.append(Slots("S", "M5", round(first, 4), step, patterns, slots.count))
    fabric = next(s for s in hub_level.pins if s.patterns == HUB_FABRIC)
    level.pins.append(Slots("N", "M5", round(hub_x + fabric.first, 4), fabric.step, HUB_FABRIC, fabric.count))
    scan = next(s for s in hub_level.pins if s.patterns == HUB_SCAN)
    level.pins.append(Slots("N", "M5", round(hub_x + scan.first, 4), scan.step, scan_bits(range(16, 20)), scan.count))
    west = count_pins(ports, TOP_WEST)
    step = 4 * M4_PITCH
    level.pins.append(Slots("W", "M4", track(die[1] / 2 - west * step / 2, M4_OFFSET, M4_PITCH), step, TOP_WEST, west))

    # room for the top's own cells
    room = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in level.region)
    cells = (record["cell_area"] + record["registers"] * (cell_area(SCAN_FLOP) - cell_area(PLAIN_FLOP))) \
        * record.get("placement_growth", 1.0)
    channels = [f"{east - west - adapter_w:.3f}" for (west, _, _), (east, _, _) in zip(places, places[1:])]
    level.notes = {
        "die": f"{die[0]:.3f} x {die[1]:.3f}", "aspect": die[0] / die[1],
        "keep-out side": side, "hub": f"x {hub_x:.3f} to {hub_x + hub_w:.3f}, y {hub_y:.3f}",
        "channels": f"{' '.join(channels)} between adapters, {hub_y - adapter_top:.3f} under the hub",
        "north strip": north_strip, "west column": places[0][0] - core_x0,
        "standard cell area": cells, "room for the top's logic": room,
        "utilization of that room": cells / room,
    }
    return level


def record_of(folder, name, placed=None):
    """Standard-cell area (macros and partitions left out), cells and registers
    of a synthesis, and what its first placement added to the cell area."""
    area = 0.0
    for count, cell_area_um2, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", (folder / "stat.txt").read_text(), re.M):
        if cell != "cells" and not cell.startswith(("fakeram", "pta_")):
            area += float(cell_area_um2)
    results = (folder / "results.txt").read_text()
    registers = int(re.search(r"^registers (\d+)", results, re.M).group(1))
    cells = re.search(r"^cells (\d+)", results, re.M).group(1)
    text = f"[{name}]\ncells = {cells}\ncell_area = {area:.1f}\nregisters = {registers}\n"
    if placed:
        placed_area = float(re.search(r"^cell area\s+([\d.]+)", placed.read_text(), re.M).group(1))
        synthesized = area + registers * (cell_area(SCAN_FLOP) - cell_area(PLAIN_FLOP))
        text += f"placement_growth = {placed_area / synthesized:.3f}\n"
    return text


def write_tcl(level, path):
    lines = [f"set floorplan_die {{0 0 {level.die[0]} {level.die[1]}}}",
             f"set floorplan_core {{{' '.join(str(v) for v in level.core)}}}"]
    lines.append("set floorplan_macros {")
    for master, pattern, places in level.macros:
        spots = " ".join(f"{{{x} {y} {orient}}}" for x, y, orient in places)
        lines.append(f"  {{{master} {pattern} {{{spots}}}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for slots in level.pins:
        patterns = " ".join(f"{{{pattern}}}" for pattern in slots.patterns)
        lines.append(f"  {{{slots.edge} {slots.layer} {slots.first} {slots.step} {{{patterns}}}}}")
    lines.append("}")
    lines.append(f"set floorplan_keepout {{{' '.join(str(v) for v in level.keepout)}}}")
    boxes = " ".join(f"{{{' '.join(str(v) for v in box)}}}" for box in level.blockages)
    lines.append(f"set floorplan_blockages {{{boxes}}}")
    boxes = " ".join(f"{{{' '.join(str(v) for v in box)}}}" for box in level.region)
    lines.append(f"set floorplan_region {{{boxes}}}")
    chains = " ".join(f"{{{clock} {{{' '.join(str(c) for c in numbers)}}}}}" for clock, numbers in level.chains)
    lines.append(f"set floorplan_chains {{{chains}}}")
    path.write_text("\n".join(lines) + "\n")


def write_make(level, path):
    die = f"0 0 {level.die[0]} {level.die[1]}"
    core = " ".join(str(v) for v in level.core)
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["pta_adapter", "pta_hub", "pta_top"])
    parser.add_argument("--build", default="build/flow", help="folder that holds each level's synth/synth.v")
    parser.add_argument("--outline", default=str(FLOW / "outline.toml"))
    parser.add_argument("--out", help="folder for floorplan.tcl and floorplan.mk")
    parser.add_argument("--record", metavar="SYNTH_DIR",
                        help="print the outline record of a synthesis (its stat.txt and results.txt) and stop")
    parser.add_argument("--placed", metavar="AREA_REPORT",
                        help="with --record, the placed area report of that netlist, for the growth in placement")
    args = parser.parse_args()

    if args.record:
        print(record_of(Path(args.record), args.level, args.placed and Path(args.placed)))
        return

    records = tomllib.loads(Path(args.outline).read_text())
    ports = {}
    for name in ("pta_adapter", "pta_hub", "pta_top"):
        path = Path(args.build) / name / "synth" / "synth.v"
        ports[name] = netlist_ports(path, name) if path.exists() else None
    needed = ["pta_adapter", "pta_hub", "pta_top"][:["pta_adapter", "pta_hub", "pta_top"].index(args.level) + 1]
    for name in needed:
        if ports[name] is None:
            sys.exit(f"{args.level} needs the synthesized netlist of {name} for its port widths")

    # the hub's row sets where the adapters' link groups go, and the hub then
    # stands over them
    levels = {}
    row, row_width = hub_row()
    first = adapter(records["pta_adapter"], ports["pta_adapter"])
    levels["pta_adapter"] = adapter(records["pta_adapter"], ports["pta_adapter"], link_offset(first, row))
    if args.level != "pta_adapter":
        levels["pta_hub"] = hub(records["pta_hub"], ports["pta_hub"], levels["pta_adapter"], row, row_width)
    if args.level == "pta_top":
        levels["pta_top"] = top(records["pta_top"], ports["pta_top"], levels["pta_adapter"], levels["pta_hub"])

    level = levels[args.level]
    for key, value in level.notes.items():
        print(f"{args.level}: {key}: {value:.3f}" if isinstance(value, float) else f"{args.level}: {key}: {value}")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_tcl(level, out / "floorplan.tcl")
        write_make(level, out / "floorplan.mk")


if __name__ == "__main__":
    main()
