#!/usr/bin/env bash
# AXI4-Lite capture simulation of the netlists

set -u -o pipefail
cd "$(dirname "$0")/.."
label=axil_capture_sim
out=build/checks/axil_capture
source scripts/netlist_sim.sh

# Take the bad input, to see the check fail
# With the divider and phase loaded with 0, axil_clk passes the second pulse only.
bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=${2:-}
elif [ -n "${1:-}" ]; then
  fail "unknown option $1"
fi
case "$bad" in
  "") plusargs="" ;;
  divider) plusargs="+divider_zero" ;;
  *) fail "unknown bad input '$bad', the only bad input is divider" ;;
esac
[ -z "$bad" ] || echo "axil_capture_sim: bad input $bad ($plusargs), this run must fail"

# Take the final netlists
tile_netlist=build/tmu_tile/6_final.v
top_netlist=build/tmu_top/6_final.v
show_netlists

# Place every top scan cell on its chain
# This is the only step that knows the chain order.
echo "axil_capture_sim: placing the top scan cells from the chain trace"
python3 scripts/axil_capture_sim_cells.py --netlist "$tile_netlist" --netlist "$top_netlist" --top tmu_top \
  --chains 72 --out "$out" > "$out/cells.log" 2>&1 || { tail -n 5 "$out/cells.log"; fail "chain trace"; }
grep -v '^cells: reading' "$out/cells.log" | sed 's/^cells: /axil_capture_sim: /'

# Build the simulation on the cell models, unless a build newer than every source is there
build_cell_models "$out/cells_build.log"
bench_sources model/fakeram_256x64.sv axil_capture_tb
binary="$out/obj/axil_capture_tb"
stale=""
for source in "${sources[@]}" tests/cases/tmu_top_dut.svh tests/cases/scan_entry.svh; do
  [ -f "$binary" ] && [ "$binary" -nt "$source" ] || stale="$source"
done
if [ -n "$stale" ]; then
  echo "axil_capture_sim: building with Verilator, log in $out/verilator.log"
  build_start=$(date +%s)
  build_bench axil_capture_tb "$out/obj" "$out/verilator.log" 2 1800 "${sources[@]}" || fail "Verilator build"
  echo "axil_capture_sim: built in $(( $(date +%s) - build_start )) s"
else
  echo "axil_capture_sim: reusing the build in $out/obj"
fi

# Run the captures
run=${bad:-good}
echo "axil_capture_sim: running, log in $out/$run.log"
timeout 600 "$binary" +cells="$out" +verilator+rand+reset+2 +verilator+seed+5 $plusargs > "$out/$run.log" 2>&1
grep '^axil_capture:' "$out/$run.log"
seconds=$(( $(date +%s) - start ))
grep -q '^axil_capture: PASS' "$out/$run.log" || fail "captures wrong${bad:+ with bad input $bad}, log in $out/$run.log"
echo "axil_capture_sim: PASS, slave and register file paths launched at pulse 1 and captured at pulse 3 of three" \
  "on $top_netlist and $tile_netlist in $seconds s"
