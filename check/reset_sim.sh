#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/check/reset

usage() {
  echo "usage: check/reset_sim.sh [--rtl DIR] [--out DIR]"
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "FAIL 1 bad argument ($1)"; exit 2 ;;
  esac
done

# Stop on anything that keeps the run from starting
cannot_run() {
  echo "error: $1"
  echo "FAIL 1 run could not start"
  exit 1
}

# Check tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
[ -d "$rtl" ] || cannot_run "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)
echo "RTL from $rtl, results in $out"

# Find kit views for the cells that the RTL instantiates
# The shipped Verilog models exist only for the RVT cells, which are the ones the RTL names.
cell_models=()
cell_libs=()
for group in SEQ INVBUF AO OA SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  lib=$(ls "$libs"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2> /dev/null | head -1)
  [ -n "$model" ] || cannot_run "no Verilog model of the $group cells in $cells"
  [ -n "$lib" ] || cannot_run "no Liberty of the $group cells in $libs"
  cell_models+=("$model")
  cell_libs+=("$lib")
done
macro_models=("$root"/sim/macros/*.v)
[ -f "${macro_models[0]}" ] || cannot_run "no SRAM models in sim/macros"

# List a level's RTL from its design file
rtl_files() {
  python3 - "$root/designs/$1.json" "$rtl" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
print(" ".join(sys.argv[2] + "/" + name[len("rtl/"):] for name in design["files"] if name.startswith("rtl/")))
EOF
}

# Simulate one level
# Icarus cannot elaborate the packed-struct writes of the RTL, so Yosys first elaborates the RTL into plain
# Verilog. Only proc and bwmuxmap run on it, and initial values are dropped, so every register starts unknown.
failed=0
passed=0
run_level() {
  local level=$1
  local bench=$2
  local start=$SECONDS
  local files
  files=$(rtl_files "$level") || { echo "error: cannot read designs/$level.json"; return 1; }
  [ -n "$files" ] || { echo "error: designs/$level.json lists no RTL"; return 1; }
  for file in $files; do
    [ -f "$file" ] || { echo "error: missing $file"; return 1; }
  done

  echo "elaborating $level"
  {
    for lib in "${cell_libs[@]}"; do
      echo "read_liberty -lib $lib"
    done
    echo "read_slang --keep-hierarchy --ignore-assertions --top $level $files ${macro_models[*]}" \
      "--blackboxed-module fakeram_32x46 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256"
    echo "setattr -unset init"
    echo "hierarchy -check -top $level"
    echo "proc"
    echo "bwmuxmap"
    echo "write_verilog -noattr $out/${level}_rtl.v"
  } > "$out/${level}_elaborate.ys"
  if ! yosys -q -l "$out/${level}_elaborate.log" "$out/${level}_elaborate.ys" > /dev/null 2>&1; then
    echo "error: Yosys could not elaborate $level, see $out/${level}_elaborate.log"
    grep -m 5 -i "error" "$out/${level}_elaborate.log"
    return 1
  fi

  echo "compiling $level with $bench"
  if ! iverilog -g2012 -o "$out/$level.vvp" -s "$bench" "$root/check/$bench.sv" "$out/${level}_rtl.v" \
      "${macro_models[@]}" "${cell_models[@]}" > "$out/${level}_compile.log" 2>&1; then
    echo "error: Icarus could not compile $level, see $out/${level}_compile.log"
    grep -v "ifnone" "$out/${level}_compile.log" | head -10
    return 1
  fi

  echo "simulating $level"
  timeout 600 vvp -n "$out/$level.vvp" 2>&1 | tee "$out/${level}_sim.log"
  local status=$?
  local results
  results=$(grep -c "^RESULT " "$out/${level}_sim.log")
  if [ "$status" -ne 0 ] || [ "$results" -ne 1 ]; then
    echo "error: simulation of $level ended with status $status and $results result lines"
    return 1
  fi
  echo "$level finished in $((SECONDS - start)) s"
  grep -q "^RESULT PASS " "$out/${level}_sim.log"
}

for entry in hzm_bank:reset_sim_bank_tb hzm_top:reset_sim_tb; do
  if run_level "${entry%%:*}" "${entry#*:}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Report
if [ "$failed" -eq 0 ]; then
  echo "PASS $passed of 2 levels, no unknown control output after reset"
else
  echo "FAIL $failed of 2 levels"
  exit 1
fi
