#!/bin/bash
# Flat timing across the hierarchy

set -u
cd "$(dirname "$0")/.."
project=$PWD
out=${FLAT_OUT:-$project/build/check/flat}
jobs=${FLAT_JOBS:-3}
time_limit=${FLAT_TIMEOUT:-1800}
modes=${FLAT_MODES:-"func bank_off shift"}
corners=${FLAT_CORNERS:-"SS FF"}
mkdir -p "$out/logs" "$out/reports"

fail() {
  echo "flat_timing FAIL: $*"
  exit 1
}

command -v sta > /dev/null || fail "the sta command is not installed"

# Choose the netlists and parasitics
# The final netlists come with their extracted SPEF. --placed writes netlists and placement estimates of the
# parasitics from the placed databases instead, for development only, and times them with ideal clocks.
ideal_clocks=${FLAT_IDEAL_CLOCKS:-0}
if [ "${1:-}" = "--placed" ]; then
  ideal_clocks=1
  library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  for level in hzm_top hzm_bank; do
    if [ $level = hzm_top ]; then
      database=${PLACED_TOP_ODB:-$project/build/hzm_top/3_place.odb}
      macro_libs="$library_dir/fakeram7_64x256.lib $project/build/hzm_bank/hzm_bank_SS.lib"
    else
      database=${PLACED_BANK_ODB:-$project/build/hzm_bank/3_place.odb}
      macro_libs="$library_dir/fakeram_32x46.lib $library_dir/fakeregfile_128x64.lib"
    fi
    [ -f "$database" ] || fail "$database does not exist"
    echo "-- writing the netlist and estimated parasitics of $level from $database"
    ODB=$database NETLIST=$out/${level}_3_place.v SPEF=$out/${level}_3_place.spef FLOW_DIR=$project/flow \
      LIB_CORNER=SS MACRO_LIBS="$macro_libs" openroad -threads 1 -no_splash -exit /dev/stdin \
      > "$out/logs/write_$level.log" 2>&1 <<'EOF' || fail "the views of $level could not be written (see $out/logs/write_$level.log)"
read_db $::env(ODB)
source $::env(FLOW_DIR)/scripts/common.tcl
read_timing_views
set_parasitics_model
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
EOF
  done
  top_netlist=$out/hzm_top_3_place.v
  bank_netlist=$out/hzm_bank_3_place.v
  top_spef=$out/hzm_top_3_place.spef
  bank_spef=$out/hzm_bank_3_place.spef
else
  top_netlist=${TOP_NETLIST:-$project/build/hzm_top/6_final.v}
  bank_netlist=${BANK_NETLIST:-$project/build/hzm_bank/6_final.v}
  top_spef=${TOP_SPEF:-$project/build/hzm_top/6_final.spef}
  bank_spef=${BANK_SPEF:-$project/build/hzm_bank/6_final.spef}
fi
for input in "$top_netlist" "$bank_netlist" "$top_spef" "$bank_spef"; do
  [ -f "$input" ] || fail "$input does not exist"
done

# Time one mode at one corner, each in a session of its own
run_one() {
  local mode=$1 corner=$2
  local log=$out/logs/${mode}_$corner.log
  rm -f "$out/reports/${mode}_${corner}_"*.txt
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out/reports FLAT_IDEAL_CLOCKS=$ideal_clocks \
    TOP_NETLIST=$top_netlist BANK_NETLIST=$bank_netlist TOP_SPEF=$top_spef BANK_SPEF=$bank_spef \
    timeout "$time_limit" sta -threads 1 -no_splash -exit check/flat_timing.tcl > "$log" 2>&1
  echo $? > "$log.rc"
}

start=$(date +%s)
running=0
for mode in $modes; do
  for corner in $corners; do
    echo "-- timing $mode at $corner"
    run_one "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Judge each run by its exit code, its last line and its warnings
# A constraint that matches nothing or a parasitic that finds no net shows only as a warning, so every warning
# fails the run except the black boxes that stand for physical cells.
failed=0
printf "%-9s %-6s %-22s %-22s %s\n" mode corner "setup WNS, TNS (ps)" "hold WNS, TNS (ps)" "time, verdict"
for mode in $modes; do
  for corner in $corners; do
    log=$out/logs/${mode}_$corner.log
    rc=$(cat "$log.rc" 2>/dev/null || echo none)
    last=$(grep -E "^flat (PASS|FAIL) $mode $corner" "$log" 2>/dev/null | tail -1)
    warnings=$(grep -E "^(Warning|Error)" "$log" 2>/dev/null | grep -v -E "^Warning 198: .* module (TAPCELL|FILLER|DECAP)" | head -3)
    setup=$(awk -v m="$mode" -v c="$corner" '$1 == "RESULT" && $2 == m && $3 == c && $4 == "setup" {print $6 ", " $9}' "$log")
    hold=$(awk -v m="$mode" -v c="$corner" '$1 == "RESULT" && $2 == m && $3 == c && $4 == "hold" {print $6 ", " $9}' "$log")
    verdict=$(echo "$last" | awk '{print $2}')
    seconds=$(echo "$last" | grep -o -E '[0-9]+ s$')
    if [ "$rc" = "124" ]; then
      verdict="FAIL (timed out after $time_limit s)"
    elif [ "$rc" != "0" ] || [ "$verdict" != "PASS" ]; then
      verdict="FAIL (exit $rc${last:+, $last})"
    elif [ -n "$warnings" ]; then
      verdict="FAIL (warning: $(echo "$warnings" | head -1))"
    fi
    [ "${verdict%% *}" = "PASS" ] || failed=$((failed + 1))
    printf "%-9s %-6s %-22s %-22s %s, %s\n" "$mode" "$corner" "${setup:-none}" "${hold:-none}" "${seconds:-?}" "$verdict"
    grep -E "^FAULT" "$log" 2>/dev/null | head -5 | sed 's/^/    /'
  done
done

# Show the worst boundary paths
echo "worst paths across the partition boundaries:"
for mode in $modes; do
  for corner in $corners; do
    for check in setup hold; do
      grep -h -E "^BOUNDARY .* $check slack" "$out/logs/${mode}_$corner.log" 2>/dev/null \
        | sort -t' ' -k6 -g | head -1 | sed "s/^BOUNDARY/    $mode $corner/"
    done
  done
done

runs=$(( $(echo $modes | wc -w) * $(echo $corners | wc -w) ))
elapsed=$(( $(date +%s) - start ))
if [ $ideal_clocks = 1 ]; then
  echo "note: placed netlists with estimated parasitics and ideal clocks, so this run is for development only"
fi
if [ $failed -gt 0 ]; then
  echo "flat_timing FAIL: $failed of $runs runs failed, $elapsed s"
  exit 1
fi
echo "flat_timing PASS: $runs runs, $elapsed s"
