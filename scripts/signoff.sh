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

# Build the routed layout, its GDS and the hand-off views
step layout make final gds
step views make views

# Run the sign-off command on the whole design, with the release bars when
# asked. It runs beside the ECOs' builds and sign-offs, each with half the
# cores; each whole sign-off took under 8 GB.
half=$(( (cores + 1) / 2 ))
step_start signoff signoff run -j "$half" signoff/opn.toml ${SIGNOFF_RELEASE:+--release} --out build/signoff/opn

# ECOs on the frozen layout, each signed off by its own configuration with
# the release bars when asked
for eco_dir in eco/*/; do
    [ -f "$eco_dir/rtl.patch" ] || continue
    name=$(basename "$eco_dir")
    step "eco-$name" make eco ECO="$name"
    step "eco-$name-signoff" signoff run -j "$half" "$eco_dir/opn.toml" ${SIGNOFF_RELEASE:+--release} \
        --out "build/eco/$name/signoff"
done
step_wait signoff

# Own checks of the targets that the sign-off command does not measure
step floorplan make check-floorplan CHECK_DEF=build/flow/final.def
step floorplan-bad make check-floorplan-bad CHECK_DEF=build/flow/final.def
step spares-bad make check-spares-bad CHECK_DEF=build/flow/final.def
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

# Each ECO's views read back, and its netlist run through scan shift and the
# four-state reset
for eco_dir in eco/*/; do
    [ -f "$eco_dir/rtl.patch" ] || continue
    name=$(basename "$eco_dir")
    step "eco-$name-views-read" make eco-check-views ECO="$name"
    step "eco-$name-scan-shift" make scan-sim SCAN_NETLIST="build/eco/$name/final.v" SCAN_DIR="build/eco/$name/scan"
    step "eco-$name-four-state" make xprop-sim XPROP_NETLIST="build/eco/$name/final.v" \
        XPROP_DIR="build/eco/$name/xprop"
    if [ -f "$eco_dir/tb.patch" ]; then
        step "eco-$name-model-bad" make eco-model-bad ECO="$name"
    fi
done

# Release 1.1: the exit from shift with test_mode lowered together with the
# resets, at 36 phase pairs and 20 seeds, passes on the change's netlist
if [ -f eco/scan_exit/rtl.patch ]; then
    step scan-exit-1.1 make scan-exit-sweep SCAN_NETLIST=build/eco/scan_exit/final.v SCAN_DIR=build/eco/scan_exit/scan
    step held-proof make check-held-proof
    step held-proof-bad make check-held-proof-bad
    step eco-scan_exit-report make eco-report ECO=scan_exit
fi

# The ECO flow on its trial change, and on the inputs it must refuse
step eco-trial make eco-trial
step eco-trial-bad make eco-trial-bad
step eco-trial-equiv-bad make eco-trial-equiv-bad

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
