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

The picture shows the routed block top of run `strict` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `strict`: `make signoff` once in a clean
clone of commit `fe941d0` with an empty home folder and an empty `build/`,
on seven flow threads and `SIGNOFF_THREADS=12`, from 10:28 to 14:02 UTC
(`runs/depkt_signoff.rst`, section Run `strict`).

**Partition.** `signoff` gave **SIGNOFF OPEN**: 26 checks passed and the
mutants stay open at 25 of 30 against 26. Setup +0.051 ns (slow), hold
+0.047 ns (fast), clock-pin slew 119.0 ps at the typical corner, IR drop
0.066%, utilization 51.5%, DRC 0 markers, LVS pass. The five survivors are
those of run `gated`; the dispatch gate's test enable inverted, the one that
the gate brought into the draw, holds the gate open and changes no output
(`runs/mutants.rst`, section Dispatch gate).

**Top.** `signoff` gave **SIGNOFF OPEN**: 27 checks passed; the mutants stay
open at 25 of 30 against 26 (control logic 17 of 20), and the levels check
is open because the partition's run is. Every slack meets: setup +0.052 ns
(slow, functional) and hold +0.018 ns (fast, both modes), with the
forwarded-window output setup and hold of every channel. Clock-pin slew
130.8 ps, port skew 0.366 ns, DRC 0 markers, LVS pass, IR drop 0.367%,
power 73.54 mW at full load. The top's sign-off took 4,632 s, most of it
two of the kit's DRC decks.

What changed since run `gated`:

- The partition's antenna repair counts, for each memory input, the metal
  inside the memory that the LEF gives and `check_antennas` leaves out, and
  buffers every input over 180 on a layer that joins no diffusion. Run
  `gated`'s strict antenna miss (259.5 on bank 0's `A_ADDR[4]`) read 197.5
  in `check_antennas` and 258.2 in the new count (`runs/strict_antenna.rst`,
  section Memory inputs in the partition).

The strict form of the kit's antenna deck now passes on both levels' GDS
with no gate at 200 or more. Of the project's own checks, the four-state
reset simulation, the long simulation, the scan shift of both levels, the
forwarded-clock script (worst margin +0.057 ns, channel 1 at slow), idle
power (10.11% of full load), the ready bound, the channels between
partitions (39.60 um), TopMetal2 spacing, current density and the strict
antenna deck pass. Flat timing fails: core insertion and skew as before,
and now also hold at the fast corner on input port paths into the skid
buffer (worst -0.028 ns, TNS -0.420 ns), which the top's own sign-off
passes (+0.018 ns).
`scripts/signoff.sh` ended with 12 passed and 3 failed, the other two being
the two sign-off steps, which pass only on SIGNOFF PASS.

Records of this round: `runs/depkt_signoff.rst` (section Run `strict`),
`runs/strict_antenna.rst` (section Memory inputs in the partition),
`runs/mutants.rst` (section Proof time of the partition's survivors),
`runs/partition_clock_sides.rst` (section Register arrival spread by
stage), `runs/skew_report.rst` (run `strict`), `runs/signoff.csv` (run
`strict`'s record, written with `--record`; release 1.1's stays at its tag)
and the run table `runs/runs.csv`. Figures marked as estimates rest on the
flow's own RC estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. No RTL changed in this round.

## Targets against results

Every figure is from run `strict` (`make signoff` in a clean clone of
`fe941d0`). Sign-off items are `signoff`'s; the others come from the
project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.051 ns (slow, func); typical +1.665 ns, fast +2.213 ns | `strict`, signoff |
| partition hold slack | 0 or more | +0.047 ns (fast, both modes); +0.097 ns at slow | `strict`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 119.0 ps | `strict`, signoff |
| partition utilization | 52% | 51.5% (510,598 um² of cells, 650,899 um² of SRAM) | `strict`, signoff |
| top setup slack | 0 or more at every corner | +0.052 ns (slow, func); typical +0.123 ns, fast +0.160 ns; every forwarded window's output setup meets | `strict`, signoff |
| top hold slack | 0 or more | +0.018 ns (fast, both modes); +0.047 ns at slow; every forwarded window's output hold meets | `strict`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `strict`, signoff |
| top fanout | at most 8 | 8 at most | `strict`, signoff |
| top clock-pin slew at typical | at most 150 ps | 130.8 ps | `strict`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.366 ns at worst (slow) | `strict`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.193 to +0.188 ns, worst margin +0.057 ns (`vid1`); fast: -0.078 to +0.080 ns, margin +0.170 ns or more | `strict`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.307 to 6.727 ns, skew 1.420 ns** (slow) | `strict`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.517 to 3.964 ns, skew 0.447 ns (slow) | `strict`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.051 ns, hold +0.013 ns (slow, func); setup +0.160 ns, **hold -0.028 ns** (fast, func, input port paths into the skid buffer, TNS -0.420 ns); shift hold +0.021 ns (fast) | `strict`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `strict`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.066%; top 0.367% | `strict`, signoff |
| current density | within the LEF's DC limits | worst 0.226 of the limit (top), 0.224 (partition) | `strict`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `strict`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.11% (idle 6.62 mW against 65.43 mW of standard-cell power, typical corner, extracted parasitics) | `strict`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, under injected queue stalls | `strict`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `strict`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `strict`, signoff |
| antenna, strict form of the kit's deck | ratio at most 220 | no gate at 200 or more, on the top's GDS and on the partition's alone (259.5 inside the partition in run `gated`) | `strict`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `strict`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `strict`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `strict`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `strict`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `strict`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `strict`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `strict`, signoff |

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
  5.307 to 6.727 ns and 1.420 ns at slow (limits 5.1 and 0.7 ns). Inside
  the partition the tree stage balances on a placement estimate that shows
  0.27 ns of register spread, against 0.97 ns on the routed extraction, with
  the median 0.60 ns early (`runs/partition_clock_sides.rst`, section
  Register arrival spread by stage). Padding early leaves on the global
  route estimate, tried on run `gated`'s partition, cut the routed spread by
  0.13 ns only. The next attempt is a clock wire estimate for the tree stage
  fitted to the routed extraction; the insertion limit needs about 2 ns
  less than the present mean (5.945 ns).
- Flat hold at the fast corner: -0.028 ns (TNS -0.420 ns) on input port
  paths from `s_axis_tdata` to the skid buffer's entry registers, new in run
  `strict` (+0.036 ns in run `gated`). The top's sign-off, which counts the
  port budget from its own registers' mean, passes them at +0.018 ns; flat
  timing counts it from every register's mean, the partitions' included,
  and the skid buffer's registers are clocked 0.36 ns after that mean.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean, but on the routed layout of run `wired`
  they arrived 0.071 to 0.239 ns ahead of it; not measured again. Shift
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
- `make release` was not run on run `strict`. It allows nothing open, so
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
