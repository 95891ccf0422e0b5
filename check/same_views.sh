#!/bin/bash
# Hold the routed partition's layout view equal to its early one
# The top is placed and routed against the early view, written from the partition's clock tree stage, and timed at
# its ECO and final stages against the routed partition's. Both views must then give the same outline, pins and
# obstructions, so the two files must be equal line for line. A missing or empty file fails.

set -u
early=${1:?usage: same_views.sh EARLY_LEF FINAL_LEF}
final=${2:?usage: same_views.sh EARLY_LEF FINAL_LEF}
for file in "$early" "$final"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  same_views: $file is missing or empty"
    exit 1
  fi
done
if ! cmp -s "$early" "$final"; then
  echo "FAIL  same_views: $final differs from $early"
  diff "$early" "$final" | head -20
  exit 1
fi
echo "PASS  same_views: $final equals $early ($(wc -l < "$final") lines)"
