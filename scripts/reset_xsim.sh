#!/usr/bin/env bash
# Four-state reset simulation of the RTL

set -u -o pipefail
cd "$(dirname "$0")/.."
out=build/checks/reset_xsim
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "reset_xsim: FAIL, $1"
  exit 1
}

# Read the RTL file list
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
echo "reset_xsim: $(echo $files | wc -w) RTL files from design.json"

# Compile with Icarus
echo "reset_xsim: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -I tests/cases -o "$out/reset_xsim_tb.vvp" -s reset_xsim_tb $files model/fakeram_256x64.sv \
    tests/cases/clock_gate_cell_model.v tests/cases/reset_xsim_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "Icarus cannot compile the RTL"
fi
sed 's/^/reset_xsim: icarus: /' "$out/compile.log"

# Run each reset case from an unknown start
failed=""
for case_name in all axil trst; do
  echo "reset_xsim: running case $case_name"
  timeout 300 vvp -n "$out/reset_xsim_tb.vvp" +case=$case_name > "$out/$case_name.log" 2>&1
  grep '^reset_xsim:' "$out/$case_name.log"
  grep -qx "reset_xsim: case $case_name PASS" "$out/$case_name.log" || failed="$failed $case_name"
done

seconds=$(( $(date +%s) - start ))
if [ -n "$failed" ]; then
  fail "case${failed} in $seconds s, logs in $out"
fi
echo "reset_xsim: PASS, 3 cases in $seconds s"
