#!/usr/bin/env bash
# ============================================================================
# stage_hash_race.sh: concurrent makes against one stage hash file
# ============================================================================
# Usage: scripts/stage_hash_race.sh [--flow-mk FILE] [--work DIR] [--rounds N]
set -euo pipefail

flow_mk=flow/flow.mk
work=build/checks/stage_hash
rounds=40
while [ $# -gt 0 ]; do
  case "$1" in
    --flow-mk) flow_mk=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --rounds)  rounds=$2; shift 2 ;;
    *) echo "stage hash   unknown argument $1  FAIL"; exit 2 ;;
  esac
done
test -f "$flow_mk" || { echo "stage hash   cannot run: $flow_mk not found  FAIL"; exit 1; }

# Reference hash from one make alone
rm -rf "$work"
mkdir -p "$work"
target=$work/1_synth.sha256
hash_make() {
  make -s -f "$flow_mk" FLOW_DIR="$work" "$target" > /dev/null 2>&1
}
hash_make || { echo "stage hash   cannot run: make of $target failed  FAIL"; exit 1; }
reference=$(sha256sum < "$target")

# Four makes at once, each round; the file must keep its content
changed=0
for round in $(seq 1 "$rounds"); do
  pids=()
  for job in 1 2 3 4; do
    hash_make & pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "stage hash   make failed in round $round  FAIL"; exit 1; }
  done
  if [ "$(sha256sum < "$target")" != "$reference" ]; then
    changed=$((changed + 1))
    hash_make
  fi
done
leftover=$(find "$work" -maxdepth 1 -name '1_synth.sha256.*' | wc -l)

if [ "$changed" -ne 0 ] || [ "$leftover" -ne 0 ]; then
  echo "stage hash   $changed of $rounds rounds changed the hash file, $leftover temporary files left  FAIL"
  exit 1
fi
echo "stage hash   0 of $rounds rounds changed the hash file  PASS"
