#!/usr/bin/env python3
"""Bad inputs for scripts/lock_standin.py, the stand-in for the lock item of CI's sign-off runs.

From the report.json of a real sign-off run that failed on the lock
alone, writes copies with one fault each and a bench that differs from the
bench fix by one comment line. Runs the stand-in on the unchanged report
(it must pass) and on each bad input (each must fail), and exits 1 if any
result is otherwise.
"""

import argparse
import copy
import json
import os
import subprocess
import sys


def with_check(report, name, status):
    bad = copy.deepcopy(report)
    bad["checks"][name]["status"] = status
    return bad


def with_lock_item(report, item_name, status=None, text=None):
    bad = copy.deepcopy(report)
    for item in bad["checks"]["lock"]["items"]:
        if item["name"] == item_name:
            if status is not None:
                item["status"] = status
            if text is not None:
                item["text"] = text
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default="tb/opn_tb.sv")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.report) as handle:
        report = json.load(handle)

    other = next(name for name in report["checks"] if name != "lock")
    cases = {
        "another_check_failed": with_check(report, other, "fail"),
        "check_in_unknown_state": with_check(report, other, "skipped"),
        "verdict_error": dict(copy.deepcopy(report), verdict="ERROR"),
        "another_locked_file": with_lock_item(
            report, "files", text="2 of 8 locked files are missing or changed: tb/opn_model.sv tb/opn_tb.sv"),
        "pending_item_failed": with_lock_item(report, "pending", status="fail"),
        "lock_without_items": copy.deepcopy(report),
        "no_checks": dict(copy.deepcopy(report), checks={}),
    }
    cases["lock_without_items"]["checks"]["lock"]["items"] = []

    runs = [("unchanged", args.report, args.bench, 0)]
    for name, bad in cases.items():
        path = os.path.join(args.out, f"{name}.json")
        with open(path, "w") as handle:
            json.dump(bad, handle)
        runs.append((name, path, args.bench, 1))
    truncated = os.path.join(args.out, "truncated.json")
    with open(args.report) as source, open(truncated, "w") as target:
        target.write(source.read()[:200])
    runs.append(("truncated_report", truncated, args.bench, 1))
    runs.append(("missing_report", os.path.join(args.out, "none.json"), args.bench, 1))
    other_bench = os.path.join(args.out, "opn_tb_changed.sv")
    with open(args.bench) as source, open(other_bench, "w") as target:
        target.write(source.read() + "// one line more\n")
    runs.append(("changed_bench", args.report, other_bench, 1))

    wrong = 0
    for name, path, bench, expected in runs:
        result = subprocess.run([sys.executable, "scripts/lock_standin.py", path, "--bench", bench],
                                capture_output=True, text=True)
        verdict = "pass" if result.returncode == 0 else "fail"
        ok = (result.returncode == 0) == (expected == 0)
        wrong += not ok
        print(f"{'ok ' if ok else 'BAD'} {name}: stand-in: {verdict} ({result.stdout.strip()})")
    if wrong:
        print(f"lock-standin-bad: {wrong} of {len(runs)} inputs judged wrongly")
        sys.exit(1)
    print(f"lock-standin-bad: the stand-in passed the real report and failed all {len(runs) - 1} bad inputs")


if __name__ == "__main__":
    main()
