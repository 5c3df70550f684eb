#!/usr/bin/env python3
"""Run bench runs of a built testbench at a list of core clock periods.

A run passes when its last line, the simulator's closing report lines
aside, is BENCH PASS and it prints no BENCH FAIL,
no simulator error and no model or bench ERROR line. Every run that does not
pass, times out or cannot start is a failure. Writes one line per run and a
summary to --out, and exits 1 unless every run passed.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_one(binary, name, seed, period, log_dir, timeout):
    log = os.path.join(log_dir, f"{name}.s{seed}.p{period}.log")
    cmd = [binary, "+verilator+seed+1", f"+test={name}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        with open(log, "w") as f:
            proc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=timeout)
        code = proc.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as err:
        code = f"cannot start: {err}"
    seconds = time.time() - start
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        lines = []
    # The simulator ends with report lines of its own, each starting with "- "
    own = [l for l in lines if not l.startswith("- ")]
    last = own[-1].strip() if own else ""
    bad = [l for l in lines if "BENCH FAIL" in l or l.startswith("%Error") or "ERROR" in l]
    ok = code == 0 and last == "BENCH PASS" and not bad
    reason = ""
    if not ok:
        reason = bad[0].strip() if bad else (f"exit {code}" if code != 0 else f"last line: {last!r}")
    return name, seed, period, ok, seconds, reason, log


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--bin", required=True, help="the built bench")
    ap.add_argument("--runs", nargs="+", required=True, help="runs as NAME/SEED")
    ap.add_argument("--periods", nargs="+", required=True, help="core periods in ns")
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=float, default=120.0)
    ap.add_argument("--logs", required=True, help="folder for the run logs")
    ap.add_argument("--out", required=True, help="summary file")
    args = ap.parse_args()
    if not os.access(args.bin, os.X_OK):
        print(f"bench-periods: FAIL, no bench at {args.bin}")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    jobs = []
    for run in args.runs:
        name, _, seed = run.partition("/")
        if not seed:
            print(f"bench-periods: FAIL, run {run!r} is not NAME/SEED")
            return 1
        for period in args.periods:
            jobs.append((name, seed, period))
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.bin, n, s, p, args.logs, args.timeout) for n, s, p in jobs]
        for fut in futures:
            results.append(fut.result())
    lines = []
    for name, seed, period, ok, seconds, reason, log in results:
        lines.append(f"{name:<14} seed {seed:<3} period {period:<6} ns {seconds:6.1f} s  "
                     f"{'pass' if ok else 'FAIL'}{'  ' + reason if reason else ''}")
    failed = [r for r in results if not r[3]]
    lines.append(f"bench-periods: {len(results) - len(failed)} of {len(results)} runs passed "
                 f"({len(args.runs)} runs at {len(args.periods)} periods)")
    lines.append("bench-periods: PASS" if not failed else "bench-periods: FAIL")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    for line in lines:
        if "FAIL" in line or line.startswith("bench-periods"):
            print(line)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
