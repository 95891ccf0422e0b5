#!/usr/bin/env bash
# Four-state power-sequence simulation of hzm_top and its partitions

set -u -o pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: check/power_sim.sh [--rtl [RTL_DIR]] [--build DIR] [--record DIR] [--runs \"power resets\"] [TOP_NETLIST [BANK_NETLIST]]"
}

rtl_dir=""
build=build/check/power
record_dir=build/check/power/record
runs="power resets"
run_limit=${POWER_SIM_TIMEOUT:-3000}
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl_dir=rtl
      if [ $# -gt 1 ] && [ -d "$2" ]; then
        rtl_dir=$2
        shift
      fi
      shift
      ;;
    --build)
      build=$2
      shift 2
      ;;
    --record)
      record_dir=$2
      shift 2
      ;;
    --runs)
      runs=$2
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    -*)
      usage
      exit 2
      ;;
    *)
      break
      ;;
  esac
done
top=${1:-build/hzm_top/6_final.v}
bank=${2:-build/hzm_bank/6_final.v}

give_up() {
  echo "power_sim: $*"
  echo "FAIL power_sim: could not run ($*)"
  exit 1
}

# check the tools and inputs
for tool in python3 verilator iverilog iverilog-vpi vvp yosys sha256sum flock stdbuf timeout; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
if [ -n "$rtl_dir" ]; then
  label=rtl
  [ -f "$rtl_dir/top/hzm_top.sv" ] || give_up "no RTL under $rtl_dir"
  echo "power_sim: design under test is the RTL in $rtl_dir"
else
  label=gates
  [ -f "$top" ] || give_up "top netlist $top does not exist"
  [ -f "$bank" ] || give_up "partition netlist $bank does not exist"
  echo "power_sim: design under test is $top with four copies of $bank"
fi
mkdir -p "$record_dir" "$build/$label" || give_up "cannot create $build"
record=$(realpath "$record_dir")
work=$(realpath "$build/$label")
checks=$(realpath check)

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hzm_top.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hzm_top.json"))["bench"]["files"]))')
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || give_up "cannot read the file lists in designs/hzm_top.json"
macros=(sim/macros/fakeram7_64x256.v sim/macros/fakeram_32x46.v sim/macros/fakeregfile_128x64.v)

# record the testbench's vectors on the RTL
# The testbench and its reference model need SystemVerilog that Icarus does not read, so Verilator runs them once on the RTL
# and writes every input change, the outputs at each falling clock edge, the model's answer to each result and its dirty lines.
record_inputs=("${design_files[@]}" "${bench_files[@]}" "${macros[@]}" rtl/lib/*.sv check/power_sim_record.sv
               check/power_sim_ports.svh check/power_sim_cells.py)
exec 9> "$record/lock"
flock 9 || give_up "cannot lock $record"
sha256sum "${record_inputs[@]}" > "$record/inputs.new" || give_up "cannot hash the recorder's inputs"
if cmp -s "$record/inputs.new" "$record/inputs.sha256" && [ -x "$record/obj/power_record" ]; then
  echo "power_sim: the recorder is up to date"
else
  echo "power_sim: building the recorder with Verilator"
  rm -f "$record/inputs.sha256" "$record"/*.exp
  python3 check/power_sim_cells.py "$record/rtl_cells.v" rtl/lib/*.sv || give_up "cell models for the recorder failed"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
    --top-module power_sim_record -Icheck -Mdir "$record/obj" -o power_record \
    "$record/rtl_cells.v" "${macros[@]}" "${design_files[@]}" "${bench_files[@]}" check/power_sim_record.sv \
    > "$record/build.log" 2>&1 || { tail -20 "$record/build.log"; give_up "Verilator could not build the recorder"; }
  echo "power_sim: recorder built in $(( $(date +%s) - start )) s"
  mv "$record/inputs.new" "$record/inputs.sha256"
fi
for run in $runs; do
  if [ -s "$record/$run.in" ] && grep -q "^E " "$record/$run.exp" 2> /dev/null; then
    continue
  fi
  "$record/obj/power_record" +test=$run +vectors="$record/$run" > "$record/$run.log" 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$record/$run.log" | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$record/$run.log"; then
    tail -20 "$record/$run.log"
    rm -f "$record/$run.exp"
    give_up "testbench run +test=$run did not pass on the RTL"
  fi
  [ -s "$record/$run.in" ] && grep -q "^E " "$record/$run.exp" || give_up "vectors of +test=$run are incomplete"
  echo "power_sim: +test=$run recorded on the RTL, $(wc -l < "$record/$run.in") input changes, $(grep -c '^R ' "$record/$run.exp") results"
done

flock -u 9

# prepare the design under test
echo "power_sim: preparing the $label model in $work"
if [ -n "$rtl_dir" ]; then
  rtl_files=()
  for file in "${design_files[@]}"; do
    rtl_files+=("$rtl_dir/${file#rtl/}")
  done
  python3 check/power_sim_cells.py "$work/cells.v" "$rtl_dir"/lib/*.sv || give_up "cell models failed"

  # Icarus does not read every construct of the RTL, so Yosys turns it into plain Verilog with the hierarchy kept.
  cat > "$work/rtl.ys" <<EOF
read_verilog -lib $work/cells.v ${macros[*]}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top hzm_top ${rtl_files[*]}
hierarchy -top hzm_top
proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $work/rtl.v
EOF
  yosys -q -s "$work/rtl.ys" > "$work/yosys.log" 2>&1 || { tail -20 "$work/yosys.log"; give_up "Yosys could not read the RTL"; }
  netlists=("$work/rtl.v")
  clamp_source=$work/rtl.v
else
  python3 check/power_sim_cells.py "$work/cells.v" "$top" "$bank" || give_up "cell models failed"
  netlists=("$bank" "$top")
  clamp_source=$top
fi
python3 check/power_sim_netlist.py "$clamp_source" "$work/power_sim_clamps.vh" || give_up "clamps or banks not found in $clamp_source"
(cd "$work" && iverilog-vpi --name=power_sim_vpi "$checks/power_sim_vpi.c" > vpi.log 2>&1) \
  || { cat "$work/vpi.log"; give_up "the VPI module did not build"; }

start=$(date +%s)
iverilog -g2012 -o "$work/sim.vvp" -s power_sim_tb -Icheck -I"$work" \
  "$work/cells.v" "${macros[@]}" "${netlists[@]}" check/power_sim_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/compile.log" | tail -20; give_up "Icarus could not compile the design"; }
echo "power_sim: compiled in $(( $(date +%s) - start )) s"

# run every recorded test in parallel
start=$(date +%s)
for run in $runs; do
  rm -f "$work/$run.log" "$work/$run.status"
  (cd "$work" && timeout "$run_limit" stdbuf -oL vvp -M. -mpower_sim_vpi sim.vvp \
     +inputs="$record/$run.in" +expect="$record/$run.exp" > "$run.log" 2>&1; echo $? > "$run.status") &
done
running=1
declare -A shown
while [ $running -eq 1 ]; do
  sleep 10
  running=0
  for run in $runs; do
    [ -f "$work/$run.status" ] || running=1
    count=0
    [ -f "$work/$run.log" ] && count=$(wc -l < "$work/$run.log")
    from=${shown[$run]:-0}
    if [ "$count" -gt "$from" ]; then
      sed -n "$((from + 1)),${count}p" "$work/$run.log" | sed "s/^/  $run: /"
      shown[$run]=$count
    fi
  done
done
wait
elapsed=$(( $(date +%s) - start ))

# sum the runs
total_results=0
total_failures=0
verdict=PASS
details=""
for run in $runs; do
  status=$(cat "$work/$run.status")
  line=$(grep -E "^SIM (PASS|FAIL)" "$work/$run.log" | tail -1)
  if [ -z "$line" ]; then
    [ "$status" = 124 ] && reason="timed out after $run_limit s" || reason="ended without a summary (status $status)"
    tail -5 "$work/$run.log"
    echo "power_sim: +test=$run $reason"
    verdict=FAIL
    total_failures=$((total_failures + 1))
    details="$details $run=no-summary"
    continue
  fi
  echo "power_sim: +test=$run: $line"
  [ "${line#SIM PASS}" != "$line" ] || verdict=FAIL
  results=$(sed -E 's/.*results=([0-9]+).*/\1/' <<< "$line")
  failures=$(grep -oE "(mismatches|unknowns|misses|errors)=[0-9]+" <<< "$line" | awk -F= '{s += $2} END {print s + 0}')
  total_results=$((total_results + results))
  total_failures=$((total_failures + failures))
  details="$details $run=$failures"
done
echo "$verdict power_sim $label: $(wc -w <<< "$runs") runs, $total_results results checked, $total_failures failures (per run:$details), $elapsed s"
[ $verdict = PASS ]
