#!/usr/bin/env python3
"""Design description of a speed grade."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of release 1.0")
    parser.add_argument("--source", required=True, help="folder of the grade's rtl/ and tb/ copies")
    parser.add_argument("--clock", default="clk", help="the clock port whose period changes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    description = json.loads(Path(arguments.design).read_text())
    source = arguments.source.rstrip("/")

    # Point the RTL, bench and model at the copies
    description["files"] = [f"{source}/{name}" for name in description["files"]]
    bench = description["bench"]
    bench["files"] = [f"{source}/{name}" if name.startswith("tb/") else name for name in bench["files"]]
    if str(description.get("model", "")).startswith("tb/"):
        description["model"] = f"{source}/{description['model']}"

    # Change the core clock, keeping every bench run
    clocks = [clock for clock in description["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: expected one clock {arguments.clock}, found {len(clocks)}")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    Path(arguments.out).write_text(json.dumps(description, indent=2) + "\n")
    print(f"grade_design: {arguments.out}, {arguments.clock} at {arguments.period_ns} ns, "
          f"{len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
