#!/usr/bin/env bash
# Full rebuild and sign-off from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
passed=0
failed=0
failures=""
log_dir=build/signoff_checks
mkdir -p "$log_dir"

# Run one named step, keep its log, count the result
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "signoff: $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$log_dir/$name.log"
        echo "signoff: $name: FAIL ($(( $(date +%s) - start )) s), log in $log_dir/$name.log"
    fi
}

# Run one named step in the background, and collect its result later
declare -A background
step_start() {
    local name=$1
    shift
    echo "signoff: $name: $* (in the background)"
    rm -f "$log_dir/$name.status"
    ( start=$(date +%s); "$@" > "$log_dir/$name.log" 2>&1; echo "$? $(( $(date +%s) - start ))" > "$log_dir/$name.status" ) &
    background[$name]=$!
}
step_wait() {
    local name=$1
    local status=1
    local seconds=0
    wait "${background[$name]}"
    [ -f "$log_dir/$name.status" ] && read -r status seconds < "$log_dir/$name.status"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "signoff: $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$log_dir/$name.log"
        echo "signoff: $name: FAIL ($seconds s), log in $log_dir/$name.log"
    fi
}

# Build the routed layout of release 1.0, of the 1.2 GHz grade (release
# 2.0) and of the compact outline (release 3.0), their GDS and the hand-off
# views
step layout make final gds
step layout-2.0 make final gds GRADE=1200
step layout-3.0 make final gds OUTLINE=compact
step views make views

# Run the sign-off command on the three layouts, with the release bars when
# asked, each with a third of the cores; each whole sign-off took under 8 GB.
# Release 1.1's metal-only change is built no more: its RTL is laid out anew
# in releases 2.0 and 3.0, and eco/README.rst names the commit at which the
# change and the ECO flow's trial run.
half=$(( (cores + 2) / 3 ))
step_start signoff signoff run -j "$half" signoff/opn.toml ${SIGNOFF_RELEASE:+--release} --out build/signoff/opn
step_start signoff-2.0 signoff run -j "$half" signoff/opn_1200.toml ${SIGNOFF_RELEASE:+--release} \
    --out build/signoff/opn_1200
step_start signoff-3.0 signoff run -j "$half" signoff/opn_compact.toml ${SIGNOFF_RELEASE:+--release} \
    --out build/signoff/opn_compact

step_wait signoff
step_wait signoff-2.0
step_wait signoff-3.0

# Own checks of the targets that the sign-off command does not measure
step floorplan make check-floorplan CHECK_DEF=build/flow/final.def
step floorplan-bad make check-floorplan-bad CHECK_DEF=build/flow/final.def
step spares-bad make check-spares-bad CHECK_DEF=build/flow/final.def
step unscanned-bad make check-unscanned-bad CHECK_DEF=build/flow/final.def
step vt make check-vt VT_NETLIST=build/flow/final.v
step vt-bad make check-vt-bad VT_NETLIST=build/flow/final.v
step gds-layers make check-gds
step gds-layers-bad make check-gds-bad
step platform make check-platform
step platform-bad make check-platform-bad
step views-read make check-views
step views-read-bad make check-views-bad
step clocks make clock-report
step clock-rule make check-clock-rule
step clock-rule-bad make check-clock-rule-bad
step grid make grid-report
step scan-shift make scan-sim SCAN_NETLIST=build/flow/final.v
step scan-shift-bad make scan-sim-bad SCAN_NETLIST=build/flow/final.v
# Release 1.0 keeps its scan exit rule: the exit with test_mode lowered
# together with the resets fails on its netlist, at every seed
step scan-exit-1.0-fails make scan-exit-sweep-bad SCAN_NETLIST=build/flow/final.v SCAN_DIR=build/scan_1.0
step hazards make check-hazards
step four-state make xprop-sim XPROP_NETLIST=build/flow/final.v
step four-state-bad make xprop-sim-bad XPROP_NETLIST=build/flow/final.v

# The RTL of the scan exit change, which releases 2.0 and 3.0 lay out: the
# frozen model failing its bench, and the proof behind its functional-mode
# constraints with its bad copies
step scan_exit-model-bad make eco-model-bad ECO=scan_exit
step held-proof make check-held-proof
step held-proof-bad make check-held-proof-bad

# Release 2.0: the own checks on the grade's layout, its netlist through
# scan shift, the one-step scan exit, the four-state reset and the
# equivalence with the RTL of release 1.1, its held test mode registers timed
# as data, and the flow's timing by path class and corner
grade="GRADE=1200"
grade_netlist=build/grade_1200/flow/final.v
grade_def=build/grade_1200/flow/final.def
step floorplan-2.0 make check-floorplan $grade CHECK_DEF=$grade_def
step floorplan-bad-2.0 make check-floorplan-bad $grade CHECK_DEF=$grade_def
step spares-bad-2.0 make check-spares-bad $grade CHECK_DEF=$grade_def
step unscanned-bad-2.0 make check-unscanned-bad $grade CHECK_DEF=$grade_def
step vt-2.0 make check-vt $grade VT_NETLIST=$grade_netlist
step vt-bad-2.0 make check-vt-bad $grade VT_NETLIST=$grade_netlist
step gds-layers-2.0 make check-gds $grade
step gds-layers-bad-2.0 make check-gds-bad $grade
step clocks-2.0 make clock-report $grade
step clock-rule-2.0 make check-clock-rule $grade
step clock-rule-bad-2.0 make check-clock-rule-bad $grade
step grid-2.0 make grid-report $grade
step scan-shift-2.0 make scan-sim $grade SCAN_NETLIST=$grade_netlist
step scan-exit-2.0 make scan-exit-sweep $grade SCAN_NETLIST=$grade_netlist
step four-state-2.0 make xprop-sim $grade XPROP_NETLIST=$grade_netlist
step four-state-bad-2.0 make xprop-sim-bad $grade XPROP_NETLIST=$grade_netlist
step equiv-2.0 make ci-equiv $grade EQ_NETLIST=$grade_netlist EQ_NAME=equiv_final
step held-report-2.0 make held-report $grade
step class-report-2.0 make class-report $grade
step timing-2.0 make timing-report $grade

# Release 3.0: the own checks on the compact part's layout as on the grade's,
# with its outline in rows and sites, its starting utilization, its pin order
# against release 1.0 and the area of its floorplan regions at placement
compact="OUTLINE=compact"
compact_netlist=build/compact/flow/final.v
compact_def=build/compact/flow/final.def
step floorplan-3.0 make check-floorplan $compact CHECK_DEF=$compact_def
step floorplan-bad-3.0 make check-floorplan-bad $compact CHECK_DEF=$compact_def
step pin-order-bad-3.0 make check-pin-order-bad $compact CHECK_DEF=$compact_def
step spares-bad-3.0 make check-spares-bad $compact CHECK_DEF=$compact_def
step unscanned-bad-3.0 make check-unscanned-bad $compact CHECK_DEF=$compact_def
step regions-3.0 make region-table $compact
step regions-bad-3.0 make region-table-bad $compact
step vt-3.0 make check-vt $compact VT_NETLIST=$compact_netlist
step vt-bad-3.0 make check-vt-bad $compact VT_NETLIST=$compact_netlist
step gds-layers-3.0 make check-gds $compact
step gds-layers-bad-3.0 make check-gds-bad $compact
step clocks-3.0 make clock-report $compact
step clock-rule-3.0 make check-clock-rule $compact
step clock-rule-bad-3.0 make check-clock-rule-bad $compact
step grid-3.0 make grid-report $compact
step scan-shift-3.0 make scan-sim $compact SCAN_NETLIST=$compact_netlist
step scan-exit-3.0 make scan-exit-sweep $compact SCAN_NETLIST=$compact_netlist
step four-state-3.0 make xprop-sim $compact XPROP_NETLIST=$compact_netlist
step four-state-bad-3.0 make xprop-sim-bad $compact XPROP_NETLIST=$compact_netlist
step equiv-3.0 make ci-equiv $compact EQ_NETLIST=$compact_netlist EQ_NAME=equiv_final
step held-report-3.0 make held-report $compact
step class-report-3.0 make class-report $compact
step timing-3.0 make timing-report $compact

# The bench across core periods: the test_mode run of release 1.1 at every
# period from 0.70 to 1.10 ns and at 0.833 ns (failing with the released
# bench), every run of both releases in three seeds at those periods, the same
# verdicts and FIGURE lines as the released bench at 1.0 ns, and the bench's
# own checks on its reset timing failing on a bench that breaks them
step bench-periods make check-bench-periods BP_JOBS="$cores"
step bench-periods-bad make check-bench-periods-bad BP_JOBS="$cores"
step bench-periods-all make check-bench-periods-all BP_JOBS="$cores"
step bench-same make check-bench-same BP_JOBS="$cores"
step bench-same-bad make check-bench-same-bad BP_JOBS="$cores"
step bench-checks-bad make check-bench-checks-bad BP_JOBS="$cores"

# The proof of the crossbar's decode, which answers the mutant that survived
# the grade's bench runs at 0.833 ns, and its failure on that mutant
step xbar-proof make check-xbar-proof
step xbar-proof-bad make check-xbar-proof-bad

# The proof of the command tables' access check, which answers the mutants
# that survived review draws of the sign-off's mutants there, and its
# failure on those mutants and two other faults
step table-proof make check-table-proof
step table-proof-bad make check-table-proof-bad

# The proof of the control port's access bus with the control reset pin
# free: the repaired reset's properties and the equivalence of the survivor
# of a review draw (acc_upper loading without an issue), and its failures on
# changed copies and on copies with the old reset structure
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

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
