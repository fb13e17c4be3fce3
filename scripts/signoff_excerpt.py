#!/usr/bin/env python3
"""Write a short excerpt of one whole sign-off run: verdict, each check's result and main figures.

usage: scripts/signoff_excerpt.py RUN_FOLDER [--commit C] > doc/signoff/LEVEL.txt

RUN_FOLDER is the sign-off command's output folder (build/signoff/LEVEL-REV). The
excerpt is read from its report.json; a report that is missing, cut short, or
lacks the verdict, the checks or the figures fails the script.
"""

import argparse
import json
import sys
from pathlib import Path

# items whose text the excerpt prints even when they pass
SHOWN = {"slack": {"setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF"},
         "ir": None, "drc": None, "levels": None, "power": None, "size": None}
FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "die_area_um2", "core_area_um2", "cell_area_um2",
           "synth_cells", "timed_endpoints", "wire_length_um", "all_levels_cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--commit", default="", help="the commit that the run was made from, for the header")
    args = parser.parse_args()

    path = Path(args.run) / "report.json"
    try:
        report = json.loads(path.read_text())
        name, verdict, checks, figures = report["name"], report["verdict"], report["checks"], report["figures"]
        version = report.get("version", "unknown")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{path}: cannot read the report: {error}", file=sys.stderr)
        return 1
    if not isinstance(checks, dict) or not checks:
        print(f"{path}: the report lists no checks", file=sys.stderr)
        return 1

    kind = "partial sign-off run (some checks only)" if verdict == "PARTIAL" else "whole sign-off run"
    lines = [f"Excerpt of the {kind} {name} (sign-off command {version}),",
             f"written by scripts/signoff_excerpt.py from {path}"
             + (f", made from commit {args.commit}" if args.commit else "") + ".",
             "",
             f"verdict: {verdict}",
             ""]
    for check, result in checks.items():
        items = result.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = result.get("status", "?").upper()
        notes = result.get("notes") or [""]
        detail = f"{passed} of {len(items)} items passed" if items else notes[0]
        lines.append(f"{status:<8} {check:<12} {detail}".rstrip())
        shown = SHOWN.get(check, set())
        for item in items:
            if item.get("status") != "pass" or shown is None or item.get("name") in shown:
                lines.append(f"         {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    lines.append("")
    lines.append("figures")
    for key in FIGURES:
        if key in figures:
            lines.append(f"  {key} = {figures[key]}")
    not_run = report.get("not_run") or []
    if not_run:
        lines.append("")
        lines.append("not run: " + ", ".join(not_run))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
