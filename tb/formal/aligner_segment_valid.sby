# Aligner chain clear before a segment start proof, run from this folder with sby -f aligner_segment_valid.sby
[tasks]
prove
kind
cover
unreset

[options]
prove: mode prove
kind: mode prove
kind: depth 8
cover: mode cover
cover: depth 24
unreset: mode bmc
unreset: depth 16
unreset: expect fail
multiclock on

[engines]
prove: abc scorr; pdr
kind: smtbmc z3
cover: smtbmc z3
unreset: abc bmc3

[script]
prove: read_slang -D FORMAL depkt_pkg.sv clock_gate.sv clock_gate_cell.sv pgroup_aligner.sv aligner_segment_valid.sv --top aligner_segment_valid
kind: read_slang -D FORMAL depkt_pkg.sv clock_gate.sv clock_gate_cell.sv pgroup_aligner.sv aligner_segment_valid.sv --top aligner_segment_valid
cover: read_slang -D FORMAL depkt_pkg.sv clock_gate.sv clock_gate_cell.sv pgroup_aligner.sv aligner_segment_valid.sv --top aligner_segment_valid
unreset: read_slang -D FORMAL -D NO_INITIAL_RESET depkt_pkg.sv clock_gate.sv clock_gate_cell.sv pgroup_aligner.sv aligner_segment_valid.sv --top aligner_segment_valid
hierarchy -top aligner_segment_valid
proc
# Fold each chain clear into one gate, as the mutant check reads the RTL.
# proc leaves the clear of chain_valid in two muxes in series, and a stuck
# select on one of them alone would change nothing.
opt_expr -mux_undef -mux_bool
opt_clean
# Toggle clk_core in every step
select -assert-min 2 w:step_clock %co1 t:$dff %i
formalff -clk2ff w:step_clock %co1 t:$dff %i
# Hold part_segment_valid at 1 in the chain clear, in u_mutant only
select -set chain_flop w:u_mutant.chain_valid %ci1 t:$aldff %i
select -set chain_next @chain_flop %ci1:+[D] %ci1:+[Y] %ci1:+[B] %ci1:+[Y] t:$and %i
select -set clear_gate @chain_next w:u_mutant.part_segment_valid %co1:+[A] %i a:src=pgroup_aligner.sv:387.9-387.29* %i
select -assert-count 1 @clear_gate
rename -src @clear_gate
mutate -mode const1 -module aligner_segment_valid -cell pgroup_aligner.sv:387.9-387.29$0 -port A -portbit 0
prep -top aligner_segment_valid
# Drop the aligner's own beat buffer assertion, which the claim does not need
select -assert-count 2 a:src=pgroup_aligner.sv* t:$check %i
chformal -remove a:src=pgroup_aligner.sv*
techmap t:$shiftx
opt_expr
setundef -zero

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/lib/clock_gate.sv
../../rtl/channel/pgroup_aligner.sv
clock_gate_cell.sv
aligner_segment_valid.sv
