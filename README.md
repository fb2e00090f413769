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

The picture shows the routed block top of run `capture` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**. The hand-off release is still
**release 1.1** (tag `release-1.1`, run `wired`): partition SIGNOFF PASS,
top SIGNOFF OPEN on its mutants alone. Never use views written before commit
`6b75a7b` (`runs/timing_views.rst`).

Since release 1.1, main moves the top's idle clock gating to the root of the
tree. The figures below are those of run `capture`: `make signoff`, run once
as one command from a clean checkout of commit `f6047d9` with an empty home
folder, on seven flow threads (00:19 to 03:13 UTC, 2 hours 54 minutes). The partition's sign-off
took 15 minutes, the top's 54 minutes.

**Partition.** The partition's RTL and scripts did not change. `signoff`
gave **SIGNOFF PASS**, 27 checks passed, with the figures of run `wired`:
setup +0.085 ns and hold +0.047 ns at the worst corner, clock-pin slew
98.6 ps at the typical corner, IR drop 0.092%, mutants 26 of 30.

**Top.** `signoff` gave **SIGNOFF FAIL**: 27 checks passed, mutants stay open
(24 of 30 against 26), and one item of `slack` failed. Output setup on the
forwarded window of channel 2 misses by 0.007 ns at slow (`vid2_data[12]`,
three endpoints, 0.019 ns in all); every register path meets. Hold is
+0.009 ns (fast), clock-pin slew 138.7 ps, port skew 0.417 ns at worst, DRC
0 markers, LVS pass, IR drop 0.373%. The output stages did not change;
routing moved channel 2's latest bit by about 0.04 ns, and none of the
single-cell changes tried on the routed layout centres the window without
giving the clock another output cell than its data (`runs/depkt_signoff.rst`,
section Run `capture`).

What changed since release 1.1 (`runs/idle_gate.rst`, section Ingress gate
at the root of its tree):

- The skid buffer's 77 port capture registers have a clock gate of their
  own, the capture gate, the only one that reads `s_axis_tvalid`. The
  ingress gate's enable now comes from flip-flops alone, so the gate stays
  at the root of its tree, with one copy for each clock group, where it had
  been split into 303 copies at the leaves. This is an RTL change after the
  freeze; its reason is run `wired`'s idle split (3.56 mW in the tree above
  the leaf copies). Port and partition-port traces of the twelve bench runs
  are identical to the previous RTL in every cycle.
- The credit gate also gets one copy for each clock group. As one gate, its
  tree clocked the east repeater's registers 0.9 ns after the top's mean.
- The eco stage delays, on the routed extraction, the clock of port
  registers more than 0.45 ns ahead of their clock's register mean. Routing
  had left the register port's capture registers 0.55 ns ahead, over
  sign-off's 0.5 ns.

Idle power fell from 13.72 to 11.72 mW, 16.79% of full load against 18.01%,
and flat `clk_core` insertion and skew from 6.992 and 1.482 ns to 6.767 and
1.387 ns; both still miss. Of the project's own checks, the four-state reset
simulation, the long simulation, the scan shift of both levels, the
forwarded-clock script (worst margin +0.003 ns, channel 2 at slow), the
ready bound, the channels between partitions (39.60 um), TopMetal2 spacing
and current density pass; flat timing, idle power and the strict antenna
deck fail. `scripts/signoff.sh` ended with 11 passed and 4 failed, the
fourth being the top's sign-off step.

Records of this round: `runs/idle_gate.rst`, `runs/depkt_signoff.rst`
(section Run `capture`), `runs/mutants.rst` (section Run `capture`),
`runs/skew_report.rst` (run `capture`) and the run table `runs/runs.csv`.
`runs/signoff.csv` still holds release 1.1's record (run `wired`); run
`capture`'s was not taken over, because its top fails sign-off. Figures
marked as estimates rest on the flow's own RC estimates, on ideal clocks or
on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the four RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`.

## Targets against results

Every figure is from run `capture` (`make signoff` from a clean checkout of
`f6047d9`) unless another run is named. Sign-off items are `signoff`'s; the
others come from the project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.085 ns (slow, func); typical +1.452 ns, fast +2.077 ns | `capture`, signoff |
| partition hold slack | 0 or more | +0.047 ns (slow, shift); +0.058 ns at fast | `capture`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 98.6 ps | `capture`, signoff |
| partition utilization | 52% | 51.5% (510,224 um² of cells, 650,899 um² of SRAM on a 1,639.2 x 1,375.92 um core) | `capture`, signoff |
| top setup slack | 0 or more at every corner | **-0.007 ns** (slow, output setup on the forwarded window, `vid2_data[12]`; 3 endpoints); register paths meet; typical +0.088 ns, fast +0.145 ns | `capture`, signoff |
| top hold slack | 0 or more | +0.009 ns (fast, both modes); +0.052 ns (slow, func), +0.118 ns (slow, shift) | `capture`, signoff |
| top structure, equivalence, constraints | no loop, no fighting drivers, equivalent, every endpoint constrained | pass | `capture`, signoff |
| top fanout | at most 8 | 8 at most | `capture`, signoff |
| top clock-pin slew at typical | at most 150 ps | 138.7 ps | `capture`, signoff |
| top port skew | 0.5 ns (func), 1.2 ns (shift) | 0.417 ns at worst (slow) | `capture`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: -0.188 to +0.247 ns, worst margin +0.003 ns (`vid2`); fast: -0.077 to +0.095 ns, margin +0.155 ns or more | `capture`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | **5.379 to 6.767 ns, skew 1.387 ns** (slow) | `capture`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.468 to 3.946 ns, skew 0.478 ns (slow) | `capture`, scripts/flat_timing.tcl |
| flat setup and hold | 0 or more | **setup -0.007 ns** (slow, func, the forwarded window above); **hold -0.004 ns** (fast, func, `u_channel1/u_control/stat_concealed[2]` into the top's status route); hold +0.052 ns (slow, func), +0.057 ns (slow, shift), +0.037 ns (fast, shift) | `capture`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `capture`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.092%; top 0.373% | `capture`, signoff |
| current density | within the LEF's DC limits | worst 0.229 of the limit (top), 0.167 (partition) | `capture`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `capture`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | **16.79%** (idle 11.72 mW against 69.80 mW of standard-cell power, typical corner, extracted parasitics; every root gate closed while idle) | `capture`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls | `capture`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `capture`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `capture`, signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | **2 gates over 220, worst 283.6** (inside channel 0, 9 um below its `disp_offset[0]` pin, whose top-level net runs 790 um from its repeater); 200.6 in run `wired` | `capture`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `capture`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `capture`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `capture`, signoff |
| mutants, all modules | 26 of 30 | partition 26; **top 24** (open) | `capture`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `capture`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,483 at synthesis, partition 17,165 | `capture`, synthesis |
| die area | at most 11,560,000 um² | 11,560,000 um² (6,800 x 1,700 um) | `capture`, signoff |

## Open items

Each target missed after several attempts stands in `signoff/pending` with
its figure and reason. The top's slack miss is not listed there: it is new in
run `capture` and fails the top's sign-off.

- Top output setup on channel 2's forwarded window, -0.007 ns at slow in
  run `capture` (+0.035 ns in run `wired`, with the same output stages).
  The window is about 0.46 ns wide at slow against 0.5 ns, most of it the
  spread of the launch registers' line after routing. No single-cell change
  on the routed layout centres it without giving the forwarded clock another
  output cell than its data (`runs/depkt_signoff.rst`, section Run
  `capture`). The next step is to narrow the line after routing.
- Top mutants 24 of 30 against 26. Four of the six survivors change no
  output, each with a proof in `tb/formal` (one of them by k-induction
  alone, its PDR run timed out); one needs 2^24 datagrams, and one moves
  only a relock time that the specification leaves free
  (`runs/mutants.rst`). The one more caught than in run `wired` comes from
  the draw, which moved with the RTL, not from a better test.
- Core clock insertion and skew over the whole block, measured flat:
  5.379 to 6.767 ns and 1.387 ns at slow (limits 5.1 and 0.7 ns). Each
  partition spreads its registers over 0.816 ns after routing, because its
  tree nets detour around the SRAM rows, and the partitions' clock pins
  arrive up to 0.374 ns apart. The next attempt starts at the partition's
  clock routing and needs a new partition layout.
- The strict form of the kit's antenna deck finds 2 gates at a ratio of
  283.6 against the 220 that may stand, inside channel 0 about 9 um below
  its `disp_offset[0]` pin (found by location; the net inside the partition
  was not traced). That pin's top-level net runs 790 um from its repeater
  and has only the small diode that the strict deck does not count (worst
  200.6 in run `wired`). A repeater near the partition pin for such nets is
  the next step.
- Flat hold misses by 0.004 ns at fast on one path from a partition's
  status register into the top's status route; the top's own sign-off,
  timed against the partition's views, meets hold there.
- Idle power is 16.79% of full load against 15%. Every root gate is closed
  while idle. Of the 11.72 mW left, 4.05 mW is in the partitions' branches
  to their free-running registers, about 3.39 mW of it to the 98 dispatch
  input registers of each partition (`runs/idle_gate.rst`). A gate over
  those registers that opens on `disp_valid`, as the top's capture gate
  does, is the next step; it changes the partition's RTL and layout.
- In shift mode the top's tree step aims the video launch registers 0.9 ns
  behind the core registers' mean, but on the routed layout of run `wired`
  they arrived 0.071 to 0.239 ns ahead of it; not measured again on run
  `capture`. Shift timing and port skew pass.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` fails at the top; the partition's release bars pass.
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
