#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
bank=$root/build/hzm_bank/6_final.v
top=$root/build/hzm_top/6_final.v
out=$root/build/check/scan
levels="bank top"
max_length=1500
max_spread=10

usage() {
  echo "usage: check/scan_shift.sh [--bank NETLIST|ODB] [--top NETLIST|ODB] [--level bank|top] [--out DIR]"
  echo "                           [--max-length FLOPS] [--max-spread PERCENT]"
}

while [ $# -gt 0 ]; do
  case $1 in
    --bank) bank=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --max-length) max_length=$2; shift 2 ;;
    --max-spread) max_spread=$2; shift 2 ;;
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
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
netlists=("$bank")
case $levels in
  bank) ;;
  top|"bank top") netlists+=("$top") ;;
  *) cannot_run "unknown level $levels" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || cannot_run "no netlist $netlist"
done
mkdir -p "$out" || cannot_run "cannot make $out"

# Write a netlist from a database when one is given instead
# This serves placed databases before the flow writes its final netlists.
designs=(hzm_bank hzm_top)
for index in "${!netlists[@]}"; do
  database=${netlists[$index]}
  [[ $database == *.odb ]] || continue
  command -v openroad > /dev/null || cannot_run "openroad is not on PATH"
  name=${designs[$index]}_$(basename "${database%.odb}")
  netlist=$out/$name.v
  echo "writing $netlist from $database"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/$name.tcl"
  openroad -threads 1 -no_splash -exit "$out/$name.tcl" > "$out/$name.log" 2>&1 \
    || cannot_run "openroad could not write $netlist, see $out/$name.log"
  netlists[$index]=$netlist
done
bank=${netlists[0]}
[ "$levels" = bank ] || top=${netlists[1]}
macro_models=("$root"/sim/macros/*.v)
[ -f "${macro_models[0]}" ] || cannot_run "no SRAM models in sim/macros"
echo "partition netlist $bank"
[ "$levels" = bank ] || echo "top netlist $top"
echo "results in $out"

# Write cell models from the Liberty
# The kit's own Verilog models cover the RVT cells only, and their primitives simulate several times slower.
echo "writing cell models"
python3 "$root/check/scan_shift_cells.py" "$out/cells.v" "${netlists[@]}" || cannot_run "no cell models"

# Shift and judge one level
failed=0
chains_total=0
run_level() {
  local design=$1
  local bench=$2
  local chains=$3
  local limit=$4
  shift 4
  local start=$SECONDS
  chains_total=$((chains_total + chains))

  echo "compiling $design"
  if ! iverilog -g2012 -o "$out/$design.vvp" -s "$bench" "$root/check/scan_shift_tb.sv" "$@" \
      "${macro_models[@]}" "$out/cells.v" > "$out/${design}_compile.log" 2>&1; then
    echo "error: Icarus could not compile $design, see $out/${design}_compile.log"
    head -10 "$out/${design}_compile.log"
    failed=$((failed + chains))
    return
  fi

  echo "simulating $design"
  timeout "$limit" vvp -n "$out/$design.vvp" 2>&1 | tee "$out/${design}_sim.log"
  local status=$?
  [ "$status" -eq 0 ] || echo "error: simulation of $design ended with status $status"
  echo "simulated $design in $((SECONDS - start)) s"

  echo "tracing $design chains"
  python3 "$root/check/scan_shift_chains.py" --top "$design" --chains "$chains" --simulation "$out/${design}_sim.log" \
    --max-length "$max_length" --max-spread "$max_spread" "$@" | tee "$out/${design}_chains.txt"
  local judged=$?

  # Count chain faults and faults of the set, or every chain when the run broke
  local level_line
  level_line=$(grep "^LEVEL " "$out/${design}_chains.txt")
  if [ "$status" -ne 0 ] || [ -z "$level_line" ]; then
    failed=$((failed + chains))
  elif [ "$judged" -ne 0 ]; then
    local faults
    faults=$(echo "$level_line" | sed -n 's/^LEVEL FAIL [^ ]* \([0-9]*\) of [0-9]* chains, \([0-9]*\) other faults$/\1 + \2/p')
    failed=$((failed + ${faults:-$chains}))
  fi
  echo "$design finished in $((SECONDS - start)) s"
}

# Partition: clk is the shift clock
if [[ " $levels " == *" bank "* ]]; then
  run_level hzm_bank scan_shift_bank_tb 4 900 "$bank"
fi

# Top: partitions as instances of the partition netlist, shifted by scan_clk through the clock mux
if [[ " $levels " == *" top "* ]]; then
  run_level hzm_top scan_shift_top_tb 24 2400 "$top" "$bank"
fi

# Report
if [ "$failed" -eq 0 ]; then
  echo "PASS $chains_total chains"
else
  echo "FAIL $failed faults in $chains_total chains"
  exit 1
fi
