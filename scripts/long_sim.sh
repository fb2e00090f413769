#!/usr/bin/env bash
# Long simulation of the second 1080i field
set -uo pipefail

cd "$(dirname "$0")/.."

case_name=field2
watchdog_cycles=2500000
time_limit=${LONG_SIM_TIMEOUT:-900}
build_dir=build/long_sim
log=$build_dir/$case_name.log
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Stop on a failed step with its reason
fail() {
  echo "long_sim: FAIL $1"
  exit 1
}

[ -d "tests/cases/$case_name" ] || fail "tests/cases/$case_name is missing"
[ -d "$sram_models" ] || fail "no SRAM models in $sram_models"
command -v verilator >/dev/null || fail "verilator is not installed"
mkdir -p "$build_dir"

# Expand the sources as design.json lists them, the RTL ahead of the bench
mapfile -t sources < <(python3 - <<'EOF'
import glob
import json
import sys

design = json.load(open('design.json'))
for pattern in design['files'] + design['bench']['files']:
    names = sorted(glob.glob(pattern))
    if not names:
        sys.exit('design.json names %s, which matches no file' % pattern)
    print('\n'.join(names))
EOF
)
[ "${#sources[@]}" -gt 0 ] || fail "no sources read from design.json"

# Model the three kit cells that the RTL instantiates from their Liberty functions.
# The kit's own Verilog takes its pins through specify-block nets that Verilator leaves undriven.
cat >"$build_dir/kit_cells.sv" <<'EOF'
`timescale 1ns/1ps
module sg13g2_dlygate4sd1_1 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build the bench
echo "long_sim: building the bench from ${#sources[@]} files into $build_dir"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --Mdir "$build_dir/obj" --top-module depkt_tb -o bench \
  "$build_dir/kit_cells.sv" \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${sources[@]}" >"$build_dir/build.log" 2>&1 || { tail -n 20 "$build_dir/build.log"; fail "the build failed, see $build_dir/build.log"; }
echo "long_sim: built in $((SECONDS - start)) s"

# Run the case, showing the lock, every compared row and every hundredth row as it is played.
# Extra arguments are plusargs, and the bench takes the first of each name, so they come first.
echo "long_sim: running +test=$case_name, about 17 ms of simulated time"
start=$SECONDS
timeout "$time_limit" "$build_dir/obj/bench" "$@" "+test=$case_name" "+watchdog_cycles=$watchdog_cycles" +period_ns=8.333 2>&1 \
  | tee "$log" \
  | awk '/BENCH|locked|compared|starts|^stream|^end|%Error|Assertion/ || (/showing/ && $5 ~ /^R[0-9]*00$/) { print; fflush() }'
status=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))

# Judge the run by the bench's last line
verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail "no verdict within $time_limit s"
elif grep -q 'BENCH FAIL' "$log"; then
  fail "$(grep -m 1 'BENCH FAIL' "$log")"
elif grep -q -e '%Error' -e 'Assertion failed' "$log"; then
  fail "$(grep -m 1 -e '%Error' -e 'Assertion failed' "$log")"
elif [ "$status" -ne 0 ]; then
  fail "the bench exited with status $status"
elif [ "$verdict" != "BENCH PASS" ]; then
  fail "the last line is '$verdict', not BENCH PASS"
fi
echo "long_sim: PASS $case_name in $elapsed s, log in $log"
