#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/murphi
threads=${MURPHI_THREADS:-4}
limit=300
mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

failures=0
summary=$out/summary.txt
printf '%-26s %-8s %-8s %12s %8s\n' run expect result states seconds > "$summary"

# RUN ONE MODEL
# run NAME MODEL EXPECT "CONST=VALUE ..."
# EXPECT is pass, or the text that the failing check must print.
run() {
  local name=$1 model=$2 expect=$3 settings=$4
  local source=$out/$name.m log=$out/$name.log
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
      --counterexample-trace diff --colour off "$source" --output "$out/$name.c" > "$out/$name.build.log" 2>&1 ||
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
  printf '%-26s %-8s %-8s %12s %8s\n' "$name" "$expect" "$result" "${states:--}" "$seconds" >> "$summary"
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
run pipeline_base pipeline.m pass ""
run pipeline_eco pipeline.m pass "ECO_INPUT=true PATCH_STAGES=5"
run pipeline_eco_two_tags pipeline.m pass "ECO_INPUT=true PATCH_STAGES=2"
run pipeline_eco_one_tag pipeline.m "transform reads a wrong sum" "ECO_INPUT=true PATCH_STAGES=1 CHECK_WINDOW=false"
run pipeline_eco_nopatch pipeline.m 'invariant "an entry is in the window at most once" failed' \
  "ECO_INPUT=true PATCH_STAGES=0"
run pipeline_eco_nopatch_sum pipeline.m "transform reads a wrong sum" \
  "ECO_INPUT=true PATCH_STAGES=0 CHECK_WINDOW=false"
run pipeline_base_unsorted pipeline.m pass \
  "ECO_INPUT=true PATCH_STAGES=0 CHECK_WINDOW=false CHECK_UNSORTED=false"
run pipeline_dr1 pipeline.m "transform read overtakes a merge of its own destination" "FAULT=1"
run pipeline_dr2 pipeline.m "entry never merged does not read as zero" "FAULT=2"

cat "$summary"
if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) wrong"
  exit 1
fi
echo "model: all runs as expected"
