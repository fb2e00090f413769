Partition clock leaves across a memory
======================================

Sign-off of the partition's run ``eco`` found the clock-pin slew at the
typical corner at 692 ps against 150 ps on 117 of 4,636 register clock
pins. The worst are on the write queue entries' gated clocks. One example is
``clknet_5_16__leaf_u_write_queue/g_store[4].entry_clock``: its
``sg13g2_buf_8`` sits at (859, 745) um north of the coverage SRAM
(x 432.5 to 1217.0 um, y 616.1 to 680.5 um) and drives registers on both
sides of it, at y = 575 to 586 um and at y = 714 to 733 um. No vertical wire
can cross a memory, which blocks Metal1 to Metal4 and carries Metal5
straps, so the router takes the net round the SRAM's end. The clock tree
builder clusters sinks by distance and does not see the memory.

Trial
-----

A step after the tree is built and the wide nets are split moves the sinks
on the far side of a memory to a new ``sg13g2_buf_8`` at their centre on
that side. Three ways of feeding the new buffer were tried:

- sibling: from the leaf buffer's own input net, so that the sinks keep
  their depth in the tree (one net higher where that net already has eight
  loads),
- cousin: from a net at the same depth under the same gate whose buffer is
  already on the far side, otherwise as sibling,
- climb: working up the tree until the net that crosses is the one under
  the gate.

Each ran the partition's clock tree stage and the stock global route stage
from one copy of the partition's ``place.odb`` as the flow now builds it
(the flow constraints of commit ``f784d9a``), in scratch folders, at four
threads. A measuring script counted clock nets whose sinks
lie on both sides of a memory: on the routed ``eco`` partition it found 70,
53 of them with registers across, including the net above. Figures are the
flow's estimates with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - baseline
     - sibling
     - cousin
     - climb
   * - straddling nets / with registers across, after the tree
     - 72 / 55
     - 42 / 0
     - 42 / 0
     - 24 / 0
   * - worst register clock-pin slew at typical / pins over 150 ps
     - 1,490 ps / 85
     - 118 ps / 0
     - 118 ps / 0
     - 282 ps / 4
   * - ``clk_core`` register arrival at slow, after the tree
     - 3.113 to 3.298 ns
     - 3.160 to 3.372 ns
     - 3.152 to 3.379 ns
     - 3.364 to 3.581 ns
   * - ``clk_core`` register arrival at slow, at global route
     - 3.580 to 5.062 ns
     - 3.412 to 4.726 ns
     - 3.429 to 4.912 ns
     - 3.841 to 5.753 ns
   * - setup WNS / TNS at global route
     - -0.545 / -0.686 ns
     - -1.659 / -19.88 ns
     - -0.600 / -4.567 ns
     - -1.576 / -147.9 ns
   * - hold WNS at global route
     - -0.437 ns
     - -0.223 ns
     - -0.341 ns
     - -0.773 ns
   * - congested edges, first / final route
     - 0 / 50
     - 0 / 53
     - 9 / 44
     - 130 / 156
   * - added buffers, delay cells
     - 0, 353
     - 59, 430
     - 59, 483
     - 142, 384

Climbing moved the wire round the memory to the top of each gate's tree,
where it delays every register under the gate, and it crowded the router.
Sibling and cousin remove every register pin over the slew limit. Sibling's
setup at global route is on a data net (``u_aligner/_2128_``, a
``sg13g2_o21ai_1`` at 240 fF and 3.58 ns of slew), which repair had buffered
in the baseline. Before repair the two runs were alike (-5.46 and -5.10 ns),
so one run per variant cannot tell this from the spread between repair
runs.

Open
----

- The step is not in the flow. Sibling is the candidate; it needs a run
  through detailed routing, the eco stage and sign-off first.
- The 42 nets left that cross a memory carry only buffer inputs, whose
  slew was not measured.
- The register arrival spread at global route is 1.3 to 1.5 ns in every
  run, against about 0.2 ns after the tree, so something other than the
  straddling leaves dominates it.

Register arrival spread by stage (run ``gated``)
------------------------------------------------

The flat timing of run ``gated`` misses core insertion and skew (5.283 to
6.801 ns, skew 1.518 ns at slow). The partition's part was read from its
own databases of that run at the slow corner, with OpenSTA on propagated
clocks, from the ``clk_core`` pin of the partition to the clock pins of its
4,449 ``clk_core`` flip-flops. The scripts were scratch Tcl in a build
folder; they are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
   * - tree stage, placement estimate
     - 3.116
     - 3.145
     - 3.205
     - 3.294
     - 3.327
   * - global route stage, placement estimate
     - 3.121
     - 3.151
     - 3.225
     - 3.310
     - 3.393
   * - global route stage, global-route estimate
     - 3.265
     - 3.380
     - 3.549
     - 3.696
     - 3.771
   * - final layout, sign-off's slow extraction
     - 3.337
     - 3.540
     - 3.888
     - 4.108
     - 4.224

Times are in ns. The tree stage balances on the placement estimate, which
shows 0.21 ns of spread; the global routes show 0.51 ns and the routed
layout 0.89 ns, with the median 0.68 ns later than at the tree stage. The
earliest registers are the free-running synchronizers and ``core_active``
at the partition's north edge, whose path holds five padding delay cells
(``clk_core_pad_1`` to ``_5``, 2.33 ns at slow) that the tree stage sized
on the estimate. The latest are the write queue's entry registers
(``u_write_queue/g_store[0]``, 4.22 ns), which sit under two gates, the
partition's root gate and the entry's own gate, each followed by a tree of
four or five buffer levels.

The flat skew adds the partitions' different trunk delays (the SRAM clock
pins of ``u_channel3`` arrive 0.37 ns after those of ``u_channel0``) and the
top's registers (6.07 to 7.14 ns at slow in the top's own timing with the
partition views, mean about 6.4). A flat skew of 0.7 ns therefore needs the
partition's spread well under 0.5 ns on the routed layout, which the tree
stage cannot see on its estimate. Flat insertion of 5.1 ns needs about
2 ns less than the mean of run ``gated`` (5.989 ns), more than the padding
of the free-running leaves, since the gated registers' median alone is
3.9 ns inside the partition and the trunk takes about 1.95 ns to
``u_channel0`` (the flat earliest less the partition's earliest) and about
0.37 ns more to ``u_channel3``. Neither was attempted in this round.

A second measure, the flow's own register list (the ``clk_core`` arrivals
that the tree stage balances, 4,636 clock pins with those that take
``clk_core`` through the video test multiplexer), on run ``gated``'s
routed partition before its eco stage, at slow:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
   * - route stage, placement estimate
     - 3.008
     - 3.025
     - 3.107
     - 3.190
     - 3.273
   * - route stage, the flow's routed extraction
     - 3.063
     - 3.183
     - 3.710
     - 3.917
     - 4.037
   * - trial: global route stage padded on its own estimate, routed again
     - 3.050
     - 3.171
     - 3.718
     - 3.865
     - 3.911

On the same routed layout the placement estimate puts the median 0.60 ns
earlier than the extraction and the spread at 0.27 against 0.97 ns, so the
estimate that the tree stage balances on misses most of the clock wires'
delay. The trial (scratch Tcl on run ``gated``'s global-route database:
``pad_early_leaves`` with the global-route estimate, 364 pad cells in four
rounds, then a new detailed route on four threads, 45 minutes) cut the
latest arrival by 0.13 ns and the 1st-to-99th percentile range from 0.73 to
0.69 ns. That is far from the 0.5 ns or less that the flat skew needs, so
the trial did not go into the flow. The next attempt is a clock wire
estimate for the tree stage that is fitted to the routed extraction.

Clock wire estimate fitted to the routed extraction
---------------------------------------------------

The flow's clock estimate for the partition is the platform's default clock
wire (``set_wire_rc -clock``), scaled for the corner. On run ``strict``'s
routed partition (its ``route.odb``, before the eco stage) the register
arrivals at slow were read with OpenSTA on that estimate and on the flow's
routed extraction, and again with the clock wire taken from one metal
layer, scaled by a factor, as the flow's ``clock_wire_layer`` and
``clock_wire_scale`` settings do. The error is each register's estimated
arrival less its extracted one, over the 4,636 registers of the flow's
list.

.. list-table::
   :header-rows: 1

   * - Clock wire
     - Median
     - Spread
     - Mean error
     - RMS error
   * - routed extraction
     - 3.714
     - 0.977
     - 0
     - 0
   * - platform default (the flow)
     - 3.107
     - 0.265
     - -0.550
     - 0.567
   * - Metal3, x1.0
     - 3.324
     - 0.415
     - -0.341
     - 0.361
   * - Metal3, x1.2
     - 3.606
     - 0.533
     - -0.061
     - 0.132
   * - Metal3, x1.25
     - 3.678
     - 0.557
     - +0.010
     - 0.116
   * - Metal3, x1.3
     - 3.750
     - 0.583
     - +0.081
     - 0.142
   * - Metal2, x1.3
     - 3.768
     - 0.570
     - +0.102
     - 0.174
   * - Metal4, x1.3
     - 3.536
     - 0.627
     - -0.138
     - 0.178

Times are in ns. Metal3 at 1.25 times its layer values meets the extraction
on the mean, within 0.12 ns RMS. The spread stays short of the extraction's
on both sides: the earliest registers come out 0.23 ns later and the
latest 0.20 ns earlier than extracted, so one factor cannot fit both short
and long clock nets.

Two trials then ran from run ``strict``'s databases in scratch folders, on
four threads, with scratch Tcl that is not part of the flow. Both are judged
on the 4,449 registers that ``clk_core`` reaches in functional mode
(``test_mode`` low), which are those that flat timing judges; the other 187
take ``clk_core`` through the video test multiplexers and are the earliest
of the wider list.

- **fit**: the tree, global route and route stages of the flow from run
  ``strict``'s ``place.odb`` with ``clock_wire_layer Metal3`` and
  ``clock_wire_scale 1.25``. The tree stage padded against a target of
  3.599 ns (3.025 ns in run ``strict``) with 325 branches (318).
- **routed padding**: ``pad_early_leaves`` on run ``strict``'s
  ``route.odb``, timed on its extraction with the placement estimate only
  for the nets that padding makes, then routed again in detail. 296 cells
  in three rounds; the detailed router started from 11,381 violations and
  ended with none after four iterations.

.. list-table::
   :header-rows: 1

   * - Routed layout, flow extraction, functional mode
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
     - Spread
     - Setup WNS before eco
   * - run ``strict``
     - 3.168
     - 3.372
     - 3.721
     - 3.920
     - 4.041
     - 0.873
     - -0.781
   * - fit
     - 3.462
     - 3.480
     - 3.667
     - 3.913
     - 4.019
     - 0.557
     - -0.543
   * - routed padding
     - 3.672
     - 3.741
     - 3.855
     - 3.982
     - 4.085
     - 0.413
     - -1.281

The fitted estimate takes 0.32 ns off the routed spread and moves the
median 0.05 ns earlier, and the layout's setup before the eco stage is
better. Padding on the extraction narrows the spread further but moves the
median 0.13 ns later and costs setup, since the padded registers launch
later too.

The fit then also ran the flow's eco stage (two repair passes, 45 minutes
on four threads). On the eco stage's own extraction:

.. list-table::
   :header-rows: 1

   * - After the eco stage, functional mode
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
     - Spread
     - Setup WNS
     - Hold WNS
   * - run ``strict`` (one pass)
     - 3.179
     - 3.374
     - 3.702
     - 3.916
     - 4.025
     - 0.846
     - +0.051
     - +0.047
   * - fit (two passes)
     - 3.483
     - 3.501
     - 3.696
     - 3.944
     - 4.022
     - 0.539
     - +0.146
     - +0.049

Neither trial has been through sign-off or the top. The fit is the
candidate for the partition's flow. Since the flat earliest register is a
partition register (``u_channel0/u_control/u_field_sync``, 5.307 ns in run
``strict`` and 5.193 ns in run ``guard``) and the latest a top one (6.727
and 6.758 ns), the fit alone would leave the flat skew at about 1.25 ns in
run ``guard``'s top: the top's registers and its trunk to the four
partitions need steps of their own to reach 0.7 ns, and the insertion
limit of 5.1 ns is not approached by either trial.

Run ``fit``: the fitted estimate through sign-off
-------------------------------------------------

Run ``fit`` (``make signoff`` from a clean clone of ``cb3b952``) built the
partition with the clock wire estimate of the previous section (Metal3 at
1.25 times its layer values) for both clocks. Its eco stage needed two
passes, as the trial's did, and ended at setup +0.146 ns and hold
+0.049 ns on the flow's extraction. The functional register arrivals at
slow on the eco stage's extraction, against run ``guard``'s partition
(that of run ``strict``), read with the same scratch OpenSTA script:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
     - Spread
   * - ``clk_core`` (4,449)
     - ``guard``
     - 3.179
     - 3.374
     - 3.702
     - 3.916
     - 4.025
     - 0.846
   * - ``clk_core`` (4,449)
     - ``fit``
     - 3.483
     - 3.501
     - 3.696
     - 3.944
     - 4.022
     - 0.539
   * - ``clk_video`` (187)
     - ``guard``
     - 2.751
     - 2.751
     - 2.901
     - 2.961
     - 2.999
     - 0.248
   * - ``clk_video`` (187)
     - ``fit``
     - 2.709
     - 2.709
     - 2.933
     - 3.130
     - 3.130
     - 0.421

Times are in ns. The core spread fell as in the trial, but the video
spread grew. The latest video registers (``video_hold``, the enable
synchronizer) hang on an ungated branch near the tree's root that the tree
stage pads; against the higher target that the fitted estimate gave, it
took one more ``sg13g2_dlygate4sd1_1`` (0.19 ns). Sign-off of the partition
then failed on one item: shift-mode output hold at slow, -0.029 ns on
``pix_data[4]`` (two of 59 endpoints), with setup +0.146 ns. In shift mode
the ``pix_data`` launch registers took ``clk_core`` through the test
multiplexer and the video tree at 3.014 ns, 0.48 ns ahead of the mean of
the shift mode's registers (3.494 ns), against which sign-off counts the
port's hold.

Two causes were found on run ``fit``'s databases:

- **One estimate for both clocks.** On run ``fit``'s routed partition the
  video registers fit the clock wire at Metal3's own values, and the core
  registers 1.25 times them:

  .. list-table::
     :header-rows: 1

     * - Clock wire
       - ``clk_core`` mean error
       - ``clk_core`` RMS
       - ``clk_video`` mean error
       - ``clk_video`` RMS
     * - platform default
       - -0.510
       - 0.523
       - -0.020
       - 0.035
     * - Metal3, x0.8
       - -0.567
       - 0.579
       - -0.218
       - 0.219
     * - Metal3, x1.0
       - -0.296
       - 0.316
       - +0.037
       - 0.048
     * - Metal3, x1.25
       - +0.046
       - 0.114
       - +0.383
       - 0.390

  The flow now balances the video tree at 1.0 (``clock_wire_scales`` in
  the partition's settings) and the core tree at 1.25.
- **The port budgets' reference register.** The flow's constraints pick,
  when they are read, the register whose clock arrival is nearest the
  mean, and every stage read them right after loading its database, before
  any wire was estimated or annotated. In run ``fit``'s eco stage that
  register arrived at 3.40 ns on the extraction against sign-off's mean of
  3.494 ns, and the stage saw the hold of ``pix_data[4]`` at +0.12 ns
  where sign-off saw -0.029 ns. In a trial below it arrived at 3.08 ns
  against 3.473 ns. The eco stage now reads its constraints again once its
  extraction is annotated. Reading them in every stage after the placement
  estimate instead stopped the top's global route stage
  (``EST-0104 inconsistent parasitics state`` in ``repair_design``, after
  the stage had added antenna diodes to the estimated netlist), so that
  form was dropped.

Trials from run ``fit``'s placement, each in a scratch folder on four
threads, the flow's tree, global route and route stages with the video
tree at 1.0, then the eco and final stages, and ``signoff run
signoff/depkt_channel.toml --only slack`` on the result:

.. list-table::
   :header-rows: 1

   * - Trial
     - Eco stage, setup / hold (flow)
     - Sign-off setup
     - Sign-off hold
   * - video at 1.0, reference read before the wires, a 0.15 ns output
       delay on the ``pix_data`` hold check
     - +0.040 / +0.034
     - +0.040
     - -0.041 (``pix_data[4]``, shift, slow)
   * - the same, reference read after the extraction
     - +0.040 / +0.034
     - +0.040
     - -0.041 (``pix_data[4]``, shift, slow)
   * - video at 1.0, reference read after the extraction, no output delay
     - +0.205 / +0.052 (two passes)
     - +0.205
     - +0.052 (fast, shift); +0.061 at slow in shift
   * - video at 1.0, constraints read again after the extraction (the flow
       after run ``fit``)
     - +0.205 / +0.052 (two passes)
     - +0.205
     - +0.052 (fast, shift); +0.061 at slow in shift

The 0.15 ns output delay of the first two trials was meant as a guard but
had the wrong sign: a minimum output delay lowers the hold requirement, so
it eased the check that it was to tighten, and it was taken out. With the
reference read after the extraction the flow timed ``pix_data[4]`` at
-0.04 ns before that delay, as sign-off does. The second and third trials
read the constraints once, after the extraction, through a form of the
flow that was then dropped (above); the last runs the flow as committed.
The third trial passes every slack item of sign-off (39 of 39); after its
eco stage its core registers spread 0.535 ns (3.433 to 3.968 ns) and its
video registers 0.283 ns (2.824 to 3.107 ns) at slow, functional, on the
flow's extraction (``video_own_scale`` in ``runs/runs.csv``). The last trial gave the
same figures in every pass and at sign-off.
Neither ran through any other check of sign-off, and the top has not been
built on them. Run ``video`` then built the partition alone from a clean
clone of the committed flow (``6c93643``) and gave the last trial's figures
again, with **SIGNOFF OPEN** on the mutants alone (``runs/depkt_signoff.rst``,
section Run ``video``).

Tree builder's buffer distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's core insertion, 3.70 ns on average at slow in run
``fit``'s sign-off, is the largest part of the flat insertion. On run
``guard``'s partition the latest register's clock runs through 16 stages
from the pin: two tree levels to the core root gate, the gate, six
levels to the write queue's entry gate, that gate, four levels below it, a
pad and a side buffer. The tree builder puts a buffer every 200 um
(``cts_buffer_distance``). A scratch trial of the tree, global route and
route stages from run ``fit``'s placement with 500 um between buffers
(800 um gave a later estimate, and a cluster size of 12 changed nothing):

.. list-table::
   :header-rows: 1

   * - Route stage, flow extraction, functional, slow
     - Earliest
     - 1st percentile
     - Median
     - 99th percentile
     - Latest
     - Setup / hold before eco
   * - run ``fit`` (200 um)
     - 3.462
     - 3.480
     - 3.667
     - 3.913
     - 4.019
     - -0.543 / -0.035
   * - 500 um
     - 3.079
     - 3.105
     - 3.285
     - 3.543
     - 3.568
     - -0.434 / -0.040

Times are in ns. The longer distance takes 0.38 ns off the median and
0.45 ns off the latest register, with a narrower spread and less setup to
repair (``buffer_distance_500`` in ``runs/runs.csv``). Commit ``39b7f82``
put it in the flow, and run ``spacing`` measured it through sign-off: the
flat core clock's latest register arrived 0.29 ns earlier than in run
``fit``, while each partition still spread 0.557 ns
(``runs/depkt_signoff.rst``, section Run ``spacing``).
