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

The picture shows the routed block top of run `handoff` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

This is **release 1.0**: the commit whose README states it, after run
`handoff` below. The block is **not signed off**. The partition
`depkt_channel` is signed off (SIGNOFF PASS). The top `depkt` passes every
check of `signoff` but one: mutants, 23 of 30 caught against 26, which
stays open in `signoff/pending`; its verdict is SIGNOFF OPEN (see below for
how it was reached). Of the project's own checks, flat timing (clock
insertion and skew over the whole block) and idle power fail. These three
targets stay missed after the attempts recorded in `runs/mutants.rst`,
`runs/top_clocks.rst`, `runs/top_clock_groups.rst`,
`runs/top_timing_closure.rst` and `runs/idle_gate.rst`, and stand in
`signoff/pending` with their best figures. The release is handed over from
the routed layout of run `handoff`. The top's release bars (`signoff
--release`, which allow nothing open) were not run, so `make release` was
not either.

The figures below are those of run `handoff`: `make signoff`, run once as
one command from a clean checkout of commit `2b1a803` with an empty home
folder, on seven flow threads (14:03 to 17:17 UTC, 3 hours 14 minutes,
beside other runs for its first two hours). It synthesized and built both
levels to GDS, wrote the views, ran `signoff` on both levels with
`--record` and then the project's own checks. The
partition's sign-off took 15 minutes, the top's 69 minutes and the own
checks 34 minutes. `make views` ran once more, as one command, from a second
clean checkout of commit `dfe82fe`, whose flow files equal those of
`2b1a803` (1 hour 14 minutes). Both runs wrote the same 25 files, apart
from the date stamps in the GDS and SPEF headers.

**Partition.** `signoff` gave **SIGNOFF PASS**, 27 checks passed: setup
+0.085 ns and hold +0.047 ns at the worst corner, clock-pin slew 98.6 ps at
the typical corner, utilization 51.5%, DRC with no marker, LVS, antennas, IR
drop 0.092%, equivalence, the bench, gate simulation, coverage and mutants
(26 of 30). Its release bars (`signoff run signoff/depkt_channel.toml
--release`, which also compares the recorded figures) passed on the same
layout. Its flow has not changed since `a503ef0`, and its netlist is the
one of run `release`.

**Top.** In run `handoff`, `signoff` on the top passed 27 checks and failed
`crossings`: cutting setup from the core chains' scan inputs in functional
mode (below) made them asynchronous inputs without a `[[crossing]]` entry.
Commit `a82e432` lists them as a static crossing, with its reason, and
changes nothing that the flow reads. `signoff run signoff/depkt.toml
--record` then ran again, with the sign-off configuration of that commit,
on the layout and partition sign-off of run `handoff` (read from that run's
build folder) and gave **SIGNOFF OPEN**: 28 checks passed, and mutants stay
open (`runs/signoff.csv`, `runs/depkt_signoff.rst`). Setup is +0.006 ns at
the slow corner, on the late side of the forwarded clock's window, and +0.106 ns inside the block;
hold is +0.013 ns (fast); clock-pin slew 120.8 ps; fanout 8 at most; DRC 0
markers; LVS pass; IR drop 0.486%.

These changes took the top there (`runs/top_timing_closure.rst`):

- The flow's parasitics reader had read the output lines and clock trunks
  without their wires, because each net was named like the buffer that
  drives it, so the flow never saw the hold misses at the launch
  registers. Each net now has a name of its own.
- The functional mode leaves setup from the core chains' scan inputs out.
  `scan_en` is held at 0 there, and the equivalence checks prove that no
  register depends on them. Shift mode bounds the partitions' video scan
  outputs to the ports.
- Signal nets over fanout 8 and clock leaves wider than 500 um are split.
- Each output line is rooted at its loads' centre, and each forwarded clock
  is trimmed by one `sg13g2_buf_4`.
- The shift test line aims 0.9 ns behind the core registers' mean.

The top's Liberty views now give each `vidN_clk` one arc from `clk_video`,
in place of two arcs related to the pin itself.

The own checks of run `handoff`: the four-state reset simulation, the long
simulation into the second 1080i field, the scan shift through every chain
of both levels, the forwarded-clock window (worst margin +0.016 ns), the
ingress ready bound, the strict antenna deck on the top's GDS (worst ratio
200.6, none over 220), the channels between partitions (39.60 um),
TopMetal2 spacing (10.0 um worst) and current density (0.211 of the limit
at the top, 0.167 in the partition) pass. Flat timing and idle power fail
(open items below).

Records of this round: `runs/top_timing_closure.rst`,
`runs/depkt_signoff.rst` (section Run `handoff`), `runs/skew_report.rst`,
`runs/idle_gate.rst` (section Measured on run `handoff`),
`runs/signoff.csv` and the run table `runs/runs.csv`. Figures marked as
estimates rest on the flow's own RC estimates, on ideal clocks or on
synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the three RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. This round changed no RTL.

## Targets against results

Every figure is from run `handoff` (`make signoff` from a clean checkout of
`2b1a803`) unless another run is named. Sign-off items are `signoff`'s; the
others come from the project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.085 ns (slow, func); typical +1.452 ns, fast +2.077 ns | `handoff`, signoff |
| partition hold slack | 0 or more | +0.047 ns (slow, shift); +0.058 ns at fast | `handoff`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 98.6 ps | `handoff`, signoff |
| partition utilization | 52% | 51.5% (510,224 um² of cells, 650,899 um² of SRAM on a 1,639.2 x 1,375.92 um core) | `handoff`, signoff |
| top setup slack | 0 or more at every corner | +0.006 ns (slow, output setup of `vid2_data[4]` against `vid2_clk`); +0.106 ns inside the block; typical +0.099 ns, fast +0.153 ns | `handoff`, signoff |
| top hold slack | 0 or more | +0.013 ns (fast, `s_axis_tvalid`); slow +0.060 ns on the window, +0.069 ns inside; shift output hold +0.373 ns | `handoff`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `handoff`, signoff |
| top fanout | at most 8 | 8 at most | `handoff`, signoff |
| top clock-pin slew at typical | at most 150 ps | 120.8 ps | `handoff`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | `clk_core` 0.316 ns, `clk_video` 0.125 ns; shift 0.319 ns (slow) | `handoff`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.180 to +0.234 ns, worst margin +0.016 ns (`vid2`); fast: -0.073 to +0.087 ns, margin +0.163 ns or more | `handoff`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.801 to 6.274 ns, skew 1.473 ns (slow) | `handoff`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 2.925 to 3.788 ns, skew 0.863 ns (slow) | `handoff`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup -0.221 ns, hold -0.025 ns (slow, func); hold -0.069 ns (slow, shift), -0.051 ns (fast, func), -0.063 ns (fast, shift) | `handoff`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `handoff`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.092%; top 0.486% | `handoff`, signoff |
| current density | within the LEF's DC limits | worst 0.211 of the limit (top), 0.167 (partition) | `handoff`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `handoff`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 17.89% (idle 13.65 mW against 76.29 mW of standard-cell power, typical corner, extracted parasitics; every root gate closed while idle) | `handoff`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls | `handoff`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `handoff`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `handoff`, signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | 0 gates over 220, worst 200.6 | `handoff`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `handoff`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `handoff`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `handoff`, signoff |
| mutants, all modules | 26 of 30 | partition 26; top 23 (open) | `handoff`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `handoff`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,298 at synthesis, partition 17,165 | `handoff`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `handoff`, signoff |

## Open items

Each miss stands in `signoff/pending` with its figure and reason.

- Top mutants 23 of 30 against 26. Three of the seven survivors are proved
  to change no port; the other four are listed with their reasons in
  `runs/mutants.rst`.
- Clock insertion and skew over the whole block, measured flat:
  `clk_core` 6.274 ns and 1.473 ns, `clk_video` 0.863 ns of skew (limits
  5.1/0.7 and 0.5 ns); flat setup -0.221 ns, hold -0.025 ns in func and
  -0.069 ns in shift at slow. The top's trunk is aligned to the latest
  register arrival in the partition views, and the partition's own
  register skew after routing is over 1 ns against about 0.2 ns at its
  clock tree stage.
- Idle power is 17.89% of full load against 15%. Every root gate is closed
  while idle; most of what is left is clock tree up to the gates: 5.12 mW
  in the partitions' core trees, 3.55 mW in the top's core tree and 0.70 mW
  in its core trunk (`runs/idle_gate.rst`).
- The forwarded clock's window is met with little to spare at the slow
  corner: +0.006 ns on the late side in `signoff`'s output setup and
  +0.016 ns in the skew report. A trim of `sg13g2_inv_1` and `sg13g2_inv_8`
  centred it better in a scratch run (+0.028 and +0.017 ns) and is not in
  the flow (`runs/top_timing_closure.rst`).
- The top's sign-off verdict of run `handoff` itself is FAIL, on the
  functional scan inputs that had no `[[crossing]]` entry; the entry came
  after the run, and the verdict of SIGNOFF OPEN comes from `signoff` run
  again on the same layout.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` was not run: `signoff --release` allows nothing open, and
  the top is not signed off. The partition's release bars passed on its
  own.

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

Every flow stage runs on seven threads (`FLOW_THREADS`), and a layout
repeats exactly only at the same count. Build results go to `build/`,
which is never committed. Each flow stage saves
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
