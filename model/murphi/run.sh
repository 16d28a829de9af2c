#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
threads=${MURPHI_THREADS:-3}
limit=300
mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

# Names given on the command line select the runs, for example pipeline_eco.
selected=("$@")

failures=0
summary=$out/summary.txt
printf '%-32s %-8s %-8s %12s %8s\n' run expect result states seconds > "$summary"

# RUN ONE MODEL
# run NAME MODEL EXPECT "CONST=VALUE ..."
# EXPECT is pass, or the text that the failing check must print.
run() {
  local name=$1 model=$2 expect=$3 settings=$4
  local source=$out/$name.m log=$out/$name.log
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return
  fi
  cp "$here/$model" "$source"

  for setting in $settings; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: [^;]*;" "$source"; then
      echo "FAIL: $name: constant $key not found in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$source"
  done

  # A failing run uses one thread, so that its trace is the shortest one.
  local verifier_threads=$threads
  [ "$expect" = pass ] || verifier_threads=1

  rm -f "$out/$name" "$log"
  if ! rumur --threads "$verifier_threads" --pack-state off --deadlock-detection stuck \
      --counterexample-trace full --colour off "$source" --output "$out/$name.c" > "$out/$name.build.log" 2>&1 ||
     ! gcc -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread >> "$out/$name.build.log" 2>&1; then
    echo "FAIL: $name: verifier not built (see $out/$name.build.log)"
    failures=$((failures + 1))
    return
  fi

  local status=0 start end
  start=$(date +%s%N)
  timeout $limit "$out/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s%N)
  local milliseconds seconds states result
  milliseconds=$(( (end - start) / 1000000 ))
  seconds=$((milliseconds / 1000)).$((milliseconds % 1000 / 100))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    result=timeout
  elif [ -z "$states" ]; then
    result=crash
  elif [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    result=pass
  elif [ $status -ne 0 ] && grep -q "error(s) found" "$log"; then
    result=fail
  else
    result=crash
  fi

  local problem=
  if [ "$expect" = pass ]; then
    [ "$result" = pass ] || problem="expected pass, got $result"
  elif [ "$result" != fail ]; then
    problem="expected to fail, got $result"
  elif ! grep -qF -- "$expect" "$log"; then
    problem="failed on another check than: $expect"
    result=other
  fi
  [ "$expect" = pass ] || expect=fail
  printf '%-32s %-8s %-8s %12s %8s\n' "$name" "$expect" "$result" "${states:--}" "$seconds" >> "$summary"
  if [ -n "$problem" ]; then
    echo "FAIL: $name: $problem (see $log)"
    failures=$((failures + 1))
  fi
}

# LINK
run link link.m pass ""
run link_dr4 link.m "configuration applied before an earlier closed destination left" "FAULT=4"
run link_dr5 link.m "edge added into another destination's sum" "FAULT=5"
run link_dr5_stall link.m "deadlock" "FAULT=55"
run link_dr6 link.m 'invariant "credits never exceed free ingress entries" failed' "FAULT=6"
run link_early_active link.m 'invariant "no ingress credit is lost" failed' "FAULT=7"
run link_gather_reset link.m 'invariant "credits never exceed free ingress entries" failed' "FAULT=8"

# SLICE PIPELINE
lost='merge reads an entry before an earlier merge of it has written (lost update)'
ungrouped="GROUPED=false"
eco="GROUPED=false ECO=true"

run pipeline_base pipeline.m pass "SLOTS=3"
run pipeline_base_short_queues pipeline.m pass "MARKER_DEPTH=1 TRANSFORM_DEPTH=1"
run pipeline_base_ungrouped pipeline.m "$lost" "$ungrouped"
run pipeline_base_ungrouped_sum pipeline.m "transform reads a wrong sum" "$ungrouped CHECK_WINDOW=false"
run pipeline_base_ungrouped_others pipeline.m pass "$ungrouped CHECK_WINDOW=false CHECK_UNGROUPED=false"

run pipeline_eco pipeline.m pass "$eco"
run pipeline_eco_short_queues pipeline.m pass "$eco MARKER_DEPTH=1 TRANSFORM_DEPTH=1"
run pipeline_eco_no_read pipeline.m "$lost" "$eco COMPARE_READ=false"
run pipeline_eco_no_data pipeline.m "$lost" "$eco COMPARE_DATA=false"
run pipeline_eco_no_issue pipeline.m pass "$eco COMPARE_ISSUE=false"
run pipeline_eco_no_add pipeline.m pass "$eco COMPARE_ADD=false"
run pipeline_eco_read_data pipeline.m pass "$eco COMPARE_ISSUE=false COMPARE_ADD=false"
run pipeline_eco_with_write pipeline.m pass "$eco COMPARE_WRITE=true"

run pipeline_dr1 pipeline.m "transform read overtakes a merge of its own destination" "FAULT=1"
run pipeline_dr2 pipeline.m "entry never merged does not read as zero" "FAULT=2"
run pipeline_merge_valid pipeline.m 'invariant "a valid entry holds a good sum" failed' "FAULT=3"
run pipeline_bank_rule pipeline.m "read and write on one bank at one edge" "FAULT=4"
run pipeline_capture_free pipeline.m "capture register loaded before its merge issued" "$eco FAULT=5"
run pipeline_marker_room pipeline.m "marker queue overflow" "FAULT=6 MARKER_DEPTH=1"
run pipeline_transform_room pipeline.m "transform queue overflow" "FAULT=7 TRANSFORM_DEPTH=1"
run pipeline_close_run pipeline.m \
  'invariant "a captured run never meets a merge of its own entry in the issue register" failed' "FAULT=8"
run pipeline_reserved pipeline.m 'liveness property "the slice can always drain to idle" violated' \
  "FAULT=9 TRANSFORM_DEPTH=1"
run pipeline_marker_order pipeline.m "transform out of close order" "FAULT=10"
run pipeline_holdoff pipeline.m "transform input overwritten before its destination started" "HOLDOFF=2"

cat "$summary"
if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) wrong"
  exit 1
fi
echo "model: all runs as expected"
