# Parser beat lanes proof, run from this folder with sby -f parser_lanes.sby
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 12

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang -D FORMAL depkt_pkg.sv rtp_parser.sv parser_lanes.sv --top parser_lanes
prep -top parser_lanes

[files]
../../rtl/lib/depkt_pkg.sv
../../rtl/top/rtp_parser.sv
parser_lanes.sv
