#!/usr/bin/env python3
"""Writes the design description of a level whose sources are a patched copy.

Usage: eco_design.py SOURCE_DIR OUTPUT_JSON [--period NS] [--sdc PATH] [--only-test NAME]

Every path of SOURCE_DIR/design.json is taken into SOURCE_DIR, and each bench
run reads its cases from SOURCE_DIR/tests/cases. A speed grade gives its
functional period and SDC, which go into both descriptions, since synthesis
reads the copy's own.
"""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--period", type=float)
    parser.add_argument("--sdc")
    parser.add_argument("--only-test")
    args = parser.parse_args()
    source = pathlib.Path(args.source)
    output = pathlib.Path(args.output)
    design = json.loads((source / "design.json").read_text())

    if args.period is not None or args.sdc is not None:
        if args.period is not None:
            design["clocks"][0]["period_ns"] = args.period
            design["clocks"][0]["target_ns"] = args.period
        if args.sdc is not None:
            design["flow"]["sdc"] = [args.sdc]
        (source / "design.json").write_text(json.dumps(design, indent=2) + "\n")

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
    if args.only_test:
        bench["plusargs"] = [run for run in bench["plusargs"] if f"+test={args.only_test}" in run.split()]
        if len(bench["plusargs"]) != 1:
            raise SystemExit(f"eco_design: no single bench run +test={args.only_test}")
    design["spec"] = "doc/spec.rst"
    design["model"] = moved(design["model"])
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
