#!/usr/bin/env bash
# Ingress ready bound after a write queue fills
set -uo pipefail

cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
rtl_dir=${rtl_dir%/}
work=${READY_BOUND_WORK:-build/ready_bound/$(basename "$rtl_dir")}
time_limit=${READY_BOUND_TIMEOUT:-300}
build_jobs=${READY_BOUND_JOBS:-2}
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Core cycles allowed from a queue filling to s_axis_tready low
bound=4

fail() {
  echo "ready_bound: FAIL $*"
  echo "READY BOUND FAIL"
  exit 1
}

# Check tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
for file in "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ready_bound/ready_bound_tb.sv \
    tb/ready_bound/queue_fill_monitor.sv tb/ready_bound/queue_stall.sv tb/ready_bound/kit_cells.sv tb/ready_bound/fill_cases.py \
    tests/cases/backpressure/script.txt design.json; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work/cases/tests/cases"
echo "ready_bound: RTL from $rtl_dir, results in $work"

# Expand the sources as design.json lists them, taking the RTL from rtl_dir
source_list=$(RTL_DIR="$rtl_dir" python3 - <<'EOF'
import glob
import json
import os
import sys

design = json.load(open('design.json'))
rtl = os.environ['RTL_DIR']
for pattern in design['files'] + design['bench']['files']:
    if pattern.startswith('rtl/'):
        pattern = rtl + pattern[3:]
    names = sorted(glob.glob(pattern))
    if not names:
        sys.exit('design.json names %s, which matches no file' % pattern)
    print('\n'.join(names))
EOF
) || fail "the sources of design.json could not be expanded"
mapfile -t sources <<<"$source_list"
[ "${#sources[@]}" -gt 1 ] || fail "no sources read from design.json"

# Write the fill cases and take the bench's backpressure case as it stands
python3 tb/ready_bound/fill_cases.py "$work/cases/tests/cases" | sed 's/^/ready_bound: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the fill cases could not be written"
cp -r tests/cases/backpressure "$work/cases/tests/cases/"
runs=(backpressure fill0 fill1 fill2 fill3 fill_all fill_together)

# Stall the queues of the channels under test. A stall holds a channel's
# set_ready low from a cycle with two or more entries queued until the queue
# has stayed full for 8 cycles, at most 200 cycles, at most 3 times a run and
# 2,000 cycles apart. In fill_together a stall of any channel holds all four.
# The bench's own case runs without stalls.
declare -A stalled=([backpressure]=0 [fill0]=1 [fill1]=2 [fill2]=4 [fill3]=8 [fill_all]=f [fill_together]=f)
declare -A shared=([fill_together]=1)
stall_settings=(+stall_trigger=2 +stall_hold=8 +stall_limit=200 +stall_gap=2000 +stall_count=3)

# Build the bench inside the probe harness
echo "ready_bound: building the bench from ${#sources[@]} files"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j "$build_jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --Mdir "$work/obj" --top-module ready_bound_tb -o bench \
  tb/ready_bound/kit_cells.sv \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${sources[@]}" tb/ready_bound/queue_fill_monitor.sv tb/ready_bound/queue_stall.sv tb/ready_bound/ready_bound_tb.sv \
  >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the build failed, see $work/build.log"; }
echo "ready_bound: built in $((SECONDS - start)) s"

# Run each case from the case folder, since the bench reads tests/cases/NAME
problems=()
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$SECONDS
  settings=("+stall_channels=${stalled[$run]}" "${stall_settings[@]}")
  [ -n "${shared[$run]:-}" ] && settings+=(+stall_shared)
  # Let the run go on past failed RTL assertions, so that the channel reports
  # still come out, and count the failures from the log instead
  (cd "$work/cases" && timeout "$time_limit" ../obj/bench "+test=$run" +period_ns=8.333 \
    "${settings[@]}" +verilator+error+limit+1000000) >"$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  probes=$(grep -c '^READY_PROBE ' "$log")
  stall_reports=$(grep -c '^READY_STALLS ' "$log")
  stalls=$(grep -c '^READY_STALL ' "$log")
  together=$(sed -n 's/^READY_TOGETHER //p' "$log")
  errors=$(grep -c '%Error' "$log")
  echo "ready_bound: $run ended in $((SECONDS - start)) s with status $status, ${verdict:-no verdict}," \
    "$errors errors, $probes channel reports, stall mask ${stalled[$run]}, $stalls stalls," \
    "most queues full at once ${together:-unknown}"
  if [ "$status" -eq 124 ]; then
    problems+=("$run did not finish within $time_limit s")
  elif [ "$status" -ne 0 ]; then
    problems+=("$run exited with status $status")
  fi
  [ "$errors" -eq 0 ] || problems+=("$run: $errors errors, the first $(grep -m 1 '%Error' "$log")")
  [ "$verdict" = "BENCH PASS" ] || problems+=("$run: ${verdict:-no bench verdict}")
  [ "$probes" -eq 4 ] || problems+=("$run printed $probes of 4 channel reports")
  [ "$stall_reports" -eq 4 ] || problems+=("$run printed $stall_reports of 4 stall reports")
  [[ "$together" =~ ^[0-9]+$ ]] || problems+=("$run printed no count of queues full at once")
  grep -h '^READY_OVERFLOW' "$log" | head -n 3 | sed "s/^/ready_bound:   $run /"
done

# Sum the channel and stall reports over the runs
summary=$(for run in "${runs[@]}"; do
  sed -n -e "s/^READY_PROBE /probe $run /p" -e "s/^READY_STALLS /stall $run /p" "$work/$run.log"
done | awk -v bound="$bound" '
  {
    split("", value)
    for (field = 3; field < NF; field += 2)
      value[$field] = $(field + 1)
    if ($1 == "probe")
      split("channel deepest hold fills low_at_fill least_lead worst overflows open depth", keys, " ")
    else
      split("channel stalls filled longest open", keys, " ")
    for (key in keys)
      if (!(keys[key] in value) || value[keys[key]] !~ /^-?[0-9]+$/) {
        printf "problem unparsed %s report in %s: %s\n", $1, $2, $0
        next
      }
    channel = value["channel"]
    if (!(channel in seen)) {
      seen[channel] = 1
      worst[channel] = -1
      lead[channel] = -1
    }

    # Add up the stalls of the channel
    if ($1 == "stall") {
      stalls[channel] += value["stalls"]
      filled[channel] += value["filled"]
      if (value["longest"] + 0 > longest[channel])
        longest[channel] = value["longest"] + 0
      if (value["open"] > 0)
        printf "problem channel %d: a stall was still held when %s ended\n", channel, $2
      next
    }

    # Add up the fills of the channel
    fills[channel] += value["fills"]
    run_fills[channel, $2] = value["fills"]
    overflows[channel] += value["overflows"]
    open[channel] += value["open"]
    depth[channel] = value["depth"]
    if (value["deepest"] + 0 > deepest[channel])
      deepest[channel] = value["deepest"] + 0
    if (value["hold"] + 0 > hold[channel])
      hold[channel] = value["hold"] + 0
    if (value["worst"] + 0 > worst[channel])
      worst[channel] = value["worst"] + 0
    if (value["least_lead"] >= 0 && (lead[channel] < 0 || value["least_lead"] + 0 < lead[channel]))
      lead[channel] = value["least_lead"] + 0
    if (value["fills"] > 0)
      runs[channel] = runs[channel] " " $2
  }
  END {
    for (channel = 0; channel < 4; channel++) {
      if (!(channel in seen) || !(channel in depth)) {
        printf "problem channel %d has no report\n", channel
        continue
      }
      printf "row %d %d %s %s %d/%d %d %d %d/%d %d%s\n", channel, fills[channel],
             worst[channel] < 0 ? "-" : worst[channel], lead[channel] < 0 ? "-" : lead[channel],
             deepest[channel], depth[channel], hold[channel], overflows[channel],
             filled[channel], stalls[channel], longest[channel], runs[channel]
      if (run_fills[channel, "fill" channel] + 0 == 0)
        printf "problem channel %d: its write queue never filled in fill%d, deepest %d of %d entries over all runs\n", channel, channel, deepest[channel], depth[channel]
      if (run_fills[channel, "fill_all"] + 0 == 0)
        printf "problem channel %d: its write queue never filled in fill_all\n", channel
      if (open[channel] > 0)
        printf "problem channel %d: s_axis_tready still high when a run ended, up to %d cycles after a fill\n", channel, worst[channel]
      else if (worst[channel] > bound)
        printf "problem channel %d: s_axis_tready fell %d cycles after a fill, above %d\n", channel, worst[channel], bound
      if (overflows[channel] > 0)
        printf "problem channel %d: %d overflows beyond %d entries\n", channel, overflows[channel], depth[channel]
    }
  }')

# Print the figures of each channel
echo "ready_bound: channel, fills, most cycles from a fill to ready low, fewest cycles ready was already low at a fill,"
echo "ready_bound: deepest queue, longest head stop outside stalls, overflows, stalls that filled the queue,"
echo "ready_bound: longest stall in cycles, runs with fills"
while read -r kind channel fills worst lead deepest hold overflows stall_fills longest fill_runs; do
  [ "$kind" = row ] || continue
  printf 'ready_bound: %7s %6s %6s %6s %8s %6s %6s %6s %6s  %s\n' "$channel" "$fills" "$worst" "$lead" "$deepest" "$hold" \
    "$overflows" "$stall_fills" "$longest" "${fill_runs:--}"
done <<<"$summary"
while read -r kind text; do
  [ "$kind" = problem ] && problems+=("$text")
done <<<"$summary"

# Give the verdict
if [ "${#problems[@]}" -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "ready_bound: FAIL $problem"
  done
  echo "READY BOUND FAIL"
  exit 1
fi
echo "READY BOUND PASS"
