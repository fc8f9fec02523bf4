#!/bin/bash
# Sign-off of the routed block: the rebuild to GDS, the sign-off command and the project's own scripts
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
RESULTS=$BUILD/results/sky130hd/camaqua_irr/base
VIEWS=build/views
LOGS=build/signoff_logs
passed=0
failed=0
missed=()
mkdir -p "$LOGS"

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
    grep -E '^(FIGURE|PASS|FAIL|SKIP|SIGNOFF)' "$LOGS/$name.log" | tail -40
}

# Only SIGNOFF PASS is signed off. OPEN fails this step too, since its pending items are misses.
signoff_full() {
    local log=build/signoff_run.log
    signoff run signoff/camaqua_irr.toml -D flow="$BUILD" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

# The clock report takes one SPEF a corner from the hand-off views, named by corner.
clock_final() {
    mkdir -p build/views/spef
    local corner
    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
        ln -sfn "../camaqua_irr_$corner.spef" "build/views/spef/$corner.spef"
    done
    CLOCK_ODB=$RESULTS/6_final.odb SPEF_DIR=build/views/spef \
        openroad -no_init -no_splash -exit scripts/clock_report.tcl
}

step build make final BUILD="$BUILD"
step views make views BUILD="$BUILD"
step signoff signoff_full
step scan scripts/scan_shift.sh "$RESULTS/6_final.v"
step fourstate scripts/fourstate_reset.sh "$RESULTS/6_final.v"
step clock clock_final
step hold env HOLD_ODB="$RESULTS/6_final.odb" openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
step floorplan make check-final BUILD="$BUILD"

if [ $failed -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
