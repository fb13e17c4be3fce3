#!/usr/bin/env python3
"""Write MANIFEST.csv of one revision's hand-off views."""

import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PARTITIONS = ("pta_adapter", "pta_hub")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    root = Path(__file__).resolve().parent.parent
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True,
                            text=True, check=True).stdout.strip()
    # the files that make the views
    changed = subprocess.run(
        ["git", "status", "--porcelain", "--untracked-files=no", "--", "constraints",
         "flow/handoff_timing.tcl", "flow/handoff_sdc.tcl", "tools/handoff.mk",
         "scripts/handoff_manifest.py"],
        cwd=root, capture_output=True, text=True, check=True).stdout.strip()
    return commit + ("+modified" if changed else "")


def expected_views(level, results, run, abstract):
    """(file, view, corner, mode, source) for every view of a level."""
    odb = f"{results}/6_final.odb"
    views = [
        (f"{level}.gds", "gds", "", "", f"{results}/6_final.gds"),
        (f"{level}.v", "netlist", "", "", f"{results}/6_final.v"),
    ]
    if level == "pta_top":
        views.append((f"{level}.lef", "lef", "", "", f"flow/handoff_timing.tcl on {odb}"))
    else:
        views.append((f"{level}.lef", "lef", "", "", abstract))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", "liberty", corner, "",
                      f"flow/handoff_timing.tcl on {odb}"))
        views.append((f"{level}_{corner}.spef", "spef", corner, "",
                      f"{run}/parasitics/{corner.upper()}.spef"))
    for mode in MODES:
        views.append((f"{level}_{mode}.sdc", "sdc", "", mode,
                      f"flow/handoff_sdc.tcl on {odb}"))
    return views


def recorded(inputs, suffix):
    """The hash that a sign-off run recorded for the input whose path ends so."""
    found = [digest for path, digest in inputs.items() if path.endswith(suffix)]
    return found[0] if len(found) == 1 else None


def cell_content(layout, cell):
    """A cell's own shapes by layer, its instances and its box."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances(), str(cell.dbbox())


def check_merged(top_gds, partition_gds):
    """Faults where the top's GDS does not hold a partition's layout."""
    import klayout.db as db

    faults = []
    top = db.Layout()
    top.read(str(top_gds))
    for level, path in partition_gds.items():
        alone = db.Layout()
        alone.read(str(path))
        inside = top.cell(level)
        if inside is None:
            faults.append(f"{top_gds.name} has no cell {level}")
            continue
        if cell_content(top, inside) != cell_content(alone, alone.cell(level)):
            faults.append(f"{top_gds.name} holds a {level} that differs from {path.name}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "RESULTS", "RUN"),
                        help="a level, its flow results folder and its sign-off run folder")
    parser.add_argument("--abstract", nargs=2, action="append", default=[],
                        metavar=("LEVEL", "LEF"), help="the LEF that a partition's flow wrote")
    args = parser.parse_args()

    abstracts = dict(args.abstract)
    commit = git_commit()
    faults = []
    rows = []
    reports = {}

    for level, results, run in args.level:
        report_path = Path(run) / "report.json"
        verdict = "none"
        if report_path.is_file():
            reports[level] = json.loads(report_path.read_text())
            verdict = reports[level].get("verdict", "none")
        else:
            faults.append(f"{level}: sign-off run {run} has no report.json")
        print(f"{level}: sign-off run {run}, verdict {verdict}")

        for name, view, corner, mode, source in expected_views(level, results, run,
                                                               abstracts.get(level, "")):
            path = args.folder / name
            if not path.is_file():
                faults.append(f"{name}: missing (from {source})")
                continue
            size = path.stat().st_size
            if size == 0:
                faults.append(f"{name}: empty (from {source})")
                continue
            rows.append({
                "file": name, "revision": args.revision, "level": level, "view": view,
                "corner": corner, "mode": mode, "bytes": size, "sha256": sha256(path),
                "source": source, "database": results, "signoff_run": run,
                "verdict": verdict, "commit": commit,
            })

        # the run must have judged this database
        if level in reports:
            inputs = reports[level].get("inputs", {})
            variant = Path(results).name
            for stage in ("6_final.def", "6_final.gds"):
                database = Path(results) / stage
                suffix = f"/{level}/results/asap7/{level}/{variant}/{stage}"
                if not database.is_file():
                    faults.append(f"{level}: {database} is missing")
                elif recorded(inputs, suffix) != sha256(database):
                    faults.append(f"{level}: sign-off run {run} did not judge {database}")

    # the top's run and GDS hold the partitions handed over with it
    digests = {row["file"]: row["sha256"] for row in rows}
    if "pta_top" in reports:
        inputs = reports["pta_top"].get("inputs", {})
        for level in PARTITIONS:
            for name, suffix in ((f"{level}.gds", "/6_final.gds"), (f"{level}.lef", f"/{level}.lef")):
                if name not in digests:
                    continue
                found = [path for path, digest in inputs.items()
                         if f"/{level}/" in path and path.endswith(suffix)]
                if not any(inputs[path] == digests[name] for path in found):
                    faults.append(f"pta_top: its sign-off run read another {name} than the one handed over")
    partition_gds = {level: args.folder / f"{level}.gds" for level in PARTITIONS
                     if f"{level}.gds" in digests}
    if "pta_top.gds" in digests and len(partition_gds) == len(PARTITIONS):
        faults.extend(check_merged(args.folder / "pta_top.gds", partition_gds))
    else:
        faults.append("pta_top.gds: its partitions were not compared, since a GDS is missing")

    manifest = args.folder / "MANIFEST.csv"
    with open(manifest, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["file"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"{manifest}: {len(rows)} views")

    for fault in faults:
        print(f"handoff {args.revision}: {fault}")
    if faults:
        print(f"handoff {args.revision}: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff {args.revision}: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
