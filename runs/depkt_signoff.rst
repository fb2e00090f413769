Block top first full sign-off
=============================

This record covers run ``first_pass`` of the block top ``depkt``: the top
placed, clocked and routed on the views of the routed partition of
``runs/depkt_channel_signoff.rst``, merged with that partition's GDS, and
``signoff run signoff/depkt.toml -j 6`` into ``build/signoff/depkt``. The
project's own scripts then ran on both levels' sign-off netlists and
parasitics.

The partition's Liberty and LEF views were rewritten while this run was in
its layout checks, from the partition rebuilt with the wider global-route
margins (same floorplan and pins), because a picture target started that
rebuild. The timing checks had finished before then; the GDS that DRC and
LVS read holds the ``first_pass`` partition.

Sign-off results
----------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 3 crossings with no [[crossing]] entry: gen_route[3].gen_config_far.u_config_pipe.q[26]
                (clk_core) to u_video_output3.u_enable_sync.stage1 (clk_video), u_config.ctrl_enable[0] (clk_core)
                to u_video_output0.u_enable_sync.stage1 (clk_video)
   FAIL  slack        26 of 39 items passed
           fail setup/func/slow_1p08V_125C: -2.8745 ns (at least 0), u_parser.seq_hit[3]$_DFF_PN0_/Q to
                u_ingress_gate.u_cell/GATE; 312 of 6356 endpoints miss, by 211.3 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.74251 ns (at least 0), u_video_output3.vid_data[7]$_DFF_PN0_/Q
                to vid3_data[7]; 80 of 125 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.11369 ns (at least 0), u_channel0/pix_data[14] to
                u_video_output0.vid_data[14]$_DFF_PN0_/D; 7 of 6342 endpoints miss
           fail output_hold/func/typ_1p20V_25C: -0.53537 ns (at least 0), u_channel0/scan_out[1] to scan_out[1]
   FAIL  electrical   5 of 19 items passed
           fail slew/func/slow_1p08V_125C: 14 pins over; worst _14993_/A2 3.486 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 16 pins over; worst
                u_dispatch.u_repeater_west.partition_ready[1]$_DFF_PN0_/Q 469.6 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst wire2456/X 17 (at most 8)
   FAIL  clocks       8 of 13 items passed
           fail port_skew/func/slow_1p08V_125C/clk_video: 0.5066 ns (at most 0.5)
           fail slew/func/typ_1p20V_25C: 522.36 ps (at most 150), u_video_reset.stage1$_DFF_PN0_/CLK; 9 of 2917 pins over
           fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8821 ns (at most 1.2),
                u_video_output3.vid_data[2]$_DFF_PN0_/CLK at 6.952, mean 5.07; 81 of 239 port registers over
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1: %Error: video_fifo.sv:121: Assertion failed in
                depkt_tb.dut.u_u_channel0.u_fifo
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5245 s (862 KLayout rules, 0 markers)
   FAIL  levels       depkt_channel: build/signoff/depkt_channel/report.json says FAIL, but changed since:
                      rtl/channel/video_fifo.sv
   ERROR record       runs/signoff.csv has no row for depkt
   SIGNOFF FAIL depkt (not signed off)

The shift-mode hold misses (-0.857 ns at slow) are on ``scan_in[10]`` into
the first flip-flop of the top's video chain, whose clock in shift arrives
through the core tree and the video tree in turn.

The structure, crossings and gate simulation failures were answered before
the freeze (commit ``5d43719``): the two address bits and the ENABLE
crossings are listed in the configuration, and the FIFO assertions, which
fired at 4 ns because the top's gate simulation starts its RTL partitions
from random values, are now disabled while their side is in reset. Runs of
structure and crossings (``--only structure,crossings``) and of the gate
simulation (``--only gatesim``, 24 runs on the synthesized and final
netlists) on this layout pass with them.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.sh``, both levels
     - pass: partition chains 0 and 1 (4,435 and 187 flip-flops), top chains
       8, 9 and 10 (1,408, 1,407 and 102)
   * - ``scripts/flat_timing.tcl``
     - fail: setup -3.376 ns and hold -0.250 ns at slow (func), hold
       -1.474 ns at slow (shift); clk_core insertion 3.792 to 5.300 ns, skew
       1.508 ns; clk_video 3.419 to 4.563 ns, skew 1.143 ns; SRAM clocks
       0.94 to 1.67 ns ahead of the flip-flops' mean. Its first run also
       counted 638 pins that reach no net (the tree builder's dummy clock
       loads and the two unread address bits) as drivers without
       parasitics; the script now skips a pin or port with no net.
   * - ``scripts/forwarded_clock.tcl``
     - fail at slow: data 0.156 to 0.983 ns after the forwarded clock edge
       (vid3 worst), against ±0.25 ns
   * - ``scripts/tm2_spacing.py``
     - pass: worst 10.0 um between wide TopMetal2 lines
   * - ``scripts/partition_report.tcl``
     - pass: channels 39.60 um; edge margins 40.32 and 40.88 um, reported
   * - ``scripts/current_density.py``
     - pass: worst 0.33 of the DC limit (TopMetal2 at a feed point)

Diagnosis
---------

The worst setup path is the ingress gate's enable. The gate sits ahead of
2,119 registers, so its clock pin arrives about 1.8 ns before the registers
that compute its enable, and the enable's OR of six busy terms crosses the
ingress cluster through weak cells (``a21oi_1`` and ``nand4_1`` driving
130 to 140 fF). The forwarded clock window misses because the data run from
the launch registers through port buffers to pins up to 800 um apart while
the clock takes one delay cell at the middle pin: the launch registers are
not beside their pins. The flat skew has not been split between the
levels yet: the script reports block-wide figures (17,740 of the 20,555 core
flip-flops are in the partitions), and paths across the partition boundary
miss setup by up to 1.12 ns at slow. The top aligned its registers to the
partition's mean insertion at its clock tree stage, before either level was
routed. Shift-mode port skew at the top looks like the partition's did
before its fix, with the top's video multiplexer on a leaf of the core tree;
the top has not had that fix.

Each of these is open; see the README.

Run ``closure`` of the top
==========================

The top was rebuilt on the partition of run ``closure`` with the flow of
commit ``6031ac2`` (the top's changes of ``runs/top_clocks.rst``) and the
netlist-read fix of ``437b752``, and signed off without DRC
(``signoff run signoff/depkt.toml --only`` every check but ``drc``, ``-j 8``);
the DRC run (``--only drc``) had not finished when this record was written.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clone_1_u_video_mux.u_cell.A1
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row depkt:electrical: remove the row
   OPEN  slack        28 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.6546 ns (at least 0), u_dispatch.credit_one[2]$_DFF_PN1_/Q to u_dispatch.credit_two[0]$_DFF_PN1_/D; 538 of 6710 endpoints miss
   FAIL  constrained  18 of 19 items passed
           fail clock/shift: 25 register clock pins have no clock
   FAIL  gatesim      23 of 24 items passed
           fail final/test=registers: BENCH FAIL dr7_shift_clock: vid0_clk rose 0 times in 64 clk_core cycles of scan shift
   PASS  equiv, crossings, routing, antenna, grid, ir, lvs, power, placement, goals
   SIGNOFF FAIL depkt (not signed off): 21 passed; failed: gatesim, structure, electrical, constrained; open: mutants, slack, clocks, levels, record; not run: drc

Three of the failures have one cause: setup repair cloned the video clock
multiplexer (``clone_1_u_video_mux``), and the clone's test input was left
undriven, so in shift mode the output stages behind it get no clock. The
top's repairs now run with ``-skip_gate_cloning``; the top has not been
rebuilt with it. The electrical check passes: the row for the dispatch
repeaters' capacitance and the repair buffers' fanout is removed.

The worst setup paths carry chains of up to 25 single-fanout repair buffers
(about 3 ns), which the top's placement and clock tree stages now remove
after repair. The same removal in the top's global route stage stopped with
a segmentation fault in ``rsz::UnbufferMove::removeBuffer`` and is left out
there.

The project's own scripts on this layout (sign-off netlists and parasitics
of both levels):

.. list-table::
   :header-rows: 1

   * - Script
     - ``first_pass``
     - ``closure``
   * - forwarded clock, slow (data from the clock edge)
     - +0.156 to +0.983 ns, 4 channels fail
     - -0.214 to +0.255 ns, ``vid1`` fails by 5 ps
   * - forwarded clock, fast
     - +0.058 to +0.356 ns, 3 channels fail
     - -0.087 to +0.098 ns, all pass
   * - flat ``clk_core`` insertion and skew, slow
     - 3.792 to 5.300 ns, 1.508 ns
     - 4.454 to 6.867 ns, 2.413 ns
   * - flat ``clk_video`` insertion and skew, slow
     - 3.419 to 4.563 ns, 1.143 ns
     - 3.109 to 4.130 ns, 1.021 ns
   * - flat hold, slow, func and shift
     - -0.250 ns, -1.474 ns
     - -0.538 ns, -1.060 ns

The forwarded-clock window is met at the fast corner and missed by 5 ps on
one channel at the slow corner (``runs/skew_report.rst``). The flat
``clk_core`` insertion and skew got worse: the partition's root gate and
the gates below it deepen its tree, and its dispatch input registers stay
ahead of it on the free-running clock (the partition's own port skew is
0.662 ns). Balancing the partition's free-running registers against its
gated tree, and the top against the partition's views, is the next step.
Idle power was not measured on this layout.

Run ``eco``
-----------

The top was rebuilt from its floorplan on the views of the partition's run
``eco`` (``runs/depkt_channel_eco.rst``), with the flow at commit
``4551d8a``: the global route stage repairs setup by sizing and pin swaps
alone, and the clock tree stage holds the video clock multiplexer in place
while the trees are built.

The clock tree builder, not setup repair, had made the undriven clone of
the video clock multiplexer in run ``closure``: it clones a clock gate whose
loads lie far apart unless the gate is fixed, and it copied the gate's
inputs after the flow had taken the test input off. The same clone failed
scan chain 10 in the clean-checkout run of commit ``8c14316``. With the
multiplexer held, structure, the shift clocks and the gate simulation pass,
and every chain shifts.

The top's own ``eco`` stage made setup worse in its first pass (-1.273 to
-2.449 ns on the flow's extraction): setup repair strung about 30
single-load ``sg13g2_buf_1`` along the loss counter's compare path from the
parser. The run was stopped in its second pass and the top was finished
from its routed database (``route.odb``). The stage now keeps its best pass
and stops after a worse one; it has not run on the top since.

Sign-off ran in two parts, every layout check but DRC with ``--only`` and
DRC alone, so it wrote no record:

.. code-block:: text

   SIGNOFF FAIL depkt (not signed off): 20 passed; failed: gatesim, structure,
   constrained; open: slack, clocks, levels; not run: coverage, mutants, rtl,
   frozen, drc, rebuilt, faults, record

The three failures are pending rows with nothing left under them (the
clone), which are now removed. DRC alone (``--only drc``, 4,295 s on eight
threads) passed with 0 markers, the partition read as a black box and
checked in its own run.

.. list-table::
   :header-rows: 1

   * - Item
     - ``closure``
     - ``eco``
   * - setup, slow (ns)
     - -1.655 (538 endpoints)
     - -1.273 (440 endpoints, dispatch credit counters)
   * - output setup, slow (ns)
     - -0.467 (``scan_out[6]``)
     - -1.163 (``scan_out[6]`` from ``u_channel3``)
   * - hold, slow / fast (ns)
     - -0.325 / -0.127
     - -0.365 / -0.163 (west repeater's ``credit_return`` capture)
   * - output hold in shift (ns)
     - -0.216 (``vid1_data[9]``)
     - -0.095 (up to 67 ``vidN_data`` outputs)
   * - clock-pin slew at typical
     - 201 ps on 10 pins
     - 202 ps on 13 pins
   * - structure, constrained, gate simulation
     - fail (the clone)
     - pass
   * - IR drop, VDD / VSS
     - 0.34% / 0.36% (``first_pass``)
     - 0.372% / 0.454%
   * - LVS
     - pass (``first_pass``)
     - pass

The worst setup path runs from ``u_dispatch.credit_one[2]`` through about
8.5 ns of logic whose weak cells drive routed wires of 150 to 280 fF
(``sg13g2_a21oi_2`` at 153 fF with a slew of 1.05 ns, ``sg13g2_nand2_2`` at
180 fF with 0.99 ns). A repair on the routed wires that sizes these cells,
without the buffering that strung the chains, is the next step. One such
pass was tried on a copy of the routed top (scratch run ``top_eco``, the
stage with setup buffering left out): the flow's extraction went from
-1.273 to -1.145 ns of setup and from -0.364 to +0.010 ns of hold. It was
not signed off and is not in the flow.

Project scripts on run ``eco``:

.. list-table::
   :header-rows: 1

   * - Script
     - ``closure``
     - ``eco``
   * - forwarded clock, slow (data from the clock edge)
     - -0.214 to +0.255 ns, ``vid1`` fails by 5 ps
     - -0.220 to +0.244 ns, all pass (6 ps to spare)
   * - forwarded clock, fast
     - -0.087 to +0.098 ns, all pass
     - -0.089 to +0.094 ns, all pass
   * - flat ``clk_core`` insertion and skew, slow
     - 4.454 to 6.867 ns, 2.413 ns
     - 4.468 to 6.901 ns, 2.434 ns
   * - flat ``clk_video`` insertion and skew, slow
     - 3.109 to 4.130 ns, 1.021 ns
     - 2.842 to 4.100 ns, 1.259 ns
   * - flat setup and hold, slow, func; hold in shift
     - -1.655, -0.538, -1.060 ns
     - -1.497, -0.533, -0.967 ns
   * - scan shift, both levels
     - not run
     - pass (chain 10 failed in the clean-checkout run)

Run ``rebuild``
---------------

The top was rebuilt from its floorplan with the flow at commit ``dcd415a``,
whose route stage read the antenna step of ``6c46821`` (the credit logic in the counters' placement region,
``runs/dispatch_credit_placement.rst``; setup repair by sizing alone in one
eco pass; the antenna rounds of ``runs/depkt_channel_antennas.rst``), on the
views of the first partition of run ``rebuild``. That partition had nine
open nets from the first form of the antenna step and was rebuilt again
afterwards, so this top stands on views that are not the final
partition's. The nine nets lie inside the partition, one of them on the
path from an input port to its register (``u_aligner/in_data[36]``). Eight threads; the
top's route stage strengthened one gate in its second antenna round.

On the flow's extraction the eco pass took setup from -1.030 to -0.967 ns,
TNS from -126.8 to -10.5 ns and hold from -0.268 to +0.037 ns.

Sign-off ran without DRC, coverage and mutants (``--only``, six threads),
so it wrote no record:

.. code-block:: text

   SIGNOFF FAIL depkt (not signed off): 22 passed; failed: lvs; open: slack,
   clocks, levels; not run: coverage, mutants, rtl, frozen, drc, rebuilt,
   faults, record

LVS stopped because no sign-off run of the partition had judged its GDS
when the top ran; the partition's run followed.

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco``
     - ``rebuild``
   * - setup, slow (ns)
     - -1.273 (440 endpoints, TNS -108.9)
     - -0.967 (230 endpoints, TNS -49.8), ``u_parser.seq_hit[0]`` to
       ``u_loss.compare_distance[26]``
   * - output setup, slow (ns)
     - -1.163 (``scan_out[6]``)
     - -0.581 (``scan_out[6]``, 9 endpoints)
   * - hold, slow / fast (ns)
     - -0.365 / -0.163
     - -0.041 (``u_channel2/pix_data[16]`` to the output register) /
       -0.074 (east repeater's ``disp_data[2]`` into ``u_channel3``)
   * - output hold in shift, slow / fast (ns)
     - -0.089 / -0.095
     - -0.107 / -0.111 (up to 80 ``vidN_data`` outputs)
   * - clock-pin slew at typical
     - 202 ps on 13 pins
     - 268 ps on 6 pins (``credit_returned`` registers)
   * - structure, equivalence, gate simulation, routing, IR drop
     - pass
     - pass

The credit path is gone from the worst list. The worst paths are now the
loss counter's 32-bit compare and the parser's word offset, whose launch
registers sit on the ingress gate's copies and reach their clock 0.6 ns
after the capture registers (5.351 against 4.755 ns at slow, with
derate). The flat clock figures and idle power were not measured on this
top.

Run ``release``
---------------

``make signoff`` ran once as one command from a clean checkout of commit
``7a676fc`` with an empty home folder (seven flow threads, eight sign-off
threads). It built the partition of ``runs/depkt_channel_resize.rst`` and
the top of ``runs/top_clock_groups.rst`` on it, and ran ``signoff`` on both
levels with ``--record``. The first clean run, of commit ``a503ef0``,
stopped in the top's pins stage: 105 west pins at 3 um did not fit beside
the 267 um north strip of the taller partition, and ``7a676fc`` sets them
at 2.1 um.

The top's flow estimates match a scratch run of the same flow on the same
partition exactly (global route -0.036 ns, routed -0.570 ns, eco -0.319
ns), so the flow repeats at a pinned thread count.

.. code-block:: text

   SIGNOFF FAIL depkt_channel (not signed off): 25 passed; failed: slack, clocks
           fail pending/*: nothing fails under the pending row depkt_channel:slack: remove the row
           fail pending/*: nothing fails under the pending row depkt_channel:clocks: remove the row
   FAIL  structure    5 of 7 items passed
           fail loop: 8 combinational loops not listed under [[allow]] what = "loop":
           (output924, scan_out_gate_0, wire4497), (output926, scan_out_gate_1, wire4496), ...
           fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers":
           scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 5 pins over; worst _08562_/X 11 (at most 8), wire2040/X 10
   FAIL  constrained  18 of 19 items passed
           fail endpoints/shift: 4 endpoints are unconstrained: scan_out[1], scan_out[3], scan_out[5], scan_out[7]
   SIGNOFF FAIL depkt (not signed off): 20 passed; failed: equiv, rtl, structure, electrical,
   constrained, record; open: mutants, slack, clocks, levels

The top's ``record`` check failed on its stale pending row (the record is
written, not compared), and ``levels`` stayed open because the partition's
verdict of the same run was FAIL.

Partition
~~~~~~~~~

Every check passed; the verdict failed only on the two stale rows of
``signoff/pending``. ``signoff`` ran again on the same layout, in a
checkout of commit ``32c1382``, which drops those rows, with ``--record``:

.. code-block:: text

   SIGNOFF PASS depkt_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``rebuild``
     - ``release``
   * - setup, worst corner (ns)
     - -0.009 (1 endpoint)
     - +0.085
   * - hold, worst corner (ns)
     - -0.029 (fast, 2 endpoints)
     - +0.047 (shift, slow)
   * - clock-pin slew at typical
     - 797 ps on 78 pins
     - 98.6 ps
   * - utilization
     - 55.1%
     - 51.5% (510,224 um² of cells on 1,639.2 x 1,375.92 um)
   * - ``clk_core`` register skew, slow (sign-off figure)
     - 1.296 ns
     - 1.078 ns
   * - IR drop, DRC, LVS
     - 0.105%, 0, pass
     - 0.092%, 0, pass
   * - mutants, all modules / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - power (typical, full load)
     - 15.51 mW
     - 15.33 mW

Top
~~~

The new gate on each ``scan_out`` port (``runs/top_clock_groups.rst``) was
wired by moving the port to a new net, which left the gate's input on the
net that carried the port's name. The netlist writer names the port's net
after the port, so the written netlist of the top joined both nets on the
eight partition chains: each of ``scan_out[0]`` to ``scan_out[7]`` is
driven by the partition and by the gate, and the gate reads its own
output. The database and the GDS keep the nets apart; structure,
equivalence, RTL comparison and the shift constraints failed on the
netlist. Commit ``17f2e32`` moves the chain's end to a net of its own
instead; its place stage, run in a scratch folder, writes a netlist in
which only the output buffers drive ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rebuild``
     - ``release``
   * - setup, slow (ns)
     - -0.967 (loss counter's compare)
     - -0.872 (``scan_in[6]`` into ``u_channel3``, functional mode),
       -0.319 (loss counter's compare), -0.250 (``scan_in[4]``), -0.120
       (``s_axis_tvalid`` into the ingress gate copies)
   * - hold, slow (ns)
     - -0.041
     - -0.148 (``u_channel0/pix_data[5]`` into its launch register, 5
       endpoints)
   * - forwarded clock window at the pins
     - late side missed on ``vid0`` and ``vid2`` at slow
     - early side missed at slow (output hold -0.089 ns on
       ``vid2_data[16]``) after the second trim buffer
   * - output hold in shift, slow / fast (ns)
     - -0.107 / -0.111
     - -0.275 / -0.156 (``vid2_data``)
   * - clock-pin slew at typical
     - 268 ps on 6 pins
     - 193.7 ps on 11 pins (``u_dispatch.credit_two[0]``)
   * - electrical
     - pass
     - fanout 10 and 11 on five output-stage enable nets
   * - structure, equivalence, RTL, constraints
     - pass
     - fail (the ``scan_out`` netlist defect above)
   * - LVS, IR drop
     - fail (older partition GDS), 0.326% / 0.460%
     - pass, 0.480%
   * - DRC
     - not run
     - 0 markers (65 minutes for the whole top run)
   * - mutants, all modules
     - not run (23 of 30 in ``mut_capture``)
     - 23 of 30

The scan inputs time at the 4.2 ns budget of the functional constraints,
which the flow replaces by a 20 ns bound, so repair never shortens the
5.5 mm from ``scan_in[6]`` to ``u_channel3``. The second trim buffer of the
forwarded clock moved the clock later than the early bits allow. The shift
output hold grew worse although the test clock line now puts the video
registers 0.24 ns behind the core mean at the clock tree stage; it was not
traced. None of these was worked further in this round.

Run ``handoff``
---------------

``make signoff`` ran once as one command from a clean checkout of commit
``2b1a803`` with an empty home folder (seven flow threads, eight sign-off
threads, 3 hours 14 minutes). The partition's netlist equals run
``release``'s, and the top's equals the scratch run ``top_trim_buf4`` of
``runs/top_timing_closure.rst``, so the flow repeated exactly at its pinned
thread count.

.. code-block:: text

   SIGNOFF PASS depkt_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals,
   faults, record
   FAIL  crossings    6 of 7 items passed, 78 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[6] (asynchronous) to
           u_channel3.scan_in[0] (clk_core). Mend the design, or list them
   OPEN  mutants      1 of 2 items passed, 818 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4110 s
   SIGNOFF FAIL depkt (not signed off): 27 passed; failed: crossings; open: mutants; not applicable:
   lock, frozen, rebuilt, faults, record

The functional constraints of ``2b1a803`` leave setup from the core chains'
scan inputs out, and ``signoff`` takes an input with a false path for an
asynchronous one, which needs a ``[[crossing]]`` entry. Commit ``a82e432``
lists them as a static crossing in functional mode, with the reason of the
false path. The flow reads nothing of the sign-off configuration, so
``signoff run signoff/depkt.toml --record`` ran again, with the sign-off
configuration of that commit, on the top's layout and the partition's sign-off folder of run ``handoff``:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 78 s
           note: listed with a reason, and not verified: other/rst_core_n, other/rst_core_n#2, static/scan_in
   OPEN  mutants      1 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN depkt (not signed off): 28 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, faults, record

The figures of this second run went to ``runs/signoff.csv`` with the
partition's of run ``handoff``. The partition's release bars were also run
on the same layout (``signoff run signoff/depkt_channel.toml --release``,
four threads), which compares the recorded figures:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS depkt_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The top's release bars then ran on the same layout and partition sign-off
(``signoff run signoff/depkt.toml --release``, eight threads, 14 minutes;
DRC took 11 of them with nothing else running). They allow nothing open, so
the mutants fail:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 832 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL depkt (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, faults

Every other check passed, and the 20 recorded figures matched. The lock
check reads N/A in these two runs only because they ran from a scratch copy
of the repository beside which the locked limits are not found; the
limits files are the locked ones.

.. list-table::
   :header-rows: 1

   * - Top item
     - ``release``
     - ``handoff``
   * - setup, worst corner (ns)
     - -0.872 (``scan_in[6]``, functional)
     - +0.006 (forwarded window, late side); +0.106 inside
   * - hold, worst corner (ns)
     - -0.275 (output hold, shift)
     - +0.013 (fast)
   * - clock-pin slew at typical
     - 193.7 ps, 11 pins over
     - 120.8 ps
   * - fanout
     - 5 pins over 8
     - none
   * - structure, equivalence, RTL, constrained
     - fail (``scan_out`` netlist defect)
     - pass
   * - IR drop, DRC, LVS
     - 0.480%, 0, pass
     - 0.486%, 0, pass
   * - mutants, all modules / control
     - 23 of 30 / 17 of 20
     - 23 of 30 / 17 of 20
   * - power (typical, full load)
     - 82.69 mW
     - 83.07 mW

Run ``wired``
-------------

``make signoff`` ran once as one command from a clean checkout of commit
``0b664fd`` with an empty home folder (seven flow threads, six sign-off
threads, started 19:42 UTC). That commit writes the timing views with their
extracted wires and scales the top's clock estimate
(``runs/timing_views.rst``). The partition's netlist is identical to
run ``handoff``'s and its views to those written for the scratch run
``top_views_wired``, and the top's netlist equals that scratch run's. ``make views``
ran once more from a second clean checkout of the same commit and wrote the
same 25 files, apart from the date stamps in the GDS and SPEF headers.

.. code-block:: text

   SIGNOFF PASS depkt_channel: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals,
   faults, record
   OPEN  mutants      1 of 2 items passed, 868 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3280 s
   SIGNOFF OPEN depkt (not signed off): 28 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, faults, record

The partition's sign-off took 17 minutes and the top's 55. The partition's
release bars then ran on the same layout (``signoff run
signoff/depkt_channel.toml --release``, four threads, 12 minutes):

.. code-block:: text

   SIGNOFF PASS depkt_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The top's release bars ran on the same layout as well (``signoff run
signoff/depkt.toml --release``, four threads, 18 minutes; at a release of
over 10,000 cells ``signoff`` leaves the kit's extra DRC rules out). They
allow nothing open, so the mutants fail, and every other check passes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1059 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL depkt (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, faults

The lock check reads N/A in every run from a clean checkout, because the
checkouts stand in a folder beside which the locked limits are not found;
the limits files are the locked ones.

.. list-table::
   :header-rows: 1

   * - Top item
     - ``handoff``
     - ``wired``
   * - setup, worst corner (ns)
     - +0.006 (forwarded window, late side); +0.106 inside
     - +0.020 (slow, ``credit_returned[0]`` to ``u_parser.header_row[18]``);
       output setup +0.035 (``vid2_data[12]``)
   * - hold, worst corner (ns)
     - +0.013 (fast)
     - +0.034 (fast, shift); functional +0.051 (fast), output hold +0.055
       (slow, ``vid2_data[16]``)
   * - clock-pin slew at typical
     - 120.8 ps
     - 131.5 ps (``u_dispatch.credits[4]``)
   * - port skew, ``clk_core`` / ``clk_video`` (slow)
     - 0.316 / 0.125 ns
     - 0.339 / 0.110 ns
   * - IR drop, DRC, LVS
     - 0.486%, 0, pass
     - 0.492%, 0, pass
   * - mutants, all modules / control
     - 23 of 30 / 17 of 20
     - 23 of 30 / 17 of 20
   * - power (typical, full load)
     - 83.07 mW
     - 83.35 mW
   * - cell area
     - 400,663 um²
     - 399,794 um²

The top's slack is now timed against partition views that carry their
wires, so it agrees with flat timing of both netlists, which was not the
case in run ``handoff`` (flat setup -0.221 ns there against +0.006 ns in
sign-off).

Run ``capture``
---------------

``make signoff`` ran once as one command from a clean checkout of
``f6047d9`` with an empty home folder, on seven flow threads (started 00:19
UTC). The commit gives the skid buffer's port capture registers a gate of
their own, puts the ingress gate at the root of its tree with one copy a
clock group instead of 303 leaf copies, splits the credit gate by group the
same way, and lets the eco stage delay port registers that routing left
early (``runs/idle_gate.rst``, section Ingress gate at the root of its
tree). The partition's RTL and scripts are unchanged; its sign-off gave
SIGNOFF PASS again (27 checks, 888 s) with the figures of run ``wired``.

The top's sign-off took 3,230 s and gave **SIGNOFF FAIL**: 27 checks passed,
mutants stay open, and one item of ``slack`` failed, output setup on the
forwarded window of channel 2 at slow, by 0.007 ns on ``vid2_data[12]``
(three endpoints, 0.019 ns in all). Two scratch runs on run ``wired``'s
partition, ``rootgate`` (commit ``ea508f2``) and ``rootgate2`` (the
scripts of ``f6047d9``), came before it; ``rootgate2`` gave the same
figures as this run.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run ``wired``
     - Scratch run ``rootgate``
     - Run ``capture``
   * - setup, worst corner (ns)
     - +0.020; output setup +0.035
     - -0.008 (output setup, ``vid2_data[12]``)
     - -0.007 (output setup, ``vid2_data[12]``); every register path
       meets
   * - hold, worst corner (ns)
     - +0.034
     - -0.010 (slow, ``u_channel3/credit_return[0]`` to the east
       repeater's ``credit_returned[2]``, clocked by the single credit gate
       at 7.11 ns)
     - +0.009 (fast, both modes); +0.052 at slow
   * - port skew, ``clk_core`` (slow)
     - 0.339 ns
     - 0.558 ns (the register port's 44 capture registers at 5.704 ns,
       mean 6.261 ns)
     - 0.417 ns
   * - clock-pin slew at typical
     - 131.5 ps
     - not read
     - 138.7 ps
   * - IR drop, DRC, LVS
     - 0.492%, 0, pass
     - DRC not run
     - 0.373%, 0, pass
   * - mutants, all modules / control
     - 23 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
   * - power (typical, full load)
     - 83.35 mW
     - 78.03 mW
     - 77.97 mW
   * - cell area
     - 399,794 um²
     - 376,130 um²
     - 376,323 um²

The forwarded-clock script measured channel 2's window at slow from
-0.146 to +0.247 ns (margin +0.003 ns), against -0.185 to +0.205 ns in run
``wired``; the other channels keep 0.039 ns or more. The output stages and
their scripts did not change, so routing alone moved channel 2's latest
bit by about 0.04 ns. In a scratch session on the routed database of run
``rootgate2``, none of the single-cell changes at hand centres the window
(window edges at slow with the pessimism of the shared path taken out at
the output gate, about 0.015 ns wider than sign-off's):

.. list-table::
   :header-rows: 1

   * - Change on channel 2
     - Window at slow (ns)
   * - none (trim cell ``sg13g2_buf_4``)
     - -0.217 to +0.271
   * - trim cell ``sg13g2_buf_8`` / ``sg13g2_buf_2`` / ``sg13g2_buf_1``
     - -0.220 to +0.268 / -0.217 to +0.301 / -0.217 to +0.302
   * - trim cell ``sg13g2_dlygate4sd1_1``
     - -0.290 to +0.204
   * - output buffer of ``vid2_data[12]`` ``sg13g2_buf_8``
     - -0.217 to +0.270
   * - launch register of ``vid2_data[12]`` ``sg13g2_sdfrbpq_2``
     - -0.217 to +0.291
   * - forwarded clock's output buffer ``sg13g2_buf_2``
     - -0.246 to +0.245

Only the last centres it, and it breaks the rule that clock and data leave
through the same kind of output cell, so it was not taken. The window is
about 0.46 ns wide at slow against 0.5 ns, most of it the spread of the
launch registers' line: the latest bit's register sits at the end of the
line's other branch. The miss stays open; narrowing the line after routing
is the next step.

Flat timing on both netlists gave clk_core insertion 5.379 to 6.767 ns and
skew 1.387 ns at slow (run ``wired``: 5.509 to 6.992 and 1.482 ns); the
credit gate's copies took the east repeater's registers off the late tail.
Flat setup misses by 0.007 ns on the same output, and flat hold at fast by
0.004 ns on one path from ``u_channel1/u_control/stat_concealed[2]`` into the
top's status route. Idle power is 16.79% (18.01% in run ``wired``).

The own checks of run ``capture`` ended with 11 passed and 4 failed: the
top's sign-off step, flat timing, idle power and, new in this run, the
strict form of the kit's antenna deck on the top's GDS (1,290 s). It found
two gates at a ratio of 283.6 against the 220 that may stand, at
(926.06, 1424.05) and (926.06, 1422.09) in the top's coordinates, inside
channel 0 about 9 um below its ``disp_offset[0]`` pin; the net inside the
partition was not traced. The pin's top-level net runs from repeater
``wire2375`` at x = 1,717 um, 790 um away, with the antenna diode
``partition_diode_108`` beside the pin, which the strict deck does not
count. Run ``wired`` had 200.6 at worst. The channels between partitions
(39.60 um), TopMetal2 spacing (10.0 um), current density (0.229 of the
limit at the top, 0.167 in the partition), the scan shift of both levels,
the reset and long simulations and the ready bound pass.

Run ``gated``
-------------

``make signoff`` ran in a clean clone with an empty home folder and an empty
``build/``, on seven flow threads, and was moved forward three times while
it ran. It started at 05:36 UTC from commit ``5b79ab5``, which adds the
partition's dispatch gate (``runs/idle_gate.rst``, section Dispatch gate in
the partition), protects the partition's data input nets and centres the
forwarded-clock windows in the top's eco stage. The window centring was
corrected three times on scratch run ``dispatch``, which runs the same
stages on the same scripts in the working copy: cells that it added on the
forwarded clock's path were left unrouted by the incremental global router
(three routing, parasitics and LVS opens in the scratch top's sign-off), and
giving their nets the signal type did not help. Each time the clone was
fast-forwarded and ``make signoff`` started again (06:38 to ``2e338d7``,
06:49 to ``f450a86``, 07:05 to ``e4b3591``, the last one with
``SIGNOFF_THREADS=12``). The stages redo their work when the content of
their inputs changes, so the last start redid the partition's eco stage and
every stage of the top, and kept the partition's stages up to routing and
the top's synthesis from the first start; they read no file that changed.
No sign-off of the earlier commits was kept.

The partition's sign-off took 784 s and gave **SIGNOFF OPEN**: 26 checks
passed and the mutants stay open at 25 of 30 (bar 26), control logic 16 of
20 (``runs/mutants.rst``, section Dispatch gate). Its figures repeat scratch
run ``dispatch`` to the last digit:

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Run ``capture``
     - Run ``gated``
   * - setup, worst corner (ns)
     - +0.085 (slow, func)
     - +0.004 (slow, func); typical +1.677, fast +2.219
   * - hold, worst corner (ns)
     - +0.047
     - +0.046 (fast, both modes); +0.093 at slow
   * - clock-pin slew at typical
     - 98.6 ps
     - 119.1 ps
   * - utilization
     - 51.5%
     - 51.5% (509,589 um² of cells)
   * - IR drop
     - 0.092%
     - 0.066%
   * - power (typical, full load)
     - 15.33 mW
     - 14.22 mW
   * - mutants, all modules / control
     - 26 of 30 / 16 of 20
     - 25 of 30 / 16 of 20
   * - cells at synthesis
     - 17,165
     - 17,138

The partition's setup at global route was -0.395 ns against -0.184 ns in run
``capture``, on write-queue gate enables and bank port paths rather than on
the new gate, and the eco stage's single pass took it from -0.774 ns on the
routed extraction to +0.004 ns. Sign-off reads the same +0.004 ns.

The top's sign-off took 4,450 s (two of the kit's DRC decks ran about 70
minutes each) and gave **SIGNOFF OPEN**: 27 checks passed, the mutants stay
open at 25 of 30 (control logic 17 of 20), and the levels check is open
because the partition's run is open. Every item of ``slack`` passes,
among them the output setup and hold of every forwarded window.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run ``capture``
     - Run ``gated``
   * - setup, worst corner (ns)
     - -0.007 (output setup, ``vid2_data[12]``)
     - +0.073 (slow, func); typical +0.146, fast +0.179
   * - hold, worst corner (ns)
     - +0.009 (fast)
     - +0.029 (slow, func); +0.041 at fast
   * - port skew (slow)
     - 0.417 ns
     - 0.380 ns
   * - clock-pin slew at typical
     - 138.7 ps
     - 130.3 ps
   * - IR drop, DRC, LVS
     - 0.373%, 0, pass
     - 0.365%, 0, pass
   * - mutants, all modules / control
     - 24 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - power (typical, full load)
     - 77.97 mW
     - 73.52 mW
   * - cell area
     - 376,323 um²
     - 376,711 um²

The eco stage measured the windows before and after its pass on the routed
extraction (margins at slow, with the shared path's pessimism taken out):

.. list-table::
   :header-rows: 1

   * - Channel
     - After routing
     - Cells added or changed
     - After the eco pass
   * - ``vid0``
     - +0.024 ns (late side)
     - 4 delay cells (bits 9, 16, 18, 19), trim ``sg13g2_dlygate4sd1_1``
     - +0.055 ns
   * - ``vid1``
     - +0.030 ns (late side)
     - 4 delay cells (bits 9, 16, 18, 19), trim ``sg13g2_dlygate4sd1_1``
     - +0.042 ns
   * - ``vid2``
     - -0.086 ns (late side, 0.551 ns wide)
     - 14 delay cells over bits 0 to 9, 16, 18 and 19, trim ``sg13g2_dlygate4sd2_1``
     - +0.026 ns
   * - ``vid3``
     - +0.030 ns (late side)
     - 4 delay cells (bits 9, 16, 18, 19), trim ``sg13g2_dlygate4sd1_1``
     - +0.048 ns

Scratch run ``dispatch`` ran the same stages in the working copy. Its
partition sign-off gave the figures above. Its top first took the window
centring that added cells on the forwarded clock's path; that top's
sign-off passed ``slack`` but failed ``routing``, ``parasitics`` and
``lvs`` on the three nets between such a cell and its clock output buffer,
which the eco stage's incremental global route had left unrouted, and it was
stopped before its DRC ended. Giving those nets the signal type left them
unrouted as well (``signoff run ... --only routing,parasitics,slack``). The
committed centring adds cells on data bits only.

The own checks of run ``gated`` ended with 11 passed and 4 failed
(``make signoff`` ended at 09:49 UTC): the two sign-off steps, which pass
only on SIGNOFF PASS, flat timing and the strict antenna deck. Flat timing
on both netlists meets every slack (setup +0.004 ns and hold +0.029 ns at
slow) and misses only the clk_core insertion and skew, 5.283 to 6.801 ns
and 1.518 ns at slow (run ``capture``: 5.379 to 6.767 and 1.387 ns). The
forwarded-clock script puts every channel inside its window, worst margin
+0.039 ns (channel 2, slow). Idle power is 10.13% and passes
(``runs/idle_gate.rst``, section Dispatch gate in the partition). The
strict antenna deck finds 2 gates at 259.5 against 220 inside the partition
at (402.6, 1165.3) in its own coordinates, a net that was not traced; run
``capture``'s 283.6 on the top's ``disp_data[62]`` net is gone. The reset
and long simulations, the scan shift of both levels, the ready bound, the
channels between partitions (39.60 um), TopMetal2 spacing (10.0 um) and
current density (0.228 of the limit at the top, 0.221 in the partition)
pass.

Run ``strict``
--------------

``make signoff`` ran once in a clean clone of commit ``fe941d0`` with an
empty home folder and an empty ``build/``, on seven flow threads and
``SIGNOFF_THREADS=12``, from 10:28 UTC. The commit adds one step to the
partition's antenna repair, in its route and eco stages: every memory input
whose metal ratio passes 180 on a layer that joins no diffusion, counted
with the metal inside the memory that the LEF gives and ``check_antennas``
leaves out, gets a buffer in front of it beside its pin
(``runs/strict_antenna.rst``, section Memory inputs in the partition).
Nothing else changed since run ``gated``, whose stages this run redid from
synthesis.

In the partition's route stage the step found 48 memory inputs over 180
(worst 398.7) after the first detailed route, buffered them in the first
repair round together with 158 diodes from ``repair_antennas``, and read
0 over 180 (worst 166.2) after that round and after the eco stage. The
route stage took 901 s (840 s in run ``gated``).

The partition's sign-off took 902 s and gave **SIGNOFF OPEN**: 26 checks
passed and the mutants stay open at 25 of 30 (bar 26), control logic 16 of
20, with the survivors of run ``gated``.

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Run ``gated``
     - Run ``strict``
   * - setup, worst corner (ns)
     - +0.004 (slow, func)
     - +0.051 (slow, func); typical +1.665, fast +2.213
   * - hold, worst corner (ns)
     - +0.046 (fast)
     - +0.047 (fast, both modes); +0.097 at slow
   * - clock-pin slew at typical
     - 119.1 ps
     - 119.0 ps
   * - utilization
     - 51.5% (509,589 um² of cells)
     - 51.5% (510,598 um² of cells)
   * - IR drop
     - 0.066%
     - 0.066%
   * - power (typical, full load)
     - 14.22 mW
     - 14.23 mW
   * - mutants, all modules / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

The partition's eco stage took the routed extraction from -0.781 ns to
+0.047 ns in one pass, and sign-off reads +0.051 ns.

The top's sign-off took 4,632 s and gave **SIGNOFF OPEN**: 27 checks
passed, the mutants stay open at 25 of 30 (control logic 17 of 20) with the
survivors of run ``gated``, and the levels check is open because the
partition's run is open.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run ``gated``
     - Run ``strict``
   * - setup, worst corner (ns)
     - +0.073 (slow, func)
     - +0.052 (slow, func); typical +0.123, fast +0.160
   * - hold, worst corner (ns)
     - +0.029 (slow, func)
     - +0.018 (fast, both modes); +0.047 at slow
   * - port skew (slow)
     - 0.380 ns
     - 0.366 ns
   * - clock-pin slew at typical
     - 130.3 ps
     - 130.8 ps
   * - IR drop, DRC, LVS
     - 0.365%, 0, pass
     - 0.367%, 0, pass
   * - power (typical, full load)
     - 73.52 mW
     - 73.54 mW
   * - cell area
     - 376,711 um²
     - 376,201 um²

The forwarded-clock script puts every channel inside its window, worst
margin +0.057 ns (channel 1, slow; +0.039 ns in run ``gated``). Idle power
is 10.11% of full load (idle 6.62 mW against 65.43 mW of standard-cell
power).

Flat timing on both netlists meets every setup slack (+0.051 ns at slow)
and misses three items: clk_core insertion 5.307 to 6.727 ns and skew
1.420 ns at slow (6.801 and 1.518 ns in run ``gated``), and hold at the fast
corner in functional mode, -0.028 ns (TNS -0.420 ns) on input port paths
from ``s_axis_tdata`` to the skid buffer's entry registers
(``u_skid.in_entry``), which run ``gated`` met at +0.036 ns. The top's own
sign-off passes those paths at +0.018 ns. Flat timing counts the port
budget from the mean arrival of every register, the partitions' included,
and the skid buffer's registers are clocked 0.36 ns after that mean at
fast, so the top's hold repair, which sees only its own registers and the
partition views, leaves them short. clk_video insertion and skew pass
(3.517 to 3.964 ns, 0.447 ns).

The strict antenna deck finds no gate at 200 or more on the top's GDS
(1,437 s on two threads; 10 gates from 200 to 259.5 in run ``gated``). The
reset and long simulations, the scan shift of both levels, the ready bound,
the channels between partitions (39.60 um), TopMetal2 spacing (10.0 um) and
current density (0.226 of the limit at the top, 0.224 in the partition)
pass. ``scripts/signoff.sh`` ended with 12 passed and 3 failed: the two
sign-off steps, which pass only on SIGNOFF PASS, and flat timing. ``make
signoff`` ended at 14:02 UTC.
