#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

MODES = os.environ.get("FLAT_MODES", "func shift").split()
CORNERS = os.environ.get("FLAT_CORNERS", "slow fast").split()
KINDS = ["setup", "hold"]
LEVELS = ["fse_lane", "fse_front", "fse_tile"]
BOUNDARIES = ["front_to_lane", "lane_to_east", "west_to_front", "lane_to_writeback"]
MODE_SECTIONS = {"shift": ["scan_enable"]}
COLUMNS = BOUNDARIES + [name for mode in MODES for name in MODE_SECTIONS.get(mode, [])]
SECTION = re.compile(r"^Boundary (\S+)\s*$", re.M)


def parse_paths(text):
    """Each path of a report_checks text as a dict of its start, end, slack and corner."""
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((?:MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            continue
        corner_match = re.search(r"^Corner: (\S+)", block, re.M)
        paths.append({
            "start": start,
            "end": end_match.group(1),
            "slack": float(slack_match.group(1)),
            "corner": corner_match.group(1) if corner_match else None,
        })
    return paths


def parse_sections(report):
    """The worst paths of a flat report, and the paths of each boundary section by name."""
    parts = SECTION.split(report.read_text())
    sections = {name: parse_paths(text) for name, text in zip(parts[1::2], parts[2::2])}
    return parse_paths(parts[0]), sections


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


def column_text(crossings, column):
    """A section's worst slack, or a dash where the mode has no such section."""
    if column not in crossings:
        return "-"
    path = crossings[column]
    return show(path["slack"] if path else None)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_compare.py FLAT_DIR LEVELS_DIR")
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
                paths, sections = parse_sections(report) if report.exists() and summary else ([], {})
                worst = number(summary.get(f"{kind}_ps"))
                if worst is None and paths:
                    worst = min(path["slack"] for path in paths)
                lines.append(f"{key}_ps {show(worst)}")
                if worst is None:
                    results.append((False, key, f"no slack in {report.name}"))
                else:
                    results.append((worst >= 0, key, f"worst slack {worst:.1f} ps, "
                                    f"total {summary.get(kind + '_tns_ps', 'na')} ps"))

                # BOUNDARIES
                # A boundary without its section or without a path is not timed, so it fails.
                crossings = {}
                for boundary in BOUNDARIES + MODE_SECTIONS.get(mode, []):
                    found = sections.get(boundary)
                    path = min(found, key=lambda path: path["slack"]) if found else None
                    crossings[boundary] = path
                    lines.append(f"{key}_{boundary}_ps {show(path['slack'] if path else None)}")
                    if path:
                        lines.append(f"{key}_{boundary}_path {path['start']} -> {path['end']}")
                    if not summary:
                        continue
                    if found is None:
                        results.append((False, f"{key}_{boundary}", f"no section in {report.name}"))
                    elif path is None:
                        results.append((False, f"{key}_{boundary}", f"no path in {report.name}"))
                    else:
                        results.append((path["slack"] >= 0, f"{key}_{boundary}", f"worst slack {path['slack']:.1f} ps"))
                timed = [path for path in crossings.values() if path]
                boundary = min(timed, key=lambda path: path["slack"]) if timed else None
                lines.append(f"{key}_boundary_ps {show(boundary['slack'] if boundary else None)}")
                flat_figures[(mode, corner, kind)] = (worst, crossings)

    # LEVELS ALONE
    # The flow times each level in func at both corners in one session, so each path names its corner.
    level_figures = {}
    for level in LEVELS:
        for kind in KINDS:
            report = inputs / level / f"final_{kind}.rpt"
            paths = parse_paths(report.read_text()) if report.exists() else []
            for corner in CORNERS:
                slacks = [path["slack"] for path in paths if path["corner"] in (corner, None)]
                worst = min(slacks) if slacks else None
                level_figures[(level, corner, kind)] = worst
                lines.append(f"{level}_func_{corner}_{kind}_ps {show(worst)}")

    (flat / "summary.txt").write_text("\n".join(lines) + "\n")

    # COMPARISON
    printed = []
    printed.append(f"{'mode':6} {'corner':6} {'check':6} {'flat':>8} "
                   + " ".join(f"{boundary:>17}" for boundary in COLUMNS) + " "
                   + " ".join(f"{level:>10}" for level in LEVELS))
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                worst, crossings = flat_figures[(mode, corner, kind)]
                alone = [level_figures[(level, corner, kind)] if mode == "func" else None for level in LEVELS]
                printed.append(f"{mode:6} {corner:6} {kind:6} {show(worst):>8} "
                               + " ".join(f"{column_text(crossings, column):>17}" for column in COLUMNS) + " "
                               + " ".join(f"{show(value):>10}" for value in alone))
    printed.append("worst path across each partition boundary, and from scan_en in shift:")
    for (mode, corner, kind), (_, crossings) in flat_figures.items():
        for boundary, path in crossings.items():
            if path:
                printed.append(f"  {mode} {corner} {kind} {boundary}: {path['slack']:.1f} ps, "
                               f"{path['start']} -> {path['end']}")

    passed = sum(1 for ok, _, _ in results if ok)
    failed = len(results) - passed
    for ok, key, text in results:
        printed.append(f"{'PASS' if ok else 'FAIL'} {key}: {text}")
    printed.append(f"{passed} passed, {failed} failed")
    print("\n".join(printed))
    (flat / "compare.txt").write_text("\n".join(printed) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
