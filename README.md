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

The picture shows the routed block top of run `replay` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `replay`: `make signoff` once, from
05:03 to 08:09 UTC, in a clean clone of commit `fc3b680` with an empty
`build/` and an empty home folder, on seven flow threads and
`SIGNOFF_THREADS=12` (`runs/depkt_signoff.rst`, section Run `replay`).

**Partition.** `signoff` gave **SIGNOFF OPEN** on the mutants alone (25 of
30 against 26): 26 checks passed. Setup +0.107 ns (slow, functional), hold
+0.041 ns (fast, both modes), clock-pin slew 107.2 ps at the typical
corner, IR drop 0.065%, utilization 51.7%, DRC 0 markers, LVS pass.

**Top.** `signoff` gave **SIGNOFF OPEN**: 27 checks passed; the mutants
stay open at 25 of 30 (control logic 17 of 20), and the levels check is
open because the partition's run is open rather than signed off. Every
slack meets: setup +0.057 ns (slow, functional) and hold +0.028 ns (fast,
both modes), with the forwarded-window output setup and hold of every
channel. Clock-pin slew 133.0 ps, port skew 0.259 ns, DRC 0 markers, LVS
pass, IR drop 0.352%, power 72.92 mW at full load.

Of the project's own checks, the four-state reset simulation, the long
simulation, the scan shift of both levels, the forwarded-clock script
(worst margin +0.067 ns), idle power (10.10% of full load), the ready
bound, the strict antenna deck (worst ratio 203.8, none over 220), the
channels between partitions (39.60 um), TopMetal2 spacing and current
density pass. Flat timing meets every slack, the core clock's skew
(0.529 ns, limit 0.7 ns; 0.738 ns in run `spacing`) and the video clock's
insertion and skew, and fails on the core clock's insertion alone: 5.666 ns
at slow against 5.1 ns. `scripts/signoff.sh` ended with 12 passed and 3
failed: the two sign-off steps, which pass only on SIGNOFF PASS, and flat
timing.

What changed since run `spacing`, the last run of the whole flow before this round that ended:

- Each level's clock tree stage builds, routes and extracts a first tree in
  processes of its own, writes each clock pin's routed arrival less its
  estimate, and balances its own tree on the estimate with those
  corrections (`runs/clock_calibration.rst`). The clock wire estimate had
  missed each branch by its own amount: at the top from 0.33 ns early to
  0.18 ns late, in the partition from 0.18 ns early to 0.26 ns late. The
  top also upsizes its tree buffers a step a round. This took the flat core
  skew from 0.738 ns to 0.529 ns.
- The `clk_core` port drives its loads through one `sg13g2_buf_16` beside
  its pin (`runs/top_clocks.rst`, section Faster core trunk).
- The partition's global route stage leaves the setup repair's buffer
  chains in place, as the top's already did, because taking them out
  stopped the global router with a segmentation fault (run `calibrate`).
- The eco stage centres the forwarded-clock windows by trials in a step of
  its own and then makes only the changes that it kept inside its
  incremental route. The global router had left a net made after trial
  cells were taken out without guides, which failed run `twopass`'s top on
  routing, LVS and parasitics (`runs/depkt_signoff.rst`, section Window
  nets in the eco stage). The stage also stops on any signal net left
  without a wire.

Records of this round: `runs/depkt_signoff.rst` (sections Run `spacing`,
Run `calibrate`, Run `twopass`, Window nets in the eco stage and Run
`replay`), `runs/clock_calibration.rst`, `runs/top_clocks.rst`,
`runs/mutants.rst` (section Reader under bank contention),
`runs/skew_report.rst` and `runs/signoff.csv` (run `replay`'s record,
written by sign-off; release 1.1's stays at its tag) and the run table
`runs/runs.csv`. Figures marked as estimates rest on the flow's own RC
estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. No RTL changed in this round.

## Targets against results

Every figure is from run `replay` (`make signoff` from a clean clone of
`fc3b680`). Sign-off items are `signoff`'s; the others come from the
project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.107 ns (slow, func); shift +0.308 ns; typical +1.531 ns, fast +2.156 ns | `replay`, signoff |
| partition hold slack | 0 or more | +0.041 ns (fast, both modes); +0.117 ns (slow, shift) | `replay`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 107.2 ps | `replay`, signoff |
| partition utilization | 52% | 51.7% (515,885 um² of cells, 650,899 um² of SRAM) | `replay`, signoff |
| top setup slack | 0 or more at every corner | +0.057 ns (slow, func); typical +0.128 ns, fast +0.166 ns; every forwarded window's output setup meets | `replay`, signoff |
| top hold slack | 0 or more | +0.028 ns (fast, both modes); +0.057 ns at slow; every forwarded window's output hold meets | `replay`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `replay`, signoff |
| top fanout | at most 8 | 8 at most | `replay`, signoff |
| top clock-pin slew at typical | at most 150 ps | 133.0 ps | `replay`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.259 ns at worst (slow) | `replay`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.183 to +0.183 ns, worst margin +0.067 ns (`vid1`, `vid3`); fast: -0.073 to +0.074 ns, margin +0.176 ns or more | `replay`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.138 to 5.666 ns** (insertion missed), skew 0.529 ns (slow) | `replay`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.689 to 3.998 ns, skew 0.309 ns (slow) | `replay`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.057 ns, hold +0.057 ns (slow, func); setup +0.166 ns, hold +0.028 ns (fast, func); shift hold +0.028 ns (fast) | `replay`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `replay`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.065%; top 0.352% | `replay`, signoff |
| current density | within the LEF's DC limits | worst 0.220 of the limit (top), 0.218 (partition) | `replay`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `replay`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.10% (typical corner, extracted parasitics) | `replay`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, under injected queue stalls | `replay`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `replay`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `replay`, signoff |
| antenna, strict form of the kit's deck | ratio at most 220 | worst 203.8; six gates at 200 or more, none over 220, on the top's GDS with its partitions | `replay`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `replay`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `replay`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `replay`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `replay`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `replay`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `replay`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `replay`, signoff |

## Open items

Each target missed after several attempts stands in `signoff/pending` with
its figure and reason.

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
  decided none of the partition's survivors 8, 22 and 30. The case
  `contention`, kept outside the twelve runs, holds the write queue's head
  on the reader's bank at the full ingress rate and passes on the RTL and
  on survivor 30 (`runs/mutants.rst`, section Reader under bank
  contention).
- Core clock insertion, measured flat: 5.666 ns at slow against 5.1 ns in
  run `replay`, after four attempts (the partition's root delay chains
  turned off, the clock estimates fitted to the routed extraction, 500 um
  between the partition's tree buffers, a buffer beside the core clock
  pin). The trunk from the west-edge pin reaches the partitions' pins at
  2.54 to 2.60 ns, and the partition's tree, with a root gate and leaf
  gates under it and eight sinks at most on a buffer, takes about 3 ns more.
  It stands in `signoff/pending`. The flat core skew now meets (0.529 ns).
- The mutants also kept both levels open in run `replay`, so `make signoff`
  from a clean checkout has not yet given SIGNOFF PASS at either level.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean on its estimate; its settings expect
  routing to bring them to about 0.1 ns ahead. On run `guard`'s routed top
  they arrived 0.237 to 0.016 ns ahead; runs `fit`, `spacing` and `replay` were not
  measured. Shift timing and port skew pass.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- Taking the setup repair's buffer chains out after a global route stops
  OpenROAD with a segmentation fault in the global router on some trees;
  both levels' global route stages leave the chains in place, so they are
  left to the later stages' repairs.
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- The global router loses a net that is made after trial cells were taken
  out in the same incremental route (run `twopass`, `runs/depkt_signoff.rst`,
  section Window nets in the eco stage). The eco stage now runs the window
  trials outside its incremental route, adds cells on data bits only, as it
  did since run `gated`, and stops on any signal net left without a wire.
  Whether cells on the forwarded clock's path would now route was not
  tried.
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` was not run on run `replay`. It allows nothing open, so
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
