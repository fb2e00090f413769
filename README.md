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

The picture shows the routed block top of run `wired` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

This is **release 1.1**: the commit whose README states it, after run
`wired` below. It replaces release 1.0 (tag `release-1.0`), whose Liberty
views of both levels held no wire delay at all, so that the top had been
built and signed off against partition delays that were too short
(`runs/timing_views.rst`). Never use views written before commit `6b75a7b`.

The block is **not signed off**. The partition `depkt_channel` is signed
off (SIGNOFF PASS), and its release bars pass. The top `depkt` passes every
check of `signoff` but one: mutants, 23 of 30 caught against 26, which
stays open in `signoff/pending`; its verdict is SIGNOFF OPEN, and its
release bars fail on that item alone. Of the project's own checks, flat
timing fails on the core clock's insertion and skew, and idle power fails.
These three targets stay missed after the attempts recorded in
`runs/mutants.rst`, `runs/top_clocks.rst`, `runs/top_clock_groups.rst`,
`runs/top_timing_closure.rst`, `runs/timing_views.rst` and
`runs/idle_gate.rst`, and stand in `signoff/pending` with their best
figures. The release is handed over from the routed layout of run `wired`.

The figures below are those of run `wired`: `make signoff`, run once as one
command from a clean checkout of commit `0b664fd` with an empty home
folder, on seven flow threads (19:42 to 22:52 UTC, 3 hours 10 minutes). It synthesized and
built both levels to GDS, wrote the views, ran `signoff` on both levels
with `--record` and then the project's own checks. The partition's
sign-off took 17 minutes, the top's 55 minutes and the own checks
27 minutes. `make views` ran once more, as one command, from a
second clean checkout of the same commit (1 hour 25 minutes). Both runs
wrote the same 25 files, apart from the date stamps in the GDS and SPEF
headers. The release bars (`make release`, that is `signoff run --release`
on each level) then ran on run `wired`'s build folder.

**Partition.** `signoff` gave **SIGNOFF PASS**, 27 checks passed: setup
+0.085 ns and hold +0.047 ns at the worst corner, clock-pin slew 98.6 ps at
the typical corner, utilization 51.5%, DRC with no marker, LVS, antennas, IR
drop 0.092%, equivalence, the bench, gate simulation, coverage and mutants
(26 of 30). Its release bars passed (28 checks, with the recorded figures
compared). Its routed netlist is identical to that of run `handoff`; its
views changed.

**Top.** `signoff` gave **SIGNOFF OPEN**: 28 checks passed, and mutants
stay open (`runs/signoff.csv`, `runs/depkt_signoff.rst`, section Run
`wired`). Setup is +0.020 ns at the slow corner and output setup on the
forwarded window +0.035 ns; hold is +0.034 ns (fast, shift); clock-pin slew
131.5 ps; fanout 8 at most; DRC 0 markers; LVS pass; IR drop 0.492%. Its
release bars (`signoff run signoff/depkt.toml --release`) gave SIGNOFF FAIL
on mutants alone: 29 checks passed, and the 20 recorded figures matched.

What changed since release 1.0 (`runs/timing_views.rst`):

- The view step ran `extract_parasitics` and never read the result back,
  so every Liberty view was timed without wires: the partition's slow view
  put its latest register 2.635 ns behind `clk_core`, where its routed
  layout has 3.686 ns. The views now carry the extraction, with its
  capacitance scaled for the corner as sign-off scales it. The top built on
  them meets the partitions' real insertion, and its sign-off slack now
  agrees with flat timing of both netlists.
- The top estimates its clock wires with Metal5's resistance and
  capacitance scaled by 1.6, fitted to the routed extraction of run
  `handoff`, where the partitions' clock pins had arrived up to 0.67 ns
  later than estimated.
- Flat timing no longer checks the D pins of scan flip-flops whose SCE the
  mode holds at 1, which load SCD. Every shift-mode hold miss of the scratch
  run had been such a pin; the SCD paths hold.
- Proofs now back the last two top survivors said to change no output
  (`runs/mutants.rst`, section Proofs of two survivors).

The own checks of run `wired`: the four-state reset simulation, the long
simulation into the second 1080i field, the scan shift through every chain
of both levels, the forwarded-clock window (worst margin +0.045 ns), the
ingress ready bound, the strict antenna deck on the top's GDS (worst ratio
200.6, none over 220), the channels between partitions (39.60 um),
TopMetal2 spacing (10.0 um worst) and current density (0.259 of the limit
at the top, 0.167 in the partition) pass. Flat timing fails on the core
clock's insertion and skew alone, and idle power fails (open items below).
`scripts/signoff.sh` ends with 12 passed and 3 failed, the third being the
top's sign-off step, which passes only on SIGNOFF PASS.

Records of this round: `runs/timing_views.rst`, `runs/depkt_signoff.rst`
(section Run `wired`), `runs/skew_report.rst`, `runs/idle_gate.rst`
(section Measured on run `wired`), `runs/mutants.rst`, `runs/signoff.csv`
and the run table `runs/runs.csv`. Figures marked as estimates rest on the
flow's own RC estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the three RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. This round changed no RTL.

## Targets against results

Every figure is from run `wired` (`make signoff` from a clean checkout of
`0b664fd`) unless another run is named. Sign-off items are `signoff`'s; the
others come from the project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.085 ns (slow, func); typical +1.452 ns, fast +2.077 ns | `wired`, signoff |
| partition hold slack | 0 or more | +0.047 ns (slow, shift); +0.058 ns at fast | `wired`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 98.6 ps | `wired`, signoff |
| partition utilization | 52% | 51.5% (510,224 um² of cells, 650,899 um² of SRAM on a 1,639.2 x 1,375.92 um core) | `wired`, signoff |
| top setup slack | 0 or more at every corner | +0.020 ns (slow, `u_dispatch.u_repeater_west.credit_returned[0]` to `u_parser.header_row[18]`); output setup on the forwarded window +0.035 ns (`vid2_data[12]`); typical +0.117 ns, fast +0.164 ns | `wired`, signoff |
| top hold slack | 0 or more | +0.034 ns (fast, shift); functional +0.051 ns (fast), +0.055 ns (slow, output hold of `vid2_data[16]`); shift output hold +0.151 ns (slow) | `wired`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `wired`, signoff |
| top fanout | at most 8 | 8 at most | `wired`, signoff |
| top clock-pin slew at typical | at most 150 ps | 131.5 ps | `wired`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | `clk_core` 0.339 ns, `clk_video` 0.110 ns; shift 0.334 ns (slow) | `wired`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.185 to +0.205 ns, worst margin +0.045 ns (`vid2`); fast: -0.075 to +0.076 ns, margin +0.174 ns or more | `wired`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 5.509 to 6.992 ns, skew 1.482 ns (slow) | `wired`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.442 to 3.893 ns, skew 0.452 ns (slow) | `wired`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.020 ns, hold +0.055 ns (slow, func); hold +0.057 ns (slow, shift), +0.043 ns (fast, func), +0.051 ns (fast, shift) | `wired`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `wired`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.092%; top 0.492% | `wired`, signoff |
| current density | within the LEF's DC limits | worst 0.259 of the limit (top), 0.167 (partition) | `wired`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `wired`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 18.01% (idle 13.72 mW against 76.17 mW of standard-cell power, typical corner, extracted parasitics; every root gate closed while idle) | `wired`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls | `wired`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `wired`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `wired`, signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | 0 gates over 220, worst 200.6 | `wired`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `wired`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `wired`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `wired`, signoff |
| mutants, all modules | 26 of 30 | partition 26; top 23 (open) | `wired`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `wired`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,298 at synthesis, partition 17,165 | `wired`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `wired`, signoff |

## Open items

Each miss stands in `signoff/pending` with its figure and reason.

- Top mutants 23 of 30 against 26. Five of the seven survivors change no
  output, each with a proof in `tb/formal` (one of them by k-induction
  alone, its PDR run timed out); one needs 2^24 datagrams, and one moves
  only a relock time that the specification leaves free
  (`runs/mutants.rst`). `signoff`'s own proofs do not decide the five, with
  more time either.
- Core clock insertion and skew over the whole block, measured flat:
  5.509 to 6.992 ns and 1.482 ns at slow (limits 5.1 and 0.7 ns). Each
  partition spreads its registers over 0.816 ns after routing, because its
  tree nets detour around the SRAM rows (the root net of the gated core tree
  is routed 3.3 times its half perimeter), the partitions' clock pins arrive
  up to 0.374 ns apart, and the top now meets the partitions' real
  insertion (`runs/timing_views.rst`). The next attempt starts at the
  partition's clock routing and needs a new partition layout.
- Idle power is 18.01% of full load against 15%. Every root gate is closed
  while idle; most of what is left is clock tree up to the gates: 5.12 mW
  in the partitions' core trees, 3.56 mW in the top's core tree and 0.74 mW
  in its core trunk (`runs/idle_gate.rst`).
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean (0.812 ns at that stage), but on the
  routed layout of run `wired` they arrive 0.071 to 0.239 ns ahead of it.
  Shift timing and port skew pass (0.334 ns against 1.2 ns), so the aim is
  not held after routing rather than missed (`doc/integration.rst`).
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- The top's release bars fail on its mutants, so `make release` fails at
  the top; the partition's release bars pass.
- Release 1.0's Liberty views of both levels carry no wire delay
  (`runs/timing_views.rst`); they are withdrawn by this release.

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
