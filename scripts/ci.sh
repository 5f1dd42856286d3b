#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with a pass/fail count
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# a signoff run passes on PASS, PARTIAL or OPEN, and its exit code alone is not enough
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" -j "${SIGNOFF_JOBS:-6}" > "$out.txt" 2>&1
    local status=$?
    cat "$out.txt"
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# each step leaves its status in a file, so that steps can run side by side
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - started))" > "$log_dir/$name.status"
    else
        echo "FAIL $name $((SECONDS - started))" > "$log_dir/$name.status"
    fi
    cat "$log_dir/$name.status"
}

# function checks of each level, beside each other and the flow
step function_partition signoff_step build/ci/function_partition signoff/fce_partition.toml --only lock,design,bench,mutants &
partition_jobs=$!
step function_top signoff_step build/ci/function_top signoff/tatting_fce.toml --only lock,design,bench,coverage &
top_jobs=$!

# partition flow through global placement, then the top's synthesis and early checks
step lock signoff lock
step flow_partition make ci-flow
step floorplan_targets make check-placed
step equiv_partition make equiv-partition
step early_partition signoff_step build/ci/early_partition signoff/fce_partition.toml --early build/fce_partition/4_place.def
step synth_top make partition-views synth-top TOP_PART_VIEWS=build/fce_partition/views
step early_top signoff_step build/ci/early_top signoff/tatting_fce.toml --early build/tatting_fce/1_synth.v -D partition_views=build/fce_partition/views

wait "$partition_jobs" "$top_jobs"

passed=0
failed=0
for status in "$log_dir"/*.status; do
    read -r verdict name seconds < "$status"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "FAIL $name after $seconds s, last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
