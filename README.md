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

![Routed block top](runs/depkt_final.png)

The picture shows the routed block top (6,800 x 1,700 um): the four
partitions in a row, the shared logic in the north strip under the
AXI4-Stream pins, and the output stages in the south margin over the 84
video pins. The routed partition is in `runs/depkt_channel_final.png`.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
latest layouts are run `rebuild` of this round, made in the project's
build folder (not from a clean checkout).

The partition was rebuilt from its clock tree stage with the flow
constraints that time its shift-mode output hold, and with a new antenna
step in the route and eco stages: gates that the diode round leaves over
the ratio get a `sg13g2_buf_8` in front (`runs/depkt_channel_antennas.rst`).
Without it the route stage stopped with up to six gates over the Metal2
ratio: their long runs pass through the gaps between line banks, and the
router joined their diodes to the net only on Metal3. Its sign-off (recorded in `runs/signoff.csv`) passes DRC,
LVS, routing, antennas, IR drop, equivalence, structure, crossings, the
bench, the gate simulation, coverage and mutants (26 of 30). Shift-mode
output hold and the core port-register skew now pass. It misses setup by
0.009 ns on one endpoint and hold by 0.029 ns at the fast corner on two,
clock-pin slew on 78 pins, and utilization (55.1%). The flow's extraction
gave exactly sign-off's setup and hold (`runs/depkt_channel_eco.rst`).

The top was rebuilt with its placement regions changed: the logic behind
the dispatch repeaters' credit return registers now joins the credit
counters' region, where it had followed the repeaters and sent the worst
path out to both of them and back (`runs/dispatch_credit_placement.rst`).
Its `eco` stage now repairs setup by sizing alone, in one pass. The top
stands on the views of an earlier build of the same partition, which had
nine open nets inside it, so it must be built again on the final
partition. Sign-off without DRC, coverage and mutants
(`runs/depkt_signoff.rst`, section Run `rebuild`): setup -0.967 ns on 230
endpoints (-1.273 ns on 440 before), now on the loss counter's compare,
hold -0.041 ns at slow and -0.074 ns at fast, output setup -0.581 ns on
`scan_out[6]`, output hold in shift -0.111 ns on `vidN_data`, and clock-pin
slew on 6 pins. The forwarded-clock window now misses at the slow corner on
`vid0` and `vid2` by 41 and 36 ps (`runs/skew_report.rst`); it passed on
every channel in run `eco`, and the cause was not traced. Every miss stands
in `signoff/pending` or in the open items below.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the three RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`.

`make views` ran once from a clean checkout of commit `8c14316` with an
empty home folder (1 hour 37 minutes on eight threads); `make signoff`
then stopped at once, because `signoff` refuses the release bars and
`--record` in one run. `make signoff` now records, and `make release`
applies the release bars afterwards. Neither has run as one command from
a clean checkout with the present flow.

Records of this round: `runs/depkt_channel_antennas.rst`,
`runs/dispatch_credit_placement.rst`, `runs/partition_clock_sides.rst` (a
trial that keeps each partition clock leaf on one side of a memory, not in
the flow), `runs/depkt_channel_eco.rst` and `runs/depkt_signoff.rst`
(sections Run `rebuild`), `runs/skew_report.rst`, and the run table
`runs/runs.csv`. Figures marked as estimates rest on the flow's own RC
estimates, on ideal clocks or on synthesized netlists.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack, slow corner | 0 or more | -0.009 ns on 1 endpoint; typical +1.462 ns, fast +2.042 ns. +0.014 ns in `eco`, -1.312 ns in `closure` | `rebuild`, signoff |
| partition hold slack | 0 or more | -0.029 ns at fast on 2 endpoints, func and shift; shift output hold passes (-0.169 ns in `eco`) | `rebuild`, signoff |
| top setup slack, slow corner | 0 or more | -0.967 ns (230 endpoints, loss counter compare); output setup -0.581 ns on `scan_out[6]`; -1.273 ns in `eco` | `rebuild` top, signoff without DRC |
| top hold slack | 0 or more | -0.041 ns at slow, -0.074 ns at fast (repeater into `u_channel3`); output hold in shift -0.111 ns on `vidN_data`; -0.365 ns in `eco` | `rebuild` top, signoff without DRC |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.205 to +0.291 ns, `vid0` and `vid2` fail by 41 and 36 ps; fast: -0.085 to +0.106 ns, all pass. All passed in `eco` | `rebuild`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 6.645 ns max, 2.250 ns skew (slow); 6.901 and 2.434 ns in `eco` | `rebuild`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 4.135 ns max, 1.181 ns skew (slow) | `rebuild`, scripts/flat_timing.tcl |
| SRAM clock lead over the flip-flops | about 0.9 ns | 0.925 ns at slow, 0.330 ns at fast (partition clock tree stage) | `closure`, cts log |
| partition utilization | 52% | 55.1% (open); 55.3% in `eco` | `rebuild`, signoff |
| channels between partitions | at most 40 um | 39.60 um | `rebuild`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.105%; top 0.326% (VDD) and 0.460% (VSS) | `rebuild`, signoff |
| current density | within the LEF's DC limits | worst 0.251 of the limit (top), 0.190 (partition) | `rebuild`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `rebuild`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 17.87% (idle 13.77 mW against 77.06 mW of standard-cell power, typical corner, extracted parasitics; every root gate closed while idle); 17.99% in `eco` | `rebuild`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls; no queue fills with the bench's own traffic | scripts/ready_bound.sh, `runs/ready_bound.rst` |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass (`rebuild`); top: LVS fails because its GDS holds the earlier partition build, DRC not run on `rebuild`; 0 markers and LVS pass in `eco` | signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | 0 gates over 220, worst 203.4 (top of `rebuild`, whose GDS holds the earlier partition build); the same in the clean-checkout run of `8c14316`; 1012 in `first_pass` | scripts/strict_antenna.sh, `runs/strict_antenna.rst` |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `rebuild`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | scripts/reset_sim.sh |
| coverage of lines and branches | 90% | top 99.7% and 98.7%, partition 99.4% and 98.6% | signoff coverage |
| mutants, all modules | 26 of 30 | partition 26 (`rebuild`); top 23 (open, `mut_capture`) | signoff mutants |
| mutants, control logic | 14 of 20 | top 17, partition 16 | signoff mutants |
| cells | top about 13,000, partition about 17,000 | top 14,473 at synthesis, partition 17,165 | synthesis |

## Open items

- The top of run `rebuild` stands on the views and GDS of an earlier build
  of the partition, which had nine open nets inside it. It must be built
  again on the final partition, and then signed off in full with DRC; its
  LVS fails on the partition cell until then.
- Partition setup -0.009 ns on one endpoint and hold -0.029 ns at the fast
  corner on two. The eco stage's third pass met hold and lost setup, and
  the stage keeps the pass with the best worst slack.
- Partition clock-pin slew at the typical corner, 797 ps against 150 ps on
  78 pins: the write queue entries' gated leaf nets reach registers on both
  sides of the coverage SRAM, and the router takes them round its ends. A
  step that moves the far sinks to a buffer of their own removed every pin
  over 150 ps at global route in a trial (`runs/partition_clock_sides.rst`);
  it needs a routed run before it goes into the flow.
- Partition utilization, 55.1% against 52%: the die was sized on an
  estimate of 480,000 um2 of cells, and the eco stage added repair and hold
  buffers.
- Top setup, -0.967 ns on 230 endpoints: the loss counter's 32-bit compare
  and the parser's word offset. Their launch registers on the ingress
  gate's copies reach their clock about 0.6 ns after the capture registers
  at slow, most of it the 5% derate on branches below the tree's common
  part, which ends 1.2 ns from the port. Moving the alignment delay of the
  top's tree ahead of its first branch would make it common to every top
  register. Output setup on `scan_out[6]` is -0.581 ns in functional mode:
  the functional constraints give the scan ports the 4.2 ns budgets of
  shift mode, while the plan budgets scan ports in shift mode only, and the
  path from `u_channel3` crosses 5.5 mm to the west edge.
- Top hold: -0.041 ns at slow and -0.074 ns at fast on the repeaters'
  dispatch outputs into the partitions, and output hold in shift on up to
  80 `vidN_data` outputs (-0.111 ns at fast).
- The forwarded-clock window misses at the slow corner on `vid0` and `vid2`
  by 41 and 36 ps in run `rebuild`; it passed on every channel in run
  `eco`. The cause was not traced.
- Clock insertion and skew over the whole block, measured flat: `clk_core`
  6.645 ns and 2.250 ns, `clk_video` 4.135 ns and 1.181 ns (limits 5.1/0.7
  and 4.6/0.5 ns); flat setup -1.431 ns, hold -0.471 ns in func and -0.841
  ns in shift at slow. The partition's gated tree is deeper than its
  free-running port registers, and the top's trunk is aligned to the
  partition views' latest arrival.
- Idle power is 17.87% of full load against 15% in run `rebuild` (17.99%
  in `eco`). Every root gate is closed while idle; most of what is left is
  clock tree up to the gates: 5.11 mW in the partitions' core trees and
  3.71 mW in the top's core tree to the leaf copies of the ingress gate
  (`runs/idle_gate.rst`).
- Top mutants 23 of 30 against 26; none of the seven survivors changes an
  output in the twelve bench runs (`runs/mutants.rst`). Their reasons are
  in `signoff/pending`; three have proofs.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make views`, `make signoff` and `make release` have not run as single
  commands from a clean checkout with the present flow, so release 1.0 is
  not made.

## Using the repository

You need the tools installed on the project's machines: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module in `$PYTHON_EXE`, and Python 3. The IHP SG13G2 kit is
read from `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-test and checks
that the committed cases are current, runs `signoff` on the bench, mutants
and coverage of the top and on the bench of the partition, takes the
partition through placement, holds it to the floorplan and scan rules
(`scripts/check_floorplan.tcl`), synthesizes the top, runs
`signoff run --early` on the placed partition and on the top's netlist, and
runs the four-state reset simulation. It ends with a line `N passed, M
failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make signoff` | rebuilds both levels to GDS, collects the views, runs `signoff` on the partition and the top with `--record` and the project's own checks (`scripts/signoff.sh`); takes hours |
| `make release` | `signoff --release` on both levels against the recorded figures; builds nothing |
| `make own-checks` | the project's own checks alone, on the layouts and sign-off folders as they stand; builds nothing |
| `make views` | the hand-off views of both levels under `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make depkt_channel-gds`, `make depkt-gds` | one level to GDS |
| `make depkt_channel-STAGE`, `make depkt-STAGE` | one level up to a stage: floorplan, macros, pins, scan, pdn, place, cts, global_route, route, eco, final |
| `make scan-shift` | the scan shift simulation of both levels' final netlists |
| `make bench`, `make bench-channel` | the twelve bench runs at either level |
| `make function` | bench, coverage and mutants at the top |
| `make cases` | rewrites tests/cases from the reference model |
| `make early` | `signoff --early` at both levels |
| `make ready-bound` | the ingress ready bound: fills every write queue in the RTL bench by an injected head stall and times `s_axis_tready` (`scripts/ready_bound.sh`) |
| `make skew-report RUN=NAME` | the per-channel skew report of the forwarded clocks from both levels' sign-off folders |
| `make strict-antenna` | the kit's antenna deck in its strict form on the top's GDS |
| `scripts/long_sim.sh` | the long simulation into the second 1080i field (case `field2`) |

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
