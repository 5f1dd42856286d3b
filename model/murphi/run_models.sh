#!/bin/bash
# usage: run_models.sh BUILD_DIR
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
time_limit=300
threads=2
mkdir -p "$build_dir"
status=0

# run one model; expected is "pass" or the assertion that must stop it
check() {
  local model=$1 variant=$2 expected=$3
  local name=${model}_v${variant}
  local log=$build_dir/$name.log

  sed "s/^  VARIANT : 0;/  VARIANT : ${variant};/" "$source_dir/$model.m" > "$build_dir/$name.m"
  if ! grep -q "^  VARIANT : ${variant};" "$build_dir/$name.m"; then
    echo "FAIL $name: no VARIANT constant to set"
    status=1
    return
  fi

  # one thread for a failing variant, so the printed trace is a shortest one
  local model_threads=$threads
  [ "$expected" != pass ] && model_threads=1
  if ! rumur --quiet --threads "$model_threads" --deadlock-detection stuck \
      --output "$build_dir/$name.c" "$build_dir/$name.m" \
      || ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread; then
    echo "FAIL $name: could not build the verifier"
    status=1
    return
  fi

  local start=$SECONDS
  timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
  local code=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -oE "[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1)

  if [ $code -eq 124 ]; then
    echo "FAIL $name: over $time_limit s, undecided"
    status=1
  elif [ "$expected" = pass ]; then
    if [ $code -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $explored in $seconds s"
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|error' "$log")"
      status=1
    fi
  else
    if [ $code -ne 0 ] && grep -q "error(s) found" "$log" && grep -q "$expected" "$log"; then
      echo "PASS $name: fails as expected on '$expected' in $seconds s, trace in $log"
    else
      echo "FAIL $name: expected to fail on '$expected' (exit $code)"
      status=1
    fi
  fi
}

check fce_issue_messages 0 pass
check fce_issue_messages 1 "beat completed with a lane missing"
check fce_issue_messages 2 "decision out of arrival order"
check fce_issue_messages 3 "every accepted beat is decided\" violated"
check fce_bank_pipeline 0 pass
check fce_bank_pipeline 1 "hit or miss"
check fce_bank_pipeline 2 "hit or miss"
check fce_bank_pipeline 3 "hit or miss"

exit $status
