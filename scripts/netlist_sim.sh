# Netlist simulation steps

# Make the folder that the check names in out
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "$label: FAIL, $1"
  exit 1
}

# Take the final netlist of a level, else write one from its placed database
pick_netlist() {
  local level=$1
  if [ -f "build/$level/6_final.v" ]; then
    echo "build/$level/6_final.v"
  elif [ -f "build/$level/5_4_place.odb" ]; then
    printf 'read_db build/%s/5_4_place.odb\nwrite_verilog %s/%s_5_4_place.v\n' "$level" "$out" "$level" \
      > "$out/write_$level.tcl"
    openroad -no_init -no_splash -exit "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 || return 1
    echo "$out/${level}_5_4_place.v"
  else
    return 1
  fi
}

# Check and name the netlists in tile_netlist and top_netlist
show_netlists() {
  local netlist
  for netlist in "$tile_netlist" "$top_netlist"; do
    [ -f "$netlist" ] || fail "$netlist is missing"
  done
  echo "$label: tile netlist $tile_netlist"
  echo "$label: top netlist $top_netlist"
}

# Build the cell models from the kit's Liberty into out/cells.v, keeping its time when nothing changed
build_cell_models() {
  local log=$1
  echo "$label: building cell models from Liberty"
  local read_commands=""
  local vt group library master
  for vt in RVT LVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      library=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)
      read_commands="$read_commands read_liberty -ignore_miss_func $library;"
    done
  done
  yosys -q -l "$log" -p "$read_commands opt -full -purge; write_verilog -noattr $out/cells.v.new" > /dev/null \
    || fail "yosys cannot build the cell models"

  # Add empty models of the fill and tap cells that the kit's empty models leave out (its LVT flavours)
  for master in $(grep -ohE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' "$tile_netlist" "$top_netlist" | sort -u); do
    grep -q "^module $master;" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" \
      || printf 'module %s;\nendmodule\n' "$master" >> "$out/cells.v.new"
  done
  cmp -s "$out/cells.v.new" "$out/cells.v" || mv "$out/cells.v.new" "$out/cells.v"
  rm -f "$out/cells.v.new"
}

# List a bench's sources in sources, with the netlists and an SRAM model
bench_sources() {
  local sram_model=$1
  local bench=$2
  sources=(tests/cases/netlist_sim.vlt "$out/cells.v" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v"
    tests/cases/clock_gate_cell_model.v "$sram_model" "$tile_netlist" "$top_netlist" "tests/cases/$bench.sv")
}

# Build a bench in a fresh folder, the tile once for all its instances
# C++ is compiled without optimization, because that saves more build time than the short run loses.
build_bench() {
  local bench=$1
  local objects=$2
  local log=$3
  local jobs=$4
  local limit=$5
  shift 5
  rm -rf "$objects"
  mkdir -p "$objects"
  timeout "$limit" verilator --binary --timing --hierarchical -j "$jobs" --build-jobs "$jobs" -Wno-fatal -Wno-lint \
    -Wno-style --x-assign unique --x-initial unique --timescale 1ps/1ps --top-module "$bench" -Itests/cases \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$(realpath "$objects")" -o "$bench" \
    "$@" > "$log" 2>&1 || { tail -n 20 "$log"; return 1; }
}
