#!/usr/bin/env python3
"""Write copies of base routed DEFs with one hard instance moved by one site, as failing inputs for compare_outline.py."""

import argparse
import re
import sys
from pathlib import Path

# level, instance, copy
MOVES = [
    ("pta_top", "u_adapter2", "pta_top_moved_partition.def"),
    ("pta_hub", r"g_up\[1\].u_up.u_sram.u_ram", "pta_hub_moved_sram.def"),
]
ROW = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;")


def move(source, target, instance):
    component = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+.*)$")
    site = None
    moved = []
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if site is None:
                row = ROW.match(line)
                if row:
                    site = int(row.group(1))
            match = component.match(line)
            if match:
                if site is None:
                    raise ValueError(f"{source}: {instance} comes before any row")
                line = f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}\n"
                moved.append(line.strip())
            writing.write(line)
    if len(moved) != 1:
        raise ValueError(f"{source}: {instance} found {len(moved)} times")
    return site, moved[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-build", default="build/flow", help="the base flow's build folder")
    parser.add_argument("--output", default="build/outline", help="folder for the copies")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for level, instance, name in MOVES:
        source = Path(args.flow_build) / level / "results/asap7" / level / "base/6_final.def"
        try:
            site, line = move(source, output / name, instance)
        except (OSError, ValueError) as error:
            print(f"cannot write {output / name}: {error}")
            return 1
        print(f"{output / name}: {instance} moved east by one site ({site} units): {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
