#!/usr/bin/env python3
"""Writes design.json and designs/NAME.json from the RTL hierarchy, so the file lists follow the sources."""
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGES = ["rtl/fse_pkg.sv", "rtl/fse_tile_pkg.sv"]
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
BLOCKS = {"fse_tile": ["fse_front", "fse_lane"]}
BENCH_FILES = ["tb/fse_tile_tb.sv"]
RUNS = [
    "+case=directed",
    "+case=directed +seed=3 +ev_gaps=50 +res_random=1",
    "+case=random +seed=3 +ev_gaps=20",
    "+case=observe_detect +res_random=1 +seed=5",
    "+case=backpressure +res_random=1 +seed=7",
    "+case=cycles",
    "+case=heap_overflow",
    "+case=reset_traffic +seed=11",
    "+case=reset_traffic +seed=7 +ev_gaps=10 +res_random=1",
    "+case=campaigns",
    "+case=dependent",
    "+case=workload +test=workload",
]


def modules():
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        match = re.search(r"^\s*module\s+(\w+)", path.read_text(), re.M)
        if match:
            found[match.group(1)] = path.relative_to(ROOT).as_posix()
    return found


def below(top, found, seen):
    text = (ROOT / found[top]).read_text()
    for name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s+u_\w+", text, re.M | re.S):
        if name in found and name not in seen:
            seen.append(name)
            below(name, found, seen)
    return seen


def files_of(top, found):
    names = below(top, found, [top])
    return PACKAGES + sorted(found[name] for name in names)


def design(top, found, bench):
    return {
        "top": top,
        "files": files_of(top, found),
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/plan.rst",
        "model": "model/fse_model.py",
        "macros": MACROS + BLOCKS.get(top, []),
        "platform": "asap7",
        "flow": {"config": f"flow/config/{top}.tcl", "sdc": [f"flow/sdc/{top}.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    found = modules()
    bench = {"top": "fse_tile_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"], "seconds": 40,
             "timescale": "1ns/1ps", "plusargs": RUNS}
    outputs = {"design.json": design("fse_tile", found, bench)}
    for part, instance in (("fse_front", "dut.u_front"), ("fse_lane", "dut.u_lane0")):
        rest = [name for name in files_of("fse_tile", found) if name not in files_of(part, found) or name in PACKAGES]
        rest = [name for name in rest if name not in PACKAGES]
        part_bench = dict(bench, files=rest + BENCH_FILES, instance=instance)
        outputs[f"designs/{part}.json"] = design(part, found, part_bench)
    for name, content in outputs.items():
        text = json.dumps(content, indent=2) + "\n"
        if "--check" in sys.argv:
            if (ROOT / name).read_text() != text:
                sys.exit(f"{name} is out of date: run scripts/design_json.py")
        else:
            (ROOT / name).write_text(text)


if __name__ == "__main__":
    main()
