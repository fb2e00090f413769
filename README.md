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

The picture shows the routed block top of run `release` (6,800 x 1,700
um): the four partitions in a row, the shared logic in the 267 um north
strip under the AXI4-Stream pins, and the output stages in the south margin
over the 84 video pins. The routed partition is in
`runs/depkt_channel_final.png`.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
partition `depkt_channel` is signed off; the top `depkt` is not. Release
1.0 waits for a clean-checkout run of the top with the fix of commit
`17f2e32`, because the top's netlist of the run below has the `scan_out`
defect described under Top, and a hand-off would carry it.

The figures below are those of run `release`: `make signoff`, run once as
one command from a clean checkout of commit `7a676fc` with an empty home
folder, on seven flow threads. It took 3 hours 1 minute: both levels were
built in 1 hour 5 minutes, the partition's sign-off took 16 minutes, the
top's 65 minutes and the own checks 35 minutes. It synthesized and built
both levels to GDS, wrote the views, ran `signoff` on both levels with
`--record` and then the project's own checks. `make views` ran once more,
as one command, from a second clean checkout of the same commit (1 hour 14
minutes, beside the first run's sign-off). Both runs wrote the same
netlists, LEF and partition Liberty. Their GDS and SPEF differ only in the
date stamps of their headers, and their top Liberty in the tables named in
the open items.

**Partition.** Every check of `signoff` passed in run `release`: setup
+0.085 ns and hold +0.047 ns at the worst corner, clock-pin slew 98.6 ps at
the typical corner, DRC with no marker, LVS, antennas, IR drop 0.092%,
equivalence, the bench, gate simulation, coverage and mutants (26 of 30).
The run's verdict was nevertheless FAIL, because `signoff/pending` still
held the rows for setup and clock slew, under which nothing failed any
more, and `signoff` fails such a row. With those rows removed (commit
`32c1382`), `signoff run signoff/depkt_channel.toml --record` ran again on
the same layout, read from the first run's build folder, and gave
**SIGNOFF PASS** with the same figures (`runs/signoff.csv`).
Utilization is 51.5% against 52%. Three changes of this round made the
difference (`runs/depkt_channel_resize.rst`): each tie cell now serves up
to eight inputs within 40 um (4,789 ties became 477, 31,300 um² less), the
die is sized from the cell area measured on this floorplan (1,391.04 um
high, 364 rows), and each register's clock leaf keeps to one side of the
memories (`runs/partition_clock_sides.rst`).

**Top.** `signoff` failed the top of run `release`. The gate that now holds
every `scan_out` port low outside test mode left its input net named after
the port on the eight partition chains, so the written netlist drove those
ports twice and closed a loop through each gate. The structure,
equivalence, RTL and constraint checks caught it. The flow keeps each port
on its own net since commit `17f2e32`, whose place stage was run in a
scratch folder and wrote a netlist in which only the output buffers drive
`scan_out`. The top has not been built from a clean checkout with that fix.
Its other misses are listed in the open items below. The clock groups and
speed mapping of this round (`runs/top_clock_groups.rst`) took the loss
counter's compare from -0.967 to -0.319 ns, and a 0.5 ns setup margin in
the global route stage, in the flow since `17f2e32`, took it to +0.061 ns
in a scratch run.

Commits after `7a676fc` change the top's flow (`17f2e32`), the pending
list and the documents; the partition's flow is unchanged since
`a503ef0`.

The own checks of run `release`: the four-state reset simulation, the long
simulation into the second 1080i field, the scan shift through every chain
of both levels and the ingress ready bound pass. Flat timing, the
forwarded-clock window and idle power fail (open items below); the idle
power script also stops on 16 drivers without parasitics, the `scan_out`
nets of the netlist defect, after it has printed its figures.
The strict antenna deck on the top's GDS (worst ratio 200.6, none over
220), the channels between partitions (39.60 um), TopMetal2 spacing (10.0
um worst) and current density (0.203 of the limit at the top, 0.167 in the
partition) pass.

Records of this round: `runs/depkt_channel_resize.rst`,
`runs/top_clock_groups.rst`, `runs/depkt_signoff.rst` (section Run
`release`), `runs/skew_report.rst`, `runs/signoff.csv` and the run table
`runs/runs.csv`. Figures marked as estimates rest on the flow's own RC
estimates, on ideal clocks or on synthesized netlists.

The RTL was frozen at commit `5d43719` (`doc/plan.rst`, section RTL
freeze); the three RTL changes since then each record the report that
called for them in `runs/idle_gate.rst` and
`runs/depkt_channel_closure.rst`. This round changed no RTL.

## Targets against results

Every figure is from run `release` (`make signoff` from a clean checkout of
`7a676fc`) unless another run is named. Sign-off items are `signoff`'s; the
others come from the project's own scripts named in the last column.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| partition setup slack | 0 or more at every corner | +0.085 ns (slow, func); typical +1.452 ns, fast +2.077 ns | `release`, signoff |
| partition hold slack | 0 or more | +0.047 ns (slow, shift); +0.058 ns at fast | `release`, signoff |
| partition clock-pin slew at typical | at most 150 ps | 98.6 ps (797 ps on 78 pins in `rebuild`) | `release`, signoff |
| partition utilization | 52% | 51.5% (510,224 um² of cells, 650,899 um² of SRAM on a 1,639.2 x 1,375.92 um core); the placed design 48.4%, inside the floorplan check's 48% to 56% | `release`, signoff; scripts/partition_report.tcl for the placed design |
| top setup slack, slow corner | 0 or more | -0.872 ns (`scan_in[6]` into `u_channel3`, functional); -0.319 ns on the loss counter's compare (+0.061 ns in a scratch run with the flow of `17f2e32`) | `release`, signoff |
| top hold slack | 0 or more | -0.148 ns at slow (`u_channel0/pix_data[5]` into its launch register); output hold in shift -0.275 ns on `vid2_data` | `release`, signoff |
| top netlist structure, equivalence | no loop, no fighting drivers, equivalent | fail: `scan_out[0]` to `scan_out[7]` driven twice through the new `test_mode` gate; fixed in the flow at `17f2e32`, not rebuilt | `release`, signoff |
| top fanout | at most 8 | 10 and 11 on five output-stage enable nets | `release`, signoff |
| top clock-pin slew at typical | at most 150 ps | 193.7 ps on 11 of 2,923 pins | `release`, signoff |
| forwarded clock window, each channel | ±250 ps at both corners | slow: vid0 -0.220 to +0.218 ns passes; vid1, vid2 and vid3 lead by up to 0.273, 0.329 and 0.289 ns (fail by 23, 79, 39 ps); fast: -0.136 to +0.076 ns, all pass | `release`, scripts/forwarded_clock.tcl, `runs/skew_report.rst` |
| core clock insertion and skew, flat | at most 5.1 ns and 0.7 ns | 4.677 to 6.499 ns, skew 1.822 ns (slow); 6.645 and 2.250 ns in `rebuild` | `release`, scripts/flat_timing.tcl |
| video clock insertion and skew, flat | at most 4.6 ns and 0.5 ns | 3.000 to 3.868 ns, skew 0.868 ns (slow) | `release`, scripts/flat_timing.tcl |
| channels between partitions | at most 40 um | 39.60 um | `release`, scripts/partition_report.tcl |
| static IR drop | top 1%, partition 2% | partition 0.092%; top 0.480% | `release`, signoff |
| current density | within the LEF's DC limits | worst 0.203 of the limit (top), 0.167 (partition) | `release`, scripts/current_density.py |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | 10.0 um worst, no violation | `release`, scripts/tm2_spacing.py |
| idle standard-cell power | at most 15% of full load | 17.7% (idle 13.40 mW against 75.87 mW of standard-cell power, typical corner, extracted parasitics; every root gate closed while idle); the script fails on 16 drivers without parasitics | `release`, scripts/idle_power.sh |
| ingress ready after a partition fills | within 4 core cycles | 0 cycles: `s_axis_tready` is low at every fill, in 30 fills on four channels, under injected queue stalls | `release`, scripts/ready_bound.sh |
| sustained rate, cycles - words - datagrams | at most 0 | -29 (4,088 cycles, 4,088 words, 29 datagrams) | `release`, signoff bench `burst` |
| DRC and LVS | no marker | partition: 0 markers, LVS pass; top: 0 markers, LVS pass | `release`, signoff |
| antenna, strict form of the kit's deck on the top's GDS | ratio at most 220 | 0 gates over 220, worst 200.6 | `release`, scripts/strict_antenna.sh |
| scan shift through every chain | all eleven chains | pass (chains 0, 1 of the partition; 8, 9, 10 of the top) | `release`, scripts/scan_shift.sh |
| four-state reset simulation | no control output unknown | pass | `release`, scripts/reset_sim.sh |
| coverage of lines and branches | 90% | partition 99.4% and 98.6%; top 99.7% and 98.7% | `release`, signoff |
| mutants, all modules | 26 of 30 | partition 26; top 23 (open) | `release`, signoff |
| mutants, control logic | 14 of 20 | partition 16; top 17 | `release`, signoff |
| cells | top about 13,000, partition about 17,000 | top 11,298 at synthesis, partition 17,165 | `release`, synthesis |

## Open items

Each miss stands in `signoff/pending` with its figure and reason.

- The top's written netlist of run `release` drives `scan_out[0]` to
  `scan_out[7]` twice and loops through each port's `test_mode` gate
  (structure, equivalence, RTL comparison, shift constraints). The flow is
  fixed at `17f2e32`; the top must be built and signed off again.
- Top setup at the slow corner: the scan inputs into the partitions in
  functional mode (-0.872 ns on `scan_in[6]`, -0.250 ns on `scan_in[4]`),
  whose 4.2 ns budgets the flow replaces by a 20 ns bound; the loss
  counter's compare (-0.319 ns; +0.061 ns in a scratch run with the global
  route margin of `17f2e32`); `s_axis_tvalid` into the ingress gate copies
  (-0.120 ns).
- Top hold: -0.148 ns at slow from `u_channel0/pix_data` into the launch
  registers; output hold in shift -0.275 ns on `vid2_data`. The shift
  output hold grew worse although the test clock line now sits 0.24 ns
  behind the core mean at the clock tree stage; not traced.
- Forwarded-clock window: at the slow corner the data of `vid1`, `vid2`
  and `vid3` lead the forwarded clock by up to 0.273, 0.329 and 0.289 ns,
  outside ±250 ps by 23, 79 and 39 ps (`runs/skew_report.rst`). The second
  trim buffer of this round moved every forwarded clock later than the
  early bits allow; one trim missed the late side by 41 ps in run
  `rebuild`.
- Top fanout 10 and 11 on five enable nets of the output stages, which the
  flow reports after its eco stage but does not split; not traced.
- Top clock-pin slew at the typical corner, 193.7 ps on 11 pins of the
  credit gate's tree.
- Top mutants 23 of 30 against 26; none of the seven survivors changes an
  output in the twelve bench runs (`runs/mutants.rst`).
- Clock insertion and skew over the whole block, measured flat:
  `clk_core` 6.499 ns and 1.822 ns, `clk_video` 3.868 ns and 0.868 ns
  (limits 5.1/0.7 and 4.6/0.5 ns); flat setup -0.676 ns, hold -0.120 ns in
  func and -0.776 ns in shift at slow. The partition's own register skew
  is 1.078 ns after routing against about 0.2 ns at its clock tree stage.
- Idle power is 17.7% of full load against 15%. Every root gate is closed
  while idle; most of what is left is clock tree up to the gates: 5.12 mW
  in the partitions' core trees, 3.28 mW in the top's core tree and 0.72 mW
  in its core trunk (`runs/idle_gate.rst`).
- The top's Liberty views (`depkt_slow.lib`, `depkt_typ.lib`,
  `depkt_fast.lib`) hold undefined values in up to two of the eight arcs
  related to the forwarded clocks `vidN_clk`, in other tables in each run
  (for example `896191692800.0` in place of about -6.7 ns). The
  two clean runs of `7a676fc` wrote identical netlists, LEF and partition
  Liberty; their top Liberty differs only in these tables. Do not use the
  `vidN_clk` arcs of the top's Liberty; time the forwarded clocks on the
  netlist and SPEF.
- The ingress ready bound passes only under injected queue stalls: with the
  bench's traffic no write queue fills at depth 12 (`runs/ready_bound.rst`).
- A global route stop inside the incremental router (GRT-0183) met one
  trial layout of the partition; the flow has no guard against it
  (`runs/depkt_channel_resize.rst`).
- The kit's Liberty for the SRAMs states `A_DOUT`'s capacitance limit in the
  wrong unit. The flow reads a corrected run-time copy; sign-off reads the
  kit's files.
- `make release` was not run: `signoff --release` allows nothing open, and
  the top is not signed off.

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
