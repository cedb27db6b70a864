#!/usr/bin/env bash
# ============================================================================
# stage_run_race.sh: concurrent makes against one out-of-date stage
# ============================================================================
# Usage: scripts/stage_run_race.sh [--flow-mk FILE] [--rounds N] [--keep]
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKELEVEL

flow_mk=flow/flow.mk
rounds=5
keep=0
while [ $# -gt 0 ]; do
  case "$1" in
    --flow-mk) flow_mk=$2; shift 2 ;;
    --rounds)  rounds=$2; shift 2 ;;
    --keep)    keep=1; shift ;;
    *) echo "stage run    unknown argument $1  FAIL"; exit 2 ;;
  esac
done
test -f "$flow_mk" || { echo "stage run    cannot run: $flow_mk not found  FAIL"; exit 1; }
command -v flock > /dev/null || { echo "stage run    cannot run: flock not found  FAIL"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/stage_run.XXXXXX")
flow_dir=$work/flow
runs=$work/runs
stub=$work/openroad
mkdir -p "$flow_dir"
touch "$runs"

# Tool stub
cat > "$stub" <<EOF
#!/usr/bin/env bash
echo "\$*" >> $runs
sleep 1
echo "floorplan of \$(sha256sum < \$FLOW_DIR/1_synth.v)" > \$FLOW_DIR/2_1_floorplan.odb
EOF
chmod +x "$stub"

# A FLOW_HOME without ORFS makes a synthesis run fail at once
stage_make() {
  make -f "$flow_mk" FLOW_DIR="$flow_dir" FLOW_HOME="$work/no_orfs" FLOW_OPENROAD="$stub" "$@"
}

finish() {
  if [ "$keep" -eq 0 ]; then rm -rf "$work"; else echo "stage run    work folder $work"; fi
  exit "$1"
}

# Synthesis netlist seeded after its hash, so only the floorplan is out of date
stage_make "$flow_dir/1_synth.sha256" > "$work/seed.log" 2>&1 \
  || { cat "$work/seed.log"; echo "stage run    cannot run: make of 1_synth.sha256 failed  FAIL"; finish 1; }

# Four makes at once, each round on a new netlist
failures=()
waited=0
for round in $(seq 1 "$rounds"); do
  echo "module aoraki_lu; // round $round" > "$flow_dir/1_synth.v"
  before=$(wc -l < "$runs")
  pids=()
  for job in 1 2 3 4; do
    stage_make "$flow_dir/2_1_floorplan.odb" > "$work/make_${round}_$job.log" 2>&1 & pids+=($!)
  done
  for job in 1 2 3 4; do
    wait "${pids[$((job - 1))]}" || failures+=("make $job failed in round $round")
  done
  count=$(( $(wc -l < "$runs") - before ))
  [ "$count" -eq 1 ] || failures+=("round $round ran the stage $count times")
  grep -qx "floorplan of $(sha256sum < "$flow_dir/1_synth.v")" "$flow_dir/2_1_floorplan.odb" 2> /dev/null \
    || failures+=("round $round left no floorplan of its netlist")
  waited=$((waited + $(cat "$work"/make_"$round"_*.log | grep -c 'waiting for another make' || true)))
done

# Only the stages' own files may remain
leftover=$(cd "$flow_dir" && find . -mindepth 1 -maxdepth 1 \
  ! -name logs ! -name reports ! -name 1_synth.v ! -name 1_synth.sha256 ! -name 1_synth.lock \
  ! -name 2_1_floorplan.odb ! -name 2_1_floorplan.sha256 ! -name 2_1_floorplan.lock -printf '%f ')
[ -z "$leftover" ] || failures+=("temporary files left: $leftover")

if [ "${#failures[@]}" -ne 0 ]; then
  for failure in "${failures[@]}"; do echo "stage run    $failure"; done
  grep -h -m3 -v '^$' "$work"/make_1_*.log || true
  echo "stage run    ${#failures[@]} failures in $rounds rounds of four makes  FAIL"
  finish 1
fi
echo "stage run    1 run in each of $rounds rounds of four makes, $waited waits for the lock  PASS"
finish 0
