#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/scan_shift.sh NETLIST|DATABASE depkt_channel|depkt [CHAIN_REPORT]"
design=$1
level=$2
case "$level" in
  depkt_channel) stitched_chains="0 1" ;;
  depkt) stitched_chains="8 9 10" ;;
  *) fail "level $level is neither depkt_channel nor depkt" ;;
esac
[ -f "$design" ] || fail "missing $design"
chain_report=${3:-$(dirname "$design")/reports/scan_chains.rpt}
[ -f "$chain_report" ] || fail "missing chain report $chain_report"
work=build/scan_shift/$level
time_limit=${SCAN_SHIFT_TIMEOUT:-900}
build_jobs=${SCAN_SHIFT_JOBS:-4}

# Check tools and the cell library
for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memory_libs=(
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "$cell_lib" "${memory_libs[@]}" tb/scan/scan_shift_tb.sv tb/scan/clock_gate_model.sv \
    tb/scan/channel_stand_in.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
echo "scan_shift: $level from $design, chains from $chain_report, results in $work"

# Write the netlist of a database
netlist=$work/netlist.v
if [[ "$design" == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" >"$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist ($work/write_netlist.log)"
  echo "scan_shift: wrote the netlist of $design"
else
  cp "$design" "$netlist"
fi
[ -s "$netlist" ] || fail "empty netlist"

# Read the stitched chains' lengths, and check that they hold every scan
# flip-flop of the netlist
plusargs=()
total=0
for chain in $stitched_chains; do
  length=$(awk -v chain="$chain" '$1 == chain { print $3 }' "$chain_report")
  [[ "$length" =~ ^[0-9]+$ ]] || fail "chain $chain has no length in $chain_report"
  plusargs+=("+length$chain=$length")
  total=$((total + length))
done
scan_flops=$(grep -cE '^\s*sg13g2_sdf\S+\s' "$netlist")
[ "$scan_flops" -eq "$total" ] \
  || fail "the netlist holds $scan_flops scan flip-flops, the chain report $total"
echo "scan_shift: $scan_flops scan flip-flops on chains $stitched_chains"

# Let each partition stand in as one stage per chain at the top
defines=()
models=(tb/scan/clock_gate_model.sv)
if [ "$level" = depkt ]; then
  for chain in 0 1 2 3 4 5 6 7; do
    plusargs+=("+length$chain=1")
  done
  defines+=(-DTOP_LEVEL)
  models+=(tb/scan/channel_stand_in.sv)
  grep -qE '^\s*depkt_channel\s' "$netlist" || fail "the top netlist instantiates no depkt_channel"
fi

# Model the cells from their Liberty, and the memories as empty boxes
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || fail "yosys could not model the cells ($work/cells.log)"
yosys -q -p "read_liberty -lib ${memory_libs[*]}; write_verilog -blackboxes -noattr $work/memories.v" \
  >"$work/memories.log" 2>&1 || fail "yosys could not model the memories ($work/memories.log)"
echo "scan_shift: modelled $(grep -c '^module' "$work/cells.v") cells and $(grep -c '^module' "$work/memories.v") memories"

# Compile
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --build-jobs "$build_jobs" -O1 --top-module scan_shift_tb "${defines[@]}" \
  --Mdir "$work/obj_dir" -o scan_shift \
  tb/scan/scan_shift_tb.sv "${models[@]}" "$work/cells.v" "$work/memories.v" "$netlist" \
  >"$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log" | sed 's/^/scan_shift:   /'; \
  fail "verilator could not build the bench ($work/compile.log)"; }
[ -x "$work/obj_dir/scan_shift" ] || fail "no simulator was built"
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift
run_start=$SECONDS
timeout "$time_limit" "$work/obj_dir/scan_shift" "${plusargs[@]}" 2>&1 | tee "$work/run.log" \
  | grep --line-buffered '^scan_shift:'
run_status=${PIPESTATUS[0]}
echo "scan_shift: shifted in $((SECONDS - run_start)) s with status $run_status"
[ "$run_status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$run_status" -eq 0 ] || fail "the simulator exited with $run_status"

# Require a passing line for every chain and the final verdict
for chain in $stitched_chains $([ "$level" = depkt ] && echo 0 1 2 3 4 5 6 7); do
  grep -q "^scan_shift: chain $chain PASS" "$work/run.log" || fail "chain $chain did not pass"
done
grep -qx 'scan_shift: PASS' "$work/run.log" || fail "no passing verdict in $work/run.log"
echo "scan_shift: PASS $level in $((SECONDS - start)) s"
