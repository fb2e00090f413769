# Aligner quiet-input proof, run from this folder with sby -f aligner_quiet.sby
[tasks]
prove
kind
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 20
kind: mode prove
kind: depth 8
multiclock on

[engines]
prove: abc pdr
kind: smtbmc z3
cover: smtbmc z3

[script]
read_slang -D FORMAL depkt_pkg.sv clock_gate.sv clock_gate_cell.sv pgroup_aligner.sv aligner_quiet.sv --top aligner_quiet
prep -top aligner_quiet
chformal -assert2assume a:src=pgroup_aligner.sv*
techmap t:$shiftx
opt_expr
setundef -zero

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/lib/clock_gate.sv
../../rtl/channel/pgroup_aligner.sv
clock_gate_cell.sv
aligner_quiet.sv
