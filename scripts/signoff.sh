#!/usr/bin/env bash
# Fieldfare sign-off run
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

build=build/fieldfare
log_dir=build/signoff-project
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one check, log it, count it
check() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%H:%M:%S)"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed $(date +%H:%M:%S)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED $(date +%H:%M:%S), last lines of $log_dir/$name.log:"
    tail -n 20 "$log_dir/$name.log"
  fi
}

# Start the sign-off command beside the project's own checks, which take a
# thread each. It records its main figures in runs/signoff.csv, which is
# committed with the run.
echo "signoff: signoff run started in the background $(date +%H:%M:%S)"
signoff run signoff/fieldfare.toml -j 12 --record > "$log_dir/signoff.log" 2>&1 &
signoff_pid=$!

# Hand-off views, built beside the sign-off command from the files that it
# reads (about a quarter of an hour of sessions that would otherwise come
# ahead of it), and checked once it has finished
check views-build make views

# Netlist simulations of the final netlist
check netlist-xprop python3 scripts/netlist_sim.py --netlist $build/6_final.v --check xprop
check netlist-scan python3 scripts/netlist_sim.py --netlist $build/6_final.v --check scan
check netlist-bist python3 scripts/netlist_sim.py --netlist $build/6_final.v --check bist \
  --vcd $log_dir/bist.vcd

# Layout checks of the final database
check utilization python3 scripts/check_utilization.py --db $build/6_final.odb
check clock python3 scripts/check_clock.py --db $build/6_final.odb
check hold-cells python3 scripts/check_hold_cells.py --db $build/6_final.odb
check chains python3 scripts/check_chains.py --db $build/6_final.odb
check layers python3 scripts/check_layers.py --db $build/6_final.odb
check ir-drop python3 scripts/check_ir.py --db $build/6_final.odb --vcd $log_dir/bist.vcd

# Each check's run on a bad input, which must fail
check netlist-selftest python3 scripts/netlist_sim.py --netlist $build/6_final.v --check all --selftest
for script in check_utilization check_clock check_hold_cells check_chains check_layers; do
  check "${script#check_}-selftest" python3 scripts/$script.py --db $build/6_final.odb --selftest
done
check ir-selftest python3 scripts/check_ir.py --db $build/6_final.odb --vcd $log_dir/bist.vcd --selftest
check topmetal2-selftest python3 scripts/check_topmetal2_deck.py

# Collect the sign-off command, whose open items stand in signoff/pending
wait "$signoff_pid"
verdict=$(tail -n 1 "$log_dir/signoff.log")
echo "signoff: $verdict"
if [[ "$verdict" == "SIGNOFF PASS" ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("signoff-command")
  grep -E "FAIL|OPEN|pending" "$log_dir/signoff.log" | tail -n 60
fi

# Hand-off views against the files that the sign-off read, so only once it
# has finished
check views python3 scripts/check_views.py --build $build
check views-selftest python3 scripts/check_views.py --build $build --selftest

echo "signoff: failed: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
