#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

# Run one step, keep its log, and count the result
step() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "ci: FAIL  $name ($((SECONDS - start)) s); last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Check the reference model and that the committed cases are current
step model_self_test python3 model/depkt_model.py --self-test
step cases_current python3 model/cases.py --check

# Run the function checks in the background while the flow runs
signoff_function() {
  signoff run "signoff/$1.toml" --only "$2" --out "build/ci/signoff_$1" -j "$3"
}
( step_log="$log_dir/function_depkt.log"
  signoff_function depkt lock,design,bench,mutants,coverage 6 >"$step_log" 2>&1
  echo $? >"$log_dir/function_depkt.rc" ) &
function_pid=$!

# Take the partition through global placement, then check it
step flow_depkt_channel make depkt_channel-place
step check_floorplan make check-floorplan
step early_depkt_channel signoff run signoff/depkt_channel.toml --early build/depkt_channel/place.odb --out build/ci/early_depkt_channel
step partition_function signoff_function depkt_channel lock,design,bench 4

# Synthesize the top and hold its constraints to the limits on the netlist.
# The top is placed on the routed partition's views, which CI does not build.
step synth_depkt make depkt-synth
step early_depkt signoff run signoff/depkt.toml --early build/depkt/synth/depkt.v --out build/ci/early_depkt

# Run the four-state reset simulation and the video reset crossing
step reset_sim bash scripts/reset_sim.sh
step control_sim bash scripts/control_sim.sh

# Collect the background function checks
wait "$function_pid"
echo "ci: function checks of depkt:"
sed 's/^/    /' "$log_dir/function_depkt.log"
if [ "$(cat "$log_dir/function_depkt.rc")" = "0" ]; then
  passed=$((passed + 1))
  echo "ci: pass  function_depkt"
else
  failed=$((failed + 1))
  failed_steps+=("function_depkt")
  echo "ci: FAIL  function_depkt"
fi

# Report the totals
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
