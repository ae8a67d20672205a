#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL as Yosys reads it
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$(realpath -m "${1:-$root/build/fourstate}")"
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7/verilog"

# Read the RTL and write it as plain Verilog, macros and kit cells left as black boxes
echo "fourstate: converting the RTL with yosys"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
libs="$FLOW_HOME/platforms/asap7/lib/NLDM"
cells="$libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $libs/fakeram_256x128.lib $libs/fakeram7_128x64.lib $libs/fakeram7_256x32.lib"
(cd "$root" && yosys -q -p "read_liberty -lib $cells; read_slang $files --top ssu; hierarchy -top ssu; proc; opt_clean; write_verilog -noattr $out/ssu_rtl.v") \
  >"$out/yosys.log" 2>&1 || { tail -20 "$out/yosys.log"; echo "FOURSTATE FAIL yosys"; exit 1; }

# Copy the kit's memory models without their specify blocks, which Icarus cannot parse
for macro in fakeram_256x128 fakeram7_256x32; do
  sed '/^ *specify/,/^ *endspecify/d' "$platform/$macro.v" >"$out/$macro.v"
done

# Build with the memory models and the clock-gate model
echo "fourstate: building with iverilog"
iverilog -g2012 -o "$out/fourstate.vvp" -s ssu_fourstate_tb -I "$root/tests/common" \
  "$root/tests/fourstate/ssu_fourstate_tb.v" \
  "$root/tests/fourstate/ICGx1_ASAP7_75t_L.v" \
  "$root/model/fakeram7_128x64.sv" \
  "$out/fakeram_256x128.v" \
  "$out/fakeram7_256x32.v" \
  "$out/ssu_rtl.v" >"$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; echo "FOURSTATE FAIL build"; exit 1; }

# Run and judge on the closing line
echo "fourstate: running"
vvp -n "$out/fourstate.vvp" | tee "$out/run.log" | grep -v "^warning: ce_in" || true
if grep -q "^FOURSTATE PASS" "$out/run.log" && ! grep -q "FOURSTATE FAIL" "$out/run.log"; then
  exit 0
fi
echo "FOURSTATE FAIL"
exit 1
