#!/usr/bin/env bash
# Idle power ratio
set -u -o pipefail

project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
script_dir=$project_dir/scripts
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=$flow_home/platforms/ihp-sg13g2
pdk_root=${PDK_ROOT:-/opt/pdk}
started=$SECONDS

say() {
  echo "idle_power: $*"
}

fail() {
  say "error: $*"
  echo "IDLE POWER FAIL"
  exit 1
}

usage() {
  cat >&2 <<EOF
usage: scripts/idle_power.sh --top-netlist FILE --partition-netlist FILE
       --top-parasitics DIR --partition-parasitics DIR --out DIR
       [--estimated] [--corner typ] [--idle-window 20000:60000] [--workload-window 60000:120000]
       [--memory-libs build/depkt_channel/lib] [--threads 2] [--keep-vcd]
EOF
  exit 2
}

# Read the options
top_netlist=""
partition_netlist=""
top_parasitics=""
partition_parasitics=""
out=""
estimated=0
corner=typ
idle_window=20000:60000
workload_window=60000:120000
memory_libs=$project_dir/build/depkt_channel/lib
threads=2
keep_vcd=0
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$(realpath -m "${2:?}"); shift ;;
    --partition-netlist) partition_netlist=$(realpath -m "${2:?}"); shift ;;
    --top-parasitics) top_parasitics=$(realpath -m "${2:?}"); shift ;;
    --partition-parasitics) partition_parasitics=$(realpath -m "${2:?}"); shift ;;
    --out) out=$(realpath -m "${2:?}"); shift ;;
    --corner) corner=${2:?}; shift ;;
    --idle-window) idle_window=${2:?}; shift ;;
    --workload-window) workload_window=${2:?}; shift ;;
    --memory-libs) memory_libs=$(realpath -m "${2:?}"); shift ;;
    --threads) threads=${2:?}; shift ;;
    --estimated) estimated=1 ;;
    --keep-vcd) keep_vcd=1 ;;
    *) echo "idle_power: unknown option $1" >&2; usage ;;
  esac
  shift
done
[ -n "$top_netlist" ] && [ -n "$partition_netlist" ] && [ -n "$out" ] || usage

# Hold idle to the specification's 15% of full load
limit_pct=15

# Check the inputs and tools
for tool in verilator yosys sta; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$partition_netlist"; do
  [ -r "$file" ] || fail "netlist not found: $file"
done
case $corner in
  slow) cell_corner=slow_1p08V_125C; spef_corner=slow_1p08V_125C ;;
  typ) cell_corner=typ_1p20V_25C; spef_corner=typ_1p20V_25C ;;
  fast) cell_corner=fast_1p32V_m40C; spef_corner=fast_1p32V_m40C ;;
  *) fail "unknown corner $corner" ;;
esac
cell_library=$platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
[ -r "$cell_library" ] || fail "cell library not found: $cell_library"
top_spef=""
partition_spef=""
for level in top partition; do
  folder_variable=${level}_parasitics
  spef=${!folder_variable:+${!folder_variable}/$spef_corner.spef}
  if [ -n "$spef" ] && [ -r "$spef" ]; then
    printf -v ${level}_spef %s "$spef"
    say "$level parasitics: $spef"
  elif [ $estimated = 1 ]; then
    say "$level parasitics: none, pin loads only (estimated)"
  else
    fail "no $level parasitics at $corner (${spef:-no folder given}); give --estimated to measure without them"
  fi
done
[ $estimated = 1 ] && say "parasitics are estimated: every figure below is an estimate"
mkdir -p "$out/sim" "$out/idle" "$out/workload" || fail "cannot write $out"

# Write cell models from the Liberty. Yosys leaves out the clock gates, whose
# latch is written here.
sim_dir=$out/sim
say "writing cell models"
yosys -q -p "read_liberty -ignore_miss_func $cell_library; write_verilog -noattr $sim_dir/cells.partial.v" \
  > "$sim_dir/cells.log" 2>&1 || fail "yosys could not read $cell_library; see $sim_dir/cells.log"
cat >> "$sim_dir/cells.partial.v" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE) if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE) if (!CLK) enable_latch = GATE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
mv "$sim_dir/cells.partial.v" "$sim_dir/cells.v"

# Find a model for every cell and memory of both netlists
memory_models=()
for memory in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$top_netlist" "$partition_netlist" | sort -u); do
  model=$platform_dir/verilog/$memory.v
  [ -r "$model" ] || fail "no simulation model for $memory ($model)"
  memory_models+=("$model")
done
memory_core=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
[ -r "$memory_core" ] || fail "memory core model not found: $memory_core"
grep -ohE '^\s*sg13g2_\w+' "$top_netlist" "$partition_netlist" | sort -u > "$sim_dir/used_cells.txt"
grep -oE '^module \w+' "$sim_dir/cells.v" | sed 's/module //' | sort -u > "$sim_dir/modelled_cells.txt"
missing=$(sed 's/^\s*//' "$sim_dir/used_cells.txt" | sort -u | comm -23 - "$sim_dir/modelled_cells.txt")
[ -z "$missing" ] || fail "no model for cells: $missing"
say "$(wc -l < "$sim_dir/used_cells.txt") cell types and ${#memory_models[@]} memories modelled"

# Wrap the bench so that it dumps the netlist's activity over a window
cat > "$sim_dir/power_window.sv" <<'EOF'
`timescale 1ns/1ps
module power_window;
  depkt_tb bench ();
  real from_ns = 0.0;
  real to_ns = 0.0;
  string file = "activity.vcd";
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("vcd=%s", file) || to_ns <= from_ns) begin
      $display("WINDOW ERROR: +window_from_ns, +window_to_ns and +vcd are needed");
      $finish;
    end
    #(from_ns);
    $display("WINDOW OPEN %0.3f ns", $realtime);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("WINDOW CLOSED %0.3f ns", $realtime);
  end
endmodule
EOF

# Build the gate-level simulation unless its inputs are unchanged
sources=("$sim_dir/cells.v" "${memory_models[@]}" "$memory_core" "$partition_netlist" "$top_netlist"
  "$project_dir/tb/bench_text.sv" "$project_dir/tb/core_port_checker.sv" "$project_dir/tb/video_monitor.sv"
  "$project_dir/tb/depkt_tb.sv" "$sim_dir/power_window.sv")
# Trace names that begin with an underscore too, because synthesis gives most
# cells and nets such names and read_vcd annotates their pins from them.
verilator_flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -DFUNCTIONAL --trace-vcd --trace-underscore --top-module power_window -O1
  -I"$project_dir/tb")
build_hash=$( (echo "${verilator_flags[*]}"; sha256sum "${sources[@]}") | sha256sum | cut -d' ' -f1)
program=$sim_dir/obj/Vpower_window
if [ -x "$program" ] && [ "$(cat "$sim_dir/build.sha256" 2>/dev/null)" = "$build_hash" ]; then
  say "gate-level simulation is up to date"
else
  say "building the gate-level simulation ($threads threads, several minutes)"
  build_start=$SECONDS
  rm -rf "$sim_dir/obj" "$sim_dir/build.sha256"
  verilator "${verilator_flags[@]}" -j "$threads" -Mdir "$sim_dir/obj" "${sources[@]}" > "$sim_dir/build.log" 2>&1 \
    || fail "verilator build failed; see $sim_dir/build.log"
  [ -x "$program" ] || fail "verilator wrote no program; see $sim_dir/build.log"
  echo "$build_hash" > "$sim_dir/build.sha256"
  say "built in $((SECONDS - build_start)) s"
fi

# Run one bench case over its window and keep the activity up to the window's end
simulate() {
  local run=$1 window=$2
  local from=${window%:*} to=${window#*:}
  local folder=$out/$run
  [[ $from =~ ^[0-9]+(\.[0-9]+)?$ && $to =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "window $window is not FROM:TO in ns"
  say "$run: simulating, activity from $from to $to ns"
  local run_start=$SECONDS

  # Keep the dump up to the window's end only. The simulator does not honour
  # $dumpoff, so it writes through a pipe that drops everything later.
  # read_vcd takes an identifier code that begins with '#' after a vector or
  # real value for a time step, so such codes are renamed. The new codes are
  # longer than any that the simulator gives out. Real-valued changes are
  # dropped, because they annotate no pin and the changes of a bench
  # monitor's time variable made read_vcd lose every edge of channel 0's
  # video clock net.
  rm -f "$folder/activity.vcd" "$folder/dump.fifo"
  mkfifo "$folder/dump.fifo" || fail "$run: cannot make $folder/dump.fifo"
  awk -v end_ps="$(awk -v to="$to" 'BEGIN { printf "%d", to * 1000 }')" '
    $1 == "$timescale" && $2 != "1ps" { print "timescale " $2 > "/dev/stderr"; exit 3 }
    /^#[0-9]+$/ { time = substr($0, 2) + 0; if (time > end_ps) { if (!done) print "#" end_ps; done = 1 } }
    done { next }
    /^[rR]/ { next }
    $1 == "$var" && $4 ~ /^#/ { $4 = "@@@@@" substr($4, 2) }
    /^[bB]/ && $2 ~ /^#/ { $2 = "@@@@@" substr($2, 2) }
    /^[01xzXZ]#/ { $0 = substr($0, 1, 1) "@@@@@" substr($0, 3) }
    { print }
  ' < "$folder/dump.fifo" > "$folder/activity.vcd" &
  local cutter=$!
  (cd "$project_dir" && "$program" +test=$run +period_ns=8.333 +window_from_ns=$from +window_to_ns=$to \
    +vcd="$folder/dump.fifo") > "$folder/sim.log" 2>&1
  local status=$?
  wait $cutter || fail "$run: the dump could not be cut at the window's end (timescale not 1 ps?)"
  rm -f "$folder/dump.fifo"
  grep -q '^BENCH PASS' "$folder/sim.log" || fail "$run: no BENCH PASS on the netlist (exit $status); see $folder/sim.log"
  grep -q '^WINDOW CLOSED' "$folder/sim.log" || fail "$run: the bench ended before the window closed; see $folder/sim.log"
  local last
  last=$(grep -E '^#[0-9]+$' "$folder/activity.vcd" | tail -1 | tr -d '#')
  [ -n "$last" ] || fail "$run: the dump holds no time step"
  [ "$last" = "$(awk -v to="$to" 'BEGIN { printf "%d", to * 1000 }')" ] || fail "$run: the dump ends at $last ps, not at $to ns"
  say "$run: BENCH PASS in $((SECONDS - run_start)) s, $(du -h "$folder/activity.vcd" | cut -f1) of activity"
}

# Check that all four channels were locked and the stream ran over the window
check_workload() {
  local from=${workload_window%:*} to=${workload_window#*:}
  local log=$out/workload/sim.log
  local locked
  locked=$(awk -v from="$from" '/^channel [0-3]: locked/ { time = $(NF - 1); if (time + 0 <= from + 0) count++ } END { print count + 0 }' \
    FS='[ ,]+' "$log")
  [ "$locked" = 4 ] || fail "workload: only $locked channels locked before $from ns"
  local stream_end
  stream_end=$(awk '/: wait_stream$/ { gsub(/[\[\]]/, "", $1); print $1 }' "$log")
  [ -n "$stream_end" ] || fail "workload: no wait_stream line in $log"
  awk -v end="$stream_end" -v to="$to" 'BEGIN { exit !(end + 0 >= to + 0) }' \
    || fail "workload: the stream ends at $stream_end ns, inside the window"
  say "workload: four channels locked and the stream running over the window"
}

# Measure the standard-cell power of one run in a timer session
measure() {
  local run=$1
  local folder=$out/$run
  cat > "$folder/session.tcl" <<EOF
set ::session [dict create tag idle_power top depkt partitions u_channel* corner $corner \
  memory_dir {$memory_libs} top_netlist {$top_netlist} partition_netlist {$partition_netlist} \
  top_source {$top_spef} partition_source {$partition_spef} config {$project_dir/signoff/depkt.toml} mode func \
  period 8.333 scope power_window/bench/dut vcd {$folder/activity.vcd} folder {$folder}]
source {$script_dir/idle_power.tcl}
EOF
  say "$run: measuring power"
  sta -no_init -no_splash -threads "$threads" -exit "$folder/session.tcl" > "$folder/power.log" 2>&1 \
    || fail "$run: timer session failed; see $folder/power.log"
  grep '^idle_power:' "$folder/power.log"
  grep -q '^RESULT end ' "$folder/power.log" || fail "$run: timer session ended early; see $folder/power.log"
  if grep '^RESULT' "$folder/power.log" | grep -vqE '^RESULT \w+ \S+$'; then
    fail "$run: unparsed result line in $folder/power.log"
  fi
}

result() {
  local run=$1 key=$2 value
  value=$(awk -v key="$key" '$1 == "RESULT" && $2 == key { print $3 }' "$out/$run/power.log")
  [ -n "$value" ] || fail "$run: no $key in $out/$run/power.log"
  echo "$value"
}

simulate idle "$idle_window"
simulate workload "$workload_window"
check_workload
measure idle
measure workload

# Compare idle with full load
idle_mw=$(result idle standard_cell_mw)
workload_mw=$(result workload standard_cell_mw)
for run in idle workload; do
  share=$(result $run annotated_pct)
  awk -v share="$share" 'BEGIN { exit !(share >= 95) }' || fail "$run: activity on only $share% of pins"
  unannotated=$(result $run unannotated)
  [ "$unannotated" = 0 ] || [ $estimated = 1 ] || fail "$run: $unannotated drivers without parasitics"
done
ratio=$(awk -v idle="$idle_mw" -v load="$workload_mw" 'BEGIN { if (load <= 0) exit 1; printf "%.2f", 100 * idle / load }') \
  || fail "workload power is not above zero"

# Collect the split by level and clock domain, and the registers clocked
split_rows=(
  "top_clock_trunk_core:top clock trunk, core" "top_clock_trunk_video:top clock trunk, video"
  "top_clock_tree_core:top clock tree, core" "top_clock_tree_video:top clock tree, video"
  "partition_clock_tree_core:partition clock trees, core" "partition_clock_tree_video:partition clock trees, video"
  "top_registers_core:top registers, core" "top_registers_video:top registers, video"
  "partition_registers_core:partition registers, core" "partition_registers_video:partition registers, video"
  "top_logic:top logic" "partition_logic:partition logic" "leakage:standard-cell leakage" "memories:memories")
register_rows=("top_core:top, core" "top_video:top, video" "partition_core:partitions, core" "partition_video:partitions, video")
declare -A split
for run in idle workload; do
  for row in "${split_rows[@]}"; do
    split[$run,${row%%:*}]=$(result $run split_${row%%:*}_mw) || fail "$run: no split_${row%%:*}_mw in $out/$run/power.log"
  done
  for row in "${register_rows[@]}"; do
    split[$run,clocked_${row%%:*}]=$(result $run clocked_${row%%:*}) || fail "$run: no clocked_${row%%:*} in $out/$run/power.log"
    split[$run,registers_${row%%:*}]=$(result $run registers_${row%%:*}) || fail "$run: no registers_${row%%:*} in $out/$run/power.log"
    split[$run,still_${row%%:*}]=$(result $run still_gates_${row%%:*}) || fail "$run: no still_gates_${row%%:*} in $out/$run/power.log"
    split[$run,gates_${row%%:*}]=$(result $run root_gates_${row%%:*}) || fail "$run: no root_gates_${row%%:*} in $out/$run/power.log"
  done
done
{
  printf "%-10s %12s %12s %12s %12s\n" run "cells mW" "memories mW" "total mW" "activity %"
  for run in idle workload; do
    printf "%-10s %12s %12s %12s %12s\n" $run "$(result $run standard_cell_mw)" "$(result $run macro_mw)" \
      "$(result $run total_mw)" "$(result $run annotated_pct)"
  done
  echo
  printf "%-34s %12s %12s\n" "by level and clock domain" "idle mW" "workload mW"
  for row in "${split_rows[@]}"; do
    printf "%-34s %12s %12s\n" "${row#*:}" "${split[idle,${row%%:*}]}" "${split[workload,${row%%:*}]}"
  done
  echo
  printf "%-34s %12s %12s\n" "registers clocked in the window" idle workload
  for row in "${register_rows[@]}"; do
    key=${row%%:*}
    printf "%-34s %12s %12s\n" "${row#*:}" "${split[idle,clocked_$key]} of ${split[idle,registers_$key]}" \
      "${split[workload,clocked_$key]} of ${split[workload,registers_$key]}"
  done
  echo
  printf "%-34s %12s %12s\n" "root gates that passed no edge" idle workload
  for row in "${register_rows[@]}"; do
    key=${row%%:*}
    printf "%-34s %12s %12s\n" "${row#*:}" "${split[idle,still_$key]} of ${split[idle,gates_$key]}" \
      "${split[workload,still_$key]} of ${split[workload,gates_$key]}"
  done
  echo
  echo "idle over full load, standard cells: $ratio% (limit $limit_pct%)"
  [ $estimated = 1 ] && echo "Parasitics are estimated."
} | tee "$out/summary.txt"
[ $keep_vcd = 1 ] || rm -f "$out/idle/activity.vcd" "$out/workload/activity.vcd"
say "$((SECONDS - started)) s in all"
if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "IDLE POWER PASS" | tee -a "$out/summary.txt"
  exit 0
fi
echo "IDLE POWER FAIL" | tee -a "$out/summary.txt"
exit 1
