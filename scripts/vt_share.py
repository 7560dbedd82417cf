#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell not in KEYWORDS:
            cells[cell] = cells.get(cell, 0) + 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST, partitions first, the top last")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # PER LEVEL
    totals = {}
    top_cells = None
    for pair in arguments.netlists:
        level, path = pair.split("=", 1)
        try:
            cells = count_cells(path)
        except OSError as error:
            item(False, f"{level}: cannot read {path}: {error.strerror}")
            continue
        standard = sum(count for cell, count in cells.items() if STANDARD_CELL.search(cell))
        slvt = sum(count for cell, count in cells.items() if cell.endswith("_ASAP7_75t_SL"))
        totals[level] = (standard, slvt)
        top_cells = (level, cells)
        if standard == 0:
            item(False, f"{level}: no standard cells in {path}")
            continue
        share = 100.0 * slvt / standard
        item(share <= arguments.limit,
             f"{level}: SLVT {slvt} of {standard} standard cells, {share:.1f}% (limit {arguments.limit:g}%)")

    # WHOLE TILE
    # Each partition counts once for every instance of it in the top.
    if top_cells and len(arguments.netlists) > 1:
        top, cells = top_cells
        standard, slvt = totals.get(top, (0, 0))
        parts = []
        missing = []
        for level in totals:
            if level == top:
                continue
            placed = cells.get(level, 0)
            if placed == 0:
                missing.append(level)
            parts.append(f"{level} x{placed}")
            standard += placed * totals[level][0]
            slvt += placed * totals[level][1]
        absent = [pair.split("=", 1)[0] for pair in arguments.netlists if pair.split("=", 1)[0] not in totals]
        if missing or absent or standard == 0:
            item(False, f"whole {top}: cannot be counted, partitions not placed in it or not read: "
                        f"{' '.join(missing + absent)}")
        else:
            share = 100.0 * slvt / standard
            item(share <= arguments.limit,
                 f"whole {top} ({top} own cells, {', '.join(parts)}): SLVT {slvt} of {standard} standard cells, "
                 f"{share:.1f}% (limit {arguments.limit:g}%)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
