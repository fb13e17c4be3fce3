#!/usr/bin/env python3
"""Flat timing against the top's own run, input by input.

Reads flat timing's inputs.tsv and scripts/top_inputs.tcl's output at SS
(setup) and FF (hold) and prints, for each group of fabric and transport
inputs, the worst slack in each view and the mean difference between them.
A record of a run quotes it; it is not a check.

usage: input_offsets.py FLAT_SS FLAT_FF TOP_SS TOP_FF
"""
import re
import sys


def read(path):
    rows = {}
    with open(path) as f:
        header = f.readline().split()
        if header != ["port", "setup", "hold"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (float(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read {line!r}")
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


def group(port):
    name = re.sub(r"\[\d+\]", "", port)
    return re.sub(r"^tp\d", "tp*", name)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    flat_ss, flat_ff, top_ss, top_ff = (read(path) for path in sys.argv[1:])
    ports = sorted(top_ss)
    for table in (flat_ss, flat_ff, top_ff):
        if sorted(table) != ports:
            sys.exit("the four tables list different ports")
    groups = {}
    for port in ports:
        groups.setdefault(group(port), []).append(port)
    print(f"{'inputs':16} {'count':>5} {'setup SS, top':>14} {'flat':>7} {'hold FF, top':>13} {'flat':>7} "
          f"{'flat - top SS':>14} {'flat - top FF':>14}")
    for name, members in sorted(groups.items()):
        setup_top = min(top_ss[p][0] for p in members)
        setup_flat = min(flat_ss[p][0] for p in members)
        hold_top = min(top_ff[p][1] for p in members)
        hold_flat = min(flat_ff[p][1] for p in members)
        shift_ss = sum(flat_ss[p][0] - top_ss[p][0] for p in members) / len(members)
        shift_ff = sum(flat_ff[p][1] - top_ff[p][1] for p in members) / len(members)
        print(f"{name:16} {len(members):5} {setup_top:14.1f} {setup_flat:7.1f} {hold_top:13.1f} {hold_flat:7.1f} "
              f"{shift_ss:14.1f} {shift_ff:14.1f}")


if __name__ == "__main__":
    main()
