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

The picture shows the routed block top of run `gated` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

The figures below are those of run `gated`: `make signoff` in a clean clone
with an empty home folder and an empty `build/`, on seven flow threads,
moved forward three times while it ran and last started at 07:05 UTC on
commit `e4b3591` (`runs/depkt_signoff.rst`, section Run `gated`, says what
each start redid).

**Partition.** `signoff` gave **SIGNOFF OPEN**: 26 checks passed and the
mutants stay open at 25 of 30 against 26. Setup +0.004 ns (slow), hold
+0.046 ns (fast), clock-pin slew 119.1 ps at the typical corner, IR drop
0.066%, utilization 51.5%, DRC 0 markers, LVS pass. The new dispatch gate
moved the mutant draw by one slot, and the new survivor, the gate's test
enable inverted, holds the gate open and changes no output
(`runs/mutants.rst`, section Dispatch gate).

**Top.** `signoff` gave **SIGNOFF OPEN**: 27 checks passed; the mutants stay
open at 25 of 30 against 26 (control logic 17 of 20), and the levels check
is open because the partition's run is. Every slack meets: setup
+0.073 ns and hold +0.029 ns at the worst corner (slow, functional), and the
forwarded-window output setup and hold of every channel, which failed by
0.007 ns in run `capture`. Clock-pin slew 130.3 ps, port skew 0.380 ns, DRC
0 markers, LVS pass, IR drop 0.365%, power 73.52 mW at full load (77.97 mW
in run `capture`). The top's sign-off took 4,450 s, most of it two of the
kit's DRC decks.

What changed since run `capture`:

- RTL change after the freeze, for idle power: the aligner's 97 beat
  capture registers sit behind a new partition gate that opens on
  `disp_valid` in the same cycle; only the register of `disp_valid` stays on
  the free-running clock (`runs/idle_gate.rst`, section Dispatch gate in the
  partition). The proof `tb/formal/aligner_quiet.sby` now compares a
  free-running and a gated aligner.
- The partition flow protects the nets of its data input pins after port
  buffering, so hold repair puts its delay cells after the input buffer; the
  strict antenna deck had read 283.6 on a hold cell's small gate on such a
  net in run `capture`.
- The top's eco stage centres each forwarded-clock window on the routed
  extraction: delay cells before the output buffers of the earliest data
  bits, then the trim cell with the widest margin. It reads a margin under
  0.015 ns as a negative slack.

Idle power now meets its target: 10.13% of full load (idle 6.63 mW against
65.40 mW), against 16.79% in run `capture`; the partitions' core trees and
registers draw 2.41 mW while idle instead of 7.47 mW. Of the project's own
checks, the four-state reset simulation, the long simulation, the scan shift
of both levels, the forwarded-clock script (worst margin +0.039 ns, channel
2 at slow), idle power, the ready bound, the channels between partitions
(39.60 um), TopMetal2 spacing and current density pass; flat timing (core
insertion and skew only, every flat slack meets) and the strict antenna deck
fail. `scripts/signoff.sh` ended with 11 passed and 4 failed, the other two
being the two sign-off steps, which pass only on SIGNOFF PASS. `make
signoff` ended at 09:49 UTC.

Records of this round: `runs/idle_gate.rst` (section Dispatch gate in the
partition), `runs/depkt_signoff.rst` (section Run `gated`),
`runs/mutants.rst` (section Dispatch gate), `runs/skew_report.rst` (run
`gated`), `runs/signoff.csv` (run `gated`'s record, written with
`--record`; release 1.1's stays at its tag) and the run table
`runs/runs.csv`. Figures
marked as estimates rest on the flow's own RC estimates, on ideal clocks or
on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the five RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`.

## Targets against results

Every figure is from run `gated` (`make signoff` in a clean clone, last
started on `e4b3591`). Sign-off items are `signoff`'s; the others come from
the project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.004 ns (slow, func); typical +1.677 ns, fast +2.219 ns | `gated`, signoff |
| partition hold slack | 0 or more | +0.046 ns (fast, both modes); +0.093 ns at slow | `gated`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 119.1 ps | `gated`, signoff |
| partition utilization | 52% | 51.5% (509,589 um² of cells, 650,899 um² of SRAM) | `gated`, signoff |
| top setup slack | 0 or more at every corner | +0.073 ns (slow, func); typical +0.146 ns, fast +0.179 ns; every forwarded window's output setup meets | `gated`, signoff |
| top hold slack | 0 or more | +0.029 ns (slow, func); +0.041 ns (fast, both modes); every forwarded window's output hold meets | `gated`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `gated`, signoff |
| top fanout | at most 8 | 8 at most | `gated`, signoff |
| top clock-pin slew at typical | at most 150 ps | 130.3 ps | `gated`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.380 ns at worst (slow) | `gated`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.211 to +0.167 ns, worst margin +0.039 ns (`vid2`); fast: -0.096 to +0.061 ns, margin +0.154 ns or more | `gated`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.283 to 6.801 ns, skew 1.518 ns** (slow) | `gated`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.489 to 3.974 ns, skew 0.486 ns (slow) | `gated`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | setup +0.004 ns, hold +0.029 ns (slow, func); setup +0.179 ns, hold +0.036 ns (fast, func); shift hold +0.041 ns (fast) | `gated`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `gated`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.066%; top 0.365% | `gated`, signoff |
| current density | within the LEF's DC limits | worst 0.228 of the limit (top), 0.221 (partition) | `gated`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `gated`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 10.13% (idle 6.63 mW against 65.40 mW of standard-cell power, typical corner, extracted parasitics) | `gated`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls | `gated`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `gated`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `gated`, signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | **2 gates over 220, worst 259.5**, inside the partition at (402.6, 1165.3) in its own coordinates (not traced); 283.6 on the top's disp_data[62] net in run `capture` | `gated`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `gated`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `gated`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `gated`, signoff |
| mutants, all modules | 26 of 30 | **partition 25, top 25** (open) | `gated`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `gated`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,138 | `gated`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `gated`, signoff |

## Open items

Each target missed after several attempts stands in `signoff/pending` with
its figure and reason.

- Mutants 25 of 30 at both levels against 26 (`runs/mutants.rst`). At the
  top, three of the five survivors change no output, each with a proof in
  `tb/formal` (one of them by k-induction alone), one needs 2^24 datagrams,
  and one moves only a relock time that the specification leaves free; the one more
  caught than in run `capture` comes from the draw, not a better test. In
  the partition the dispatch gate moved the draw: its new survivor, the
  gate's test enable inverted, holds the gate open and changes no output
  (proved by `tb/formal/aligner_quiet.sby`), where a caught mutant stood
  before, so the partition, signed off in release 1.1, is now open.
- Core clock insertion and skew over the whole block, measured flat:
  5.283 to 6.801 ns and 1.518 ns at slow (limits 5.1 and 0.7 ns). Every
  flat slack meets. In run `capture` each partition spread its registers
  over 0.816 ns after routing, because its tree nets detour around the SRAM
  rows. The next attempt starts at the partition's clock routing and needs a
  new partition layout.
- The partition's setup slack is +0.004 ns at slow; its eco stage's single
  pass took it from -0.774 ns on the routed extraction.
- The strict form of the kit's antenna deck finds 2 gates at a ratio of
  259.5 against the 220 that may stand, inside the partition at (402.6,
  1165.3) in its own coordinates; the net was not traced. Run `capture`'s
  miss, a hold cell's small gate on the top's long `disp_data[62]` net, is
  gone now that the partition's data input nets keep their input buffer.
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
- `make release` was not run on run `gated`. It allows nothing open, so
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
