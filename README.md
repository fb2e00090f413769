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

The picture shows the routed block top of run `guard` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `guard`: `make signoff` once, from
14:37 to 17:30 UTC, in the clone of run `strict` moved to commit
`5012664`, with an empty home folder, on seven flow threads and
`SIGNOFF_THREADS=12`. The commit changes only the top's flow constraints,
so `make` kept run `strict`'s partition stages and views, whose input
hashes were unchanged, and rebuilt the top from its floorplan; sign-off and
every own check ran again on both levels (`runs/depkt_signoff.rst`,
section Run `guard`). Run `strict` was `make signoff` in a clean clone of
`fe941d0` with an empty `build/`.

**Partition.** `signoff` gave **SIGNOFF OPEN**: 26 checks passed and the
mutants stay open at 25 of 30 against 26. Setup +0.051 ns (slow), hold
+0.047 ns (fast), clock-pin slew 119.0 ps at the typical corner, IR drop
0.066%, utilization 51.5%, DRC 0 markers, LVS pass, the figures of run
`strict`. The five survivors are those of run `gated`; the dispatch gate's
test enable inverted, the one that the gate brought into the draw, holds
the gate open and changes no output (`runs/mutants.rst`, section Dispatch
gate).

**Top.** `signoff` gave **SIGNOFF OPEN**: 27 checks passed; the mutants stay
open at 25 of 30 against 26 (control logic 17 of 20), and the levels check
is open because the partition's run is. Every slack meets: setup +0.052 ns
(slow, functional) and hold +0.035 ns (fast, both modes), with the
forwarded-window output setup and hold of every channel. Clock-pin slew
131.8 ps, port skew 0.377 ns, DRC 0 markers, LVS pass, IR drop 0.366%,
power 73.61 mW at full load. The top's sign-off took 4,747 s, most of it
two of the kit's DRC decks.

What changed since run `strict`:

- The top's flow repairs the hold of the registers that capture the core
  input ports (136 on run `strict`'s top) to 0.1 ns more than the others
  (`constraints/depkt.sdc`, which sign-off does not read). Flat timing
  counts the port budgets from the mean of every `clk_core` register, the
  partitions' included, and had missed hold by 0.028 ns on `s_axis_tdata`
  into the skid buffer where the top's own sign-off met it. Flat hold now
  meets at +0.018 ns (fast, functional) and +0.016 ns (fast, shift).

Of the project's own checks, the four-state reset simulation, the long
simulation, the scan shift of both levels, the forwarded-clock script
(worst margin +0.057 ns, channel 1 at slow), idle power (10.12% of full
load), the ready bound, the channels between partitions (39.60 um),
TopMetal2 spacing, current density and the strict antenna deck (no gate at
200 or more) pass. Flat timing meets every slack and fails on core clock
insertion and skew: 5.193 to 6.758 ns and 1.565 ns at slow (1.420 ns in
run `strict`), since the rebuilt trunk reaches `u_channel0` 0.114 ns
earlier. `scripts/signoff.sh` ended with 12 passed and 3 failed, the other
two being the two sign-off steps, which pass only on SIGNOFF PASS.

A scratch trial of the partition's tree stage with a clock wire estimate
fitted to the routed extraction (Metal3 at 1.25 times its layer values)
took the partition's routed register spread from 0.846 to 0.539 ns after
the eco stage and its setup from +0.051 to +0.146 ns, on run `strict`'s
placement; it has not been through sign-off or the top
(`runs/partition_clock_sides.rst`, section Clock wire estimate fitted to
the routed extraction).

Records of this round: `runs/depkt_signoff.rst` (section Run `guard`),
`runs/partition_clock_sides.rst` (section Clock wire estimate fitted to the
routed extraction), `runs/skew_report.rst` (run `guard`),
`runs/signoff.csv` (run `guard`'s record, written by sign-off; release
1.1's stays at its tag) and the run table `runs/runs.csv`. Figures marked
as estimates rest on the flow's own RC estimates, on ideal clocks or on
synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. No RTL changed in this round.

## Targets against results

Every figure is from run `guard` (`make signoff` at `5012664`, the
partition's layout kept from run `strict`). Sign-off items are `signoff`'s; the others come from the
project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.051 ns (slow, func); typical +1.665 ns, fast +2.213 ns | `guard`, signoff |
| partition hold slack | 0 or more | +0.047 ns (fast, both modes); +0.097 ns at slow | `guard`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 119.0 ps | `guard`, signoff |
| partition utilization | 52% | 51.5% (510,598 um² of cells, 650,899 um² of SRAM) | `guard`, signoff |
| top setup slack | 0 or more at every corner | +0.052 ns (slow, func); typical +0.123 ns, fast +0.160 ns; every forwarded window's output setup meets | `guard`, signoff |
| top hold slack | 0 or more | +0.035 ns (fast, both modes); +0.047 ns at slow; every forwarded window's output hold meets | `guard`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `guard`, signoff |
| top fanout | at most 8 | 8 at most | `guard`, signoff |
| top clock-pin slew at typical | at most 150 ps | 131.8 ps | `guard`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.377 ns at worst (slow) | `guard`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.193 to +0.188 ns, worst margin +0.057 ns (`vid1`); fast: -0.078 to +0.080 ns, margin +0.170 ns or more | `guard`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.193 to 6.758 ns, skew 1.565 ns** (slow) | `guard`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.517 to 3.964 ns, skew 0.447 ns (slow) | `guard`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.051 ns, hold +0.047 ns (slow, func); setup +0.160 ns, hold +0.018 ns (fast, func); shift hold +0.016 ns (fast) | `guard`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `guard`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.066%; top 0.366% | `guard`, signoff |
| current density | within the LEF's DC limits | worst 0.214 of the limit (top), 0.224 (partition) | `guard`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `guard`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.12% (idle 6.63 mW against 65.52 mW of standard-cell power, typical corner, extracted parasitics) | `guard`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, under injected queue stalls | `guard`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `guard`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `guard`, signoff |
| antenna, strict form of the kit's deck | ratio at most 220 | no gate at 200 or more on the top's GDS, partitions included (run `guard`), and on the partition's alone (run `strict`, the same partition layout); 259.5 inside the partition in run `gated` | `guard` and `strict`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `guard`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `guard`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `guard`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `guard`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `guard`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `guard`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `guard`, signoff |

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
- Core clock insertion and skew over the whole block, measured flat:
  5.193 to 6.758 ns and 1.565 ns at slow in run `guard` (limits 5.1 and
  0.7 ns; 1.420 ns in run `strict`). The earliest register is a
  partition's, the latest a top one on a slow leaf, and the trunk reaches
  the four partitions up to 0.28 ns apart (`runs/top_clocks.rst`, section
  Flat core clock arrivals by level). Inside the partition the tree stage
  balances on a placement estimate that shows 0.27 ns of register spread,
  against 0.97 ns on the routed extraction (`runs/partition_clock_sides.rst`,
  section Register arrival spread by stage). Padding early leaves on the
  global route estimate (run `gated`) or on the routed extraction (run
  `strict`) narrowed it little or cost setup; a clock wire estimate fitted
  to the routed extraction took the spread after the eco stage from 0.846
  to 0.539 ns in a scratch trial that has not been through sign-off. With
  it the flat skew would still be about 1.25 ns, so the top's registers and
  trunk need steps of their own, and the insertion limit needs about 1.6 ns
  less than the present latest.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean; on run `guard`'s routed top they arrive
  0.237 to 0.016 ns ahead of it (0.239 to 0.071 ns ahead in run `wired`).
  Shift timing and port skew pass.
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
- `make release` was not run on run `guard`. It allows nothing open, so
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
