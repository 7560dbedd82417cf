#!/usr/bin/env python3
"""Holds a flow stage's worst setup and hold slack to zero and its router violations and unrouted nets to none,
unless signoff/pending lists the miss.

Usage: slack_check.py [--build DIR] LEVEL STAGE [setup|hold|drc|unrouted ...]
Reads DIR/LEVEL/STAGE_setup.rpt and DIR/LEVEL/STAGE_hold.rpt (report_checks output) and the drc and unrouted_nets
lines of DIR/LEVEL/STAGE.summary; DIR is build by default. A pending row's key is LEVEL-STAGE-KIND, such as
fse_tile-final-hold. A listed item that no longer fails is an error too, so the list stays true.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY_KEYS = {"drc": "drc", "unrouted": "unrouted_nets"}


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_slack(report):
    text = report.read_text()
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        raise ValueError(f"{report}: no slack line")
    return min(slacks)


def summary_count(summary, key):
    values = {}
    for line in summary.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            values[parts[0]] = parts[1]
    if key not in values:
        raise ValueError(f"{summary}: no {key} line")
    if not values[key].isdigit():
        raise ValueError(f"{summary}: {key} is {values[key]}, not a count")
    return int(values[key])


def judge(build, level, stage, kind):
    """Returns (failing, text) for one item, or raises when the item cannot be read."""
    if kind in ("setup", "hold"):
        slack = worst_slack(build / level / f"{stage}_{kind}.rpt")
        return slack < 0, f"worst slack {slack} ps"
    if kind in SUMMARY_KEYS:
        count = summary_count(build / level / f"{stage}.summary", SUMMARY_KEYS[kind])
        return count > 0, f"{SUMMARY_KEYS[kind]} {count}"
    raise ValueError(f"unknown kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("kinds", nargs="*", default=["setup"], choices=["setup", "hold", "drc", "unrouted"])
    args = parser.parse_args()
    listed = pending_keys()
    passed = failed = 0
    for kind in args.kinds:
        key = f"{args.level}-{args.stage}-{kind}"
        try:
            failing, text = judge(args.build, args.level, args.stage, kind)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: cannot read the result ({error})")
            failed += 1
            continue
        if failing and key not in listed:
            print(f"FAIL {key}: {text}, not listed in signoff/pending")
            failed += 1
        elif not failing and key in listed:
            print(f"FAIL {key}: {text} passes, but signoff/pending still lists it")
            failed += 1
        else:
            print(f"PASS {key}: {text}" + (" (listed in signoff/pending)" if failing else ""))
            passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
