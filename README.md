# Cornflower-DEPKT

Cornflower-DEPKT is the four-channel ST 2110-20 receive depacketizer of a
broadcast IP gateway chip, built in IHP SG13G2. It takes RTP datagrams
(RFC 4175 payload, YCbCr 4:2:2, 10-bit) for four channels from one 64-bit
AXI4-Stream at 120 MHz, writes each channel's pixels into a three-line buffer
by row and pixel offset, conceals missing words from the previous row, and
plays every channel out as 20-bit BT.1120 video (1080i or 720p at 59.94 Hz)
with an edge-aligned forwarded clock at 74.25/1.001 MHz.

The block top `depkt` holds the ingress skid buffer, the RTP parser, loss
counters, payload dispatch, the register block and the four output stages.
It instantiates four copies of the hardened partition `depkt_channel`
(`u_channel0` to `u_channel3`), each with four 512x64 line banks and a 64x64
coverage SRAM.

![Placed channel partition](runs/depkt_channel_place.png)

The picture shows the placed partition (1,650 x 1,315 um): two bank rows
with the bank users between them, the coverage SRAM at the south-west and the
video band at the south edge.

## Status

The block is not signed off. RTL, testbench, reference model and constraints
exist for both levels; the partition is placed and globally routed, and the
top is synthesized. Clock trees, detailed routing, GDS and a full `signoff`
run have not been done yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition cells at first synthesis | about 17,000 | 15,829 at `WQ_DEPTH` 12 (14,186 at 8) | `queue_depth_12`, runs/runs.csv |
| top cells at first synthesis | about 13,000 | 14,407 (flat, partitions as black boxes) | `make depkt-synth` |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | bench run `burst` |
| partition placed core WNS, slow corner | no worse than -0.42 ns for this stage | -0.240 ns | `queue_depth_12` |
| partition placed video WNS, slow corner | no worse than -0.67 ns for this stage | +3.589 ns | `queue_depth_12` |
| partition utilization | 52% | 51.8% | `queue_depth_12` |
| partition global-route overflow | 0 | 0 | `queue_depth_12` |
| bench runs | 12 passing | see runs/ | `signoff run --only bench` |
| coverage of lines and branches | 90% | passes | `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 60% of 30 (open) | `signoff run --only mutants` |
| forwarded clock window | ±250 ps | not measured | open |
| clock insertion and skew | core 5.1 / 0.7 ns, video 4.6 / 0.5 ns | not measured | open |
| idle power ratio | at most 15% | not measured | open |
| static IR drop | top 1%, partition 2% | not measured | open |

Figures come from the commits that carry their run records under runs/.
Timing before the clock tree uses ideal clocks and estimated parasitics, and
the SRAMs are timed by the kit's Liberty views.

## Using the repository

You need the tools installed on the project's machines: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, and Python 3. The IHP SG13G2
kit is read from `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-test and checks
that the committed cases are current, runs `signoff` on the bench and mutants
of the top and on the bench of the partition, takes the partition through
global placement, holds the placed partition to the floorplan and scan rules
(`scripts/check_floorplan.tcl`), synthesizes the top, and runs
`signoff run --early` at both levels. It ends with a line `N passed, M
failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make bench`, `make bench-channel` | the twelve bench runs at either level |
| `make function` | bench, coverage and mutants at the top |
| `make cases` | rewrites tests/cases from the reference model |
| `make depkt_channel-place`, `make depkt_channel-global_route` | the partition flow up to that stage |
| `make depkt-synth` | synthesis of the top |
| `make early` | `signoff --early` at both levels |

Build results go to `build/`, which is never committed. Each flow stage saves
a database and is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/top`, `rtl/channel`, `rtl/lib` | SystemVerilog of the top, the partition and the shared wrappers |
| `tb` | the self-checking top-level testbench |
| `model`, `tests/cases` | the reference model and the cases it writes |
| `constraints` | SDC by level and mode |
| `flow`, `scripts` | synthesis settings, the project's Tcl stages and own checks |
| `signoff` | sign-off configuration and the locked limits |
| `doc` | the plan, the interface specification, the design review and integration notes |
| `runs` | the run table, run records and layout pictures |
