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

The picture shows the routed block top of run `split` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition, the same in every run since
run `mend`, is in `runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`), which predates the RTL
mends below: partition SIGNOFF PASS, top SIGNOFF OPEN on its mutants alone.
Never use views written before commit `6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `split`, the layout of commit
`916c0d8` (`runs/depkt_signoff.rst`, section Runs `split` and `free`). Both
levels were laid out again in a clone on seven flow threads: the
partition from synthesis, the top from synthesis up to placement at
`dec4a66` (whose placement inputs equal `916c0d8`'s) and from its clock
tree stage on at `916c0d8`, with the stage records rewritten for the
clone. `signoff` ran with `--record` on both levels, and the project's own
checks by `bash scripts/signoff.sh own`. The flow at the head of `main`
is that of commit `97061b3`, which mends run `split`'s clock slew failure;
its layout, run `free`, had only `signoff run --only timing` and the flat
timing script.

**Partition.** `signoff` gave **SIGNOFF OPEN** on the mutants alone (24 of
30 against 26): 26 checks passed. The partition's layout and figures equal
run `mend`'s. Setup +0.178 ns (slow, functional), hold +0.047 ns (fast,
both modes), clock-pin slew 121 ps at the typical corner, IR drop 0.075%,
DRC 0 markers, LVS pass.

**Top, run `split`.** `signoff` gave **SIGNOFF FAIL** on its clock checks:
the core reset synchronizer's output register saw 261.4 ps of clock slew
at the typical corner, against 150 ps, on a branch of the port's own tree
1.3 mm long. It is also open on its mutants (25 of 30 against 26; control
logic 17 of 20) and on the levels check, which takes the partition's OPEN:
26 checks passed. Setup +0.052 ns (slow, functional), hold +0.036 ns (slow,
functional), port skew 0.485 ns, IR drop 0.376%, DRC pass, LVS pass,
power 73.98 mW on the workload run.

**Top, run `free` (the head's flow).** The clock checks pass, setup
+0.052 ns, hold +0.035 ns; the rest of sign-off was not run on it.

Of the project's own checks on run `split`, the four-state reset
simulation, the video reset crossing simulation, the long simulation, the
scan shift of both levels, the forwarded-clock script (worst margin
+0.046 ns), idle power (11.00% of full load), the ready bound, the strict
antenna deck, the channels between partitions (39.60 um), TopMetal2
spacing and current density pass. Flat timing fails on three clock
targets: core insertion 5.742 ns against 5.1 ns, core skew 1.028 ns
against 0.7 ns and video skew 0.615 ns against 0.5 ns. Both core figures
are now at or below those of the layout before the RTL mends (5.949 ns
and 1.049 ns). On run `free` the flat script gives 5.633 ns, 1.085 ns and
0.623 ns: its core skew is 0.036 ns over the figure before the mends.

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
  ingress and credit gates were, and the top's core mean is aimed 0.17 ns
  below the view's latest partition register with its roots aligned to
  within 0.06 ns (`916c0d8`); every `clk_core` sink in no group joins the
  nearest group (`97061b3`).

Records of this round: `runs/rtl_faults.rst`, `runs/depkt_signoff.rst`
(sections Run `mend`, Runs `enable`, `latest` and `revert`, and Runs
`trunk`, `quick`, `aim`, `align` and `step`, and Runs `split` and `free`),
`runs/mutants.rst` (section Draw on the mended RTL),
`runs/timing_scripts.rst`, `runs/skew_report.rst` and `runs/signoff.csv`
(written by sign-off for both levels of run `split`; release 1.1's record
stays at its tag), `runs/stop_in_reference.rst`
and the run table `runs/runs.csv`. Figures marked as estimates rest on the
flow's own RC estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze). The changes since then each record the report or fault that
called for them in `runs/idle_gate.rst`, `runs/depkt_channel_closure.rst`
and `runs/rtl_faults.rst`.

## Targets against results

Every figure is from run `split` (commit `916c0d8`, sign-off and own checks
as given under Status); the partition's figures equal run `mend`'s. Run
`free`, the head's flow, changes the rows marked so; its other rows were
not measured. Sign-off
items are `signoff`'s; the others come from the project's own scripts named
in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.178 ns (slow, func); shift +0.280 ns; typical +1.549 ns, fast +2.161 ns | `split`, signoff |
| partition hold slack | 0 or more | +0.047 ns (fast, both modes); +0.156 ns (slow, func) | `split`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 121 ps | `split`, signoff |
| partition utilization | 52% | 51.5% (510,481 um² of cells, 650,899 um² of SRAM) | `split`, signoff |
| partition port skew | 0.5 ns (func), 1.2 ns (shift) | 0.508 ns worst, in shift mode, at slow | `split`, signoff |
| top setup slack | 0 or more at every corner | +0.052 ns (slow, func); typical +0.122 ns, fast +0.163 ns; run `free` +0.052 ns (slow) | `split`, signoff |
| top hold slack | 0 or more | +0.036 ns (slow, func); +0.056 ns (fast, both modes); run `free` +0.035 ns (slow) | `split`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `split`, signoff |
| top clock-pin slew, port skew | at most 150 ps; 0.5 ns (func), 1.2 ns (shift) | **slew 261.4 ps** (typical) on `u_core_reset.rst_out_n`, one pin of 3,076 (fail; run `free` passes); port skew 0.485 ns worst, in shift mode, at slow | `split`, signoff |
| static IR drop | top 1%, partition 2% | partition 0.075%, top 0.376% | `split`, signoff |
| DRC and LVS | no marker | pass at both levels | `split`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.204 to +0.188 ns, worst margin +0.046 ns (`vid3`); fast: -0.087 to +0.077 ns, margin +0.163 ns or more | `split`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion, flat | at most 5.1 ns (slow, with OCV) | **5.742 ns** latest late arrival, a top register block `write_data` register (partitions 5.216 to 5.715 ns, top 5.160 to 5.742 ns); run `free` **5.633 ns** | `split`, scripts/flat_timing.tcl |
| core clock skew, flat | at most 0.7 ns (slow, with OCV) | **1.028 ns** worst pair, a channel 2 write queue register late against an east repeater register early, less 0.019 ns of common path credit; run `free` **1.085 ns** | `split`, scripts/flat_timing.tcl |
| video clock insertion, flat | at most 4.6 ns (slow, with OCV) | 3.944 ns latest late arrival (late 3.684 to 3.944 ns) | `split`, scripts/flat_timing.tcl |
| video clock skew, flat | at most 0.5 ns (slow, with OCV) | **0.615 ns** worst pair, parting at the `clk_video` port; run `free` **0.623 ns** | `split`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.052 ns, hold +0.036 ns (slow, func); setup +0.163 ns, hold +0.047 ns (fast, func); shift hold +0.047 ns (fast); run `free` +0.052 and +0.035 ns (slow, func) | `split`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `split`, scripts/partition_report.tcl |
| current density | within the LEF's DC limits | worst 0.218 of the limit (top), 0.155 (partition) | `split`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no violation | `split`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 11.00% (typical corner, extracted parasitics) | `split`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | pass, under injected queue stalls | `split`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `split`, signoff bench `burst` |
| antenna, strict form of the kit's deck | ratio at most 220 | pass | `split`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass | `split`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `split`, scripts/reset_sim.sh |
| video reset alone | `UNDERRUN` never set | pass, with the clears 0.1 ns either side of a `clk_core` edge | `split`, scripts/control_sim.sh |
| coverage of lines and branches | 90% | partition 99.2% and 98.3%, top 99.5% and 98.6% | `split`, signoff |
| mutants, all modules | 26 of 30 | **partition 24, top 25** (open) | `split`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `split`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,950 in the synthesis statistics, partition 16,990 at synthesis | `split`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `split`, signoff |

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
- Flat clock targets with OCV: core insertion 5.742 ns against 5.1 ns,
  core skew 1.028 ns against 0.7 ns and video skew 0.615 ns against 0.5 ns
  in run `split`; 5.633 ns, 1.085 ns and 0.623 ns in run `free`, the
  head's flow. The layout before the RTL mends gave 5.949 ns and 1.049 ns
  for the core clock (run `mend` 6.146 ns and 1.292 ns, run `trunk`
  5.836 ns and 1.283 ns). Run `split` meets both of those figures but
  fails the clock slew limit on one pin; run `free` mends the slew and
  gives the lower insertion, but its skew is 0.036 ns over 1.049 ns, and
  it has had no full sign-off. With the register gate split by clock
  group, the top's latest registers stand 0.34 ns behind the top's mean
  (0.52 ns in the scratch run `step`), and the worst pair is a top
  register against a partition register, which way round depending on
  where the top's mean lands against the partitions'. The ±5% derates act
  on about 5 ns of clock path that pairs in different partitions share only
  up to the pin buffer, so OCV alone adds about 0.5 ns to the nominal
  spread. The partition's tree, with a root gate, leaf gates and eight
  sinks at most on a buffer, takes about 3 ns from its pin. The targets
  stand in `signoff/pending`.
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
- `make release` was not run on run `split`. It allows nothing open, so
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
