#!/usr/bin/env python3
"""Judges the flat timing of the tile and sets it beside each level's own routed timing.

Usage: flat_compare.py FLAT_DIR LEVELS_DIR (FLAT_MODES and FLAT_CORNERS name the sessions, by default all four)
FLAT_DIR holds MODE_CORNER_{setup,hold}.rpt and MODE_CORNER.summary of each flat session; LEVELS_DIR holds
LEVEL/final_{setup,hold}.rpt of every level. Writes FLAT_DIR/summary.txt and fails on any negative flat slack,
a session that did not finish, a missing input or a loaded net without parasitics.
"""
import os
import re
import sys
from pathlib import Path

MODES = os.environ.get("FLAT_MODES", "func shift").split()
CORNERS = os.environ.get("FLAT_CORNERS", "slow fast").split()
KINDS = ["setup", "hold"]
LEVELS = ["fse_lane", "fse_front", "fse_tile"]
PARTITION = re.compile(r"^(u_front|u_lane\d)/")
PIN_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+[v^]\s+(\S+)")


def level_of(name):
    match = PARTITION.match(name)
    return match.group(1) if match else "top"


def parse_paths(report):
    """Each path of a report_checks text as a dict: start, end, slack, corner, levels its data path touches."""
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((?:MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            continue
        corner_match = re.search(r"^Corner: (\S+)", block, re.M)
        pins = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = PIN_LINE.match(line)
            if match:
                pins.append(match.group(1))
        launch = next((i for i, pin in enumerate(pins) if pin == start or pin.startswith(start + "/")), 0)
        end = end_match.group(1)
        levels = {level_of(pin) for pin in pins[launch:]} | {level_of(end)}
        paths.append({
            "start": start,
            "end": end,
            "slack": float(slack_match.group(1)),
            "corner": corner_match.group(1) if corner_match else None,
            "levels": levels,
        })
    return paths


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    return values


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def show(value):
    return "na" if value is None else f"{value:.1f}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flat, inputs = Path(sys.argv[1]), Path(sys.argv[2])
    lines = []
    results = []

    # FLAT SESSIONS
    flat_figures = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            summary_path = flat / f"{name}.summary"
            summary = read_summary(summary_path) if summary_path.exists() else {}
            if "missing_inputs" in summary:
                results.append((False, f"flat_{name}_inputs", f"missing {summary['missing_inputs']}"))
                summary = {}
            elif not summary:
                results.append((False, f"flat_{name}_inputs", f"the session left no {summary_path.name}"))
            else:
                unannotated = int(summary.get("unannotated_drivers", "-1"))
                share = f"{summary.get('annotated_pct')}% of {summary.get('loaded_drivers')} loaded drivers annotated"
                results.append((unannotated == 0, f"flat_{name}_parasitics",
                                share + (f", {unannotated} without parasitics" if unannotated else "")))
            lines.append(f"flat_{name}_annotated_pct {summary.get('annotated_pct', 'na')}")
            for kind in KINDS:
                key = f"flat_{name}_{kind}"
                report = flat / f"{name}_{kind}.rpt"
                paths = parse_paths(report) if report.exists() and summary else []
                worst = number(summary.get(f"{kind}_ps"))
                if worst is None and paths:
                    worst = min(path["slack"] for path in paths)
                crossing = [path for path in paths if len(path["levels"]) > 1]
                boundary = min(crossing, key=lambda path: path["slack"]) if crossing else None
                flat_figures[(mode, corner, kind)] = (worst, boundary)
                lines.append(f"{key}_ps {show(worst)}")
                lines.append(f"{key}_boundary_ps {show(boundary['slack'] if boundary else None)}")
                if boundary:
                    lines.append(f"{key}_boundary_path {boundary['start']} -> {boundary['end']}")
                if worst is None:
                    results.append((False, key, f"no slack in {report.name}"))
                else:
                    results.append((worst >= 0, key, f"worst slack {worst:.1f} ps, "
                                    f"total {summary.get(kind + '_tns_ps', 'na')} ps"))

    # LEVELS ALONE
    # The flow times each level in func at both corners in one session, so each path names its corner.
    level_figures = {}
    for level in LEVELS:
        for kind in KINDS:
            report = inputs / level / f"final_{kind}.rpt"
            paths = parse_paths(report) if report.exists() else []
            for corner in CORNERS:
                slacks = [path["slack"] for path in paths if path["corner"] in (corner, None)]
                worst = min(slacks) if slacks else None
                level_figures[(level, corner, kind)] = worst
                lines.append(f"{level}_func_{corner}_{kind}_ps {show(worst)}")

    (flat / "summary.txt").write_text("\n".join(lines) + "\n")

    # COMPARISON
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>8} {'boundary':>9} "
          + " ".join(f"{level:>10}" for level in LEVELS))
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                worst, boundary = flat_figures[(mode, corner, kind)]
                alone = [level_figures[(level, corner, kind)] if mode == "func" else None for level in LEVELS]
                print(f"{mode:6} {corner:6} {kind:6} {show(worst):>8} "
                      f"{show(boundary['slack'] if boundary else None):>9} "
                      + " ".join(f"{show(value):>10}" for value in alone))
    print("worst paths across a partition boundary:")
    for (mode, corner, kind), (worst, boundary) in flat_figures.items():
        if boundary:
            print(f"  {mode} {corner} {kind}: {boundary['slack']:.1f} ps, {boundary['start']} -> {boundary['end']}")

    passed = sum(1 for ok, _, _ in results if ok)
    failed = len(results) - passed
    for ok, key, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {key}: {text}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
