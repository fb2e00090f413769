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

The picture shows the routed block top of run `fit` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `fit`: `make signoff` once, from 18:12
to 21:39 UTC, in a clean clone of commit `cb3b952` with an empty `build/`
and an empty home folder, on seven flow threads and `SIGNOFF_THREADS=12`
(`runs/depkt_signoff.rst`, section Run `fit`). The flow has changed since
that commit; see Flow after run `fit` below.

**Partition.** `signoff` gave **SIGNOFF FAIL**: 25 checks passed; slack
failed on shift-mode output hold at slow, -0.029 ns on `pix_data[4]` (two
of 59 endpoints), and the mutants stay open at 25 of 30 against 26. Setup
+0.146 ns (slow), functional hold +0.049 ns (fast), clock-pin slew 121.9 ps
at the typical corner, IR drop 0.071%, utilization 51.8%, DRC 0 markers,
LVS pass. Run `guard`'s partition had passed the same hold.

**Partition at commit `6c93643`.** Run `video` built the partition alone
with the flow after run `fit` (below), from a clean clone with an empty
`build/` and home folder, 21:48 to 22:48 UTC, and ran its sign-off:
**SIGNOFF OPEN** on the mutants alone (25 of 30), 27 checks passed. Setup
+0.205 ns (slow), hold +0.052 ns (fast, shift; +0.061 ns at slow in shift),
clock-pin slew 108.2 ps, IR drop 0.064%, utilization 51.6%, DRC 0 markers,
LVS pass (`runs/depkt_signoff.rst`, section Run `video`). The top has not
been built on it.

**Top.** `signoff` gave **SIGNOFF FAIL** on the levels check alone, since
the partition's run failed: 27 checks passed, and the mutants stay open at
25 of 30 (control logic 17 of 20). Every slack meets: setup +0.058 ns
(slow, functional) and hold +0.045 ns (fast, both modes), with the
forwarded-window output setup and hold of every channel. Clock-pin slew
122.5 ps, port skew 0.265 ns, DRC 0 markers, LVS pass, IR drop 0.367%,
power 73.94 mW at full load.

What run `fit` changed (commit `cb3b952`, against run `guard`):

- The partition's flow estimates its clock wires on Metal3 at 1.25 times
  its layer values, fitted to its routed extraction. Its core registers
  now spread 0.54 ns after the eco stage (0.85 ns) and setup rose to
  +0.146 ns (+0.051 ns). The same estimate put the video tree's padded
  branches late (spread 0.42 ns, 0.25 ns before), and with them the
  shift-mode hold miss above.
- The top balances its core trees, core taps and core alignment at 1.9
  times Metal5's values, which fit its routed core trunk, and upsizes every
  tree buffer whose loads see over 0.2 ns of slew before balancing. The
  core taps came within 0.17 ns of each other (0.29 ns) and the latest top
  register fell from 6.758 to 6.457 ns.

Of the project's own checks, the four-state reset simulation, the long
simulation, the scan shift of both levels, the forwarded-clock script
(worst margin +0.060 ns, channel 3 at slow), idle power (10.23% of full
load), the ready bound, the strict antenna deck (two gates at 200.6 inside
the partition, under 220), the channels between partitions (39.60 um),
TopMetal2 spacing and current density pass. Flat timing meets every
slack and fails on three clock figures at slow: `clk_core` skew 0.711 ns
(limit 0.7; 1.565 ns in run `guard`), `clk_core` insertion 5.748 to
6.458 ns (limit 5.1 ns) and `clk_video` skew 0.580 ns (limit 0.5; 0.447 ns
in run `guard`). `scripts/signoff.sh` ended with 12 passed and 3 failed:
the two sign-off steps, which pass only on SIGNOFF PASS, and flat timing.

### Flow after run `fit`

Commit `6c93643`, after run `fit`, changes the flow on what run `fit`
showed. None of it has been through `make signoff`; the partition's part
went through run `video` and each part through the scratch trials named:

- The partition balances its video tree on Metal3 at its own values, which
  fit its routed video registers within 0.048 ns RMS
  (`runs/partition_clock_sides.rst`, section Run `fit`).
- The eco stage reads its constraints again once its extraction is
  annotated, so that the port budgets' reference register sits at the mean
  of the extracted clock arrivals. Read before any wire, the reference
  arrived 0.09 ns (run `fit`) and 0.39 ns (a trial) ahead of sign-off's
  mean, and the eco stage repaired the partition's `pix_data` hold against
  it. With both changes a trial from run `fit`'s placement passed all 39
  slack items of the partition's sign-off (`signoff run ... --only
  slack`): setup +0.205 ns, hold +0.052 ns, the shift-mode hold at slow
  +0.061 ns.
- The top balances its video trees at 1.25 times Metal5's values (video
  taps 0.029 ns apart against 0.115 ns in a trial from run `guard`'s
  placement), reads the slews of its upsizing step at the core trees'
  scale, and the forwarded-window step stops when no bit holds the
  earliest edge (run `fit`'s log showed one empty step). A trial of the
  top's eco stage with the new reference ran to setup +0.104 ns and hold
  +0.033 ns on its extraction (`runs/top_clocks.rst`, section Clock
  estimates fitted per clock).

Records of this round: `runs/depkt_signoff.rst` (section Run `fit`),
`runs/top_clocks.rst` (sections Clock estimates fitted per clock and Flat
core clock arrivals in run `fit`), `runs/partition_clock_sides.rst`
(section Run `fit`), `runs/depkt_signoff.rst` (section Run `video`),
`runs/skew_report.rst` (run `fit`),
`runs/signoff.csv` (run `fit`'s record, written by sign-off; release 1.1's
stays at its tag) and the run table `runs/runs.csv`. Figures marked as
estimates rest on the flow's own RC estimates, on ideal clocks or on
synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. No RTL changed in this round.

## Targets against results

Every figure is from run `fit` (`make signoff` from a clean clone of
`cb3b952`). Sign-off items are `signoff`'s; the others come from the
project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.146 ns (slow, func); shift +0.177 ns; typical +1.580 ns, fast +2.173 ns. Run `video` (`6c93643`, partition alone): +0.205 ns | `fit`, signoff |
| partition hold slack | 0 or more | **-0.029 ns (slow, shift, `pix_data[4]`)**; func +0.049 ns (fast), +0.078 ns (slow). Run `video`: +0.052 ns (fast, shift), +0.061 ns (slow, shift) | `fit`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 121.9 ps | `fit`, signoff |
| partition utilization | 52% | 51.8% (516,416 um² of cells, 650,899 um² of SRAM) | `fit`, signoff |
| top setup slack | 0 or more at every corner | +0.058 ns (slow, func); typical +0.135 ns, fast +0.175 ns; every forwarded window's output setup meets | `fit`, signoff |
| top hold slack | 0 or more | +0.045 ns (fast, both modes); +0.050 ns at slow; every forwarded window's output hold meets | `fit`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `fit`, signoff |
| top fanout | at most 8 | 8 at most | `fit`, signoff |
| top clock-pin slew at typical | at most 150 ps | 122.5 ps | `fit`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.265 ns at worst (slow) | `fit`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.190 to +0.182 ns, worst margin +0.060 ns (`vid3`); fast: -0.080 to +0.065 ns, margin +0.170 ns or more | `fit`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.748 to 6.458 ns, skew 0.711 ns** (slow) | `fit`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.533 to 4.113 ns, **skew 0.580 ns** (slow) | `fit`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.058 ns, hold +0.050 ns (slow, func); setup +0.175 ns, hold +0.045 ns (fast, func); shift hold +0.045 ns (fast) | `fit`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `fit`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.071%; top 0.367% | `fit`, signoff |
| current density | within the LEF's DC limits | worst 0.199 of the limit (top), 0.149 (partition) | `fit`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `fit`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.23% (typical corner, extracted parasitics) | `fit`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, under injected queue stalls | `fit`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `fit`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `fit`, signoff |
| antenna, strict form of the kit's deck | ratio at most 220 | two gates at 200.6 inside the partition, none over 220, on the top's GDS with its partitions | `fit`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `fit`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `fit`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `fit`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `fit`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `fit`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `fit`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `fit`, signoff |

## Open items

Each target missed after several attempts stands in `signoff/pending` with
its figure and reason.

- The partition's shift-mode output hold at slow, -0.029 ns on
  `pix_data[4]` in run `fit`, fails its sign-off and, through the levels
  check, the top's. It has no pending row: it is a regression of run
  `fit`'s clock estimate, and the flow after run `fit` passes it (+0.061 ns
  in run `video`, the partition alone). The top and the flat checks have
  not been run on that partition; a full `make signoff` on `6c93643` is the
  next run.
- Mutants 25 of 30 at both levels against 26 (`runs/mutants.rst`). At the
  top, three of the five survivors change no output, each with a proof in
  `tb/formal` (one of them by k-induction alone), one needs 2^24 datagrams,
  and one moves only a relock time that the specification leaves free. In
  the partition the dispatch gate moved the draw: its new survivor, the
  gate's test enable inverted, holds the gate open and changes no output
  (proved by `tb/formal/aligner_quiet.sby`), where a caught mutant stood
  before, so the partition, signed off in release 1.1, is now open. A rerun
  with `patience = 20` gave the same, because the command's proofs keep
  their CPU limits, and 900 s of ABC's `pdr` on the command's own models
  decided none of the partition's survivors 8, 22 and 30.
- Core clock skew over the whole block, measured flat: 0.711 ns at slow in
  run `fit` against 0.7 ns (1.565 ns in run `guard`, 1.420 ns in run
  `strict`). The partitions spread 0.54 ns each and the trunk reaches them
  0.17 ns apart, after a tree stage that matched the taps within 0.06 ns on
  its estimate (`runs/top_clocks.rst`, section Flat core clock arrivals in
  run `fit`). Matching the taps again on the routed extraction is the next
  step; the flow has no such step.
- Core clock insertion, measured flat: 5.748 to 6.458 ns at slow against
  5.1 ns. The trunk from the west pin takes 2.7 to 2.9 ns to the partitions'
  pins and the partition's tree 3.7 ns on average; a trial with 500 um
  between the partition's tree buffers took 0.45 ns off its latest register
  (`runs/top_clocks.rst`, section Insertion). No run has tried a faster
  trunk.
- Video clock skew, measured flat: 0.580 ns at slow in run `fit` against
  0.5 ns (0.447 ns in run `guard`), from the partition's video spread that
  run `fit`'s estimate widened to 0.42 ns. The flow after run `fit`
  balances the video trees at their own scales (partition video spread
  0.283 ns in a trial and in run `video`); the flat check has not run on
  it.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean on its estimate; its settings expect
  routing to bring them to about 0.1 ns ahead. On run `guard`'s routed top
  they arrived 0.237 to 0.016 ns ahead; run `fit` was not measured. Shift
  timing and port skew pass.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- Cells that the eco stage adds on the forwarded clock's path are left
  unrouted by the incremental global router, so the window centring adds
  cells on data bits only (`runs/depkt_signoff.rst`, section Run `gated`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` was not run on run `fit`. It allows nothing open, so
  both levels' mutants would fail it.
- Release 1.0's Liberty views of both levels carry no wire delay
  (`runs/timing_views.rst`); they are withdrawn.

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
