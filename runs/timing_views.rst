Timing views with their wires
=============================

The partition's Liberty views, and the block's own, were written without
any wire. The view step ran ``extract_parasitics`` and then
``write_timing_model``, but OpenROAD keeps the extracted network in the
database and leaves the timer without it until a SPEF is read back. Every
view of releases up to 1.0 therefore held cell delays only: clock insertion,
clock-to-output and input setup arcs were all short by the wire delays of
the routed layout. The top was built and signed off against those views,
which is why flat timing disagreed with it. Commit ``6b75a7b`` writes the
extraction to a SPEF, scales its capacitance for the corner as sign-off
does (1.12 at slow, 1.0 at typical, 0.88 at fast) and reads it back before
the view is written.

Finding
-------

The partition of run ``handoff`` (``final.odb``), timed alone at the slow
corner in functional mode, gives these ``clk_core`` arrivals over its 4,449
flip-flops (mean of early and late arrival, from the ``clk_core`` port, in
ns):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - earliest
     - mean
     - latest
   * - none (what the view step timed)
     - 1.904
     - 2.048
     - 2.635
   * - the flow's extraction, read back, nominal
     - 2.846
     - 3.175
     - 3.524
   * - sign-off's extraction at slow
     - 2.871
     - 3.300
     - 3.686

The slow view of run ``handoff`` gave ``max_clock_tree_path`` 2.635 ns on
``clk_core``, which is the first row. The view written by commit
``6b75a7b`` from the same layout gives 3.686 ns, as sign-off's extraction
does.

The top's trunk
---------------

The top estimates its clock wires on Metal5 while the tree is built, and
matches the partitions' clock pins on that estimate. On the routed top of
run ``handoff`` the pins came out 0.51 ns apart. The same session timed the
trunk with the estimate's resistance and capacitance scaled, against
sign-off's extraction (slow, arrival at each partition's ``clk_core`` pin
and at three trunk buffers, in ns):

.. list-table::
   :header-rows: 1

   * - Clock wire model
     - ``u_channel0`` to ``u_channel3``
     - trunk buffers 3, 6 and 8
   * - Metal5, as estimated
     - 1.849, 1.806, 1.873, 1.858
     - 0.836, 1.296, 1.622
   * - Metal5 times 1.5
     - 2.023, 2.094, 2.277, 2.370
     - 1.097, 1.681, 2.103
   * - Metal5 times 1.7
     - 2.095, 2.217, 2.453, 2.596
     - 1.208, 1.849, 2.316
   * - sign-off's extraction
     - 1.963, 2.159, 2.468, 2.476
     - 1.094, 1.845, 2.232

The top's settings now scale the clock estimate by 1.6. The top's own
registers sit on leaves routed below Metal5 and fit a larger factor (about
1.85), which the trunk factor does not cover.

Scratch run ``top_views_wired``
-------------------------------

The top's stages ran from floorplan to final on seven threads with the flow
of commit ``6b75a7b``, on the partition of run ``handoff`` and its views
rewritten by that commit. ``signoff run signoff/depkt.toml --only
parasitics,slack,clocks,electrical,corners`` judged the routed top, and the
project's flat timing and forwarded clock scripts ran on its sign-off
netlist and parasitics with the partition's of run ``handoff``. DRC, LVS,
the bench and the other sign-off checks were not run on it. A clean run of
commit ``6b75a7b`` then rebuilt the partition with the same netlist as run
``handoff`` and the same slow view as this scratch run, before it was
stopped and started again at commit ``0b664fd`` (run ``wired``).

.. list-table::
   :header-rows: 1

   * - Item
     - run ``handoff``
     - ``top_views_wired``
   * - top, flow after the tree: partition pins, top register mean (slow)
     - 1.622, 4.063 ns
     - 2.431, 5.899 ns
   * - top, flow at global route after repair: setup, hold
     - +0.276, +0.048 ns
     - +0.373, +0.027 ns
   * - top, flow after the routed repair (eco): setup, hold
     - +0.052, +0.044 ns
     - +0.020, +0.051 ns
   * - top, sign-off setup and hold (views)
     - +0.006, +0.013 ns
     - +0.020, +0.034 ns
   * - flat, functional setup / hold at slow
     - -0.221 / -0.025 ns
     - +0.020 / +0.055 ns
   * - flat, functional hold at fast
     - -0.051 ns
     - +0.043 ns
   * - flat, shift hold at slow / fast
     - -0.069 / -0.063 ns
     - +0.057 / +0.051 ns (after commit ``0b664fd``)
   * - flat ``clk_core`` insertion, skew (slow)
     - 4.801 to 6.274, 1.473 ns
     - 5.509 to 6.992, 1.482 ns
   * - flat ``clk_video`` insertion, skew (slow)
     - 2.925 to 3.788, 0.863 ns
     - 3.442 to 3.893, 0.452 ns
   * - forwarded clock, worst margin
     - +0.016 ns (vid2 slow)
     - +0.045 ns (vid2 slow)

Before commit ``0b664fd`` the flat shift mode failed hold by 0.520 ns at
slow and 0.204 ns at fast. Every one of those endpoints was the D pin of a
scan flip-flop with SCE held at 1 by ``scan_en`` (partition ``pix_data`` to
the top's launch registers), which loads SCD in shift. The kit's Liberty
times hold on D without a condition on SCE. Commit ``0b664fd`` drops the
checks on such pins in the flat timing script, and only there. The same
sessions reported the worst shift hold on SCD pins at +0.06 ns at slow
(``u_aligner`` buffers) and +0.05 ns at fast (``u_config.reg_rdata``). With
0.25 ns of hold uncertainty on ``clk_core`` added to the shift constraints
in a scratch copy, the script failed as it should (hold -0.143 ns, on an SCD
pin of ``u_channel1/u_aligner``).

What still limits the core clock
--------------------------------

The flip-flops' ``clk_core`` arrivals on ``top_views_wired`` (flat, slow,
functional):

.. list-table::
   :header-rows: 1

   * - Group
     - earliest
     - mean
     - latest
   * - top flip-flops
     - 5.938
     - 6.308
     - 6.992
   * - ``u_channel0``
     - 5.509
     - 5.939
     - 6.325
   * - ``u_channel1``
     - 5.674
     - 6.103
     - 6.490
   * - ``u_channel2`` and ``u_channel3``
     - 5.883
     - 6.313
     - 6.699

Three causes remain, in this order of weight. Each partition spreads its
flip-flops over 0.816 ns after routing, against about 0.2 ns on the
estimate at its tree stage, which alone exceeds the limit of 0.7 ns. The
partitions' pins still arrive up to 0.374 ns apart, because the trunk's
taps are matched before routing. The latest top flip-flops are the
dispatch credit counters (6.96 to 6.99 ns), 0.58 ns behind the top's 95th
percentile. Insertion rose by 0.7 ns because the top now meets the
partitions' real insertion, which the views had hidden. Closing the skew
needs the partition's tree built on a calibrated estimate, which means a
new partition layout and its sign-off, and the trunk matched again after
routing.

The partition's spread was traced on its layout of run ``handoff``, alone,
at slow. With the placement estimate of its clock wires scaled by 1.3, the
mean arrival matched sign-off's extraction (3.366 against 3.300 ns) and the
registers' arrivals about their means differed from it by 0.075 ns RMS, but
the estimate spread over 0.431 ns where the extraction spreads over
0.815 ns. The latest registers are write queue entries on the leaves that
the tree step splits at the memories (``clock_side_*`` nets), 0.23 to
0.27 ns later than estimated. The earliest are aligner and control
registers, 0.18 ns earlier than estimated. No uniform scale of the clock
wires brings the estimate's spread to the extraction's: from 1.0 to 2.5 the
error about the means stayed between 0.063 and 0.146 ns RMS while the
extremes moved apart.

The clock path of the latest of them (``u_write_queue/g_store[10]``) is
0.19 ns longer on the extraction than on that estimate, and the difference
sits on three tree nets whose wire capacitance is two to three times the
estimate's (``clkbuf_0_core_clock`` drives 0.304 pF against 0.112 pF). The
routed root net of the gated core tree is 1,331 um long (Metal5 767 um,
Metal4 492 um, Metal3 72 um) between three pins that span 407 um, so the
router took it 3.3 times its half perimeter. The next attempt at the
partition's skew therefore starts at the routing of its clock nets
(layers, a non-default rule and route order) rather than at the tree.

Three short scratch sessions on the partition's tree stage of run
``handoff`` looked for that start. They ended at global route, and no
detailed route or sign-off was run on them. The global router already
takes the root net 1,325 um, so the detour is not the detailed router's.
With global-route parasitics the registers spread over 0.417 ns with clocks
on Metal2 to Metal5 (the flow's setting) and over 0.342 ns with clocks on
Metal4 and Metal5 alone, where the root net grew to 1,505 um. Building the
tree with ``clock_tree_synthesis -obstruction_aware`` gave a tree identical
to the flow's, with the same arrivals.
