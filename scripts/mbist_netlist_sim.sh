#!/usr/bin/env bash
# MBIST simulation of the netlist through the TAP

set -u -o pipefail
cd "$(dirname "$0")/.."
label=mbist_netlist_sim
out=build/checks/mbist_netlist
source scripts/netlist_sim.sh

# Take the final netlist of each level, else write one from its placed database
tile_netlist=$(pick_netlist tmu_tile) || fail "no tile netlist or placed tile database"
top_netlist=$(pick_netlist tmu_top) || fail "no top netlist or placed top database"
show_netlists
build_cell_models "$out/cells.log"

# Build one simulation for each SRAM model
build() {
  local name=$1
  local sram_model=$2
  echo "mbist_netlist_sim: building $name with $sram_model, log in $out/verilator_$name.log"
  local build_start=$(date +%s)
  bench_sources "$sram_model" mbist_netlist_tb
  build_bench mbist_netlist_tb "$out/obj_$name" "$out/verilator_$name.log" 4 900 "${sources[@]}" || return 1
  echo "mbist_netlist_sim: built $name in $(( $(date +%s) - build_start )) s"
}

# Run March C- on fault-free macros, then with one stuck cell
failed=""
run() {
  local name=$1
  shift
  echo "mbist_netlist_sim: running $name $*"
  timeout 600 "$out/obj_$name/mbist_netlist_tb" +verilator+rand+reset+2 +verilator+seed+3 "$@" \
    > "$out/$name.log" 2>&1
  grep -E '^(mbist_netlist|fault model|BENCH)' "$out/$name.log"
  grep -q '^mbist_netlist: PASS' "$out/$name.log" || failed="$failed $name"
}
build good model/fakeram_256x64.sv || fail "Verilator build with the fault-free SRAM model"
run good
build stuck tests/cases/fakeram_256x64_stuck.sv || fail "Verilator build with the faulty SRAM model"
run stuck +fault_macro=2 +fault_address=77 +fault_bit=13 +fault_value=1

seconds=$(( $(date +%s) - start ))
[ -z "$failed" ] || fail "${failed# } in $seconds s, logs in $out"
echo "mbist_netlist_sim: PASS, fault-free run passed and the stuck cell was found on $top_netlist and $tile_netlist" \
  "in $seconds s"
