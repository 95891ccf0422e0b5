#!/usr/bin/env bash
# Power simulation with one clamp gate of bank 2 tied open

set -u -o pipefail

cd "$(dirname "$0")/../.."
top=${1:-build/hzm_top/6_final.v}
bank=${2:-build/hzm_bank/6_final.v}
scratch=${3:-build/check/power/cases/clamp_bypass}

# tie the control pin of the clamp on bank 2's lb_valid (bit 71) to 1
rm -rf "$scratch"
mkdir -p "$scratch"
sed '/g_bank\[2\]\.u_port\/u_clamp\/g_bit\[71\]\.u_and /{n;s/\.B([^)]*)/.B(1'"'"'b1)/}' "$top" > "$scratch/hzm_top.v"
changed=$(diff "$top" "$scratch/hzm_top.v" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "power_clamp_bypass: expected one changed line, found $changed"
  exit 1
fi
diff "$top" "$scratch/hzm_top.v"

# expect the simulation to fail on the clamp check
check/power_sim.sh --build "$scratch/sim" --runs power "$scratch/hzm_top.v" "$bank" | tee "$scratch/power_sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "CLAMP" "$scratch/power_sim.log"; then
  echo "power_clamp_bypass: the check failed as it should"
  exit 0
fi
echo "power_clamp_bypass: the check did not catch the open clamp"
exit 1
