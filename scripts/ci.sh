#!/usr/bin/env bash
# Checks that run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

# Run one named step, keep its log, count the result
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci: $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$log_dir/$name.log"
        echo "ci: $name: FAIL ($(( $(date +%s) - start )) s), log in $log_dir/$name.log"
    fi
}

# Run one named step in the background, beside the steps that follow; its
# lines are printed and its result counted when it is collected
declare -A background
step_background() {
    local name=$1
    ( failed=0; step "$@"; [ "$failed" -eq 0 ] ) > "$log_dir/$name.step" 2>&1 &
    background[$name]=$!
    echo "ci: $name: started beside the next steps"
}
collect() {
    local name=$1
    if wait "${background[$name]}"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    cat "$log_dir/$name.step"
}

# A sign-off run: OUT, then the arguments of signoff run; the command's own
# verdict decides the step
signoff_run() {
    local out=$1
    shift
    signoff run "$@" --out "$out"
}

# Sign-off of the function: lock, design, bench, coverage and mutants
step function signoff_run build/signoff/ci_function -j "${CI_CORES:-8}" signoff/opn.toml \
    --only lock,design,bench,coverage,mutants

# The bench builds for the period checks below, while all cores are free
step bench-builds make -j 5 BP_BUILD_THREADS=3 build/bench_periods/r11/obj/Vopn_tb \
    build/bench_periods/r11_released/obj/Vopn_tb build/bench_periods/r10/obj/Vopn_tb \
    build/bench_periods/r10_released/obj/Vopn_tb build/bench_periods/r10_edge/obj/Vopn_tb

# Flow through placement, failing on unconstrained endpoints, names that match nothing,
# illegal macros and unconnected supplies
step platform make check-platform
step platform-bad make check-platform-bad
step flow make ci-flow
step place make place

# Equivalence of the stitched netlist with the RTL
step equivalence make ci-equiv

# Early sign-off of the constraints and taps on the placed layout, beside
# the steps that follow
step_background early signoff_run build/signoff/ci_early -j "${CI_EARLY_CORES:-4}" signoff/opn.toml \
    --early build/flow/3_place.def

# The 1.2 GHz grade (release 2.0): the flow through placement with its
# checks and equivalence, and its early sign-off beside the next steps
step place-2.0 make place GRADE=1200
step flow-2.0 make ci-flow GRADE=1200
step equivalence-2.0 make ci-equiv GRADE=1200
step_background early-2.0 signoff_run build/signoff/ci_early_1200 -j "${CI_EARLY_CORES:-4}" signoff/opn_1200.toml \
    --early build/grade_1200/flow/3_place.def

# The compact outline (release 3.0): the flow through placement with its
# checks and equivalence, its floorplan check (rows and sites, starting
# utilization, pin order against release 1.0) with the bad pin order, and the
# area of its regions at placement
step place-3.0 make place OUTLINE=compact
step flow-3.0 make ci-flow OUTLINE=compact
step equivalence-3.0 make ci-equiv OUTLINE=compact
step floorplan-3.0 make check-floorplan OUTLINE=compact
step pin-order-bad-3.0 make check-pin-order-bad OUTLINE=compact
step regions-3.0 make region-table OUTLINE=compact
step regions-bad-3.0 make region-table-bad OUTLINE=compact
step_background early-3.0 signoff_run build/signoff/ci_early_compact -j "${CI_EARLY_CORES:-4}" \
    signoff/opn_compact.toml --early build/compact/flow/3_place.def

# The bench across core periods: the test_mode run of release 1.1 in three
# seeds from 0.70 to 1.10 ns and at 0.833 ns, the released bench failing at
# 0.833 ns, the same verdicts and FIGURE lines as the released bench at 1.0 ns
# with its bad input, and the bench's own reset timing checks failing on a
# bench that breaks them; these and the proofs and unit benches below run
# beside the early sign-offs
step bench-periods make check-bench-periods BP_JOBS="${CI_CORES:-8}"
step bench-periods-bad make check-bench-periods-bad BP_JOBS="${CI_CORES:-8}"
step bench-same-bad make check-bench-same-bad BP_JOBS="${CI_CORES:-8}"
step bench-checks-bad make check-bench-checks-bad BP_JOBS="${CI_CORES:-8}"

# The proof of the crossbar's decode, and its failure on the mutant that
# survived the grade's bench runs
step xbar-proof make check-xbar-proof
step xbar-proof-bad make check-xbar-proof-bad

# The proof of the command tables' access check, which answers the mutants
# that survived review draws of the sign-off's mutants there, and its
# failure on those mutants and two other faults
step table-proof make check-table-proof
step table-proof-bad make check-table-proof-bad

# The proof that the control port's survivor of a review draw (acc_upper
# loading without an issue) is equivalent where the tables read acc_upper,
# and its failures on a changed copy and with the control reset left free
step access-proof make check-access-proof
step access-proof-bad make check-access-proof-bad

# The proofs of the register files' write ports and of the SRAM hold in
# test mode, which answer survivors of review draws, and their failures on
# those survivors
step regfile-proof make check-regfile-proof
step regfile-proof-bad make check-regfile-proof-bad
step sram-hold-proof make check-sram-hold-proof
step sram-hold-proof-bad make check-sram-hold-proof-bad

# The unit benches of the control port: its flags and ctl_irq, and release
# 1.1's one-step exit from test mode, which answer mutants that survived
# review draws, and their failures on those mutants
step ctl-flags make check-ctl-flags
step ctl-flags-bad make check-ctl-flags-bad
step ctl-exit make check-ctl-exit
step ctl-exit-bad make check-ctl-exit-bad

# Floorplan, scan and threshold-voltage targets
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step spares-bad make check-spares-bad
step vt make check-vt
step vt-bad make check-vt-bad

# Release 1.1 at the source level: the scan exit change applied to a copy of
# the RTL and bench, its bench runs, the proof behind its functional-mode
# constraints with its bad copy, and the frozen model failing its bench
step eco-source make build/eco/scan_exit/src/patched ECO=scan_exit
step function-1.1 signoff_run build/signoff/ci_function_1.1 -j "${CI_CORES:-8}" eco/scan_exit/opn.toml \
    --only lock,design,bench
step held-proof make check-held-proof
step held-proof-bad make check-held-proof-bad
step model-bad-1.1 make eco-model-bad ECO=scan_exit

# The grade's floorplan, scan and Vt checks, and its bench at the grade's
# clock
step floorplan-2.0 make check-floorplan GRADE=1200
step unscanned-bad-2.0 make check-unscanned-bad GRADE=1200
step vt-2.0 make check-vt GRADE=1200
step function-2.0 signoff_run build/signoff/ci_function_1200 -j "${CI_CORES:-8}" signoff/opn_1200.toml \
    --only lock,design,bench

# The early sign-offs
collect early
collect early-2.0
collect early-3.0

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
