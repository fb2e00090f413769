#!/usr/bin/env bash
# Video reset crossing simulation of channel_control in Icarus
set -uo pipefail

cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${2:-build/control_sim}
time_limit=${CONTROL_SIM_TIMEOUT:-120}

fail() {
  echo "control_sim: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
sources=(
  "$rtl_dir/lib/sync_bit.sv"
  "$rtl_dir/channel/channel_control.sv"
  tb/control/channel_control_tb.sv
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
echo "control_sim: RTL from $rtl_dir, results in $work"

# Compile the unit and its bench
echo "control_sim: compiling ${#sources[@]} source files"
iverilog -g2012 -s channel_control_tb -o "$work/control_sim.vvp" "${sources[@]}" >"$work/compile.log" 2>&1 \
  || { sed 's/^/control_sim:   /' "$work/compile.log" | head -n 20; fail "iverilog failed ($work/compile.log)"; }
[ -s "$work/compile.log" ] && sed 's/^/control_sim:   /' "$work/compile.log" | head -n 20

# Run the bench and show its progress
echo "control_sim: running vvp, time limit $time_limit s"
timeout "$time_limit" vvp -n "$work/control_sim.vvp" 2>&1 | tee "$work/run.log" | grep --line-buffered -E '^(control_sim:|CONTROL_SIM)'
run_status=${PIPESTATUS[0]}
[ "$run_status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$run_status" -eq 0 ] || fail "vvp exited with $run_status"

# Pass only on the bench's own pass line, with no failure before it
grep -q '^CONTROL_SIM FAIL' "$work/run.log" && fail "$(grep -m 1 '^CONTROL_SIM FAIL' "$work/run.log")"
[ "$(grep -c '^CONTROL_SIM PASS$' "$work/run.log")" -eq 1 ] || fail "no CONTROL_SIM PASS line in $work/run.log"
echo "control_sim: PASS"
