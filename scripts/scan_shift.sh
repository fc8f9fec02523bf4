#!/bin/bash
# Scan shift simulation of a scan-inserted camaqua_irr netlist in Icarus Verilog
#
#   scripts/scan_shift.sh NETLIST [LENGTH0,LENGTH1,...,LENGTH7]
#
# Without lengths the chains are measured and only their continuity is judged.
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL: $*"
    exit 1
}

netlist=${1:-}
expected=${2:-}
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "no netlist $netlist"

IVERILOG=${IVERILOG:-/usr/local/bin/iverilog}
VVP=${VVP:-$(dirname "$IVERILOG")/vvp}
CELLS=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH=tests/scan/camaqua_irr_scan_tb.sv
MODELS=(tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
OUT=build/scan_shift/$(basename "$netlist" .v)
mkdir -p "$OUT"

for tool in "$IVERILOG" "$VVP"; do
    [ -x "$tool" ] || fail "no $tool"
done
for file in "$BENCH" "${MODELS[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# Every flop of the netlist bounds the longest chain.
flops=$(grep -cE '^\s*sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no flops in $netlist"
echo "FIGURE scan_netlist_flops $flops"

# compile and run
"$IVERILOG" -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s camaqua_irr_scan_tb -o "$OUT/sim.vvp" \
    "$BENCH" "$netlist" "${MODELS[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
    > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "iverilog did not compile ($OUT/compile.log)"; }
timeout 3600 "$VVP" -n "$OUT/sim.vvp" +limit=$((flops + 16)) > "$OUT/sim.log" 2>&1
status=$?
grep -E '^(NOTE|MISMATCH|SCAN ERROR)' "$OUT/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status ($OUT/sim.log)"
grep -q '^SCAN DONE$' "$OUT/sim.log" || fail "simulation did not finish ($OUT/sim.log)"

# figures
problems=()
chained=0
measured=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(sed -n "s/^FIGURE scan_chain_${chain}_length \(-\?[0-9][0-9]*\)$/\1/p" "$OUT/sim.log")
    inverting=$(sed -n "s/^FIGURE scan_chain_${chain}_inverting \([01]\)$/\1/p" "$OUT/sim.log")
    [ -n "$length" ] && [ -n "$inverting" ] || fail "no figures for chain $chain in $OUT/sim.log"
    echo "FIGURE scan_chain_${chain}_length $length"
    measured+=("$length")
    if [ "$length" -lt 0 ]; then
        problems+=("scan_out[$chain] never showed the marker from scan_in[$chain] within $((flops + 16)) shifts: no chain")
    elif [ "$length" -eq 0 ]; then
        problems+=("scan_out[$chain] follows scan_in[$chain] through no flop")
    else
        chained=$((chained + length))
    fi
    [ "$inverting" -eq 0 ] || echo "NOTE chain $chain inverts"
done
mismatches=$(sed -n 's/^FIGURE scan_mismatches \([0-9][0-9]*\)$/\1/p' "$OUT/sim.log")
[ -n "$mismatches" ] || fail "no mismatch count in $OUT/sim.log"
echo "FIGURE scan_chained_flops $chained"
echo "FIGURE scan_mismatches $mismatches"
[ "$mismatches" -eq 0 ] || problems+=("$mismatches pattern bits came out wrong")

# The plan scans every flop, so the chains together hold them all.
[ "$chained" -eq "$flops" ] || problems+=("the chains hold $chained flops of the netlist's $flops")
if [ -n "$expected" ]; then
    [ "$(IFS=,; echo "${measured[*]}")" = "$expected" ] \
        || problems+=("chain lengths $(IFS=,; echo "${measured[*]}") are not the expected $expected")
fi

if [ ${#problems[@]} -gt 0 ]; then
    printf 'FAIL: %s\n' "${problems[@]}"
    exit 1
fi
echo "PASS: every chain shifts its pattern through $(IFS=,; echo "${measured[*]}") flops"
