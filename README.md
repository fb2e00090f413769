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

The picture shows the routed block top of run `aim25` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition, the same in every run since
run `mend`, is in `runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`), which predates the RTL
mends below: partition SIGNOFF PASS, top SIGNOFF OPEN on its mutants alone.
Never use views written before commit `6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `aim25`, the layout of commit
`49a88c6`, which is the flow at the head of `main` (`runs/depkt_signoff.rst`,
section Runs `aim29` and `aim25`). Both levels were laid out again on a
new machine: the partition from synthesis on seven flow threads, the top
from synthesis on six flow threads in a clone, whose top build was then
copied into the checkout with its stage records rewritten (the settings
file it read differed from `49a88c6`'s only in the comment above the core
aim). `signoff` ran with `--record` on both levels, and the project's own
checks by `bash scripts/signoff.sh own`.

**Partition.** `signoff` gave **SIGNOFF OPEN** on the mutants alone (24 of
30 against 26): 27 checks passed. The partition's layout and figures equal
run `mend`'s. Setup +0.178 ns (slow, functional), hold +0.047 ns (fast,
both modes), clock-pin slew 121 ps at the typical corner, IR drop 0.075%,
DRC 0 markers, LVS pass.

**Top.** `signoff` gave **SIGNOFF OPEN**: open on its mutants (25 of 30 against 26;
control logic 17 of 20) and on the levels check, which takes the
partition's OPEN; 28 checks passed. Every clock pin is
within the 150 ps slew limit at the typical corner in both modes (worst
129.7 ps). Setup +0.060 ns (slow, functional), hold +0.027 ns (slow,
functional), port skew 0.574 ns (shift mode, slow), IR drop 0.368%, DRC pass, LVS pass, power 73.77 mW on the
workload run.

Of the project's own checks, the four-state reset simulation, the video
reset crossing simulation, the long simulation, the scan shift of both
levels, the forwarded-clock script (worst margin +0.037 ns), idle power
(10.85% of full load), the ready bound, the strict
antenna deck, the channels between partitions (39.60 um), TopMetal2
spacing and current density pass: 13 passed, 1 failed. Flat timing fails on
three clock targets: core insertion 5.533 ns against 5.1 ns, core skew
1.075 ns against 0.7 ns and video skew 0.605 ns against 0.5 ns. Core
insertion and video skew are below those of the layout before the RTL
mends (5.949 ns and 0.700 ns); core skew is 0.026 ns over its 1.049 ns.

What changed since run `replay`:

- Six RTL faults were mended (`runs/rtl_faults.rst`): an old pixel at an
  underrun that starts at an odd sample, a timing reference cut by the
  start or the stop of the timing, a loss counter that stopped counting
  after a sender restarted its sequence numbers, an `UNDERRUN` that a video
  reset alone could set through two crossings resolving a cycle apart, an
  `UNLOCK_LIMIT` lowered below a run in progress that did not unlock, and,
  in the top's output stage, a timing reference on `vidN_data` cut when
  `ENABLE` falls. Each has a test that fails on the old RTL and passes on
  the new one; the output stage also has a proof,
  `tb/formal/output_reference.sby`, that fails on the old stage. The
  interface specification states the new rules, with the sequence rule's
  distances.
- The flat timing script judges the clock targets as the requirements
  state them, at the slow corner with OCV: insertion is the latest late
  arrival, and skew the worst pair of flip-flops, late against early, less
  the credit where their clock paths part. Run `replay`'s nominal figures
  (core 5.138 to 5.666 ns, skew 0.529 ns) become, on a clean layout of the
  same commit, 5.949 ns and 1.049 ns, and the video skew 0.700 ns.
- The top's clock trunks stop at each partition pin and evenly between,
  with no repeater at the farthest pin, and drive each pin from a
  `sg13g2_buf_16` tap (`aefff93`). Run `latest`'s padding of the top's
  core registers to their latest was taken back.
- The register gate is split into one copy for each clock group, as the
  ingress and credit gates were, with the top's roots aligned to within
  0.06 ns (`916c0d8`); every `clk_core` sink in no group joins the
  nearest group (`97061b3`); the top's core mean is aimed 0.25 ns below
  the view's latest partition register (`49a88c6`).

Records of this round: `runs/rtl_faults.rst`, `runs/depkt_signoff.rst`
(sections Run `mend`, Runs `enable`, `latest` and `revert`, and Runs
`trunk`, `quick`, `aim`, `align` and `step`, Runs `split` and `free`, and
Runs `aim29` and `aim25`),
`runs/mutants.rst` (section Draw on the mended RTL),
`runs/timing_scripts.rst`, `runs/skew_report.rst` and `runs/signoff.csv`
(written by sign-off for both levels of run `aim25`; release 1.1's record
stays at its tag), `runs/stop_in_reference.rst`
and the run table `runs/runs.csv`. Figures marked as estimates rest on the
flow's own RC estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze). The changes since then each record the report or fault that
called for them in `runs/idle_gate.rst`, `runs/depkt_channel_closure.rst`
and `runs/rtl_faults.rst`.

## Targets against results

Every figure is from run `aim25` (commit `49a88c6`, sign-off and own
checks as given under Status); the partition's figures equal run `mend`'s.
Sign-off items are `signoff`'s; the others come from the project's own
scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.178 ns (slow, func); shift +1.177 ns (slow); typical +1.549 ns, fast +2.161 ns | `aim25`, signoff |
| partition hold slack | 0 or more | +0.047 ns (fast, both modes); +0.156 ns (slow, func) | `aim25`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 121 ps | `aim25`, signoff |
| partition utilization | 52% | 51.5% (510,481 um² of cells, 650,899 um² of SRAM) | `aim25`, signoff |
| partition port skew | 0.5 ns (func), 1.2 ns (shift) | 0.508 ns worst, in shift mode, at slow | `aim25`, signoff |
| top setup slack | 0 or more at every corner | +0.060 ns (slow, func); typical +0.131 ns, fast +0.171 ns; shift +2.161 ns (slow) | `aim25`, signoff |
| top hold slack | 0 or more | +0.027 ns (slow, func); +0.063 ns (fast, both modes) | `aim25`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `aim25`, signoff |
| top clock-pin slew, port skew | at most 150 ps; 0.5 ns (func), 1.2 ns (shift) | slew 129.7 ps (typical), no pin over; port skew 0.574 ns worst, in shift mode, at slow | `aim25`, signoff |
| static IR drop | top 1%, partition 2% | partition 0.075%, top 0.368% | `aim25`, signoff |
| DRC and LVS | no marker | pass at both levels | `aim25`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.213 to +0.180 ns, worst margin +0.037 ns (`vid2`); fast: -0.099 to +0.069 ns, margin +0.151 ns or more | `aim25`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion, flat | at most 5.1 ns (slow, with OCV) | **5.533 ns** latest late arrival, a channel 3 write queue register (partitions 5.019 to 5.533 ns, top 4.906 to 5.484 ns) | `aim25`, scripts/flat_timing.tcl |
| core clock skew, flat | at most 0.7 ns (slow, with OCV) | **1.075 ns** worst pair, a channel 3 write queue register late against a route 3 configuration pipeline stage early, less 0.019 ns of common path credit | `aim25`, scripts/flat_timing.tcl |
| video clock insertion, flat | at most 4.6 ns (slow, with OCV) | 3.959 ns latest late arrival (late 3.694 to 3.959 ns) | `aim25`, scripts/flat_timing.tcl |
| video clock skew, flat | at most 0.5 ns (slow, with OCV) | **0.605 ns** worst pair, parting at the `clk_video` port | `aim25`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.060 ns, hold +0.027 ns (slow, func); setup +0.171 ns, hold +0.047 ns (fast, func); shift hold +0.047 ns (fast) | `aim25`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `aim25`, scripts/partition_report.tcl |
| current density | within the LEF's DC limits | worst 0.221 of the limit (top), 0.155 (partition) | `aim25`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no violation | `aim25`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.85% (typical corner, extracted parasitics) | `aim25`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | pass, under injected queue stalls | `aim25`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `aim25`, signoff bench `burst` |
| antenna, strict form of the kit's deck | ratio at most 220 | pass | `aim25`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass | `aim25`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `aim25`, scripts/reset_sim.sh |
| video reset alone | `UNDERRUN` never set | pass, with the clears 0.1 ns either side of a `clk_core` edge | `aim25`, scripts/control_sim.sh |
| coverage of lines and branches | 90% | partition 99.2% and 98.3%, top 99.5% and 98.6% | `aim25`, signoff |
| mutants, all modules | 26 of 30 | **partition 24, top 25** (open) | `aim25`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `aim25`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,950 in the synthesis statistics, partition 16,990 at synthesis | `aim25`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `aim25`, signoff |

## Open items

Each target missed after several attempts stands in `signoff/pending` with
its figure and reason.

- Mutants 24 of 30 in the partition and 25 of 30 at the top, against 26
  (`runs/mutants.rst`, sections Survivors and Draw on the mended RTL). The
  RTL mends moved the partition's draw, which gained survivor 31, a chain
  clear in the aligner that no bench run reaches (lines 386 and 387 of
  `pgroup_aligner.sv` are never run) and that changes no output of the
  aligner after a core reset (proved by `tb/formal/aligner_segment_valid.sby`).
  The other partition survivors are those of run `replay`. At
  the top, three of the five survivors change no output, each with a proof
  in `tb/formal` (one of them by k-induction alone), one needs 2^24
  datagrams, and one moves only a relock time that the specification
  leaves free. The partition's dispatch gate survivor holds the gate open
  and changes no output (proved by `tb/formal/aligner_quiet.sby`). A rerun
  with `patience = 20` gave the same, because the command's proofs keep
  their CPU limits, and 900 s of ABC's `pdr` on the command's own models
  decided none of the partition's survivors 8, 22 and 30. The case
  `contention`, kept outside the twelve runs, passes on the RTL and on
  survivor 30. The mutants keep both levels open, so `make signoff` from a
  clean checkout has not yet given SIGNOFF PASS at either level.
- Flat clock targets with OCV: core insertion 5.533 ns against 5.1 ns,
  core skew 1.075 ns against 0.7 ns and video skew 0.605 ns against 0.5 ns
  in run `aim25`, the head's layout. The layout before the RTL mends gave
  5.949 ns, 1.049 ns and 0.700 ns: insertion and video skew are below
  those, core skew is 0.026 ns over (run `split` 1.028 ns with a clock
  slew failure, run `free` 1.085 ns, scratch run `aim29` 1.109 ns). The
  worst pair is a top register against a partition register, which way
  round depending on where the top's registers land against the
  partitions'. In run `aim25` a late channel 3 register against an early
  route 3 configuration pipeline stage sets it; the two pairs would both
  stay within 1.049 ns with the top's registers 0.03 to 0.12 ns later
  against the partitions', but the core aim does not move the landing step
  for step, because the tree stage's calibration builds its first tree at
  the aim too (aims of 0.17, 0.29 and 0.25 ns landed the top's mean
  0.05 ns later, 0.15 and 0.22 ns earlier than the partitions'). The ±5%
  derates act on about 5 ns of clock path that pairs in different
  partitions share only up to the pin buffer, so OCV alone adds about
  0.5 ns to the nominal spread. The partition's tree, with a root gate,
  leaf gates and eight sinks at most on a buffer, takes about 3 ns from
  its pin. The targets stand in `signoff/pending`.
- The check of a stop inside a timing reference in run `lock` sees the
  ports only, so it takes a stop from word 1 of the SAV to the first active
  sample, one sample wider than the reference (`runs/stop_in_reference.rst`).
  The crossing simulation of `channel_control` models the partition's video
  reset synchronizer in its own bench (`runs/rtl_faults.rst`, section Left
  unchecked).
- A synchronized `ENABLE` low for only one or two `clk_video` cycles
  neither stops the output clock nor gives three samples of blanking when
  it rises again; the proof of the output stage found it, the stage before
  the mend did the same, and no test covers such a pulse
  (`runs/rtl_faults.rst`, section A reference cut when ENABLE falls).
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean on its estimate; its settings expect
  routing to bring them to about 0.1 ns ahead. On run `guard`'s routed top
  they arrived 0.237 to 0.016 ns ahead; the runs after it were not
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
- `make release` was not run on run `aim25`. It allows nothing open, so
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
runs the four-state reset simulation and the video reset crossing
simulation of `channel_control` (`scripts/control_sim.sh`). It ends with a
line `N passed, M failed`.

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
| `scripts/control_sim.sh` | the video reset crossing of `channel_control`, with the two clears a fraction of a `clk_core` cycle apart in both orders |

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
