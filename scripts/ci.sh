#!/usr/bin/env bash
# Fieldfare continuous integration
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, log it, count it
step() {
  local name=$1
  shift
  echo "ci: $name started $(date +%H:%M:%S)"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed $(date +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED $(date +%H:%M:%S), last lines of $log_dir/$name.log:"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# Start the bench and mutants beside the flow
echo "ci: signoff-function started in the background $(date +%H:%M:%S)"
signoff run signoff/fieldfare.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/ci/signoff-function > "$log_dir/signoff-function.log" 2>&1 &
function_pid=$!

step model python3 model/test_ncc_model.py
step fill-selftest python3 flow/gds.py --selftest-dummy
step topmetal2-selftest python3 scripts/check_topmetal2_deck.py
step cases make cases-check
step flow make -j 1 dplace

# Run the early sign-off beside the placed design's timing and landing
# checks, which it does not wait for
echo "ci: early started in the background $(date +%H:%M:%S)"
signoff run signoff/fieldfare.toml --early build/fieldfare/3_2_dplace.odb -j 4 \
  --out build/ci/signoff-early > "$log_dir/early.log" 2>&1 &
early_pid=$!
step checks make -j 4 timing ci-checks check-floorplan check-floorplan-selftest
if wait "$early_pid"; then
  passed=$((passed + 1))
  echo "ci: early passed $(date +%H:%M:%S)"
else
  failed=$((failed + 1))
  failures+=(early)
  echo "ci: early FAILED, last lines of $log_dir/early.log:"
  tail -n 40 "$log_dir/early.log"
fi

# Collect the background run
if wait "$function_pid" && tail -n 1 "$log_dir/signoff-function.log" | grep -q "SIGNOFF PARTIAL"; then
  passed=$((passed + 1))
  echo "ci: signoff-function passed"
else
  failed=$((failed + 1))
  failures+=(signoff-function)
  echo "ci: signoff-function FAILED, last lines:"
  tail -n 60 "$log_dir/signoff-function.log"
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
