# Drained flag after an unlock proof, run from this folder with sby -f drained_unlock.sby
[tasks]
prove
kind
reach_unlock
reach_relock
boundary

[options]
prove: mode prove
kind: mode prove
kind: depth 8
reach_unlock: mode bmc
reach_unlock: depth 200
reach_unlock: expect fail
reach_relock: mode bmc
reach_relock: depth 340
reach_relock: expect fail
boundary: mode bmc
boundary: depth 60
boundary: expect fail
multiclock on

[engines]
prove: abc pdr
kind: smtbmc z3
reach_unlock: abc bmc3
reach_relock: abc bmc3
boundary: abc bmc3

[script]
read_verilog -sv -lib sram_coverage.sv
prove: read_slang -D FORMAL --no-implicit-memories depkt_pkg.sv sync_bit.sv clock_gate.sv clock_gate_cell.sv channel_control.sv write_queue.sv bank_scheduler.sv coverage_store.sv raster_reader.sv drained_unlock.sv --top drained_unlock
kind: read_slang -D FORMAL --no-implicit-memories depkt_pkg.sv sync_bit.sv clock_gate.sv clock_gate_cell.sv channel_control.sv write_queue.sv bank_scheduler.sv coverage_store.sv raster_reader.sv drained_unlock.sv --top drained_unlock
reach_unlock: read_slang -D FORMAL -D REACH_UNLOCK --no-implicit-memories depkt_pkg.sv sync_bit.sv clock_gate.sv clock_gate_cell.sv channel_control.sv write_queue.sv bank_scheduler.sv coverage_store.sv raster_reader.sv drained_unlock.sv --top drained_unlock
reach_relock: read_slang -D FORMAL -D REACH_RELOCK --no-implicit-memories depkt_pkg.sv sync_bit.sv clock_gate.sv clock_gate_cell.sv channel_control.sv write_queue.sv bank_scheduler.sv coverage_store.sv raster_reader.sv drained_unlock.sv --top drained_unlock
boundary: read_slang -D FORMAL -D CONTROL_ONLY --no-implicit-memories depkt_pkg.sv sync_bit.sv clock_gate.sv clock_gate_cell.sv channel_control.sv write_queue.sv bank_scheduler.sv coverage_store.sv raster_reader.sv drained_unlock.sv --top drained_unlock
hierarchy -top drained_unlock
proc
opt_clean
# Toggle clk_core in every step
select -assert-min 2 w:step_clock %co1 t:$dff %i
formalff -clk2ff w:step_clock %co1 t:$dff %i
# Invert the constant that clears drained on an unlock, in u_mutant only
select -set drained_flop w:u_mutant.drained %ci1 t:$aldff %i
select -set drained_unlock_mux @drained_flop %ci1:+[D] %ci1:+[Y] t:$mux %i
select -assert-count 1 @drained_unlock_mux a:src=channel_control.sv:180.19-186.10* %i
rename -src @drained_unlock_mux
mutate -mode inv -module drained_unlock -cell channel_control.sv:180.19-186.10$0 -port B -portbit 0
prep -top drained_unlock
# Free the coverage SRAM's read data and drop the units' own assertions
cutpoint -blackbox
chformal -remove a:src=write_queue.sv* a:src=bank_scheduler.sv* a:src=coverage_store.sv* a:src=raster_reader.sv* %u %u %u
wreduce
techmap t:$mod t:$shiftx
opt -fast
setundef -zero

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/lib/sync_bit.sv
../../rtl/lib/clock_gate.sv
../../rtl/lib/sram_coverage.sv
../../rtl/channel/channel_control.sv
../../rtl/channel/write_queue.sv
../../rtl/channel/bank_scheduler.sv
../../rtl/channel/coverage_store.sv
../../rtl/channel/raster_reader.sv
clock_gate_cell.sv
drained_unlock.sv
