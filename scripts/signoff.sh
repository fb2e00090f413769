#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
jobs=${SIGNOFF_THREADS:-8}
# Run both parts by default, or only the one named: levels or own
part=${1:-all}
case $part in
  all | levels | own) ;;
  *) echo "signoff.sh: unknown part $part (all, levels or own)" >&2; exit 2 ;;
esac
log_dir=build/signoff_logs/$part
run_name="make signoff"
if [ "$part" = own ]; then
  run_name="make own-checks"
fi
rm -rf "$log_dir"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

# Run one step, keep its log, and count the result
step() {
  local name=$1
  shift
  echo "signoff: start $name"
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "signoff: FAIL  $name ($((SECONDS - start)) s)"
  fi
  tail -n 3 "$log_dir/$name.log" | sed 's/^/    /'
}

# Run signoff on a level and write its figures to runs/signoff.csv. Only
# SIGNOFF PASS passes here; an open verdict leaves the step failed, with its
# pending rows listed in the log.
verdict() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$jobs" --record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$level/report.json"
}

# Run signoff on the partition, then on the top, which needs the
# partition's run
if [ "$part" != own ]; then
  step signoff_depkt_channel verdict depkt_channel
  step signoff_depkt verdict depkt
fi

# Run the project's own checks on the final layouts
if [ "$part" != levels ]; then
  step reset_sim bash scripts/reset_sim.sh
  step control_sim bash scripts/control_sim.sh
  step long_sim bash scripts/long_sim.sh
  step scan_shift_depkt_channel bash scripts/scan_shift.sh build/depkt_channel/final.odb depkt_channel \
    build/depkt_channel/reports/scan_chains.rpt
  step scan_shift_depkt bash scripts/scan_shift.sh build/depkt/final.odb depkt build/depkt/reports/scan_chains.rpt
  # Time the flat block on both levels' sign-off netlists and parasitics
  flat=(--top-netlist build/signoff/depkt/layout/final.v --partition-netlist build/signoff/depkt_channel/layout/final.v
    --top-parasitics build/signoff/depkt/parasitics --partition-parasitics build/signoff/depkt_channel/parasitics)
  step flat_timing tclsh scripts/flat_timing.tcl "${flat[@]}" --out build/own/flat_timing --threads "$jobs"
  step forwarded_clock tclsh scripts/forwarded_clock.tcl "${flat[@]}" --out build/own/forwarded_clock --threads "$jobs" \
    --report build/own/skew_report.rst --run "$run_name" --commit "$(git rev-parse --short HEAD)"
  step idle_power bash scripts/idle_power.sh "${flat[@]}" --out build/own/idle_power --threads "$jobs"

  step ready_bound bash scripts/ready_bound.sh
  step strict_antenna bash scripts/strict_antenna.sh build/depkt/final/depkt.gds depkt --out build/own/strict_antenna \
    --threads "$jobs"
  step partition_report openroad -no_init -no_splash -exit scripts/partition_report.tcl
  step tm2_spacing "$PYTHON_EXE" scripts/tm2_spacing.py build/depkt/final/depkt.gds depkt
  for level in depkt_channel depkt; do
    step "current_density_$level" openroad -python -no_splash -exit scripts/current_density.py \
      --db "build/$level/final.odb" --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
      "build/signoff/$level/ir"
  done
fi

# Report the totals
if [ "$failed" -gt 0 ]; then
  echo "signoff: failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
