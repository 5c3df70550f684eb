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

# Build the routed layout, its GDS and the hand-off views
step layout make final gds
step views make views

# Run the sign-off command on the whole design, with the release bars when asked
step signoff signoff run -j "$cores" signoff/opn.toml ${SIGNOFF_RELEASE:+--release} --out build/signoff/opn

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
step hazards make check-hazards
step four-state make xprop-sim XPROP_NETLIST=build/flow/final.v
step four-state-bad make xprop-sim-bad XPROP_NETLIST=build/flow/final.v

# ECOs on the frozen layout, each signed off by its own configuration
for eco_dir in eco/*/; do
    [ -f "$eco_dir/rtl.patch" ] || continue
    name=$(basename "$eco_dir")
    step "eco-$name" make eco ECO="$name"
    step "eco-$name-signoff" signoff run -j "$cores" "$eco_dir/opn.toml" --out "build/eco/$name/signoff"
done

# The ECO flow on its trial change, and on the inputs it must refuse
step eco-trial make eco-trial
step eco-trial-bad make eco-trial-bad
step eco-trial-equiv-bad make eco-trial-equiv-bad

echo "signoff: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
