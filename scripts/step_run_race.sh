#!/usr/bin/env bash
# ============================================================================
# step_run_race.sh: concurrent makes against the steps after the stages
# ============================================================================
# Usage: scripts/step_run_race.sh [--tree DIR] [--rounds N] [--keep]
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKELEVEL

tree=.
rounds=3
keep=0
while [ $# -gt 0 ]; do
  case "$1" in
    --tree)   tree=$2; shift 2 ;;
    --rounds) rounds=$2; shift 2 ;;
    --keep)   keep=1; shift ;;
    *) echo "step run     unknown argument $1  FAIL"; exit 2 ;;
  esac
done
makefiles="flow/flow.mk flow/route.mk eco/eco.mk flow/views.mk"
for makefile in $makefiles; do
  test -f "$tree/$makefile" || { echo "step run     cannot run: $tree/$makefile not found  FAIL"; exit 1; }
done
command -v flock > /dev/null || { echo "step run     cannot run: flock not found  FAIL"; exit 1; }

work=$(mktemp -d "${TMPDIR:-/tmp}/step_run.XXXXXX")
flow_dir=$work/flow
eco_dir=$work/eco
views_dir=$work/views
runs=$work/runs
mkdir -p "$flow_dir" "$work/bin"
touch "$runs"

# Tool stubs, each logging the step it stands for
cat > "$work/bin/openroad" <<EOF
#!/usr/bin/env bash
set -e
sleep 0.05
call=" \$* "
case \$call in
  *" eco/leakage.tcl "*) step=eco/leakage.tcl; echo "swaps of \$(head -n 1 \$ECO_START)" > \$ECO_DIR/swaps.func.tsv ;;
  *" eco/check.tcl "*)   step="eco/check.tcl \$ECO_MODE \$ECO_CORNER"; cp \$ECO_SWAPS \$ECO_KEPT ;;
  *" eco/write.tcl "*)   step=eco/write.tcl
                         for suffix in odb def v; do echo "eco \$(head -n 1 \$ECO_START)" > \$ECO_DIR/final.\$suffix; done ;;
  *" eco/power.tcl "*)   step="eco/power.tcl \$ECO_POWER_REPORT"; echo "leakage of \$ECO_POWER_DB" > \$ECO_POWER_REPORT ;;
  *" scripts/vt_mix.py "*)
                         out=\${call##* --out }; out=\${out%% *}; step="scripts/vt_mix.py \$out"; echo "vt mix" > \$out ;;
  *" flow/views.tcl "*)  step="flow/views.tcl \${VIEW_CORNER:-}\${VIEW_MODE:-}" ;;
  *" flow/check.tcl "*)  step="flow/check.tcl \$CHECK_DB"; echo "check passed" ;;
  *) echo "openroad stub: unexpected call \$*"; exit 1 ;;
esac
echo "\$step" >> $runs
EOF
cat > "$work/bin/klayout" <<EOF
#!/usr/bin/env bash
set -e
sleep 0.05
declare -A define
while [ \$# -gt 0 ]; do
  case "\$1" in
    -rd) define[\${2%%=*}]=\${2#*=}; shift 2 ;;
    *)   shift ;;
  esac
done
if [ -n "\${define[out_file]:-}" ]; then
  echo "stream of \$(head -n 1 \${define[in_def]})" > \${define[out_file]}
  echo "def2stream.py \${define[out_file]}" >> $runs
else
  echo "image" > \${define[output]}
  echo "gds_image.py \${define[output]}" >> $runs
fi
EOF
cat > "$work/python" <<EOF
#!/usr/bin/env bash
set -e
sleep 0.05
call=" \$* "
output=\${call##* --output }; output=\${output%% *}
echo "technology" > \$output
echo "generate_klayout_tech.py \$output" >> $runs
EOF
chmod +x "$work/bin/openroad" "$work/bin/klayout" "$work/python"

cat > "$work/race.mk" <<EOF
$(for makefile in $makefiles; do echo "include $(realpath "$tree/$makefile")"; done)
EOF

step_make() {
  PATH="$work/bin:$PATH" make -f "$work/race.mk" FLOW_DIR="$flow_dir" FLOW_HOME="$work/no_orfs" \
    ECO_DIR="$eco_dir" ECO_START="$flow_dir/final.odb" ECO_SPEF="$flow_dir/final.spef" \
    VIEWS_DIR="$views_dir" VIEW_SOURCE="$eco_dir" PYTHON_EXE="$work/python" "$@"
}

finish() {
  if [ "$keep" -eq 0 ]; then rm -rf "$work"; else echo "step run     work folder $work"; fi
  exit "$1"
}

# Stage outputs seeded after their hashes, one stage at a time: placement
# to stitching for the placement check, and global routing (no rule here)
# to the final database
stages="1_synth 2_1_floorplan 2_2_scan_swap 2_3_tapcell 2_4_pdn 3_1_regions 3_2_global_place 3_3_scan_stitch
        5_2_detail_route 5_3_eco 6_1_fill final"
echo "5_1_global_route" > "$flow_dir/5_1_global_route.odb"
echo "parasitics" > "$flow_dir/final.spef"
for stage in $stages; do
  output=$flow_dir/$stage.odb
  [ "$stage" != 1_synth ] || output=$flow_dir/1_synth.v
  step_make "$flow_dir/$stage.sha256" > "$work/seed.log" 2>&1 \
    || { cat "$work/seed.log"; echo "step run     cannot run: make of $stage.sha256 failed  FAIL"; finish 1; }
  sleep 0.01
  echo "$stage" > "$output"
done

# Four makes at once, each round on a new final and stitched database
failures=()
waited=0
steps=0
for round in $(seq 1 "$rounds"); do
  echo "odb round $round" > "$flow_dir/final.odb"
  echo "def round $round" > "$flow_dir/final.def"
  echo "stitch round $round" > "$flow_dir/3_3_scan_stitch.odb"
  before=$(wc -l < "$runs")
  pids=()
  for job in 1 2 3 4; do
    step_make eco views "$flow_dir/final.gds" "$flow_dir/3_3_scan_stitch.checked" \
      > "$work/make_${round}_$job.log" 2>&1 & pids+=($!)
  done
  for job in 1 2 3 4; do
    wait "${pids[$((job - 1))]}" || failures+=("make $job failed in round $round")
  done
  ran=$(tail -n +$((before + 1)) "$runs" | sed "s|$work/||g")
  count=$(echo "$ran" | sed '/^$/d' | sort -u | wc -l)
  [ "$count" -gt 0 ] || failures+=("round $round ran no step")
  [ "$steps" -eq 0 ] || [ "$count" -eq "$steps" ] || failures+=("round $round ran $count steps, round 1 ran $steps")
  [ "$steps" -ne 0 ] || steps=$count
  while read -r times step; do
    failures+=("round $round ran $step $times times")
  done < <(echo "$ran" | sort | uniq -c | awk '$1 > 1')
  grep -qx "stream of def round $round" "$flow_dir/final.gds" 2> /dev/null \
    || failures+=("round $round left no GDS of its database")
  grep -qx "stream of eco odb round $round" "$views_dir/aoraki_lu.gds" 2> /dev/null \
    || failures+=("round $round left no ECO GDS of its database in the views")
  waited=$((waited + $(cat "$work"/make_"$round"_*.log | grep -c 'waiting for another make' || true)))
done

# Only the steps' own files may remain
leftover=()
while IFS= read -r path; do
  case $path in
    *.new.gds) leftover+=("$path") ;;
    */logs/*.log | */reports/*.txt | */reports/*.rpt | */reports/*.png | */views.done) ;;
    *.lock | *.sha256 | *.odb | *.def | *.v | *.spef | *.gds | *.lyt | *.tsv | *.checked) ;;
    *) leftover+=("$path") ;;
  esac
done < <(cd "$work" && find flow eco views -type f)
[ "${#leftover[@]}" -eq 0 ] || failures+=("temporary files left: ${leftover[*]}")

if [ "${#failures[@]}" -ne 0 ]; then
  for failure in "${failures[@]}"; do echo "step run     $failure"; done
  grep -h -m3 -v '^$' "$work"/make_1_*.log || true
  echo "step run     ${#failures[@]} failures in $rounds rounds of four makes  FAIL"
  finish 1
fi
echo "step run     $steps steps, each run once in each of $rounds rounds of four makes, $waited waits for a lock  PASS"
finish 0
