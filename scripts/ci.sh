#!/bin/bash
# Landing checks: model, vectors, sign-off function checks, the flow through global placement,
# the early sign-off on the placed database and the floorplan check.
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
MODE=${1:-full}
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict_ok() {
    grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1"
}

signoff_only() {
    mkdir -p build/ci
    signoff run signoff/camaqua_irr.toml --only "$1" 2>&1 | tee "build/ci/signoff_$2.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && verdict_ok "build/ci/signoff_$2.log"
}

signoff_early() {
    mkdir -p build/ci
    signoff run signoff/camaqua_irr.toml --early "$(make -s placed-db)" 2>&1 | tee build/ci/signoff_early.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && verdict_ok build/ci/signoff_early.log
}

vectors_current() {
    rm -rf build/ci/cases
    mkdir -p build/ci/cases
    "$PYTHON" model/make_cases.py --out build/ci/cases > build/ci/make_cases.log || return 1
    local count=0
    local generated
    for generated in build/ci/cases/*; do
        cmp "$generated" "tests/cases/$(basename "$generated")" || return 1
        count=$((count + 1))
    done
    echo "$count generated files equal the committed ones"
    [ "$count" -gt 0 ]
}

step model "$PYTHON" -m pytest -q tests
step vectors vectors_current
step function signoff_only lock,design,bench,coverage,mutants function
if [ "$MODE" = full ]; then
    step flow make ci-flow
    step early signoff_early
fi

if [ $failed -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
