#!/usr/bin/env bash
# Scan shift on a partition netlist with one chain cut

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source_netlist=${1:-$root/build/hzm_bank/6_final.v}
scratch=${2:-$root/build/check/scan/broken_chain}
position=${3:-1000}

rm -rf "$scratch"
mkdir -p "$scratch"

# Write the netlist from a database when one is given
if [[ $source_netlist == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$source_netlist" "$scratch/source.v" > "$scratch/write_netlist.tcl"
  openroad -threads 1 -no_splash -exit "$scratch/write_netlist.tcl" > "$scratch/write_netlist.log" 2>&1 || {
    echo "openroad could not write $source_netlist"
    echo "FAIL 1 case could not start"
    exit 1
  }
  source_netlist=$scratch/source.v
fi

# Tie the scan input of one flop low
# The flop is counted in file order, so the cut lands in whichever chain holds it.
awk -v target="$position" -v record="$scratch/cut.txt" '
  /^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+ / { count++; if (count == target) { inside = 1; print $2 > record } }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; cut = 1 }
  { print }
  END { if (!cut) exit 1 }' "$source_netlist" > "$scratch/hzm_bank_cut.v" || {
  echo "no scan flop number $position in $source_netlist"
  echo "FAIL 1 case could not start"
  exit 1
}

echo "tied SI of $(cat "$scratch/cut.txt") low"

# Run the check, which must fail
"$root/check/scan_shift.sh" --level bank --bank "$scratch/hzm_bank_cut.v" --out "$scratch/out" > "$scratch/run.log" 2>&1
status=$?
grep -E "^CHAIN |^ +[0-9]+ +-?[0-9]+ +[0-9]+ |^LEVEL |^(PASS|FAIL)" "$scratch/run.log"
if [ "$status" -ne 0 ] && tail -1 "$scratch/run.log" | grep -q "^FAIL " && grep -q "trace: tied to 1.b0" "$scratch/run.log"; then
  echo "PASS 1 cut chain caught"
else
  echo "FAIL the cut chain was not caught, see $scratch/run.log"
  exit 1
fi
