#!/usr/bin/env python3
"""Copies of the RTL with one control hazard each, for the runs that must catch them."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# Each copy changes one file, and the named part of the races run, or the named run, must fail on it
HAZARDS = [
    {
        "name": "late_refusal",
        "run": ("armed_read", 12),
        "why": "the table judges an access against the banks of the cycle before",
        "file": "opn_cmd_table.sv",
        "old": "  assign refused = (running && acc_bank == active_bank)",
        "new": "  logic running_late;\n"
               "  logic active_late;\n"
               "  always_ff @(posedge clk) begin\n"
               "    running_late <= running;\n"
               "    active_late <= active_bank;\n"
               "  end\n\n"
               "  assign refused = (running_late && acc_bank == active_late)",
    },
    {
        "name": "split_activation",
        "run": ("activate_race", 12),
        "why": "the ring table takes the activation one cycle after the others",
        "file": "opn.sv",
        "old": "      .act_valid   (act_valid),",
        "new": "      .act_valid   (index == 8 ? act_valid_late : act_valid),",
        "extra": ("  logic [TABLES-1:0][WORD_BITS-1:0] table_cmd;\n",
                  "  logic [TABLES-1:0][WORD_BITS-1:0] table_cmd;\n"
                  "  logic act_valid_late;\n\n"
                  "  always_ff @(posedge clk) begin\n"
                  "    act_valid_late <= act_valid;\n"
                  "  end\n"),
    },
    {
        "name": "early_load_answer",
        "run": ("reset_race", 12),
        "why": "a load is answered when it is issued, before its SRAM write (no table runs in this run)",
        "file": "opn_ctl.sv",
        "old": "  assign respond = (exec && !issue) || (busy && (rsp_any || core_rst));",
        "new": "  assign respond = (exec && !issue) || (issue && exec_op == OP_LOAD_HI)\n"
               "                || (busy && (rsp_any || core_rst));",
        "extra": ("      busy <= issue || (busy && !respond);",
                  "      busy <= (issue && exec_op != OP_LOAD_HI) || (busy && !respond);"),
        "extra2": ("      response_err <= busy ? table_err : immediate_err;",
                   "      response_err <= busy ? table_err : (issue ? 1'b0 : immediate_err);"),
    },
    {
        "name": "ring_half_passes",
        "run": ("ring", 4),
        "why": "an insert passes the arriving ring word on in the half that names no lane",
        "file": "opn_ring_station.sv",
        "old": "  assign insert_data[63:32] = ins_data[1] & {32{ins_named_qq[1]}};",
        "new": "  assign insert_data[63:32] = ins_named_qq[1] ? ins_data[1] : ring_in_data[63:32];",
    },
    {
        "name": "sram_always_enabled",
        "run": ("test_mode", 11),
        "why": "every SRAM chip enable is stuck at 1, so idle banks are clocked in every cycle",
        "file": "opn_sram.sv",
        "old": "  assign enable = ce & ~hold;",
        "new": "  assign enable = 1'b1;",
    },
    {
        "name": "one_idle_bank_enabled",
        "run": ("test_mode", 11),
        "why": "bank 1 of table 5 is enabled in every cycle, which only its power shows",
        "file": "opn_cmd_table.sv",
        "old": "    assign bank_ce[bank] = schedule_read[bank] | access[bank];",
        "new": "    assign bank_ce[bank] = schedule_read[bank] | access[bank] | (TABLE_ID == 5 && bank == 1);",
    },
    {
        # Keep the designed reset as well, because the control half waits to
        # see the core half in reset after the pin rises and would otherwise
        # never leave its own
        "name": "port_reset_direct",
        "run": ("control_reset", 7),
        "why": "the core half of the control port takes ctl_rst_n without its synchronizer in every mode",
        "file": "opn_ctl.sv",
        "old": "  assign port_rst = test_mode ? !ctl_rst_n : port_request_rst;",
        "new": "  assign port_rst = test_mode ? !ctl_rst_n : !ctl_rst_n || port_request_rst;",
    },
    {
        "name": "port_reset_synchronized",
        "run": ("test_mode", 11),
        "why": "the core half of the control port takes ctl_rst_n through its synchronizer in test mode",
        "file": "opn_ctl.sv",
        "old": "    .d   (port_reset_req),\n    .q   (port_request_rst)",
        "new": "    .d   (test_mode ? !ctl_rst_n : port_reset_req),\n    .q   (port_request_rst)",
        "extra": ("  assign port_rst = test_mode ? !ctl_rst_n : port_request_rst;",
                  "  assign port_rst = port_request_rst;"),
    },
]

BENCH_FILES = ["tb/fakeram7_256x34.sv", "tb/kit_cells.sv", "tb/opn_model.sv", "tb/opn_tb.sv"]


def patch(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"hazard_copies: FAIL, the line to change is not in {path} exactly once: {old.strip()}")
    path.write_text(text.replace(old, new))


def build_copy(hazard, root, threads):
    copy = root / hazard["name"]
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree("rtl", copy / "rtl")

    # Apply the hazard
    target = copy / "rtl" / hazard["file"]
    patch(target, hazard["old"], hazard["new"])
    for key in ("extra", "extra2"):
        if key in hazard:
            patch(target, *hazard[key])

    # Build the bench on the copy
    sources = [str(copy / "rtl" / "opn_pkg.sv")]
    sources += sorted(str(p) for p in (copy / "rtl").glob("*.sv") if p.name != "opn_pkg.sv")
    sources += BENCH_FILES
    (copy / "files.f").write_text("\n".join(sources) + "\n")
    command = ["verilator", "--binary", "--timing", "--top-module", "opn_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-j", str(threads), "--Mdir", str(copy / "obj"), "-f", str(copy / "files.f")]
    with open(copy / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"hazard_copies: FAIL, {hazard['name']} did not build, see {copy / 'build.log'}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/hazards")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    root = Path(args.out)
    root.mkdir(parents=True, exist_ok=True)

    passed_copies = []
    for hazard in HAZARDS:
        print(f"hazard_copies: {hazard['name']}: {hazard['why']}", flush=True)
        copy = build_copy(hazard, root, args.threads)
        test, seed = hazard["run"]
        result = subprocess.run([str(copy / "obj" / "Vopn_tb"), f"+test={test}", f"+seed={seed}"],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        (copy / f"{test}.log").write_text(result.stdout + result.stderr)
        errors = [line for line in lines if line.startswith("ERROR")]
        if "BENCH PASS" in lines and "BENCH FAIL" not in lines:
            passed_copies.append(hazard["name"])
            print(f"hazard_copies: {hazard['name']}: run {test} PASSED, the hazard went unseen")
        elif "BENCH FAIL" in lines or errors:
            print(f"hazard_copies: {hazard['name']}: run {test} failed, as it must ({len(errors)} errors shown)")
            for line in errors[:2]:
                print(f"hazard_copies:   {line}")
        else:
            passed_copies.append(hazard["name"])
            print(f"hazard_copies: {hazard['name']}: run {test} gave no verdict (exit {result.returncode})")

    if passed_copies:
        print(f"hazard_copies: FAIL, not caught: {' '.join(passed_copies)}")
        return 1
    print(f"hazard_copies: PASS, all {len(HAZARDS)} hazards caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
