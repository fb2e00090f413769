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

The block is **not signed off**. Both levels have been taken from RTL to
GDS and through `signoff`; the partition was rebuilt this round with a new
floorplan, a root clock gate and flow changes (run `closure`, commit
`6031ac2`), and its sign-off now misses setup by 1.312 ns on 49 endpoints
(-3.460 ns on 209 before), hold on scan and read-data paths, capacitance on
3 pins, clock-pin slew and the port-register skew. Antennas, routing, the
power grid, static IR drop, DRC (0 markers), LVS, equivalence, structure,
crossings, the bench and the gate simulation pass at the partition. The top was rebuilt on that partition
(run `closure` of the top) and signed off without DRC, whose run had not
finished: setup misses by 1.655 ns, an undriven clone of the video clock
multiplexer fails structure, the shift clocks and the gate simulation (the
flow no longer clones gates, not yet rerun), the forwarded-clock window is
met but for 5 ps on one channel at slow, and the flat clock insertion and
skew got worse. Rows that name `first_pass` were not measured again.
Every miss stands in `signoff/pending` or in the open items below. The RTL was frozen at commit `5d43719`
(`doc/plan.rst`, section RTL freeze); the three RTL changes since then
(partition and top root clock gates, the registered coverage set-queue head)
each record the report that called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`.

The partition's runs of this round are recorded in
`runs/depkt_channel_closure.rst` (flow estimates against sign-off, floorplan
trials `p4` to `p7`, run `closure`), the top's flow changes in
`runs/top_clocks.rst` (estimates at global route on the first partition's
views), and the run table is `runs/runs.csv`. Figures marked as estimates
rest on the flow's own RC estimates, on ideal clocks or on synthesized
netlists.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack, slow corner | 0 or more | -1.312 ns (49 endpoints, write queue head multiplexer); typical +1.343 ns, fast +1.962 ns. Before: -3.460 ns (209 endpoints) in `gr_margins` | `closure`, signoff |
| partition hold slack, fast corner | 0 or more | -0.181 ns (102 endpoints, mostly scan data pins); -0.077 ns (9) in `gr_margins` | `closure`, signoff |
| top setup slack, slow corner | 0 or more | -1.655 ns (538 endpoints, dispatch credit counters, through chains of repair buffers the flow now removes); -2.875 ns in `first_pass` | `closure` top, signoff without DRC |
| top hold slack | 0 or more | -0.325 ns at slow in func (repeater scan data pins), output hold -0.216 ns in shift on `vid1_data[9]`; `first_pass`: -0.857 ns in shift | `closure` top, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.214 to +0.255 ns, `vid1` 5 ps outside; fast: -0.087 to +0.098 ns, all pass | `closure`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 6.867 ns max, 2.413 ns skew (slow); `first_pass`: 5.300 and 1.508 ns | `closure`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 4.130 ns max, 1.021 ns skew (slow) | `closure`, scripts/flat_timing.tcl |
| SRAM clock lead over the flip-flops | about 0.9 ns | 0.925 ns at slow, 0.330 ns at fast (partition clock tree stage) | `closure`, cts log |
| partition utilization | 52% | 54.65% (open) | `closure`, signoff |
| channels between partitions | at most 40 um | 39.60 um | `first_pass`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.105%; top 0.34% (VDD) and 0.36% (VSS) | `closure` (partition), `first_pass` (top), signoff |
| current density | within the LEF's DC limits | worst 0.33 of the limit (top), 0.20 (partition) | `first_pass`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `first_pass`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 18.18% (idle 14.17 mW against 77.91 mW, typical corner, extracted parasitics; every root gate closed while idle); 36.6% in `first_pass` | `closure`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls; no queue fills with the bench's own traffic | scripts/ready_bound.sh, `runs/ready_bound.rst` |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass (`closure`); top: 0 markers, LVS pass (`first_pass`, 862 rules in 87 minutes) | signoff |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `first_pass`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | scripts/reset_sim.sh |
| coverage of lines and branches | 90% | top 99.6% and 98.7%, partition 99.4% and 98.6% | signoff coverage |
| mutants, all modules | 26 of 30 | top 22, partition 25 (open) | signoff mutants, `mut_top` and `closure` |
| mutants, control logic | 14 of 20 | top 17, partition 16 | signoff mutants, `mut_top` and `closure` |
| cells | top about 13,000, partition about 17,000 | top 13,318 at synthesis, partition 17,165 | synthesis |

## Open items

- Partition setup at the slow corner, -1.312 ns on 49 endpoints (run
  `closure`): the write queue's head multiplexer (twelve entries of about
  150 bits across the channel above the coverage SRAM) and the scheduler's
  bank ports fed from it. The flow's estimate after global-route repair was
  -0.348 ns; about 0.6 ns of the gap is sign-off's slow-corner capacitance
  on the routed wires and the rest detailed routing. No repair runs after
  detailed routing yet; an ECO stage on the routed database is still to be
  built, because the incremental router stalled after large repairs.
- Partition hold: -0.181 ns at fast on 102 endpoints (scan data pins in the
  write queue and coverage store) and a few functional paths, most of them
  opened when the global route was redone after hold repair.
- Partition capacitance on 3 pins (worst 392 fF against 300 fF) and
  clock-pin slew at the typical corner on 114 write-queue pins (worst 722
  ps against 150 ps), behind the queue entries' clock gates; the
  port-register skew of `clk_core` is 0.662 ns against 0.5 ns, because the
  dispatch input registers stay on the free-running clock ahead of the root
  gate's tree.
- Partition utilization is above 52% once repair and the clock trees are in
  (536,845 um2 of cells at global route, 54.6%); the die was sized on an
  estimate of 480,000 um2.
- The top's run `closure` (`runs/depkt_signoff.rst`): setup -1.655 ns on
  paths through repair-buffer chains, which the flow now removes in its
  placement and clock tree stages; an undriven clone of the video clock
  multiplexer, which fails structure, the shift clocks and the gate
  simulation, now prevented by `-skip_gate_cloning`; hold misses on the
  repeaters' scan data pins and the video data outputs in shift. Neither fix
  has been rerun. Its DRC run had not finished.
- Idle power is 18.18% of full load on the `closure` layout against 15%
  (36.6% before the root gates). Most of what is left is clock tree up to
  the gates, in the partitions and in the top's tree to the 315 leaf copies
  of the ingress gate (`runs/idle_gate.rst`).
- Clock insertion and skew over the whole block, measured flat, got worse
  (6.867 ns and 2.413 ns on `clk_core`): the partition's root gate and the
  gates below it deepen its tree while its dispatch input registers stay on
  the free-running clock. The forwarded-clock window misses by 5 ps on
  `vid1` at the slow corner.
- Mutants: top 22 of 30, partition 25 of 30, against 26. Each survivor's
  reason is in `signoff/pending` and `runs/mutants.rst`; two have proofs.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- The kit's strict antenna deck found 9 partition inputs over a ratio of 220
  on the `first_pass` top; the top flow now places diodes there, but the
  deck has not run on a top GDS with them.
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make signoff` and `make views` have not yet run end to end as single
  commands from a clean checkout; each of their steps has run on its own.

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
| `make signoff` | rebuilds both levels to GDS, collects the views, runs `signoff` on the partition and the top and the project's own checks (`scripts/signoff.sh`); takes hours |
| `make views` | the hand-off views of both levels under `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make depkt_channel-gds`, `make depkt-gds` | one level to GDS |
| `make depkt_channel-STAGE`, `make depkt-STAGE` | one level up to a stage: floorplan, macros, pins, scan, pdn, place, cts, global_route, route, final |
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
