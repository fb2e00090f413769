# Prefetch entry gate clock proof, run from this folder with sby -f prefetch_gate.sby
[tasks]
prove
kind
cover
strict

[options]
prove: mode prove
prove: timeout 1800
kind: mode prove
kind: depth 12
cover: mode cover
cover: depth 40
strict: mode bmc
strict: depth 32
strict: expect fail
multiclock on

[engines]
prove: abc pdr
kind: smtbmc z3
cover: smtbmc z3
strict: abc bmc3

[script]
read_slang clock_gate_cell.sv
prove: read_slang -D FORMAL --no-implicit-memories depkt_pkg.sv clock_gate.sv raster_reader.sv word_converter.sv prefetch_gate.sv --top prefetch_gate
kind: read_slang -D FORMAL --no-implicit-memories depkt_pkg.sv clock_gate.sv raster_reader.sv word_converter.sv prefetch_gate.sv --top prefetch_gate
cover: read_slang -D FORMAL --no-implicit-memories depkt_pkg.sv clock_gate.sv raster_reader.sv word_converter.sv prefetch_gate.sv --top prefetch_gate
strict: read_slang -D FORMAL --no-implicit-memories -D STRICT depkt_pkg.sv clock_gate.sv raster_reader.sv word_converter.sv prefetch_gate.sv --top prefetch_gate
hierarchy -top prefetch_gate
proc
# Toggle clk_core in every step
select -assert-min 2 w:step_clock %co1 t:$dff %i
formalff -clk2ff w:step_clock %co1 t:$dff %i
# Invert the clock pin of prefetch entry 1's gate in u_mutant only
mutate -mode inv -module prefetch_gate -cell u_mutant.g_prefetch[1].u_gate.u_cell -port CLK -portbit 0
flatten
prep -top prefetch_gate
# Drop the reader's own assertions
chformal -remove a:src=raster_reader.sv*
wreduce
techmap t:$mod t:$shiftx
opt -fast
setundef -zero

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/lib/clock_gate.sv
../../rtl/channel/raster_reader.sv
../../rtl/channel/word_converter.sv
clock_gate_cell.sv
prefetch_gate.sv
