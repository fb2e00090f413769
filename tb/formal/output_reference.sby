# Output stage whole-reference proof, run from this folder with sby -f output_reference.sby
[tasks]
prove
kind
cover
cut

[options]
prove: mode prove
kind: mode prove
kind: depth 16
cover: mode cover
cover: depth 40
cut: mode bmc
cut: depth 24
cut: expect fail
timeout 1800
multiclock on

[engines]
prove: abc pdr
kind: smtbmc z3
cover: smtbmc z3
cut: smtbmc z3

[script]
~cut: read_slang -D FORMAL depkt_pkg.sv sync_bit.sv clock_gate.sv clock_delay.sv clock_gate_cell.sv delay_gate_cell.sv video_output.sv output_reference.sv --top output_reference
cut: read_slang -D FORMAL -D CUT_SOURCE depkt_pkg.sv sync_bit.sv clock_gate.sv clock_delay.sv clock_gate_cell.sv delay_gate_cell.sv video_output.sv output_reference.sv --top output_reference
hierarchy -top output_reference
proc
# Toggle clk_video in every step
select -assert-min 2 w:step_clock %co1 t:$dff %i
formalff -clk2ff w:step_clock %co1 t:$dff %i
prep -top output_reference
setundef -zero

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/lib/sync_bit.sv
../../rtl/lib/clock_gate.sv
../../rtl/lib/clock_delay.sv
../../rtl/top/video_output.sv
clock_gate_cell.sv
delay_gate_cell.sv
output_reference.sv
