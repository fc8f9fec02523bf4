#!/bin/bash
# Hand-off views of one level: scripts/views.sh LEVEL DATABASE FOLDER MODE=SDC...
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL: $1"
    exit 1
}

[ $# -ge 4 ] || fail "usage: scripts/views.sh LEVEL DATABASE FOLDER MODE=SDC..."
level=$1
odb=$2
out=$3
shift 3

modes=()
for pair in "$@"; do
    case $pair in
        *=?*) modes+=("${pair%%=*}" "${pair#*=}") ;;
        *) fail "mode $pair names no SDC (MODE=SDC)" ;;
    esac
done

# sign-off configuration and the limits it includes
# The configuration is checked before the corner sessions, which take several minutes.
config=signoff/$level.toml
[ -f "$config" ] || fail "no sign-off configuration $config"
includes=$(${PYTHON:-python3} -c '
import sys, tomllib
include = tomllib.load(open(sys.argv[1], "rb")).get("include", [])
print("\n".join([include] if isinstance(include, str) else include))
' "$config") || fail "cannot read $config"
for file in $includes; do
    [ -f "$file" ] || fail "$config includes $file, which does not exist"
done
[ -n "$includes" ] || fail "$config includes no limits file"

mkdir -p "$out"
log=$out/views.log
VIEWS_LEVEL=$level VIEWS_ODB=$odb VIEWS_DIR=$out VIEWS_MODES="${modes[*]}" \
    openroad -no_init -no_splash -exit scripts/views.tcl 2>&1 | tee "$log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "views of $level, see $log"
grep -q "^PASS: views of $level" "$log" || fail "views of $level ended without a result, see $log"

mkdir -p "$out/signoff"
for file in "$config" $includes; do
    cp "$file" "$out/signoff/" || fail "cannot copy $file"
    echo "VIEW $out/signoff/$(basename "$file")"
done
echo "PASS: hand-off views of $level in $out"
