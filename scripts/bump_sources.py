#!/usr/bin/env python3
"""IR-drop feed points of the top at the plan's bump pattern, as TOML for [power] sources."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    """Die box and {net: [(layer, x1, y1, x2, y2)]} of the special wires, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    wires = {net: [] for net in NETS}
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in wires:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^(]*((?:\( [^)]* \)\s*)+)", statement):
            corners = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            if len(corners) != 2:
                continue
            (x1, y1), (x2, y2) = corners
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            half = int(width) / 2
            x1, x2 = sorted((float(x1), float(x2)))
            y1, y2 = sorted((float(y1), float(y2)))
            if x1 == x2:
                box = (x1 - half, y1, x2 + half, y2)
            elif y1 == y2:
                box = (x1, y1 - half, x2, y2 + half)
            else:
                continue
            wires[name.group(1)].append((layer, *(value / units for value in box)))
    return die, wires


def bumps(die, pitch, pad):
    """Pad centres of each net: two square lattices of the pitch, the second
    shifted by half a pitch both ways, centred on the die with every pad inside it."""
    step = pitch / 2
    columns = int((die[2] - die[0] - pad) // step)
    rows = int((die[3] - die[1] - pad) // step)
    x0 = die[0] + (die[2] - die[0] - columns * step) / 2
    y0 = die[1] + (die[3] - die[1] - rows * step) / 2
    centres = {net: [] for net in NETS}
    for column in range(columns + 1):
        for row in range(rows + 1):
            if column % 2 == row % 2:
                net = NETS[column % 2]
                centres[net].append((round(x0 + column * step, 3), round(y0 + row * step, 3)))
    return centres


def points_under(pad, size, straps, spacing):
    """Points every spacing um along each strap of the net that lies under the pad."""
    x, y = pad
    left, right, low, high = x - size / 2, x + size / 2, y - size / 2, y + size / 2
    found = []
    for _, x1, y1, x2, y2 in straps:
        vertical = y2 - y1 > x2 - x1
        middle = (x1 + x2) / 2 if vertical else (y1 + y2) / 2
        if vertical and left <= middle <= right:
            start, end = max(low, y1), min(high, y2)
        elif not vertical and low <= middle <= high:
            start, end = max(left, x1), min(right, x2)
        else:
            continue
        if start > end:
            continue
        count = max(1, round((end - start) / spacing))
        for index in range(count + 1):
            along = round(start + (end - start) * index / count, 3)
            found.append((middle, along) if vertical else (along, middle))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed top's DEF")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="distance between the bumps of one net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--spacing", type=float, default=4.0, help="distance between feed points along a strap, um")
    args = parser.parse_args()

    die, wires = read_def(args.def_file)
    status = 0
    lines = []
    for net, pads in bumps(die, args.pitch, args.pad).items():
        straps = [wire for wire in wires[net] if wire[0] == args.layer]
        if not straps:
            sys.exit(f"{net} has no wire on {args.layer}")
        fed, points = 0, []
        for pad in pads:
            under = points_under(pad, args.pad, straps, args.spacing)
            if under:
                fed += 1
                points += [f'["{args.layer}", {round(x, 3)}, {round(y, 3)}]' for x, y in under]
            else:
                # pads over the keep-out have no strap under them
                print(f"{net} pad at ({pad[0]:g}, {pad[1]:g}) has no {args.layer} strap of its net under it", file=sys.stderr)
        print(f"{net}: {fed} of {len(pads)} pads fed, {len(points)} points", file=sys.stderr)
        lines.append(f"sources.{net} = [\n" + "".join(f"  {point},\n" for point in points) + "]")
        status |= fed == 0
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
