#!/bin/bash
# Four-state reset simulation of camaqua_irr in Icarus Verilog, on the RTL or on a gate netlist
#
#   scripts/fourstate_reset.sh [NETLIST]
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL: $*"
    exit 1
}

netlist=${1:-}

IVERILOG=${IVERILOG:-/usr/local/bin/iverilog}
VVP=${VVP:-$(dirname "$IVERILOG")/vvp}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH=tests/fourstate/camaqua_irr_fourstate_tb.sv
OUT=${FOURSTATE_BUILD:-build/fourstate}/$(basename "${netlist:-rtl}" .v)
mkdir -p "$OUT"

for tool in "$IVERILOG" "$VVP"; do
    [ -x "$tool" ] || fail "no $tool"
done

# sources
# The bench comes first, so that its timescale also holds for the design files that have none.
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    design=("$netlist")
else
    files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json unreadable"
    mapfile -t design <<< "$files"
fi

# The kit's SRAM models use their memory before declaring it, which Icarus rejects, so the
# project's models stand in.
models=(tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
for file in "$BENCH" "${design[@]}" "${models[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# compile and run
"$IVERILOG" -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s camaqua_irr_fourstate_tb -o "$OUT/sim.vvp" \
    "$BENCH" "${design[@]}" "${models[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
    > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "iverilog did not compile ($OUT/compile.log)"; }
timeout 3600 "$VVP" -n "$OUT/sim.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep -E '^(RESET|UNKNOWN|TIMEOUT|ID|INT_STATUS|CTRL) ' "$OUT/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status ($OUT/sim.log)"
grep -q '^FOURSTATE DONE$' "$OUT/sim.log" || fail "simulation did not finish ($OUT/sim.log)"

# figures
declare -A figure
for name in edges_checked reset_edges quiet_outputs unknown reset_nonzero timeouts points; do
    value=$(sed -n "s/^FIGURE fourstate_$name \([0-9][0-9]*\)$/\1/p" "$OUT/sim.log")
    [ -n "$value" ] || fail "no figure fourstate_$name in $OUT/sim.log"
    figure[$name]=$value
    echo "FIGURE fourstate_$name $value"
done

# Two resets of 8 edges each must have been seen, each output must have been held to 0 in both, and the
# checked window must not be empty.
[ "${figure[reset_edges]}" -eq 16 ] || fail "${figure[reset_edges]} edges in reset, not 16"
[ "${figure[quiet_outputs]}" -eq 16 ] || fail "${figure[quiet_outputs]} of 16 outputs checked in reset"
[ "${figure[edges_checked]}" -gt 1000 ] || fail "only ${figure[edges_checked]} edges checked"
[ "${figure[unknown]}" -eq 0 ] || fail "${figure[unknown]} unknown control outputs after reset"
[ "${figure[reset_nonzero]}" -eq 0 ] || fail "${figure[reset_nonzero]} control outputs not 0 in reset once taken"
[ "${figure[timeouts]}" -eq 0 ] || fail "${figure[timeouts]} handshakes timed out"
echo "PASS: no control output unknown after reset or nonzero in reset once taken (${netlist:-RTL})"
