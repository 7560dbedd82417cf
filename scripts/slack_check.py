#!/usr/bin/env python3
"""Holds a flow stage's worst setup and hold slack to zero, unless signoff/pending lists the miss.

Usage: slack_check.py LEVEL STAGE [setup|hold ...]
Reads build/LEVEL/STAGE_setup.rpt and build/LEVEL/STAGE_hold.rpt (report_checks output). A pending row's key is
LEVEL-STAGE-setup or LEVEL-STAGE-hold. A listed item that no longer fails is an error too, so the list stays true.
"""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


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


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    level, stage = sys.argv[1], sys.argv[2]
    kinds = sys.argv[3:] or ["setup"]
    listed = pending_keys()
    passed = failed = 0
    for kind in kinds:
        key = f"{level}-{stage}-{kind}"
        report = ROOT / "build" / level / f"{stage}_{kind}.rpt"
        try:
            slack = worst_slack(report)
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: cannot read the report ({error})")
            failed += 1
            continue
        if slack < 0 and key not in listed:
            print(f"FAIL {key}: worst slack {slack} ps, not listed in signoff/pending")
            failed += 1
        elif slack >= 0 and key in listed:
            print(f"FAIL {key}: worst slack {slack} ps is met, but signoff/pending still lists it")
            failed += 1
        else:
            print(f"PASS {key}: worst slack {slack} ps" + (" (listed in signoff/pending)" if slack < 0 else ""))
            passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
