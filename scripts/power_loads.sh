#!/usr/bin/env bash
# Power loads, idle power and static IR drop of the unit

set -u -o pipefail
cd "$(dirname "$0")/.."
action=${1:-loads}
case "$action" in
  loads) label=power_loads ;;
  idle) label=idle_power ;;
  ir) label=ir_drop ;;
  *) echo "power_loads: FAIL, unknown action $action (loads, idle or ir)"; exit 1 ;;
esac
out=build/checks/power
[ -n "${POWER_TILE_ODB:-}${POWER_TOP_ODB:-}" ] && out=build/checks/power_given
mkdir -p "$out"
start=$(date +%s)
idle_limit_pct=${POWER_IDLE_LIMIT_PCT:-15}
ir_limit_pct=${IR_DROP_LIMIT_PCT:-3}
ir_scale=${IR_LOAD_SCALE:-1.25}
supply_v=0.7
macro_mw=3.0
loads="workload capture idle"

fail() {
  echo "$label: FAIL, $1"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Pick each level's database, the final one when it exists, else the placed one
# POWER_TILE_ODB and POWER_TOP_ODB name others, which are treated as placed and measured in a folder of their own.
declare -A stage odb netlist spef
for level in tmu_tile tmu_top; do
  override=POWER_${level#tmu_}_ODB
  override=${override^^}
  if [ -n "${!override:-}" ]; then
    [ -f "${!override}" ] || fail "$override names ${!override}, which does not exist"
    stage[$level]=given
    odb[$level]=${!override}
  elif [ -f "build/$level/6_final.odb" ]; then
    stage[$level]=final
    odb[$level]=build/$level/6_final.odb
  elif [ -f "build/$level/5_4_place.odb" ]; then
    stage[$level]=placed
    odb[$level]=build/$level/5_4_place.odb
  else
    fail "no build/$level/6_final.odb and no build/$level/5_4_place.odb"
  fi
done
sources=build/tmu_top/power_sources.toml

# List the inputs with their times, so that a later check can tell whether the measured loads are still current
input_list() {
  local files="${odb[tmu_tile]} ${odb[tmu_top]} $sources tb/tmu_tb.sv tests/cases/power_loads_tb.sv
    tests/cases/power_workload_tb.sv tests/cases/clock_gate_cell_model.v model/fakeram_256x64.sv
    scripts/power_loads.sh scripts/power_loads.tcl scripts/sta_procs.tcl scripts/power_scan_load.py
    scripts/scan_shift_sim_trace.py"
  for level in tmu_tile tmu_top; do
    [ "${stage[$level]}" = final ] && files="$files $(ls build/$level/6_final.v build/signoff/$level/parasitics/*.spef 2>/dev/null)"
  done
  stat -c '%n %Y %s' $files 2>&1
}

stamp() {
  input_list | md5sum | cut -c1-16
}

measure() {
  echo "power_loads: measuring the workload, capture and idle loads"
  rm -f "$out/loads.txt"
  local inputs
  inputs=$(stamp)
  input_list > "$out/inputs.txt"

  # Take each level's final netlist and sign-off parasitics when they are newer than its database
  # Anything else is written from the database, with extracted parasitics if it is routed, estimated if placed.
  for level in tmu_tile tmu_top; do
    local signoff_spef
    signoff_spef=$(ls build/signoff/$level/parasitics/TT.spef build/signoff/$level/parasitics/*.spef 2>/dev/null | head -n 1)
    netlist[$level]=$out/${level}_${stage[$level]}.v
    spef[$level]=$out/${level}_${stage[$level]}.spef
    local write_netlist=1
    local write_spef=1
    if [ "${stage[$level]}" = final ] && [ -f "build/$level/6_final.v" ] \
        && [ ! "build/$level/6_final.v" -ot "${odb[$level]}" ]; then
      netlist[$level]=build/$level/6_final.v
      write_netlist=0
    fi
    if [ "${stage[$level]}" = final ] && [ -n "$signoff_spef" ] && [ ! "$signoff_spef" -ot "${odb[$level]}" ]; then
      spef[$level]=$signoff_spef
      write_spef=0
    fi
    [ -f "${netlist[$level]}" ] && [ "${netlist[$level]}" -nt "${odb[$level]}" ] && write_netlist=0
    [ -f "${spef[$level]}" ] && [ "${spef[$level]}" -nt "${odb[$level]}" ] && write_spef=0
    if [ $write_netlist = 1 ] || [ $write_spef = 1 ]; then
      {
        echo "read_db ${odb[$level]}"
        [ $write_netlist = 1 ] && echo "write_verilog ${netlist[$level]}"
        if [ $write_spef = 1 ]; then
          for library in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*; do
            echo "read_liberty $library"
          done
          echo "source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"
          if [ "${stage[$level]}" = final ]; then
            echo "source flow/extract.tcl"
            echo "extract_routed"
            echo "write_spef ${spef[$level]}"
          else
            echo "estimate_parasitics -placement -spef_file ${spef[$level]}"
          fi
        fi
      } > "$out/write_$level.tcl"
      echo "power_loads: writing$([ $write_netlist = 1 ] && echo " ${netlist[$level]}")$([ $write_spef = 1 ] && \
        echo " ${spef[$level]}") from ${odb[$level]}"
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 timeout 1800 openroad -no_init -no_splash -threads 4 \
        -exit "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 \
        || fail "openroad cannot write the netlist or parasitics of $level, see $out/write_$level.log"
    fi
    for file in "${netlist[$level]}" "${spef[$level]}"; do
      [ -s "$file" ] || fail "$file is missing or empty"
    done
    local spef_kind=estimated
    [ "${stage[$level]}" = final ] && spef_kind=extracted
    [ "${spef[$level]}" = "$signoff_spef" ] && spef_kind="sign-off's"
    echo "power_loads: $level ${stage[$level]}: netlist ${netlist[$level]}, parasitics ${spef[$level]} ($spef_kind)"
  done

  # Build the cell models from the typical Liberty, with the cells' inner nets left out of the trace
  echo "power_loads: building cell models from Liberty"
  local read_commands=""
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      read_commands="$read_commands read_liberty -ignore_miss_func $(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1);"
    done
  done
  yosys -q -l "$out/cells.log" -p "$read_commands opt -full -purge; write_verilog -noattr $out/cells_liberty.v" \
    > /dev/null || fail "yosys cannot build the cell models"
  sed -E 's#^(\s*(wire|reg)( \[[0-9:]+\])? _[A-Za-z0-9_]*_;)$#/*verilator tracing_off*/\1/*verilator tracing_on*/#' \
    "$out/cells_liberty.v" > "$out/cells.v"

  # Add empty models of the fill and tap cells that the kit's empty models leave out (its LVT flavours)
  local master
  for master in $(grep -ohE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' "${netlist[tmu_tile]}" "${netlist[tmu_top]}" | sort -u); do
    grep -q "^module $master;" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" \
      || printf 'module %s;\nendmodule\n' "$master" >> "$out/cells.v"
  done

  # Work out the scan load that asserts every clock gate's opener
  python3 scripts/power_scan_load.py --netlist "${netlist[tmu_tile]}" --netlist "${netlist[tmu_top]}" \
    --top tmu_top --block tmu_tile --chains 72 --seed 1 --out "$out" | tee "$out/scan_load.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "no scan load, see $out/scan_load.log"
  local shifts
  shifts=$(wc -l < "$out/scan_load.mem")
  local entries
  entries=$(( $(sed -n 's/.*int TILE_COUNT *= *\([0-9]*\).*/\1/p' rtl/tmu_pkg.sv) \
    * $(sed -n 's/.*int TILE_ENTRIES *= *\([0-9]*\).*/\1/p' rtl/tmu_pkg.sv) ))
  [ "$entries" -gt 0 ] || fail "cannot read TILE_COUNT and TILE_ENTRIES from rtl/tmu_pkg.sv"

  # Build and run one simulation a bench, each dumping its window
  # Tracing needs a flat build, and C++ is compiled without optimization, because that saves more time than it costs.
  build() {
    local bench=$1
    shift
    local files="$out/cells.v $FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v tests/cases/clock_gate_cell_model.v
      model/fakeram_256x64.sv ${netlist[tmu_tile]} ${netlist[tmu_top]} $*"
    local sources
    sources=$(cat $files | md5sum | cut -c1-16)
    if [ -x "$out/obj_$bench/$bench" ] && [ "$(cat "$out/obj_$bench/sources.md5" 2>/dev/null)" = "$sources" ]; then
      echo "power_loads: $bench is already built from the same sources"
      return 0
    fi
    echo "power_loads: building $bench, log in $out/verilator_$bench.log"
    rm -rf "$out/obj_$bench"
    mkdir -p "$out/obj_$bench"
    local build_start=$(date +%s)
    timeout 1800 verilator --binary --timing --trace --trace-underscore -j 4 --build-jobs 4 \
      -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --timescale 1ps/1ps --top-module "$bench" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$(realpath "$out/obj_$bench")" -o "$bench" \
      $files > "$out/verilator_$bench.log" 2>&1 || { tail -n 20 "$out/verilator_$bench.log"; return 1; }
    echo "$sources" > "$out/obj_$bench/sources.md5"
    echo "power_loads: built $bench in $(( $(date +%s) - build_start )) s"
  }
  simulate() {
    local run=$1
    local bench=$2
    shift 2
    rm -f "$out/$run.vcd"
    timeout 1800 "$out/obj_$bench/$bench" +verilator+rand+reset+2 +verilator+seed+1 +vcd="$out/$run.vcd" "$@" \
      > "$out/$run.log" 2>&1
    echo "rc $?" >> "$out/$run.log"
  }
  build power_workload_tb model/tmu_ref_model.sv tb/tmu_tb.sv tests/cases/power_workload_tb.sv \
    || fail "Verilator build of the workload bench"
  echo "power_loads: running the workload (+test=workload)"
  simulate workload power_workload_tb +test=workload &
  local workload_pid=$!
  build power_loads_tb tests/cases/power_loads_tb.sv || { wait $workload_pid; fail "Verilator build of the load bench"; }
  echo "power_loads: running the capture load ($shifts shift cycles) and the idle load ($entries receives)"
  simulate capture power_loads_tb +load=capture +scan_load="$out/scan_load.mem" +shifts="$shifts" &
  local capture_pid=$!
  simulate idle power_loads_tb +load=idle +entries="$entries" +cycles=1000 &
  local idle_pid=$!
  wait $workload_pid $capture_pid $idle_pid
  for run in $loads; do
    grep -E '^(power_window|power_loads|power_workload|BENCH|FIGURE|test workload)' "$out/$run.log" \
      | sed -E "s/^(power_loads|power_workload): //; s/^/power_loads: [$run] /"
    grep -q '^rc 0$' "$out/$run.log" || fail "the $run simulation did not finish, see $out/$run.log"
    grep -qE 'FAIL|Error|ERROR' "$out/$run.log" && fail "the $run simulation failed, see $out/$run.log"
    grep -q '^power_window: end' "$out/$run.log" || fail "the $run simulation closed no window, see $out/$run.log"
    [ -s "$out/$run.vcd" ] || fail "the $run simulation wrote no $out/$run.vcd"
  done

  # Measure each load's power on the flat unit, one session a load
  echo "power_loads: measuring power at TT in sta, logs in $out/sta_LOAD.log"
  local pids=""
  for run in $loads; do
    local mode=func
    local scope=power_loads_tb/dut
    [ $run = capture ] && mode=capture
    [ $run = workload ] && scope=power_workload_tb/tb/dut
    POWER_LOAD=$run POWER_VCD=$out/$run.vcd POWER_SCOPE=$scope POWER_MODE=$mode POWER_OUT=$out \
      POWER_TILE_NETLIST=${netlist[tmu_tile]} POWER_TOP_NETLIST=${netlist[tmu_top]} \
      POWER_TILE_SPEF=${spef[tmu_tile]} POWER_TOP_SPEF=${spef[tmu_top]} \
      timeout 2400 sta -no_init -no_splash -threads 1 -exit scripts/power_loads.tcl > "$out/sta_$run.log" 2>&1 &
    pids="$pids $!"
  done
  wait $pids
  for run in $loads; do
    grep '^power_loads:' "$out/sta_$run.log"
    grep -q '^result ' "$out/sta_$run.log" || fail "no power figure for the $run load, see $out/sta_$run.log"
  done

  # Record the figures with the inputs they came from, unless the flow rewrote an input meanwhile
  if [ "$(stamp)" != "$inputs" ]; then
    fail "$(input_list | diff "$out/inputs.txt" - | sed -n 's/^> \([^ ]*\) .*/\1/p' | tr '\n' ' ')changed while the loads were measured, so the figures may mix two databases"
  fi
  {
    echo "inputs $inputs"
    for level in tmu_tile tmu_top; do
      echo "level $level ${stage[$level]} ${odb[$level]} ${netlist[$level]} ${spef[$level]}"
    done
    for run in $loads; do
      echo "load $run $(grep '^result ' "$out/sta_$run.log" | cut -d' ' -f2-)"
    done
  } > "$out/loads.txt.new"
  mv "$out/loads.txt.new" "$out/loads.txt"
}

# Read a load's figures: internal, switching, leakage and total in mW, then SRAM views, gates open, gates
figure() {
  awk -v load="$1" -v field="$2" '$1 == "load" && $2 == load { print $(field + 2) }' "$out/loads.txt"
}

# Measure unless the recorded loads came from the same inputs
if [ "$action" = loads ] || [ ! -f "$out/loads.txt" ] || [ "$(awk '$1 == "inputs" { print $2 }' "$out/loads.txt")" != "$(stamp)" ]; then
  measure
else
  echo "$label: reusing the loads in $out/loads.txt, measured from the same inputs"
fi
for run in $loads; do
  [ -n "$(figure $run 4)" ] || fail "no $run figure in $out/loads.txt"
done
while read -r word level level_stage level_odb level_netlist level_spef; do
  [ "$word" = level ] && echo "$label: $level $level_stage from $level_odb, netlist $level_netlist, parasitics $level_spef"
done < "$out/loads.txt"

# Pick the higher of the workload and capture loads
higher=$(awk '$1 == "load" && ($2 == "workload" || $2 == "capture") { print $6, $2 }' "$out/loads.txt" \
  | sort -g | tail -n 1 | cut -d' ' -f2)

if [ "$action" = loads ]; then
  printf '%-10s %12s %12s %12s %12s %14s\n' load "internal mW" "switching mW" "leakage mW" "total mW" "gates open"
  for run in $loads; do
    printf '%-10s %12s %12s %12s %12s %14s\n' $run $(figure $run 1) $(figure $run 2) $(figure $run 3) \
      $(figure $run 4) "$(figure $run 6)/$(figure $run 7)"
  done
  # Every gate inside a tile must open in the capture cycle, since the held reset and flush registers open them
  # The top's gates whose enable is a transfer alone stay shut, and are listed.
  closed_in_tiles=$(grep -c '^g_tile' "$out/capture_closed_gates.txt")
  [ "$closed_in_tiles" -eq 0 ] || fail "$closed_in_tiles clock gates inside the tiles stayed shut in the capture cycle, see $out/capture_closed_gates.txt"
  grep -q . "$out/capture_closed_gates.txt" && echo "power_loads: top clock gates shut in the capture cycle:" \
    $(cat "$out/capture_closed_gates.txt")
  echo "power_loads: PASS, standard-cell power at TT: workload $(figure workload 4) mW, capture $(figure capture 4) mW," \
    "idle $(figure idle 4) mW; $higher is the higher load ($(elapsed))"
  exit 0
fi

if [ "$action" = idle ]; then
  workload=$(figure workload 4)
  idle=$(figure idle 4)
  ratio=$(awk -v idle="$idle" -v full="$workload" 'BEGIN { if (full > 0) printf "%.2f", 100 * idle / full }')
  [ -n "$ratio" ] || fail "the workload power is $workload mW"
  echo "idle_power: idle $idle mW (leakage $(figure idle 3) mW), workload $workload mW (leakage $(figure workload 3) mW)"
  if awk -v ratio="$ratio" -v limit="$idle_limit_pct" 'BEGIN { exit !(ratio <= limit) }'; then
    echo "idle_power: PASS, idle power is $ratio% of the workload's, limit $idle_limit_pct% ($(elapsed))"
    exit 0
  fi
  fail "idle power is $ratio% of the workload's ($idle of $workload mW), limit $idle_limit_pct%"
fi

# Solve each level's grid at the higher load, scaled, in parallel sessions
echo "ir_drop: static IR at $ir_scale times the $higher load ($(figure $higher 4) mW of standard cells)," \
  "SRAMs at $macro_mw mW each"
[ -f "$sources" ] || fail "$sources is missing"
[ "$sources" -nt "${odb[tmu_top]}" ] && fail "$sources is newer than ${odb[tmu_top]}, so the top's grid stage has run again since"
pids=""
for level in tmu_tile tmu_top; do
  mkdir -p "$out/ir_$level"
  IR_LEVEL=$level IR_DB=${odb[$level]} IR_INSTANCES=$out/${higher}_instances.tsv IR_SCALE=$ir_scale \
    IR_SUPPLY_V=$supply_v IR_MACRO_MW=$macro_mw IR_SOURCES=$sources IR_OUT=$out/ir_$level \
    timeout 2400 openroad -no_init -no_splash -threads 2 -exit scripts/ir_drop.tcl > "$out/ir_$level.log" 2>&1 &
  pids="$pids $!"
done
wait $pids
for level in tmu_tile tmu_top; do
  grep '^ir_drop:' "$out/ir_$level.log"
done
[ "$(grep -c '^result tile' "$out/ir_tmu_tile.log")" -eq 8 ] || fail "the tile analysis did not finish, see $out/ir_tmu_tile.log"
[ "$(grep -c '^result top' "$out/ir_tmu_top.log")" -eq 2 ] || fail "the top analysis did not finish, see $out/ir_tmu_top.log"

# Add each tile's own drop to the top's at its pins
limit_mv=$(awk -v pct="$ir_limit_pct" -v volts="$supply_v" 'BEGIN { printf "%.3f", pct * volts * 10 }')
printf '%-6s %-4s %10s %14s %12s %10s\n' tile net "tile mW" "top at pins" "tile's own" "sum mV"
awk '
  FNR == 1 { file++ }
  file == 1 && $1 == "result" { tile = substr($2, 5); power[tile] = $3; own["VDD", tile] = $5; own["VSS", tile] = $7 }
  file == 2 && $1 == "result" { top_worst[$3] = $4; for (i = 5; i <= NF; i++) at[$3, i - 5] = $i }
  END {
    worst = -1
    for (n = 1; n <= 2; n++) {
      net = n == 1 ? "VDD" : "VSS"
      for (tile = 0; tile < 8; tile++) {
        sum = at[net, tile] + own[net, tile]
        printf "%-6s %-4s %10.3f %14.3f %12.3f %10.3f\n", tile, net, power[tile], at[net, tile], own[net, tile], sum
        if (sum > worst) { worst = sum; where = "tile " tile " " net }
      }
      if (top_worst[net] > worst) { worst = top_worst[net]; where = "the top grid, " net }
    }
    for (key in own) if (own[key] > own_worst) own_worst = own[key]
    for (key in at) if (at[key] > at_worst) at_worst = at[key]
    printf "shares %.3f %.3f\n", own_worst, at_worst
    printf "worst %.3f %s\n", worst, where
  }' "$out/ir_tmu_tile.log" "$out/ir_tmu_top.log" > "$out/ir_sum.txt"
grep -v '^worst \|^shares ' "$out/ir_sum.txt"

# Show each level against its share, 0.6% for the tile and 1.8% for the top at the load itself, scaled
read -r word own_mv at_mv <<< "$(grep '^shares ' "$out/ir_sum.txt")"
awk -v own="$own_mv" -v at="$at_mv" -v scale="$ir_scale" -v volts="$supply_v" 'BEGIN {
  printf "ir_drop: worst in a tile alone %.3f mV (%.2f%%, share %.2f%%), worst of the top at the tile pins %.3f mV" \
    " (%.2f%%, share %.2f%%)\n", own, own / volts / 10, 0.6 * scale, at, at / volts / 10, 1.8 * scale }'
read -r word worst_mv worst_where <<< "$(grep '^worst ' "$out/ir_sum.txt")"
[ "${word:-}" = worst ] && [ -n "$worst_mv" ] || fail "cannot combine the level drops, see $out/ir_sum.txt"
worst_pct=$(awk -v drop="$worst_mv" -v volts="$supply_v" 'BEGIN { printf "%.2f", drop / volts / 10 }')
if awk -v drop="$worst_mv" -v limit="$limit_mv" 'BEGIN { exit !(drop <= limit) }'; then
  echo "ir_drop: PASS, worst static drop $worst_mv mV ($worst_pct%) at $worst_where, at $ir_scale times the $higher" \
    "load, limit $limit_mv mV ($ir_limit_pct% of $supply_v V) ($(elapsed))"
  exit 0
fi
fail "worst static drop $worst_mv mV ($worst_pct%) at $worst_where, at $ir_scale times the $higher load, limit $limit_mv mV ($ir_limit_pct% of $supply_v V)"
