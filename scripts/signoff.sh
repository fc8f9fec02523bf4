#!/bin/bash
# Sign-off of both steppings: the rebuild to GDS, the B ECO, the sign-off command and the project's own scripts
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
ECO_BUILD=${ECO_BUILD:-build/flow_b}
RESULTS=$BUILD/results/sky130hd/camaqua_irr/base
ECO_RESULTS=$ECO_BUILD/results/sky130hd/camaqua_irr/base
LOGS=build/signoff_logs
# LEVELS names the levels to sign off, "a b" by default. With LEVELS=b only B's steps run on the A
# build that is there; the build step still runs first and rebuilds only what has changed.
LEVELS=${LEVELS:-a b}
run_a=""
run_b=""
for level in $LEVELS; do
    case $level in
        a) run_a=1 ;;
        b) run_b=1 ;;
        *) echo "FAIL: unknown level $level in LEVELS (a, b)"; exit 1 ;;
    esac
done
[ -n "$run_a$run_b" ] || { echo "FAIL: LEVELS names no level"; exit 1; }
passed=0
failed=0
missed=()
mkdir -p "$LOGS"

# A step of a level that did not build fails without running, so that it does not start the build
# again. B starts from A's database, so a failed A build stops both.
a_blocked=""
b_blocked=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    local blocked=$a_blocked
    [ "${name#b_}" != "$name" ] && blocked=$b_blocked
    if [ -n "$blocked" ]; then
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL, not run because the level did not build"
        return
    fi
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        case $name in
            build) a_blocked=1; b_blocked=1 ;;
            b_build) b_blocked=1 ;;
        esac
    fi
    grep -E '^(FIGURE|PASS|FAIL|SKIP|SIGNOFF)' "$LOGS/$name.log" | tail -40
}

# Only SIGNOFF PASS is signed off. OPEN fails this step too, since its pending items are misses.
signoff_level() {
    local config=$1 area=$2 out=$3
    local log=$out.log
    mkdir -p "$(dirname "$log")"
    signoff run "$config" -D flow="$area" --out "$out" --record > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

# The clock report takes one SPEF a corner from the level's hand-off views, named by corner.
clock_level() {
    local level=$1 database=$2 modes=$3
    local views=build/views/$level
    mkdir -p "$views/spef"
    local corner
    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
        ln -sfn "../${level}_$corner.spef" "$views/spef/$corner.spef"
    done
    CLOCK_ODB=$database SPEF_DIR=$views/spef CLOCK_MODES="$modes" \
        openroad -no_init -no_splash -exit scripts/clock_report.tcl
}

# level camaqua_irr
# B's ECO needs only A's routed database, so it runs beside A's sign-off and own scripts. Its output
# goes to a log of its own until the b_build step waits for it.
b_build_pid=""
b_build_log="$LOGS/b_build_background.log"
start_b_build() {
    [ -n "$a_blocked" ] && return
    echo "=== b_build started beside A's sign-off"
    (make eco-final BUILD="$BUILD" ECO_BUILD="$ECO_BUILD" > "$b_build_log" 2>&1) &
    b_build_pid=$!
}
wait_b_build() {
    [ -n "$b_build_pid" ] || { echo "FAIL: the ECO was not started"; return 1; }
    wait "$b_build_pid"
    local status=$?
    cat "$b_build_log"
    return $status
}

A_MODES="func constraints/func.sdc shift constraints/shift.sdc"
step build make final BUILD="$BUILD"
[ -n "$run_b" ] && start_b_build
if [ -n "$run_a" ]; then
    step views make views BUILD="$BUILD"
    step signoff signoff_level signoff/camaqua_irr.toml "$BUILD" build/signoff/camaqua_irr
    step scan scripts/scan_shift.sh "$RESULTS/6_final.v"
    step fourstate scripts/fourstate_reset.sh "$RESULTS/6_final.v"
    step clock clock_level camaqua_irr "$RESULTS/6_final.odb" "$A_MODES"
    step hold env HOLD_ODB="$RESULTS/6_final.odb" openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
    step floorplan make check-final BUILD="$BUILD"
fi

# level camaqua_irr_b, the ECO on the routed A database
B_MODES="func eco/func.sdc shift eco/shift.sdc"
if [ -n "$run_b" ]; then
    step b_build wait_b_build
    step b_moves make eco-check BUILD="$BUILD" ECO_BUILD="$ECO_BUILD"
    step b_cases make eco-check-bad BUILD="$BUILD" ECO_BUILD="$ECO_BUILD"
    step b_views make views-b BUILD="$BUILD" ECO_BUILD="$ECO_BUILD"
    step b_signoff signoff_level signoff/camaqua_irr_b.toml "$ECO_BUILD" build/signoff/camaqua_irr_b
    step b_scan scripts/scan_shift.sh "$ECO_RESULTS/6_final.v"
    step b_fourstate scripts/fourstate_reset.sh "$ECO_RESULTS/6_final.v"
    step b_clock clock_level camaqua_irr_b "$ECO_RESULTS/6_final.odb" "$B_MODES"
    step b_hold env HOLD_ODB="$ECO_RESULTS/6_final.odb" openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
fi

if [ $failed -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
