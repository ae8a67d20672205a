#!/usr/bin/env bash
# Scan shift flush on a gate-level netlist in Icarus
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
if [ $# -ne 2 ]; then
  echo "usage: tests/scan/run.sh NETLIST OUTDIR"
  echo "SCAN FAIL usage"
  exit 2
fi
netlist="$(realpath -m "$1")"
out="$(realpath -m "$2")"
timeout_s="${SCAN_TIMEOUT:-900}"
fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "no $tool on PATH"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/cells_*.v "$out/scan_chains.vh" "$out/chains.txt" "$out/scan.vvp" "$out/run.log"
start=$(date +%s)

# Copy the kit's cell models once per threshold flavour in the netlist
# The timing sections are dropped to shorten the run by a third, and the timing-check inputs are tied to the pins.
# Each flop output gets 10 ps so that clock tree and clock-gate delta cycles cannot race a zero-delay shift.
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "no ASAP7 cells in $netlist"
models=()
for flavour in $flavours; do
  model="$out/cells_$flavour.v"
  for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v"; do
    [ -f "$file" ] || fail "no cell models in $kit"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e '\#// Timing#,/endspecify/d' \
        -e 's/delayed_//g' \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$file"
  done >"$model" || fail "cannot copy the cell models"
  models+=("$model")
done
echo "scan: cell models for flavours $(echo $flavours) in $out"

# Trace the chains in the netlist
echo "scan: tracing chains in $netlist"
python3 "$here/scan_chains.py" "$netlist" "$out/scan_chains.vh" "$out/chains.txt" \
  "$here/ssu_scan_macros.v" "${models[@]}"
traced=$?
[ -f "$out/scan_chains.vh" ] || fail "chain trace wrote no parameters"

# Build
echo "scan: building with iverilog"
iverilog -g2012 -o "$out/scan.vvp" -s ssu_scan_tb -I "$out" -I "$here/../common" \
  "$here/ssu_scan_tb.sv" \
  "$here/ssu_scan_macros.v" \
  "${models[@]}" \
  "$netlist" >"$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; fail "build"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Run under a time limit
echo "scan: running"
timeout "$timeout_s" vvp -n "$out/scan.vvp" | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "scan: finished in $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "time-out after $timeout_s s"
[ "$status" -eq 0 ] || fail "simulator exit $status"

# Judge on the trace and the flush
reasons=()
[ "$traced" -eq 0 ] || reasons+=("chain trace (see $out/chains.txt)")
summary=$(grep "^scan: .* chains \(pass\|fail\)$" "$out/run.log")
if [ -z "$summary" ]; then
  reasons+=("no summary from the simulation")
elif [ "$summary" != "scan: all 16 chains pass" ] || grep -q "FAIL" "$out/run.log"; then
  reasons+=("flush (${summary#scan: })")
fi
if [ ${#reasons[@]} -gt 0 ]; then
  fail "$(printf '%s and ' "${reasons[@]}" | sed 's/ and $//')"
fi
echo "SCAN PASS"
