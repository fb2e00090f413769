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
exist for both levels, and both levels are placed and globally routed with
ideal clocks. Scan stitching, clock trees, hold repair, detailed routing, GDS
and a full `signoff` run have not been done yet, and the RTL is not frozen.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition cells at first synthesis | about 17,000 | 15,829 at `WQ_DEPTH` 12 (14,186 at 8) | `queue_depth_12`, runs/runs.csv |
| top cells at first synthesis | about 13,000 | 13,314 (partitions as black boxes) | runs/cell_counts.rst |
| top placed core WNS, slow corner | no worse than -0.42 ns for this stage | -0.402 ns (-0.074 ns after global route and repair) | runs/depkt_place.rst |
| top placed video WNS, slow corner | no worse than -0.67 ns for this stage | +10.607 ns | runs/depkt_place.rst |
| forwarded clock window, placed | ±250 ps at the pins | -0.33 to -0.36 ns with ideal clocks (delay cell not yet counted) | runs/depkt_place.rst |
| top global-route overflow | 0 | 0 | runs/depkt_place.rst |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | bench run `burst` |
| partition placed core WNS, slow corner | no worse than -0.42 ns for this stage | -0.240 ns | `queue_depth_12` |
| partition placed video WNS, slow corner | no worse than -0.67 ns for this stage | +3.589 ns | `queue_depth_12` |
| partition utilization | 52% | 51.8% | `queue_depth_12` |
| partition global-route overflow | 0 | 0 | `queue_depth_12` |
| partition core WNS after global route and repair | no worse than -0.42 ns for this stage | -0.009 ns | runs/depkt_channel_place.rst |
| bench runs | 12 passing, under 40 s | 12 passing, 11 s | `signoff run --only bench` |
| coverage of lines and branches | 90% | 99.3% lines, 98.1% branches | `signoff run --only coverage` |
| mutants caught, control logic | 70% of 20 | 18 of 20 | `signoff run --only mutants` |
| mutants caught, all modules | 85% of 30 | 22 of 30 (open, signoff/pending) | `signoff run --only mutants` |
| forwarded clock window | ±250 ps | not measured | open |
| clock insertion and skew | core 5.1 / 0.7 ns, video 4.6 / 0.5 ns | not measured | open |
| idle power ratio | at most 15% | not measured | open |
| static IR drop | top 1%, partition 2% | not measured | open |

Figures come from the commit that carries this README and the run records
under runs/ (run table runs/runs.csv).
Timing before the clock tree uses ideal clocks and estimated parasitics, and
the SRAMs are timed by the kit's Liberty views.

## Open items

- Mutants over all modules: 22 of 30 caught against 26. The eight survivors
  are listed in signoff/pending with their reasons; none has a proof yet.
- The second field of 1080i (finding DR-15 of the design review) is covered
  only by the reference model, because the bench cannot reach it within its
  time budget. A longer simulation of two fields does not exist yet.
- After global route and its repair the partition's core WNS is -0.009 ns
  and the top's -0.074 ns. Neither level has been timed on extracted
  parasitics or with a clock tree yet.
- `scan_en` has a functional-period budget in the flow SDC and makes most of
  the top's failing core endpoints. Scan chains are not stitched.
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files and will need the pins listed.
- Clock trees, hold repair, detailed routing, GDS, the project's own
  sign-off scripts (flat timing, forwarded-clock report, idle power, IR drop
  and current density, TopMetal2 spacing, scan shift and four-state
  simulation) and a full `signoff` run at either level are not done.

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
