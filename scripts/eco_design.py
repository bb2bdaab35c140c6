#!/usr/bin/env python3
"""Writes the design description of an ECO level whose sources are a patched copy.

Usage: eco_design.py SOURCE_DIR OUTPUT_JSON

Every path of SOURCE_DIR/design.json is taken into SOURCE_DIR, and each bench
run reads its cases from SOURCE_DIR/tests/cases.
"""

import json
import pathlib
import sys


def main():
    source = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = f"+cases={source / 'tests/cases'}"
    bench["plusargs"] = [f"{cases} {plusargs}" for plusargs in bench["plusargs"]]
    design["spec"] = "doc/spec.rst"
    design["model"] = moved(design["model"])
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
