#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -uo pipefail

cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=build/reset_sim/run_$(basename "$rtl_dir")
time_limit=${RESET_SIM_TIMEOUT:-300}

fail() {
  echo "reset_sim: FAIL $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${kit_models[@]}" "$rtl_dir/lib/depkt_pkg.sv" tb/reset/reset_tb.sv tb/reset/reset_probe.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl_dir" "$work/rtl"
echo "reset_sim: RTL from $rtl_dir, results in $work"

# Compile with the kit's cell and SRAM models
sources=(
  "$work/rtl/lib/depkt_pkg.sv"
  $(ls "$work"/rtl/lib/*.sv | grep -v '/depkt_pkg.sv$')
  "$work"/rtl/channel/*.sv
  "$work"/rtl/top/*.sv
  tb/reset/reset_probe.sv
  tb/reset/reset_tb.sv
)
echo "reset_sim: compiling ${#sources[@]} source files"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s depkt_reset_tb \
  -o "$work/reset_sim.vvp" "${sources[@]}" "${kit_models[@]}" >"$work/compile.log" 2>&1
compile_status=$?

# Accept only the known compiler messages
unknown_messages=$(grep -vE \
  -e 'sorry: ifnone with an edge-sensitive path is not supported' \
  -e 'sorry: constant selects in always_\* processes are not fully supported' \
  -e 'warning: System task \(\$error\) cannot be synthesized in an always_ff process' \
  "$work/compile.log")
if [ -n "$unknown_messages" ]; then
  echo "$unknown_messages" | head -n 20 | sed 's/^/reset_sim:   /'
  fail "compiler messages above are not known ones ($work/compile.log)"
fi
[ "$compile_status" -eq 0 ] || fail "iverilog exited with $compile_status ($work/compile.log)"
echo "reset_sim: compiled, $(wc -l <"$work/compile.log") known compiler messages"

# Run the bench and show its progress
echo "reset_sim: running vvp, time limit $time_limit s"
start=$SECONDS
timeout "$time_limit" vvp -n "$work/reset_sim.vvp" 2>&1 \
  | tee "$work/run.log" \
  | grep --line-buffered -E '^(reset_sim:|RESULT|X-CHECK|RESET-CHECK|RESET_SIM)'
run_status=${PIPESTATUS[0]}
echo "reset_sim: vvp finished in $((SECONDS - start)) s with status $run_status"
[ "$run_status" -ne 124 ] || fail "time-out after $time_limit s"
[ "$run_status" -eq 0 ] || fail "vvp exited with $run_status"

# Read every line of the run log
awk '
  /^reset_sim: resets asserted/ { asserted = 1 }
  /^(reset_sim: |RESULT |X-CHECK FAIL |RESET-CHECK FAIL |RESET_SIM )/ { next }
  /^ERROR: / { if (asserted) late++; else early++; print > "/dev/stderr"; next }
  /^ +Time: [0-9]+ +Scope: / { next }
  /\$finish called at/ { next }
  { print "reset_sim: unparsed line: " $0; unparsed++ }
  END {
    printf "reset_sim: %d RTL assertion failures before reset, %d after\n", early, late
    exit (late > 0 || unparsed > 0)
  }
' "$work/run.log" 2>"$work/assertions.log"
log_status=$?

# Check the result lines
for key in reset_length_ns core_window release_cycle clear_cycle video_window coverage_unknown_words bank_unknown_words \
           beats references active_lines reset_value_errors unknown; do
  grep -q "^RESULT $key " "$work/run.log" || fail "no RESULT $key line in $work/run.log"
done
[ "$log_status" -eq 0 ] || fail "unparsed lines or RTL assertion failures after reset in $work/run.log"
grep -q '^X-CHECK FAIL' "$work/run.log" && fail "unknown or floating values on checked signals"
grep -q '^RESET-CHECK FAIL' "$work/run.log" && fail "outputs away from their reset values during reset"
grep -q '^RESULT reset_value_errors 0$' "$work/run.log" || fail "reset value error count is not 0"
grep -q '^RESULT unknown 0$' "$work/run.log" || fail "unknown count is not 0"
grep -q '^RESET_SIM ERROR' "$work/run.log" && fail "bench errors in $work/run.log"
[ "$(grep -c '^RESET_SIM PASS$' "$work/run.log")" -eq 1 ] || fail "no RESET_SIM PASS line"

echo "reset_sim: PASS"
