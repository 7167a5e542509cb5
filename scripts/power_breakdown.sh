#!/usr/bin/env bash
# Power of the loads by clock tree level and cell kind, placed and final

set -u -o pipefail
cd "$(dirname "$0")/.."
out=build/checks/power_breakdown
mkdir -p "$out"
start=$(date +%s)
loads="workload capture idle"

fail() {
  echo "power_breakdown: FAIL, $1"
  exit 1
}

# Measure the loads on the placed and the final databases, unless their activity is newer than every netlist,
# parasitics file and database it was taken from
# The idle check's verdict does not matter here, only that the loads behind it were measured.
declare -A netlist spef folder
folder[placed]=build/checks/power_given
folder[final]=build/checks/power
current() {
  local record=${folder[$1]}/loads.txt
  [ -f "$record" ] || return 1
  local file
  for file in $(awk '$1 == "level" { print $4, $5, $6 }' "$record"); do
    [ -f "$file" ] && [ ! "$file" -nt "$record" ] || return 1
  done
  for file in ${folder[$1]}/{workload,capture,idle}.vcd; do
    [ -s "$file" ] || return 1
  done
}
for stage in placed final; do
  if current $stage; then
    echo "power_breakdown: reusing the $stage loads in ${folder[$stage]}/loads.txt"
    continue
  fi
  echo "power_breakdown: measuring the $stage loads, log in $out/loads_$stage.log"
  if [ $stage = placed ]; then
    POWER_TILE_ODB=build/tmu_tile/5_4_place.odb POWER_TOP_ODB=build/tmu_top/5_4_place.odb \
      bash scripts/power_loads.sh idle > "$out/loads_$stage.log" 2>&1
  else
    bash scripts/power_loads.sh idle > "$out/loads_$stage.log" 2>&1
  fi
  grep -q '^idle_power: idle ' "$out/loads_$stage.log" || fail "no $stage loads, see $out/loads_$stage.log"
done
grep -q '^level tmu_tile final ' "${folder[final]}/loads.txt" || fail "${folder[final]}/loads.txt is not from the final databases"
grep -q '^level tmu_tile given build/tmu_tile/5_4_place.odb ' "${folder[placed]}/loads.txt" \
  || fail "${folder[placed]}/loads.txt is not from the placed databases"

# Read each stage's netlists and parasitics from the loads' record
for stage in placed final; do
  while read -r word level level_stage level_odb level_netlist level_spef; do
    if [ "$word" = level ]; then
      netlist[$stage,$level]=$level_netlist
      spef[$stage,$level]=$level_spef
    fi
  done < "${folder[$stage]}/loads.txt"
done

# Estimate the final databases' wires as placement does, to part the wires' share from the netlist's
for level in tmu_tile tmu_top; do
  netlist[estimated,$level]=${netlist[final,$level]}
  spef[estimated,$level]=$out/${level}_final_estimated.spef
  if [ ! "${spef[estimated,$level]}" -nt "build/$level/6_final.odb" ]; then
    echo "power_breakdown: estimating the wires of build/$level/6_final.odb"
    {
      echo "read_db build/$level/6_final.odb"
      for library in $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*; do
        echo "read_liberty $library"
      done
      echo "source \$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"
      echo "estimate_parasitics -placement -spef_file ${spef[estimated,$level]}"
    } > "$out/estimate_$level.tcl"
    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 timeout 1800 openroad -no_init -no_splash -threads 3 \
      -exit "$out/estimate_$level.tcl" > "$out/estimate_$level.log" 2>&1 \
      || fail "openroad cannot estimate the wires of $level, see $out/estimate_$level.log"
  fi
  [ -s "${spef[estimated,$level]}" ] || fail "${spef[estimated,$level]} is missing or empty"
done

# Class every cell of the placed and final netlists by its place in the clock trees
for stage in placed final; do
  python3 scripts/power_breakdown.py classes --netlist "${netlist[$stage,tmu_tile]}" \
    --netlist "${netlist[$stage,tmu_top]}" --top tmu_top --block tmu_tile --out "$out/classes_$stage.new" \
    | sed "s/^power_breakdown: /power_breakdown: [$stage] /" | tee "$out/classes_$stage.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "cannot class the $stage netlists, see $out/classes_$stage.log"

  # Keep unchanged classes with their old times, so that the sums made from them are reused
  mkdir -p "$out/classes_$stage"
  for level in tile top; do
    cmp -s "$out/classes_$stage.new/classes_$level.tsv" "$out/classes_$stage/classes_$level.tsv" \
      || mv "$out/classes_$stage.new/classes_$level.tsv" "$out/classes_$stage/"
  done
  rm -rf "$out/classes_$stage.new"
done
mkdir -p "$out/classes_estimated"
cp -p "$out"/classes_final/*.tsv "$out/classes_estimated/"

# Sum each load at each stage, three single-threaded sessions at a time
echo "power_breakdown: summing the loads in sta, logs in $out/sta_STAGE_LOAD.log"
session() {
  local stage=$1
  local load=$2
  local activity=${folder[final]}
  [ "$stage" = placed ] && activity=${folder[placed]}
  local mode=func
  local scope=power_loads_tb/dut
  [ "$load" = capture ] && mode=capture
  [ "$load" = workload ] && scope=power_workload_tb/tb/dut
  local file
  local fresh=1
  for file in $activity/$load.vcd ${netlist[$stage,tmu_tile]} ${netlist[$stage,tmu_top]} ${spef[$stage,tmu_tile]} \
      ${spef[$stage,tmu_top]} $out/classes_$stage/classes_tile.tsv $out/classes_$stage/classes_top.tsv \
      scripts/power_breakdown.tcl scripts/sta_procs.tcl; do
    [ "$out/${stage}_$load.tsv" -nt "$file" ] || fresh=0
  done
  if [ $fresh = 1 ]; then
    echo "power_breakdown: [$stage $load] reusing $out/${stage}_$load.tsv, newer than its inputs"
    return 0
  fi
  rm -f "$out/${stage}_$load.tsv"
  POWER_LOAD=$load BREAKDOWN_STAGE=$stage POWER_VCD=$activity/$load.vcd POWER_SCOPE=$scope POWER_MODE=$mode \
    POWER_TILE_NETLIST=${netlist[$stage,tmu_tile]} POWER_TOP_NETLIST=${netlist[$stage,tmu_top]} \
    POWER_TILE_SPEF=${spef[$stage,tmu_tile]} POWER_TOP_SPEF=${spef[$stage,tmu_top]} \
    BREAKDOWN_CLASSES=$out/classes_$stage BREAKDOWN_OUT=$out/${stage}_$load.tsv \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > "$out/sta_${stage}_$load.log" 2>&1
}
for stage in placed estimated final; do
  pids=""
  for load in $loads; do
    session $stage $load &
    pids="$pids $!"
  done
  wait $pids
  for load in $loads; do
    grep '^power_breakdown:' "$out/sta_${stage}_$load.log"
    [ -s "$out/${stage}_$load.tsv" ] || fail "no sums for the $load load at the $stage stage, see $out/sta_${stage}_$load.log"
  done
done

# Tabulate and check the sums against the power loads' figures
python3 scripts/power_breakdown.py tables --out "$out" --loads $loads --idle idle \
  --placed-loads "${folder[placed]}/loads.txt" --final-loads "${folder[final]}/loads.txt" \
  || fail "the sums do not match the power loads"
echo "power_breakdown: PASS, tables in $out/tables.txt ($(( $(date +%s) - start )) s)"
