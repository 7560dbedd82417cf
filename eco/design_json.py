#!/usr/bin/env python3
"""Prints the design description of the patched copy: release 1.0's, with every source path under the copy."""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def under(copy, path):
    return f"{copy}/{path}"


def main():
    copy = sys.argv[1].rstrip("/")
    design = json.loads((Path(copy) / "design.json").read_text())
    design["files"] = [under(copy, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [under(copy, path) for path in bench["files"]]
    bench["data"] = [under(copy, path) for path in bench["data"]]
    design["model"] = under(copy, design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not (ROOT / path).exists():
            sys.exit(f"design_json: {path} is missing")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
