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

Both levels have been taken once from RTL through scan stitching, clock
trees, detailed routing and GDS, and `signoff` has run in full on each. The
block is **not signed off**: timing at the slow corner, slew and capacitance
on long nets, clock slew on a few pins, the forwarded-clock window, clock
insertion and skew over the block, mutants over all modules and the idle
power ratio miss their targets, and every miss stands in `signoff/pending`
or in the open items below. Antennas, routing, the power grid, static
IR drop, DRC, LVS, equivalence and the bench pass at both levels, and
crossings, structure and the gate simulation pass at both after the
configuration, bench and assertion fixes that the first runs called for. The RTL is frozen at commit
`5d43719` (`doc/plan.rst`, section RTL freeze).

The figures below come from the first full pass (run `first_pass`): the
partition's flow at commit `cd3daa4` with the stage fixes of `8bae338`, its
`signoff` run, and the top built on that partition's layout. The partition
was then rebuilt from synthesis with the landing commit's flow and signed
off again (run `gr_margins`); the top was not rebuilt on it. The run
records are `runs/depkt_channel_signoff.rst` and `runs/depkt_signoff.rst`,
and the run table is `runs/runs.csv`. Figures marked as estimates rest on
the flow's nominal RC extraction or on ideal clocks.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack, slow corner | 0 or more | -3.460 ns (209 endpoints) with the landing commit's flow; -3.376 ns (568 endpoints) in `first_pass`, whose typical and fast corners pass (+1.141 and +1.932 ns) | `gr_margins`, `first_pass`, signoff |
| partition hold slack, fast corner | 0 or more | -0.077 ns (9 endpoints); -0.025 ns (2) in `first_pass` | `gr_margins`, `first_pass`, signoff |
| top setup slack, slow corner | 0 or more | -2.875 ns (312 endpoints); at the video pins -0.743 ns | `first_pass`, signoff |
| top hold slack | 0 or more | -0.857 ns in shift at slow (`scan_in[10]` to its chain's first flip-flop); in func -0.191 ns (partition `pix_data` to launch registers) and -0.535 ns on `scan_out[1]`, at typical | `first_pass`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | data +0.156 to +0.983 ns after the clock at slow, +0.058 to +0.356 ns at fast | `first_pass`, scripts/forwarded_clock.tcl |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 5.300 ns max, 1.508 ns skew (slow) | `first_pass`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 4.563 ns max, 1.143 ns skew (slow) | `first_pass`, scripts/flat_timing.tcl |
| SRAM clock lead over the flip-flops | about 0.9 ns | 0.94 ns at slow, 0.35 ns at fast (partition clock tree stage) | `first_pass`, cts report |
| partition utilization | 52% | 53.7% | `first_pass`, signoff |
| channels between partitions | at most 40 um | 39.60 um | `first_pass`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | top 0.34% (VDD) and 0.36% (VSS), partition 0.087% | `first_pass`, signoff |
| current density | within the LEF's DC limits | worst 0.33 of the limit (top), 0.20 (partition) | `first_pass`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `first_pass`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 36.6% (idle 26.0 mW against 71.0 mW, typical corner, extracted parasitics) | `first_pass`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | not measured at the ports; the `backpressure` run loses no word and the credit counters' overflow assertion holds in every run | signoff bench |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | signoff bench `burst` |
| DRC and LVS | no marker | 0 markers and LVS pass at both levels (top DRC: 862 rules in 87 minutes) | `first_pass`, `gr_margins`, signoff |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `first_pass`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | scripts/reset_sim.sh |
| coverage of lines and branches | 90% | top 99.6% and 98.7%, partition 99.4% and 98.6% | signoff coverage |
| mutants, all modules | 26 of 30 | top 23, partition 23 (open) | signoff mutants |
| mutants, control logic | 14 of 20 | top 17, partition 16 | signoff mutants |
| cells | top about 13,000, partition about 17,000 | top 13,314 at synthesis, partition 16,980 | synthesis |

## Open items

- Setup at the slow corner. In the partition the misses run through weak
  cells driving 120 to 530 fF of routed wire between the coverage store,
  below the lower bank row, and the scheduler and reader in the bank
  channel, and the worst path crosses the coverage store's own 900 um band
  through a chain of fanout buffers. Wider repair margins at global route
  cut the failing endpoints from 568 to 209 but not the worst path (run
  `gr_margins`), which needs the coverage store's merge logic placed tighter
  or pipelined. A repair stage on the routed database was tried: rerouting
  every signal after the repair left the worst slack at -3.1 ns, so it is
  not in the flow. The top's misses are in `runs/depkt_signoff.rst`.
- Slew and capacitance on the same long nets (signoff electrical), and
  clock-pin slew at the typical corner on 8 partition pins (174 ps against
  150 ps) and 9 top pins.
- Partition utilization is 53.7% against 52% once the clock trees and
  repair buffers are in; the die was sized on the placed cell area.
- Idle power. The idle run keeps `clk_core` running into every
  partition's ungated registers and clock gates, which give most of the idle
  power. Meeting 15% needs a root gate over the rest of the partition's core
  domain, which is an RTL change after the freeze and has not been made.
- Clock insertion and skew over the whole block, measured flat, miss the
  specification; see `runs/depkt_signoff.rst`.
- Mutants: 23 of 30 at each level against 26. Each survivor's reason is in
  `signoff/pending` and `runs/mutants.rst`; none has a proof.
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files, and its capacitance reports of both partition runs list none
  of those pins.
- The four-cycle bound on `s_axis_tready` after a partition fills is not
  measured: the bench cannot see a partition's queue, and relies on the
  credit counters' overflow assertion and on losing no word.
- `signoff`'s `record` check needs `runs/signoff.csv`, written by a run
  with `--record`, which has not been made for a design that is still
  changing.
- `make signoff` and `make views` have not yet run end to end as single
  commands; each of their steps has run on its own (both levels to GDS,
  both levels' views, both sign-off runs and every own script).
- The partition views that the top's sign-off read were rewritten during
  that run from the partition rebuilt with the wider global-route margins
  (same floorplan and pins); the top's GDS holds the `first_pass`
  partition.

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
