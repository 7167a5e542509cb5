#!/usr/bin/env bash
# Scan shift simulation of the netlists

set -u -o pipefail
cd "$(dirname "$0")/.."
label=scan_shift_sim
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
source scripts/netlist_sim.sh

# Take the final netlist of each level, else write one from its placed database
tile_netlist=$(pick_netlist tmu_tile) || fail "no tile netlist or placed tile database"
top_netlist=$(pick_netlist tmu_top) || fail "no top netlist or placed top database"
show_netlists

# Take the chain definitions of both levels, which the bench holds the shift to
# TOP_CHAINS_STIL names other top definitions.
top_stil=${TOP_CHAINS_STIL:-build/views/tmu_top/tmu_top_chains.stil}
tile_stil=build/views/tmu_tile/tmu_tile_chains.stil
for stil in "$top_stil" "$tile_stil"; do
  [ -f "$stil" ] || fail "no chain definitions in $stil (make chains writes them)"
done
echo "scan_shift_sim: chain definitions $top_stil and $tile_stil"

# Trace every chain and compare it with its definition
echo "scan_shift_sim: tracing the chains"
# Compare with the stitch report too, once the flow has written it
definitions=build/tmu_top/reports/chains.txt
definition_option=""
if [ -f "$definitions" ]; then
  definition_option="--definitions $definitions"
else
  echo "scan_shift_sim: no stitch report in $definitions, so it is not compared"
fi
# A definition that differs from the netlist is still simulated, so that the shift shows the difference too.
python3 scripts/scan_shift_sim_trace.py --netlist "$tile_netlist" --netlist "$top_netlist" \
  --top tmu_top --block tmu_tile --top-chains 72 --block-chains 9 --top-stil "$top_stil" --block-stil "$tile_stil" \
  --shift-clock clk --shift-enable scan_en --out "$out" $definition_option \
  | tee "$out/trace.log" | grep -v ' chain [0-9]*: [0-9]* flops'
trace_status=${PIPESTATUS[0]}
[ "$trace_status" -eq 0 ] || [ "$trace_status" -eq 2 ] || fail "broken chains or definitions, see $out/trace.log"

# Build the simulation on the cell models
build_cell_models "$out/cells.log"
echo "scan_shift_sim: building with Verilator, log in $out/verilator.log"
build_start=$(date +%s)
bench_sources model/fakeram_256x64.sv scan_shift_tb
build_bench scan_shift_tb "$out/obj" "$out/verilator.log" 2 900 "-I$out" "${sources[@]}" || fail "Verilator build"
echo "scan_shift_sim: built in $(( $(date +%s) - build_start )) s"

# Shift from two random starts and from all ones
failed=""
for start_values in "2 1" "2 2" "1 1"; do
  set -- $start_values
  run="rand_reset_$1_seed_$2"
  echo "scan_shift_sim: shifting from start $run"
  timeout 300 "$out/obj/scan_shift_tb" +chains="$out" +verilator+rand+reset+$1 +verilator+seed+$2 \
    > "$out/$run.log" 2>&1
  grep '^scan_shift:' "$out/$run.log" | grep -v ' chain [0-9]*: .* 0 wrong$'
  grep -q '^scan_shift: PASS' "$out/$run.log" || failed="$failed $run"
done

# Report the traced lengths
grep -E '^trace: tmu_(top|tile) chain [0-9]+:' "$out/trace.log" | sed 's/^trace: /scan_shift_sim: /'
seconds=$(( $(date +%s) - start ))
[ -z "$failed" ] || fail "shift wrong from${failed}, logs in $out"
[ "$trace_status" -eq 0 ] || fail "chain definitions differ from the netlist, see $out/trace.log"
echo "scan_shift_sim: PASS, 72 top and 9 tile chains shifted on $top_netlist and $tile_netlist" \
  "as defined in $top_stil and $tile_stil in $seconds s"
