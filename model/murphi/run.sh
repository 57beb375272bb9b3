#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
build=$root/build/model/murphi
mkdir -p "$build"

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the message that the broken copy must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local copy=$build/$name.m log=$build/$name.log

  cp "$source_dir/$model.m" "$copy"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^( *$constant: ).*;/\\1$value;/" "$copy"
    if ! grep -q "^ *$constant: $value;" "$copy"; then
      echo "FAIL $name: constant $constant not found in $model.m"
      failed=$((failed + 1))
      return
    fi
  done

  if ! rumur --threads 2 --pack-state off "$copy" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1 \
    || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: does not build, see $build/$name.rumur.log and $build/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS status=0
  timeout 300 "$build/$name" > "$log" 2>&1 || status=$?
  local summary
  summary=$(grep -E '^\s+[0-9]+ states,' "$log" | tail -1 | sed -E 's/^\s+//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "pass $name: $summary ($((SECONDS - start)) s)"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|violated|error' "$log")"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "pass $name: fails as expected with \"$expect\""
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expect\", exit $status"
      failed=$((failed + 1))
    fi
  fi
}

# models as specified
check link link pass
check pipeline pipeline pass

# broken receivers that must fail
check link_no_timer link 'liveness property "sender drains once the link is error free" violated' TIMER_RERAISES=false
check pipeline_stage_1_header pipeline 'decision differs from the sequence-check table' DECISION_READS_STAGE_2_HEADER=false
check pipeline_timer_over_accept pipeline 'invariant "no request when the expected flit is accepted" failed' TIMER_YIELDS_TO_ACCEPT=false

# link rules that the interface must keep
check link_totals_once link 'liveness property "sender drains once the link is error free" violated' TOTALS_REPEAT=false
check link_flits_vanish link 'liveness property "sender drains once the link is error free" violated' FLITS_VANISH=true
check link_stale_replay link 'replay request for a flit no longer buffered' STALE_REPLAY_IGNORED=false
check link_wide_window link 'flit ahead of the expected one in normal state' WINDOW=3 CREDITS=3

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
