#!/usr/bin/env bash
# Hand-off views of the tile and the top

set -u -o pipefail
cd "$(dirname "$0")/.."
builds=${VIEWS_SOURCE:-build}
out=build/views
work=build/views_work
threads=${VIEWS_THREADS:-2}
corners="SS TT FF"
levels="tmu_tile tmu_top"
start=$(date +%s)

fail() {
  echo "views: FAIL, $*"
  exit 1
}

modes_of() {
  case "$1" in
    tmu_tile) echo "func shift capture" ;;
    tmu_top) echo "func shift capture mbist" ;;
  esac
}

# Check every input and tool before writing anything
missing=()
need() {
  [ -s "$1" ] || missing+=("$1")
}
for level in $levels; do
  for file in 6_final.gds 6_final.v 6_final.odb $level.lef; do
    need "$builds/$level/$file"
  done
  for corner in $corners; do
    need "$builds/$level/${level}_$corner.lib"
    need "$builds/$level/${level}_$corner.spef"
  done
  for mode in $(modes_of "$level"); do
    need "constraints/$level/$mode.sdc"
  done
done
need /opt/signoff/sdc.tcl
need "${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
[ ${#missing[@]} -eq 0 ] || fail "missing ${missing[*]}"
for tool in openroad sta "${PYTHON_EXE:-python3}"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
"${PYTHON_EXE:-python3}" -c "import klayout.db" 2>/dev/null || fail "no klayout module in ${PYTHON_EXE:-python3}"
commit=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain -- constraints ':!constraints/*/flow.sdc' scripts/views.sh scripts/views_sdc.tcl \
  scripts/sta_procs.tcl)" ] \
  || commit="$commit with uncommitted changes to the constraints or this script"
echo "views: building $out from $builds/tmu_tile and $builds/tmu_top at $commit"

# Copy the layout, netlist, abstract, timing views and parasitics
mkdir -p "$work/logs"
for level in $levels; do
  dir=$out/$level
  mkdir -p "$dir"
  rm -f "$dir/6_final.gds" "$dir/6_final.v" "$dir/$level.lef" "$dir/${level}"_SS.* "$dir/${level}"_TT.* \
    "$dir/${level}"_FF.* "$dir"/*.sdc
  copy() {
    cp "$builds/$level/$1" "$dir/$2.tmp" && mv "$dir/$2.tmp" "$dir/$2" || fail "cannot copy $builds/$level/$1"
  }
  copy 6_final.gds 6_final.gds
  copy 6_final.v 6_final.v
  copy "$level.lef" "$level.lef"
  for corner in $corners; do
    copy "${level}_$corner.lib" "${level}_$corner.lib"
    copy "${level}_$corner.spef" "${level}_$corner.spef"
  done
  echo "views: copied $level's GDS, netlist, LEF, Liberty and SPEF to $dir"
done

# Check each level's top cell in the GDS, the tiles merged into the top and the SRAMs left empty
gds_report=$work/gds.txt
"${PYTHON_EXE:-python3}" - "$out" > "$gds_report" <<'EOF' || { cat "$gds_report"; fail "GDS check"; }
import sys
import klayout.db as db

out = sys.argv[1]
failed = False
for level in ("tmu_tile", "tmu_top"):
    layout = db.Layout()
    layout.read(f"{out}/{level}/6_final.gds")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{level}: top cell {', '.join(tops)}")
    if tops != [level]:
        print(f"{level}: FAIL, top cell is not {level}")
        failed = True
    if level != "tmu_top":
        continue
    for name, count, empty in (("tmu_tile", 8, False), ("fakeram_256x64", 4, True)):
        cell = layout.cell(name)
        if cell is None:
            print(f"{level}: FAIL, no cell {name}")
            failed = True
            continue
        placed = sum(1 for _ in cell.each_parent_inst())
        print(f"{level}: {name} placed {placed} times, {'empty' if cell.is_empty() else 'with shapes'}")
        if placed != count or cell.is_empty() != empty:
            print(f"{level}: FAIL, expected {name} {count} times, {'empty' if empty else 'with shapes'}")
            failed = True
sys.exit(1 if failed else 0)
EOF
sed 's/^/views: /' "$gds_report"

# Write each mode's constraints as the final layout sees them, one session a mode
for level in $levels; do
  for mode in $(modes_of "$level"); do
    sdc=$work/${level}_$mode.sdc
    log=$work/logs/write_${level}_$mode.log
    rm -f "$sdc"
    echo "views: writing the $mode constraints of $level, log in $log"
    VIEW_STEP=write VIEW_SOURCE=$builds VIEW_LEVEL=$level VIEW_MODE=$mode VIEW_SDC=$sdc THREADS=$threads \
      openroad -no_init -no_splash -exit -threads "$threads" scripts/views_sdc.tcl > "$log" 2>&1 \
      || { tail -n 20 "$log"; fail "openroad session for $level $mode"; }
    [ -s "$sdc" ] || fail "no $sdc, see $log"
    # Fail on any warning, because parasitics that miss a net or constraints that miss an object leave the
    # SDC silently incomplete. The SRAM's view, read once for each corner, warns that its library exists.
    if grep -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log" | grep -v 'STA-1140'; then
      fail "warnings in $log"
    fi
    # Keep one of each SRAM derate, which the session writes once for each corner's copy of the SRAM's view
    {
      echo "# $level, $mode mode"
      echo "# Written by scripts/views.sh from constraints/$level/$mode.sdc, read on the final database with its"
      echo "# parasitics at SS, TT and FF and the clocks propagated. Port budgets are counted from the clock pin"
      echo "# of the register nearest the mean clock arrival. Commit $commit."
      echo "set_units -time ps -capacitance fF"
      grep -v '^current_design' "$sdc" | awk '!(/^set_timing_derate/ && seen[$0]++)'
    } > "$out/$level/$mode.sdc"
  done
done

# Read every written mode back on the hand-off netlist, with plain OpenSTA and no sign-off helper
for level in $levels; do
  for mode in $(modes_of "$level"); do
    log=$work/logs/read_${level}_$mode.log
    VIEW_STEP=read VIEW_LEVEL=$level VIEW_MODE=$mode VIEW_SDC=$out/$level/$mode.sdc VIEW_DIR=$out/$level \
      sta -no_init -no_splash -threads 1 -exit scripts/views_sdc.tcl > "$log" 2>&1 \
      || { tail -n 20 "$log"; fail "sta read-back of $level $mode"; }
    sed -n '/^views: reading/,$p' "$log" | grep -E '^(Warning|Error)' && fail "warnings reading $level/$mode.sdc, see $log"
    grep '^views: read ' "$log" || fail "no read-back of $level/$mode.sdc, see $log"
  done
done

# Compare the parasitics of each level's corners, which come from one set of extraction rules
spef_notes=()
for level in $levels; do
  same=1
  for corner in TT FF; do
    cmp -s <(grep -v '^\*DATE' "$out/$level/${level}_SS.spef") <(grep -v '^\*DATE' "$out/$level/${level}_$corner.spef") || same=0
  done
  if [ $same -eq 1 ]; then
    spef_notes+=("The three SPEF files of $level are the same apart from their *DATE line.")
  else
    spef_notes+=("The three SPEF files of $level differ.")
  fi
done

# Describe every file of the views
describe() {
  local name=$1 level=$2
  case "$name" in
    6_final.gds) echo "layout, from $builds/$level/6_final.gds" ;;
    "$level.lef") echo "abstract, from $builds/$level/$level.lef" ;;
    6_final.v) echo "final netlist with scan, from $builds/$level/6_final.v" ;;
    "${level}"_??.lib) echo "timing view at ${name:${#level}+1:2}, from $builds/$level/$name" ;;
    "${level}"_??.spef) echo "parasitics at ${name:${#level}+1:2}, from $builds/$level/$name" ;;
    *.sdc) echo "constraints of the ${name%.sdc} mode, written out from constraints/$level/$name" ;;
    "${level}"_chains.stil) echo "scan chains in STIL, written by make chains" ;;
    "${level}"_chains.rst) echo "scan chain table, written by make chains" ;;
    *) echo "not written by scripts/views.sh" ;;
  esac
}
readme=$out/README.txt
{
  echo "Zeya-TMU hand-off views"
  echo
  echo "Generated by scripts/views.sh (make views, or make views-only on the present build) from the final"
  echo "databases of the layout run in $builds/tmu_tile and $builds/tmu_top."
  echo "Commit $commit."
  echo "Do not edit these files, run the script again."
  echo
  for level in $levels; do
    echo "$level/"
    for file in $(ls "$out/$level" | sort); do
      printf '  %-24s %12s bytes  %s\n' "$file" "$(stat -c %s "$out/$level/$file")" "$(describe "$file" "$level")"
    done
    echo
  done
  cat <<EOF
The kit's fakeram_256x64 has no GDS. The four descriptor SRAMs are therefore black boxes in the GDS of
tmu_top, as empty cells named fakeram_256x64, and in LVS. You must merge the memory's own layout into
that cell at chip level. The GDS of tmu_top contains the tmu_tile layout, placed 8 times.

Each mode's SDC holds the effective constraints of that mode, written by OpenSTA's write_sdc on the
final database and parasitics with the clocks propagated. It sources nothing and needs no helper, and
it was read back on the hand-off netlist with plain OpenSTA. Times are in ps and capacitances in fF.
The input and output delays of the ports are counted from the clock pin of the register whose clock
arrival is nearest the mean of its clock at SS, TT and FF (-reference_pin), as the project's source
constraints define them.

Each Liberty view was written in a session of its own corner. Its clock-to-output arcs carry the late
arrivals of that corner only, so the view reads early clock-to-output later than flat timing does, and
hold at the registers that receive a level's outputs needs a margin of your own (run record "Tile view
against flat timing").
EOF
  echo
  printf '%s\n' "${spef_notes[@]}"
} > "$readme.tmp" && mv "$readme.tmp" "$readme"
echo "views: wrote $readme"
echo "views: done in $(( $(date +%s) - start )) s"
