#!/usr/bin/env python3
"""Compare the logs of two benches run on the same RTL, run by run.

For each run named in --runs, both logs must exist and give the same verdict
(last line, the simulator's closing report lines aside) and the same FIGURE
lines. Every other line that differs is counted and its first few shown, so
that each difference can be named with its cause. A run named with
--b-fails-with must instead pass in the first bench and fail in the second
with that error alone. Exits 1 when a log is missing, a verdict or a FIGURE
line differs, or such a run fails in another way.
"""
import argparse
import difflib
import os
import re
import sys

ERROR_LINE = re.compile(r"^ERROR at .*?, core cycle \d+: (.*)$")


def read(path):
    lines = open(path, errors="replace").read().splitlines()
    # The simulator ends with report lines of its own, each starting with "- "
    return [l for l in lines if not l.startswith("- ")]


def verdict(lines):
    last = lines[-1].strip() if lines else ""
    failed = any("BENCH FAIL" in l or l.startswith("%Error") or "ERROR" in l for l in lines)
    return "BENCH PASS" if last == "BENCH PASS" and not failed else f"not passed (last line {last!r})"


def failed_with(lines, name, text):
    """Return what is wrong with a log that must fail with the error text and nothing else."""
    errors = [m.group(1) for m in map(ERROR_LINE.match, lines) if m]
    summary = re.compile(rf"^{re.escape(name)}: \d+ core cycles, \d+ control requests, (\d+) errors, "
                         r"(\d+) model errors$")
    counts = [m.groups() for m in map(summary.match, lines) if m]
    if not errors:
        return f"no error {text!r}"
    other = [e for e in errors if e != text]
    if other:
        return f"another error: {other[0]!r}"
    if len(counts) != 1 or counts[0] != (str(len(errors)), "0"):
        return f"error counts {counts} instead of {len(errors)} errors and 0 model errors"
    if "BENCH FAIL" not in lines or "BENCH PASS" in lines:
        return "no BENCH FAIL"

    # Besides the errors, only the bench's own closing assertion may fail
    allowed = (f"Assertion failed in opn_tb.finish_run: {name} failed", "Verilog $stop")
    for line in lines:
        if ERROR_LINE.match(line) or line == "BENCH FAIL":
            continue
        if re.search(r"ERROR|%Error|FAIL", line) and not any(a in line for a in allowed):
            return f"another failing line: {line!r}"
    return ""


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--runs", nargs="+", required=True, help="runs as NAME/SEED")
    ap.add_argument("--period", required=True, help="the period of the logs, as in their names")
    ap.add_argument("--a", required=True, help="log folder of the first bench")
    ap.add_argument("--b", required=True, help="log folder of the second bench")
    ap.add_argument("--label", default="bench-same")
    ap.add_argument("--show", type=int, default=6, help="differing lines to show per run")
    ap.add_argument("--b-fails-with", nargs=2, action="append", default=[], metavar=("RUN", "TEXT"),
                    help="a run that must pass in the first bench and fail in the second with this error only")
    args = ap.parse_args()
    expected = dict(args.b_fails_with)
    unknown = [run for run in expected if run not in args.runs]
    if unknown:
        print(f"{args.label}: FAIL, --b-fails-with names {unknown[0]}, which is not among the runs")
        return 1
    status = 0
    for run in args.runs:
        name, _, seed = run.partition("/")
        logs = [os.path.join(d, f"{name}.s{seed}.p{args.period}.log") for d in (args.a, args.b)]
        missing = [p for p in logs if not os.path.isfile(p)]
        if missing:
            print(f"{args.label}: {name} seed {seed}: FAIL, no log {missing[0]}")
            status = 1
            continue
        a, b = read(logs[0]), read(logs[1])
        va, vb = verdict(a), verdict(b)
        fa = [l for l in a if l.startswith("FIGURE")]
        fb = [l for l in b if l.startswith("FIGURE")]
        diff = [l for l in difflib.unified_diff(a, b, lineterm="", n=0)
                if l[:1] in "+-" and not l.startswith(("+++", "---"))]
        same = va == vb and fa == fb
        if run in expected:
            why = failed_with(b, name, expected[run])
            same = va == "BENCH PASS" and not why and fa == fb
            vb = f"fails with {expected[run]!r} only" if not why else f"not as expected ({why})"
        print(f"{args.label}: {name:<14} seed {seed:<3} {va:<10} | {vb:<10}  FIGURE lines "
              f"{'equal' if fa == fb else 'DIFFER'} ({len(fa)}), other lines differing: {len(diff)}"
              f"{'' if same else '  FAIL'}")
        for line in diff[:args.show]:
            print(f"{args.label}:     {line}")
        if not same:
            status = 1
    print(f"{args.label}: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
