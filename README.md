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

The picture shows the routed block top of run `spacing` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `spacing`: `make signoff` once, from
23:09 to 01:51 UTC, in a clean clone of commit `39b7f82` with an empty
`build/` and an empty home folder, on seven flow threads and
`SIGNOFF_THREADS=12` (`runs/depkt_signoff.rst`, section Run `spacing`).
The flow has changed since that commit; see Flow after run `spacing`
below.

**Partition.** `signoff` gave **SIGNOFF OPEN** on the mutants alone (25 of
30 against 26): 26 checks passed. Setup +0.128 ns (slow, functional), hold
+0.019 ns (fast, functional; +0.121 ns at slow in shift mode), clock-pin
slew 101.8 ps at the typical corner, IR drop 0.067%, utilization 51.5%, DRC
0 markers, LVS pass.

**Top.** `signoff` gave **SIGNOFF OPEN**: 27 checks passed; the mutants
stay open at 25 of 30 (control logic 17 of 20), and the levels check is
open because the partition's run is open rather than signed off. Every
slack meets: setup +0.066 ns (slow, functional) and hold +0.013 ns (fast,
both modes), with the forwarded-window output setup and hold of every
channel. Clock-pin slew 127.9 ps, port skew 0.246 ns, DRC 0 markers, LVS
pass, IR drop 0.352%, power 72.84 mW at full load.

What run `spacing` changed against run `fit`: the flow after run `fit`
(the partition's video tree balanced at its own scale, the eco stage's
constraints read again after its extraction, the top's video trees
balanced at their own scale) and 500 um between the partition's tree
buffers. The partition's shift-mode hold miss of run `fit` is gone, the
flat video skew meets (0.388 ns, 0.580 ns in run `fit`), and the latest
core register arrives 0.29 ns earlier.

Of the project's own checks, the four-state reset simulation, the long
simulation, the scan shift of both levels, the forwarded-clock script
(worst margin +0.062 ns, channel 1 at slow), idle power (9.94% of full
load), the ready bound, the strict antenna deck (no gate at 200 or more),
the channels between partitions (39.60 um), TopMetal2 spacing and current
density pass. Flat timing meets every slack and the video clock's
insertion and skew, and fails on two core clock figures at slow:
`clk_core` skew 0.738 ns (limit 0.7; 0.711 ns in run `fit`) and insertion
5.431 to 6.168 ns (limit 5.1 ns; 6.458 ns in run `fit`).
`scripts/signoff.sh` ended with 12 passed and 3 failed: the two sign-off
steps, which pass only on SIGNOFF PASS, and flat timing.

### Flow after run `spacing`

Commit `4f622a9` changes the clock tree stage of both levels on what run
`spacing` and scratch trials on its placement showed
(`runs/clock_calibration.rst`), commit `00ce3f7` works round a global
router fault that it met, and commit `616fbf7` adds a buffer at the core
clock pin. Run `twopass` (`make signoff` from a clean clone of `00ce3f7`,
moved forward to `daf8af0` at 02:22 while the partition was being routed,
before any top stage) had not ended when this was written. So far it gave
(`runs/depkt_signoff.rst`, section Run `twopass`):

- Partition **SIGNOFF OPEN** on the mutants alone, 26 checks passed: setup
  +0.107 ns, hold +0.041 ns, clock-pin slew 107.2 ps, utilization 51.7%.
- Top **SIGNOFF FAIL**: 24 checks passed; routing, LVS and parasitics
  failed on one open net (below), the mutants and the levels check are
  open. Setup +0.057 ns, hold +0.027 ns, clock-pin slew 133.0 ps, port
  skew 0.259 ns.
- The project's flat timing script, run on its sign-off netlists and
  parasitics while the top's sign-off ran: flat core skew **0.528 ns**
  (limit 0.7 ns; 0.738 ns in run `spacing`), insertion 5.666 ns (limit
  5.1 ns; 6.168 ns), video skew 0.309 ns, every slack met. It failed on
  the insertion and on one net without parasitics: the eco stage's
  incremental route left the net from a forwarded-window delay cell to
  `vid1_data[9]`'s output buffer without a wire. Commit `8364665` makes
  the eco stage stop on such a net; the cause is not fixed.

The changes after run `spacing`:

- The clock wire estimate misses each branch by its own amount: at the top
  from 0.33 ns early (the register block's group) to 0.18 ns late (the
  ingress group), in the partition from 0.18 ns early to 0.26 ns late. The
  tree stage of each level now builds, routes and extracts a first tree in
  processes of its own, writes each clock pin's routed arrival less its
  estimate, and balances its own tree on the estimate with those
  corrections. On run `spacing`'s placement the routed partition's core
  registers then spread 0.251 ns between the 1st and 99th percentiles
  (0.502 ns in one pass) and the top's 0.184 ns (0.383 ns).
- The top upsizes its tree buffers a step a round until no driver that can
  grow sees over 0.2 ns of slew at its loads.
- Commit `616fbf7` drives the `clk_core` port's loads from one
  `sg13g2_buf_16` beside its pin. In run `spacing` the port's driver model
  took 0.435 ns into 0.325 pF of trunk, tree root and test line wire; with
  the buffer the partitions' pins arrived 0.3 ns earlier in a scratch trial
  (`runs/top_clocks.rst`, section Faster core trunk).
- Commit `00ce3f7` leaves the setup repair's buffer chains in place in the
  partition's global route stage, as the top's already did: taking them out
  after the global route stopped run `calibrate`'s partition with a
  segmentation fault in the global router, twice on the same tree
  (`runs/depkt_signoff.rst`, section Run `calibrate`). From that tree the
  stage ends at setup -0.541 ns on its estimate, against -0.250 ns in run
  `spacing` with the chains taken out.

Records of this round: `runs/depkt_signoff.rst` (sections Run `spacing`,
Run `calibrate` and Run `twopass`), `runs/clock_calibration.rst`,
`runs/top_clocks.rst` (section Faster core trunk), `runs/skew_report.rst` (run `spacing`),
`runs/signoff.csv` (run `spacing`'s record, written by sign-off; release
1.1's stays at its tag) and the run table `runs/runs.csv`. Figures marked as
estimates rest on the flow's own RC estimates, on ideal clocks or on
synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. No RTL changed in this round.

## Targets against results

Every figure is from run `spacing` (`make signoff` from a clean clone of
`39b7f82`). Sign-off items are `signoff`'s; the others come from the
project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.128 ns (slow, func); shift +0.298 ns; typical +1.678 ns, fast +2.244 ns | `spacing`, signoff |
| partition hold slack | 0 or more | +0.019 ns (fast, func), +0.020 ns (fast, shift); +0.121 ns (slow, shift) | `spacing`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 101.8 ps | `spacing`, signoff |
| partition utilization | 52% | 51.5% (510,788 um² of cells, 650,899 um² of SRAM) | `spacing`, signoff |
| top setup slack | 0 or more at every corner | +0.066 ns (slow, func); typical +0.133 ns, fast +0.167 ns; every forwarded window's output setup meets | `spacing`, signoff |
| top hold slack | 0 or more | +0.013 ns (fast, both modes); +0.052 ns at slow; every forwarded window's output hold meets | `spacing`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `spacing`, signoff |
| top fanout | at most 8 | 8 at most | `spacing`, signoff |
| top clock-pin slew at typical | at most 150 ps | 127.9 ps | `spacing`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.246 ns at worst (slow) | `spacing`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.188 to +0.174 ns, worst margin +0.062 ns (`vid1`); fast: -0.076 to +0.073 ns, margin +0.174 ns or more | `spacing`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.431 to 6.168 ns, skew 0.738 ns** (slow) | `spacing`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.527 to 3.915 ns, skew 0.388 ns (slow) | `spacing`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.066 ns, hold +0.052 ns (slow, func); setup +0.167 ns, hold +0.013 ns (fast, func); shift hold +0.013 ns (fast) | `spacing`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `spacing`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.067%; top 0.352% | `spacing`, signoff |
| current density | within the LEF's DC limits | worst 0.214 of the limit (top), 0.228 (partition) | `spacing`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `spacing`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 9.94% (typical corner, extracted parasitics) | `spacing`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, under injected queue stalls | `spacing`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `spacing`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `spacing`, signoff |
| antenna, strict form of the kit's deck | ratio at most 220 | no gate at 200 or more, on the top's GDS with its partitions | `spacing`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `spacing`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `spacing`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `spacing`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `spacing`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `spacing`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `spacing`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `spacing`, signoff |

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
  decided none of the partition's survivors 8, 22 and 30.
- Core clock skew over the whole block, measured flat: 0.738 ns at slow in
  run `spacing` against 0.7 ns (0.711 ns in run `fit`, 1.565 ns in run
  `guard`). Each partition spreads 0.557 ns and the trunk reaches the
  partitions 0.18 ns apart (`runs/depkt_signoff.rst`, section Run
  `spacing`). The flow after run `spacing` balances both levels' trees on
  the routed arrivals of a first tree, which halved the routed spread of
  both levels in scratch trials (`runs/clock_calibration.rst`); `make
  signoff` has not run on it. The trunk's routing still moves the taps by
  about 0.1 ns from one route to the next, and the top's five latest
  registers (the register read path's status pipes and `u_loss.read_data`)
  arrive 0.25 ns after the top's 99th percentile on leaves that carry 1.2
  to 1.7 mm of wire, which the padding pass leaves alone.
- Core clock insertion, measured flat: 5.431 to 6.168 ns at slow against
  5.1 ns, after three attempts (the partition's root delay chains turned
  off, the clock estimates fitted to the routed extraction, 500 um between
  the partition's tree buffers). The trunk from the west pin takes 2.9 ns
  to the partitions' pins and the partition's tree 3.2 ns to its latest
  register. A buffer beside the core clock pin took 0.3 ns off the
  partitions' pins in a scratch trial and is in the flow after run
  `spacing`; it would still leave about 5.9 ns. It stands in
  `signoff/pending`.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean on its estimate; its settings expect
  routing to bring them to about 0.1 ns ahead. On run `guard`'s routed top
  they arrived 0.237 to 0.016 ns ahead; runs `fit` and `spacing` were not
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
- Cells that the eco stage adds on the forwarded clock's path are left
  unrouted by the incremental global router, so the window centring adds
  cells on data bits only (`runs/depkt_signoff.rst`, section Run `gated`).
  In run `twopass` a net from such a cell on a data bit (`vid1_data[9]`)
  was left unrouted too; the eco stage now stops on any signal net without
  a wire, so until the cause is fixed a run that meets it stops there.
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` was not run on run `spacing`. It allows nothing open, so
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
