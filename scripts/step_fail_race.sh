#!/usr/bin/env bash
# ============================================================================
# step_fail_race.sh: a make waiting on a stage or step that fails
# ============================================================================
# Usage: scripts/step_fail_race.sh [--fault keep-partial|judged-at-start] [--work DIR]
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKELEVEL

fault=none
work=build/checks/step_fail
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    *) echo "step fail    unknown argument $1  FAIL"; exit 2 ;;
  esac
done
case $fault in
  none | keep-partial | judged-at-start) ;;
  *) echo "step fail    unknown fault $fault  FAIL"; exit 2 ;;
esac
for file in flow/flow.mk eco/eco.mk eco/leakage.tcl eco/session.tcl constraints/func.sdc; do
  test -f "$file" || { echo "step fail    cannot run: $file not found  FAIL"; exit 1; }
done
command -v flock > /dev/null || { echo "step fail    cannot run: flock not found  FAIL"; exit 1; }

rm -rf "$work"
mkdir -p "$work/flow" "$work/eco" "$work/bin"
work=$(realpath "$work")
flow_dir=$work/flow
eco_dir=$work/eco
runs=$work/runs
touch "$runs"

# Flow rules, or a copy that keeps a failed run's output
flow_mk=$(realpath flow/flow.mk)
if [ "$fault" = keep-partial ]; then
  flow_mk=$work/flow.mk
  sed 's/ || { rm -f \$@; echo "== [^"]*: failed, output removed"; exit 1; }//' flow/flow.mk > "$flow_mk"
  if [ "$(grep -c 'failed, output removed' flow/flow.mk)" -ne 2 ] || grep -q 'failed, output removed' "$flow_mk"; then
    echo "step fail    cannot run: the fault keep-partial did not remove both clean-ups of flow/flow.mk  FAIL"
    exit 1
  fi
fi
# Or copies in which the outputs do not depend on flow-force, so that a make
# judges an output by the date it read at its start
eco_mk=$(realpath eco/eco.mk)
if [ "$fault" = judged-at-start ]; then
  flow_mk=$work/flow.mk
  eco_mk=$work/eco.mk
  sed -e 's/^\(\$(FLOW_DIR)\/\$(1)\.odb: .*\) flow-force$/\1/' flow/flow.mk > "$flow_mk"
  grep -v '): flow-force$' eco/eco.mk > "$eco_mk"
  if cmp -s flow/flow.mk "$flow_mk" || cmp -s eco/eco.mk "$eco_mk"; then
    echo "step fail    cannot run: the fault judged-at-start changed neither flow/flow.mk nor eco/eco.mk  FAIL"
    exit 1
  fi
fi
cat > "$work/race.mk" <<EOF
include $flow_mk
include $eco_mk
EOF

# Tool stub. Under STUB_FAIL it writes the first line of its output, before
# make B starts (STUB_EARLY) or after, holds the lock until the script has
# seen make B wait, and fails.
cat > "$work/bin/openroad" <<EOF
#!/usr/bin/env bash
set -e
call=" \$* "
case \$call in
  *" flow/floorplan.tcl "*) name=floorplan; output=\$FLOW_DIR/2_1_floorplan.odb; first="floorplan of \$(sha256sum < \$FLOW_DIR/1_synth.v)" ;;
  *" eco/leakage.tcl "*)    name=leakage; output=\$ECO_DIR/swaps.func.tsv; first="swaps of \$(head -n 1 \$ECO_START)" ;;
  *) echo "openroad stub: unexpected call \$*"; exit 1 ;;
esac
if [ -n "\${STUB_FAIL:-}" ]; then
  echo "\$name fail" >> $runs
  [ -z "\${STUB_EARLY:-}" ] || echo "\$first" > \$output
  touch $work/started
  for tick in \$(seq 1 600); do [ -e $work/release ] && break; sleep 0.05; done
  echo "\$first" > \$output
  echo "openroad stub: failed after a partial write"
  exit 1
fi
echo "\$first" > \$output
echo "complete" >> \$output
echo "\$name pass" >> $runs
EOF
chmod +x "$work/bin/openroad"

# A FLOW_HOME without ORFS makes a synthesis run fail at once
race_make() {
  PATH="$work/bin:$PATH" make -f "$work/race.mk" FLOW_DIR="$flow_dir" FLOW_HOME="$work/no_orfs" \
    ECO_DIR="$eco_dir" ECO_START="$flow_dir/final.odb" ECO_SPEF="$flow_dir/final.spef" "$@"
}

# Synthesis netlist seeded after its hash; the ECO's start files have no rule
race_make "$flow_dir/1_synth.sha256" > "$work/seed.log" 2>&1 \
  || { cat "$work/seed.log"; echo "step fail    cannot run: make of 1_synth.sha256 failed  FAIL"; exit 1; }
sleep 0.01
echo "module aoraki_lu;" > "$flow_dir/1_synth.v"
echo "odb" > "$flow_dir/final.odb"
echo "parasitics" > "$flow_dir/final.spef"

# Waits up to 30 s for a path or a log line, while the make is running
wait_for() {
  local pid=$1 condition=$2
  for tick in $(seq 1 600); do
    eval "$condition" && return 0
    kill -0 "$pid" 2> /dev/null || { eval "$condition"; return; }
    sleep 0.05
  done
  return 1
}

# Make A fails after a partial write while make B waits on the lock
failures=()
race_case() {
  local kind=$1 target=$2 name=$3 first=$4 early=$5
  local label="$kind $(basename "$target")${early:+, partial output before make B starts}"
  local log_a=$work/${name}${early}_a.log log_b=$work/${name}${early}_b.log
  rm -f "$work/started" "$work/release" "$target"
  sed -i "/^$name pass$/d" "$runs"
  STUB_FAIL=1 STUB_EARLY=$early race_make "$target" > "$log_a" 2>&1 & local make_a=$!
  if ! wait_for "$make_a" "[ -e $work/started ]"; then
    touch "$work/release"; wait "$make_a" || true
    failures+=("$label: the tool of make A did not start"); return
  fi
  race_make "$target" > "$log_b" 2>&1 & local make_b=$!
  local waited=1
  wait_for "$make_b" "grep -q 'waiting for another make' $log_b" || waited=0
  touch "$work/release"
  local status_a=0 status_b=0
  wait "$make_a" || status_a=$?
  wait "$make_b" || status_b=$?
  if [ "$waited" -eq 0 ]; then
    failures+=("$label: make B did not wait on the lock of make A, nothing decided"); return
  fi

  [ "$status_a" -ne 0 ] || failures+=("$label: make A did not fail")
  ! grep -q 'made by another make' "$log_b" || failures+=("$label: make B took the partial output of make A as made")
  [ "$status_b" -eq 0 ] || failures+=("$label: make B failed")
  [ "$(grep -c "^$name pass$" "$runs")" -eq 1 ] || failures+=("$label: make B did not run the tool")
  if [ ! -e "$target" ]; then
    failures+=("$label: no output left")
  elif [ "$(cat "$target")" != "$(printf '%s\ncomplete' "$first")" ]; then
    failures+=("$label: the output is not the complete output of make B ($(wc -l < "$target") of 2 lines)")
  fi
}

for early in "" 1; do
  race_case stage "$flow_dir/2_1_floorplan.odb" floorplan "floorplan of $(sha256sum < "$flow_dir/1_synth.v")" "$early"
  race_case step "$eco_dir/swaps.func.tsv" leakage "swaps of odb" "$early"
done

if [ "${#failures[@]}" -ne 0 ]; then
  for failure in "${failures[@]}"; do echo "step fail    $failure"; done
  grep -h -m3 -E 'waiting|made by|failed|Error' "$work"/*_b.log || true
  echo "step fail    ${#failures[@]} failures in 4 cases of a failed run under the lock  FAIL"
  exit 1
fi
echo "step fail    make B waited, ran the stage and the step again after make A failed, and wrote the output  PASS"
