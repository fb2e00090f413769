Block top clock gates, forwarded clocks and clock alignment
============================================================

This record covers the block top's stage scripts from placement to global
route after run ``first_pass``: the ingress gate split into leaf copies, the
output stages placed over their pins with a balanced clock line, the
partitions' insertion read from their routed timing views, the video
multiplexer's test clock from the ``clk_core`` pin, and the flow's own
electrical targets. Every figure here is an estimate at global route. No
detailed routing, extraction or ``signoff`` run was made on these scripts.

How the figures were taken
--------------------------

Both columns come from the same partition views (the partition's routed
layout of 25 December, clock tree from 0.676 to 1.748 ns on ``clk_core`` and
1.373 to 1.823 ns on ``clk_video`` at the slow corner) and the same placed,
gridded top. The column "before" is the top built with the scripts of the
landing commit, the column "after" the same database taken through the new
placement, clock tree and global route stages (run 5 of the development
builds). Timing was read one corner at a time, with the sign-off constraints
of each mode (functional: ``depkt_func.sdc``, ``depkt_clocks.sdc`` and
``depkt_ports.sdc``; shift: ``depkt_shift.sdc``), propagated clocks and
parasitics estimated from the global route. Flat figures add each
partition's clock pin arrival to the latest register arrival that its view
gives, because a view has no earliest register of its own (its
``min_clock_tree_path`` on ``clk_core`` is the SRAMs').

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - After
   * - setup WNS, functional, slow
     - 0 or more
     - -0.153 ns
     - -0.106 ns (dispatch credit counters)
   * - ingress gate enable slack, slow
     - 0 or more
     - -0.093 ns (2 gates, clock pins 3.74 to 4.47 ns against a register
       mean of 5.12 ns)
     - +0.103 ns (265 copies)
   * - hold WNS, functional, slow, typical and fast
     - 0 or more
     - -0.191 ns at typical, -0.501 ns at fast
     - no miss at any corner
   * - hold WNS, shift, slow (``scan_in[10]``)
     - 0 or more
     - -1.187 ns
     - no miss
   * - ``clk_core`` top registers, slow
     - 
     - 4.921 to 5.726 ns
     - 3.094 to 3.474 ns
   * - ``clk_core`` partition pins, slow
     - 
     - 1.575 to 1.819 ns
     - 1.833 to 1.949 ns
   * - ``clk_core`` latest partition register, slow
     - 5.1 ns
     - 3.567 ns
     - 3.697 ns
   * - ``clk_video`` flat spread, slow, typical, fast
     - 0.5 ns
     - 2.444, 2.064, 1.821 ns
     - 0.617, 0.483, 0.428 ns
   * - forwarded clock window, slow
     - ±0.25 ns
     - +0.148 to +1.132 ns
     - -0.163 to +0.205 ns
   * - forwarded clock window, typical
     - ±0.25 ns
     - +0.086 to +0.684 ns
     - -0.098 to +0.130 ns
   * - forwarded clock window, fast
     - ±0.25 ns
     - +0.061 to +0.438 ns
     - -0.067 to +0.086 ns
   * - port registers from the mean, shift, slow
     - 1.2 ns
     - 2.714 ns
     - 0.652 ns
   * - video port registers from the mean, functional, slow
     - 0.5 ns
     - 0.797 ns
     - 0.146 ns
   * - clock-pin slew, typical
     - 150 ps
     - 1,936 ps (``u_video_reset``)
     - 183 ps, 5 pins over
   * - largest load on a dispatch repeater output, slow
     - 300 fF
     - 330 fF
     - 190 fF

The stage logs of run 5 read as follows.

.. code-block:: text

   flow: 25 s: split u_ingress_gate.u_cell into 265 copies of at most 8 loads
   flow: 232 s: every video port buffer, launch register and clock delay lies within 20.0 um of its pin
   flow: 1 s: partition clk_core clock tree at slow from its view: 0.676 to 1.748 ns
   flow: 155 s: clk_video aligned at 2.978 ns, partition pins at 1.274 ns
   flow: 170 s: clk_core aligned at 3.256 ns, partition pins at 1.645 ns
   flow: 173 s: shift mode: video registers -0.571 ns ahead of the core registers' mean
   flow: 183 s: upsized 5 clock buffers over 0.2 ns of slew at their registers
   flow: 99 s: clk_core: setup WNS -0.106 ns, hold WNS 0.045 ns

The stages' own reports, with both corners loaded, compare as below (setup
at slow and hold at fast, per clock).

.. list-table::
   :header-rows: 1

   * - Stage
     - Before: setup WNS, TNS
     - Before: hold WNS
     - After: setup WNS, TNS
     - After: hold WNS
     - Top cell area, before and after
   * - place
     - -0.317, -3.322 ns
     - -0.508 ns (``clk_video``, before the tree)
     - -0.066, -0.270 ns
     - -0.505 ns (``clk_video``, before the tree)
     - 318,073 and 351,685 um²
   * - clock tree
     - -0.820, -3.095 ns
     - +0.051 ns
     - -0.104, -0.234 ns
     - +0.050 ns
     - 340,917 and 385,513 um²
   * - global route
     - -0.153, -1.794 ns
     - -0.501 ns
     - -0.106, -0.188 ns
     - +0.045 ns
     - 351,083 and 388,218 um²

The cell area grows by 37,000 um² (11%). Of it, 33,600 um² come at
placement, 8,100 um² for the 264 added gate copies and the rest from repair
to the tighter electrical targets. The global route stage's line above has both
corners loaded. Read one corner at a time, the least hold slack is +0.077 ns at the
slow corner, +0.095 ns at typical and +0.035 ns at fast.

Causes and fixes
----------------

The ingress gate sat at the root of 2,119 registers, so its clock pin led
them and its enable lost that lead. The placement stage now replaces it by
copies of at most eight loads, each at its cluster's centre, through the
procedure ``split_clock_gate`` of ``flow/scripts/gate_split.tcl``, and the
tree is then built to the copies. The output gates are not split, because
their enables have most of the video period to spare.

The forwarded clock missed because the launch registers were placed up to
800 um from their pins behind ``buffer_ports``'s ``sg13g2_buf_1``, while the
clock took one delay cell at the middle pin, and the bits that reset to 1
passed an inverter after the register. The placement stage now puts each
launch register and the clock delay over their pins, gives all 21 pins the
same ``sg13g2_buf_4`` output buffer, drives the inverted bits from the
inverted output of ``sg13g2_sdfrbp_1`` in place of the inverter, gives each
launch register's scan output a buffer of its own, and trims the clock with
one ``sg13g2_buf_1`` after the delay cell. The clock tree stage replaces the
tree under each output gate by a balanced line of three buffer levels along
the pin row and keeps the padding pass out of it. The line still splits at
its root, 0.6 ns above the leaves, so the 5% derates take about 0.2 ns of the
window at the slow corner, four times the plan's 50 ps.

The top's registers were aligned with the partition's clock insertion as the
partition's clock tree stage recorded it before routing (2.47 ns), while the
routed views give 1.75 ns for the latest register, so the top's registers
came about 1 ns after the partitions'. The same offset made the hold misses
from the partitions' ``pix_data`` and ``stat_locked`` and on ``scan_out[1]``.
The clock tree stage now reads the views. The clocks were also estimated on
Metal5 but routed on Metal3 and Metal4, which have about four times its
resistance and capacitance per um, so the taps matched to 0.06 ns spread by
0.33 ns at global route. Clocks now route on Metal5 and above.

In shift mode the top's video registers took ``clk_core`` from a leaf of the
core tree and then the video tree, 2.7 ns after the core registers' mean,
which made both the shift port skew and the ``scan_in[10]`` hold miss. The
multiplexer's test input now has a line of its own from the ``clk_core`` pin,
and the flow times the video scan inputs on ``clk_core`` too.

The flow SDC holds slew to 1 ns, capacitance to 200 fF and fanout to 8, which
sizes and buffers the dispatch repeaters' long outputs.

A check that fails
------------------

The placement stage's check of the video port cells was run once with the
reach set to 0.1 um in a copy of the settings. It stopped the stage as
follows.

.. code-block:: text

   u_video_output3.vid_data\[8\]$_DFF_PN0_ 0.2 um from vid3_data[8]
   Error: top_place.tcl, 519 76 video port cells are not over their pins

Open points
-----------

- The flat ``clk_video`` spread at the slow corner is 0.617 ns against
  0.5 ns. The partition's own registers take 0.45 ns of it by its view,
  against a share of 0.25 ns, and the top's video registers spread by
  0.32 ns at global route against 0.15 ns at the clock tree stage.
- Five register clock pins exceed 150 ps at the typical corner (worst
  183 ps, ``u_video_output1.u_enable_sync.stage1``), on leaves that the
  padding pass drives over a long wire.
- The flat ``clk_core`` spread cannot be read from the views, because their
  earliest ``clk_core`` arrival is an SRAM's. It is met only if the
  partition keeps its registers within 0.35 ns of its latest.
- The forwarded clock window rests on global-route estimates. It has not
  been measured on an extracted layout with ``scripts/forwarded_clock.tcl``.
- ``scan_in[6]`` to ``u_channel3`` crosses 5.5 mm within the 4.2 ns port
  budget of the functional mode of sign-off, which the flow SDC bounds to
  20 ns instead. It read -2.66 ns at the clock tree stage of the landing
  commit's build and +1.786 ns here, because the budget counts from the
  core registers' mean arrival, which came 1.76 ns earlier. The flow does
  not hold it to the sign-off budget.
- Detailed routing, extraction, the views, ``signoff`` and the project's
  flat scripts were not run on these stages.

Second round: leaf reach, video reset placement and partition diodes
======================================================================

This round changes the block top's placement, clock tree and global route
stages for four misses of the first round: antennas behind the partition's
input pins, the flat ``clk_video`` skew, clock-pin slew at the typical corner
and setup at the slow corner. Every figure is an estimate at the clock tree
stage or at global route, read one corner at a time with the sign-off
constraints of the functional mode, on the same partition views as the first
round (the partition of 1,315.44 um height, not the planned 1,341.90 um). No
detailed routing, extraction, strict antenna check or ``signoff`` run was made.

The stages now scale the wire capacitance per corner (1.12 at slow, 0.88 at
fast), and so does the evaluation. The column "before" is therefore the
first round's global-route database read again with that scaling, which moves
its setup slack from -0.106 ns to -0.541 ns. The column "after" is the same
placed and gridded top taken through the new placement, clock tree and
global route stages.

Causes
------

The global router applies the clock layers (Metal5 and above) only to clock
nets that end on no register clock pin. Every leaf net is routed on the
signal layers, mostly Metal3, while the clock tree stage estimates all clock
nets on Metal5. Two leaves ran about 1 mm on Metal3: a leaf of the tree
builder under ``gen_route[1].gen_config_far.u_config_pipe`` (1,092 um) and
the padding pass's group buffer ``clk_video_pad_1_55421``, placed at the
centre of six registers from x = 788 to 1,773 um (1,005 um). Their registers
had the clock-pin slew misses.

The video reset synchronizer (``u_video_reset``) was placed in the north
strip beside its pin, so a ``clk_video`` branch went up the channel between
``u_channel1`` and ``u_channel2`` and back. The router put 1,353 um of it on
Metal4, and those registers and the ``u_video_output1`` enable registers that
shared the branch came 0.28 ns later at global route than at the clock tree
stage.

Changes
-------

- The placement stage fences ``u_video_reset`` into the south margin at the
  ``clk_video`` pin, and splits the ingress gate so that each copy's loads
  also lie within 100 um (315 copies, 265 before).
- The clock tree stage splits every clock leaf whose loads spread over
  100 um, at its widest gap, with an ``sg13g2_buf_4`` at the centre of each
  group (``split_spread_leaves``, 284 buffers).
- The global route stage puts an ``sg13g2_antennanp`` beside every partition
  input pin and beside every top gate that a partition output drives, before
  routing, and again after repair where a net lost its diode. Other cells
  move with them, except those of the south margin. The stage fails where a
  diode lands farther than the reach from its target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - After
   * - setup WNS, slow
     - 0 or more
     - -0.541 ns (``u_dispatch.credit_one[2]``)
     - -1.026 ns (``u_parser.seq_hit[3]`` to ``u_loss.compare_distance[17]``)
   * - hold WNS, fast
     - 0 or more
     - +0.030 ns
     - -0.040 ns (``u_dispatch.u_repeater_east`` to ``u_channel2``)
   * - clock-pin slew, typical
     - 150 ps
     - 183 ps, 5 pins over
     - 75 ps, none over
   * - clock-pin slew, slow
     -
     - 252 ps, 115 pins over 150 ps
     - 118 ps, none over 150 ps
   * - top ``clk_video`` registers, slow, clock tree stage (its log)
     -
     - 2.911 to 3.062 ns
     - 2.640 to 2.753 ns
   * - top ``clk_video`` registers, slow, global route
     -
     - 3.049 to 3.389 ns
     - 2.817 to 3.283 ns
   * - ``clk_video`` flat spread, slow
     - 0.5 ns
     - 0.679 ns
     - 0.465 ns at the clock tree stage, 0.893 ns at global route
   * - top ``clk_core`` registers, slow, global route
     -
     - 3.192 to 3.570 ns
     - 3.351 to 4.011 ns
   * - forwarded clock window, slow
     - ±0.25 ns
     - -0.163 to +0.216 ns
     - -0.160 to +0.213 ns
   * - partition antenna diodes
     -
     - none
     - 772 before routing and 16 after repair, farthest 75.5 um from its target

The slew misses are gone, but both clocks now spread more at global route.
The split moves each long wire one level up the tree: the leaf becomes short,
and the net above it, from the tree builder's buffer to the new buffers, is
as long as the leaf was. The latest video register, ``u_video_reset.rst_out_n``
(3.283 ns), hangs under ``clock_leaf_226``, whose input net runs 1.1 mm from
``clkbuf_2_3__f_clk_video_trunk`` at x = 4,633 um with a slew of 447 ps. The
same holds for the late ``clk_core`` registers, and the launch of the worst
setup path is 0.55 ns after the core registers' mean. The router also put
the non-leaf branch up the channel on Metal4 in the first round, so the clock
layers do not hold for those nets either.

The diode reach was first 20 um, and the stage stopped:

.. code-block:: text

   partition_diode_204 23.2 um from its target at (1970.9, 1360.8)
   Error: top_global_route.tcl, 127 145 partition antenna diodes lie over 20.0 um from their targets

The rows over the partitions' north edges are full of dispatch repeaters,
repair buffers and trunk buffers. With the other cells free to move, 142
were still out of reach, and the reach is now 150 um.

Open points
-----------

- Setup at slow (-1.026 ns) and hold at fast (-0.040 ns) are worse than
  before. The tree builder places the top's level buffers far from their
  sinks, and its long nets are estimated on Metal5 but routed lower. The next
  step is to place each split buffer's parent at the centre of its groups, or
  to build the top's trees by lines as the output stages are, and to bound
  the length of every clock net rather than of the leaves.
- The flat ``clk_video`` spread misses at global route (0.893 ns).
- The diodes have not been judged by the strict antenna check, which needs
  a detailed route and a GDS. A diode up to 75.5 um from its pin protects
  its gate only if it joins the net below the layer of the long run.
- The dispatch credit path (-0.106 ns in the first round) was not worked on.
- The stages have not run on the rebuilt partition, whose size and pins the
  scripts read from its abstract.

Leaf splitting left off
-----------------------

Because splitting the spread leaves moved the long wire one level up the
tree and cost 0.5 ns of setup and 0.4 ns of flat ``clk_video`` skew at global
route, the flow keeps the procedure but sets its reach to 0
(``clock_leaf_split_reach`` in the top's settings), so no leaf is split. The
clock-pin slew miss of the first round (183 ps at typical on five pins) is
therefore expected back, and stays open until the leaf nets are estimated
on the layers that the global router gives them. The video reset fence and
the partition antenna diodes stay in the flow.

Flat core clock arrivals by level (run ``guard``)
-------------------------------------------------

Flat timing of run ``guard`` misses the core clock's skew with 1.565 ns at
slow (5.193 to 6.758 ns). The arrivals were read again by level from the
same flat session (both sign-off netlists, flat timing's parasitics,
functional mode, slow corner, each register's mean of early and late
arrival, as flat timing counts them) with a scratch OpenSTA script that is
not part of the project:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
   * - top
     - 2,821
     - 5.698
     - 5.704
     - 6.107
     - 6.257
     - 6.758
   * - ``u_channel0``
     - 4,449
     - 5.193
     - 5.388
     - 5.716
     - 5.929
     - 6.039
   * - ``u_channel1``
     - 4,449
     - 5.279
     - 5.475
     - 5.802
     - 6.016
     - 6.125
   * - ``u_channel2``
     - 4,449
     - 5.356
     - 5.551
     - 5.879
     - 6.092
     - 6.202
   * - ``u_channel3``
     - 4,449
     - 5.472
     - 5.667
     - 5.994
     - 6.208
     - 6.317

Times are in ns. Three parts add up to the skew:

- The trunk reaches the partitions 0.08 to 0.12 ns apart in turn, 0.28 ns
  from ``u_channel0`` to ``u_channel3``, after the tree stage matched their
  taps within 0.06 ns on its estimate.
- Each partition spreads its registers over 0.85 ns, 0.54 ns from the 1st
  to the 99th percentile (``runs/partition_clock_sides.rst``).
- 28 top registers arrive after 6.3 ns, the latest 0.5 ns after the top's
  99th percentile. The two latest (``u_loss.read_data[24]``, 6.758 ns, and
  ``gen_route[3]``'s configuration pipeline, 6.663 ns) share the leaf
  ``clkbuf_leaf_34_clk_register``, a ``sg13g2_buf_4`` that takes 0.875 ns
  at slow to drive the split buffers ``clock_leaf_*`` under it, against
  0.14 to 0.20 ns for each level above it.

With the partition's clock estimate fitted to its extraction, the trunk's
taps matched on the routed extraction and the late leaf rebuilt, the
registers would lie within about 5.70 to 6.32 ns, 0.62 ns, by these
figures; this is an estimate from the table, not a run. None of these
steps reaches the insertion limit of 5.1 ns, which needs about 1.6 ns less.

Clock estimates fitted per clock
--------------------------------

The trunk's gradient and the late top leaf of run ``guard`` both come from
the top's clock estimate, Metal5 at 1.6 times its layer values (fitted on
run ``handoff``). Run ``guard``'s routed top (its ``route.odb`` with the
eco stage's extraction of it) was timed at slow with a scratch OpenSTA
script, once on the extraction and again on the placement estimate at four
scales of Metal5's values:

.. list-table::
   :header-rows: 1

   * - Clock wire
     - ``u_channel0`` to ``u_channel3`` core pins
     - Tap spread
     - Top core register mean
     - Top video register mean
   * - Metal5, x1.6 (the flow)
     - 2.561, 2.569, 2.571, 2.589
     - 0.028
     - 5.836
     - 3.962
   * - Metal5, x1.8
     - 2.631, 2.690, 2.741, 2.809
     - 0.178
     - 6.088
     - 4.123
   * - Metal5, x1.9
     - 2.666, 2.752, 2.829, 2.924
     - 0.258
     - 6.218
     - 4.206
   * - Metal5, x2.0
     - 2.702, 2.815, 2.920, 3.042
     - 0.340
     - 6.349
     - 4.288
   * - routed extraction
     - 2.511, 2.616, 2.697, 2.800
     - 0.289
     - 6.111
     - 3.674

Times are in ns. The core trunk along the north strip and the top's core
trees route slower than the flow's scale gives, and the video trees in the
south margin faster. At 1.9 the estimate gives the core taps' gradient
(0.26 against 0.29 ns) and puts the top's core register mean 3.29 ns behind
the latest tap, against 3.31 ns routed. No single scale fits both clocks,
so the flow now balances each clock's trees on a scale of its own
(``clock_wire_scales`` in the top's settings): the core trees, the core
taps and the core alignment at 1.9, everything else at 1.6.

On the same extraction the late leaf of the previous section,
``clkbuf_leaf_34_clk_register`` (``sg13g2_buf_4``), drove two split buffers
925 um and 234 um away, with 0.571 ns of slew at its input against 0.33 ns
estimated. The tree stage now also upsizes, before it balances the trees,
every tree buffer whose loads see more than 0.2 ns of slew on the estimate
(11 buffers in run ``fit``), where it upsized only leaves over their
registers before.

Trials of the top's tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three scratch trials ran the top's tree, global route and route stages
from run ``guard``'s ``place.odb`` with run ``guard``'s partition views, on
four threads, and were timed on the flow's extraction of their routed
database:

- **core 1.9**: the flow of commit ``cb3b952`` (run ``fit``'s top flow).
- **video 1.25**: the same with the video trees balanced at 1.25.
- **upsizing on the core scale**: the same as video 1.25, with the
  slews of the upsizing step read at the core trees' scale of 1.9 (14
  buffers upsized).

.. list-table::
   :header-rows: 1

   * - Routed, slow
     - Core taps
     - Core tap spread
     - Top core registers (min / p1 / median / p99 / max)
     - Video taps
     - Video tap spread
     - Top video registers (min / max)
   * - run ``guard``
     - 2.511 to 2.800
     - 0.289
     - 5.733 / 5.739 / 6.138 / 6.294 / 6.812
     - 1.162 to 1.277
     - 0.115
     - 3.517 / 3.848
   * - core 1.9
     - 2.829 to 2.878
     - 0.049
     - 5.781 / 5.785 / 6.177 / 6.250 / 6.431
     - 1.162 to 1.277
     - 0.115
     - 3.417 / 3.762
   * - video 1.25
     - 2.837 to 2.928
     - 0.091
     - 5.883 / 5.887 / 6.197 / 6.264 / 6.572
     - 1.162 to 1.191
     - 0.029
     - 3.524 / 3.819
   * - upsizing on the core scale
     - 2.723 to 2.838
     - 0.115
     - 5.763 / 5.767 / 6.105 / 6.171 / 6.420
     - 1.162 to 1.191
     - 0.029
     - 3.509 / 3.823

Times are in ns, run ``guard``'s row from its own routed top timed the same
way. With core at 1.9 the tap spread fell from 0.289 to 0.049 ns and
the latest top register from 6.812 to 6.431 ns. The core tap spread of the
three trials, 0.05 to 0.12 ns, moves with the router between trials with
the same core settings. Balancing the video trees at 1.25 took the video
taps from 0.115 to 0.029 ns apart; that and the upsizing on the core scale
are in the flow after run ``fit`` and have not been through ``make
signoff``. The eco stage then ran on two of the routed trials: on core 1.9
with run ``fit``'s flow, to setup +0.282 ns and hold +0.024 ns on its
extraction (``top_core_scale`` in ``runs/runs.csv``), and on upsizing on
the core scale with a form of the flow after run ``fit`` whose stages read
their constraints after the extraction, to setup +0.104 ns and hold
+0.033 ns, every forwarded window at least 0.021 ns beyond its aim
(``top_video_scale``). The committed form, which reads them again after
the extraction, gave the same figures on the same routed database. The latest top registers are still the register read path's
pipelines and ``u_loss.read_data`` in the north strip, about 0.25 ns after
the top's 99th percentile, on a tree level that drives 0.42 pF along the
strip.

Flat core clock arrivals in run ``fit``
---------------------------------------

Run ``fit`` (``make signoff`` from a clean clone of ``cb3b952``) carries the
partition's fitted estimate and the top's per-clock scales. Its flat timing
gives ``clk_core`` 5.748 to 6.458 ns, skew 0.711 ns, at slow. The arrivals
by level, read as in the section Flat core clock arrivals by level with the
same scratch script on run ``fit``'s flat session:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
   * - top
     - 2,821
     - 5.829
     - 5.835
     - 6.122
     - 6.241
     - 6.457
   * - ``u_channel0``
     - 4,449
     - 5.848
     - 5.865
     - 6.061
     - 6.308
     - 6.386
   * - ``u_channel1``
     - 4,449
     - 5.920
     - 5.938
     - 6.133
     - 6.380
     - 6.458
   * - ``u_channel2``
     - 4,449
     - 5.855
     - 5.872
     - 6.068
     - 6.315
     - 6.393
   * - ``u_channel3``
     - 4,449
     - 5.748
     - 5.765
     - 5.961
     - 6.208
     - 6.286

Times are in ns. Against run ``guard``:

- Each partition spreads 0.54 ns (0.85 ns), 0.44 ns from the 1st to the
  99th percentile (0.54 ns).
- The trunk reaches the partitions 0.17 ns apart (0.28 ns), no longer in
  order of distance: ``u_channel3`` is earliest and ``u_channel1`` latest.
  The scratch trials of the same flow gave 0.05 to 0.12 ns, so the
  remainder moves with the router, after a tree stage that matches the
  taps within 0.06 ns on its estimate.
- The top's registers lie within 5.829 to 6.457 ns (5.698 to 6.758 ns).
  The latest 22, over 6.3 ns, are the register read path's pipelines
  (``gen_route[*]`` status and configuration pipes, ``u_count_pipe``,
  ``u_select_pipe``) and ``u_loss.read_data`` along the north strip.

The skew of 0.711 ns is ``u_channel1``'s latest register less
``u_channel3``'s earliest: 0.17 ns of trunk and 0.54 ns of partition. The
taps matched on the routed extraction (a step that the flow does not have)
would bring it to about 0.55 to 0.6 ns by these figures; that is an
estimate from the table, not a run.

Insertion
~~~~~~~~~

The latest register arrives 6.458 ns after the ``clk_core`` pin at slow,
1.36 ns over the limit of 5.1 ns. It adds up from:

- the port and the core trunk to the partitions' pins: 2.72 to 2.93 ns on
  the routed extraction of the trials above. On run ``guard``'s routed top the
  far tap's path was the port (0.32 ns), nine ``sg13g2_buf_16`` repeaters
  of the north trunk (0.14 to 0.30 ns each, one every 1,000 um and one at
  each partition's pin) and the tap's ``sg13g2_buf_8`` (0.29 ns into the
  partition pin's 0.40 pF); the near taps carry delay cells up to the far
  one;
- the partition's tree: 3.70 ns on average from its pin in run ``fit``'s
  sign-off, 16 stages to its latest register through the core root gate
  and a leaf gate (``runs/partition_clock_sides.rst``, section Tree
  builder's buffer distance);
- the top's own trees, which are delayed at their root to meet the
  partitions' registers and so set nothing of the latest arrival.

A scratch trial with 500 um between the partition's tree buffers took
0.38 ns off its routed median and 0.45 ns off its latest register. Even
with that, the trunk and partition would need about another 0.9 ns, which
takes fewer repeater stages on the trunk or a lower-resistance trunk wire;
the top's Metal5 trunk runs 6 mm from the west pin, and TopMetal1 and
TopMetal2 carry the supply straps. No run has tried these.

Faster core trunk (run ``spacing``)
-----------------------------------

The flat core insertion of run ``spacing`` is 6.168 ns against 5.1 ns. On
its routed top the ``clk_core`` port net carried 0.325 pF (the trunk's
850 um to its first buffer, the top's tree root 723 um away and the test
line), which the port's driver model (``sg13g2_buf_4``) drives in 0.435 ns
at slow. Two scratch trials ran the top's tree, global route and route
stages of commit ``39b7f82`` from run ``spacing``'s placement on its
partition views, on four threads, timed on the flow's extraction at slow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Partitions' ``clk_core`` pins
     - Top ``clk_core`` registers, median
     - Partitions' ``clk_video`` pins
   * - run ``spacing`` (routed top)
     - 2.879 to 2.982 ns
     - 5.758 ns
     - 1.185 to 1.215 ns
   * - ``trunkA``: one ``sg13g2_buf_16`` beside the ``clk_core`` pin
       drives all the port's loads
     - 2.570 to 2.692 ns
     - 5.639 ns
     - 1.186 to 1.215 ns
   * - ``trunkB``: as ``trunkA``, with a trunk buffer every 700 um
     - 2.670 to 2.732 ns
     - 5.750 ns
     - 1.268 to 1.306 ns

The pin buffer takes about 0.3 ns off the partitions' pins; closer trunk
buffers add stages and give part of it back (and the video trunk, which
takes the same spacing, slows by 0.08 ns). The flow after run ``spacing``
has the pin buffer at 1,000 um spacing (commit ``616fbf7``). The
flat insertion would still be about 5.9 ns by these figures, an estimate,
not a run.
