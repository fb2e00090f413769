Clock trees balanced on a routed first tree
===========================================

Flat timing of run ``fit`` missed the core clock's skew by 11 ps (0.711 ns
against 0.7 ns). Its parts were each partition's register spread (0.54 ns),
the trunk's reach of the four partitions (0.17 ns apart) and the top's own
registers (5.829 to 6.457 ns, 0.63 ns). Both levels balance their trees on
a clock wire estimate, fitted to a routed extraction at one scale a clock
(``runs/top_clocks.rst`` and ``runs/partition_clock_sides.rst``). This
record shows that the estimate misses each branch by its own amount, and
that balancing on the routed arrivals of a first tree halves the routed
spread at both levels.

The scripts and logs of these trials are scratch work under ``build/`` and
are not kept; the figures below were read from their logs and from
OpenROAD sessions on their databases.

Estimate against routed extraction, branch by branch
----------------------------------------------------

On a top routed from run ``fit``'s placement with the flow of commit
``6c93643`` (scratch trial ``topbase``), every top register's clock arrival
at slow in functional mode was read twice: on the clock wire estimate that
the tree stage balances with (Metal5 at 1.9 times its values for
``clk_core``), and on the flow's extraction of the routed wires.

- The routed arrival less the estimate ranged from -0.334 to +0.184 ns
  (10th percentile -0.169, median +0.103, 90th percentile +0.164 ns).
- The error is shared by whole branches: all 44 registers of the register
  block's group (``u_config``, beside the west pin) arrived 0.33 ns early,
  every leaf of the ingress group at the centre 0.17 to 0.18 ns late.
- On the register block's branch, each stage was slower on the estimate
  than routed: the ``clk_core`` port net 0.434 against 0.337 ns, the tree's
  first buffer 0.342 against 0.298 ns, the pad cells and the group buffer
  0.05 to 0.06 ns each.

On run ``spacing``'s routed partition (``make signoff`` from a clean clone
of ``39b7f82``, section Run ``spacing`` of ``runs/depkt_signoff.rst``) the
same comparison gave -0.181 to +0.261 ns for ``clk_core`` (median
-0.040 ns) and +0.042 to +0.169 ns for ``clk_video``.

A single scale cannot fit branches that err in opposite directions, so the
padding pass, which aligns the estimate, leaves the routed spread.

Two passes
----------

The clock tree stage of each level now builds a first tree from the placed
database, routes it globally and in detail with the stages' own scripts,
and extracts it, each in a process of its own on the stage's threads
(``flow/scripts/clock_corrections.tcl``). The first pass writes its
databases beside the stages' (``cts_first.odb``, ``global_route_first.odb``,
``route_first.odb``), and the logs of each step go to
``logs/first_<script>.log``; its route stage leaves the antenna repair
out. For every register clock pin and every clock
pin of a memory or partition it writes the routed arrival less the
estimated one at slow in functional mode (``reports/clock_corrections.txt``).
The stage then builds its own tree and pads, taps, aligns and leads the
memories on the estimate with each pin's correction added. Shift mode keeps
the correction on the core registers only, since in shift mode the video
registers take the test line.

Partition trial
---------------

Scratch trial ``pcal`` ran the partition's tree, global route and route
stages from run ``spacing``'s placement with the corrections of run
``spacing``'s own routed tree, and was timed on the flow's extraction of
its routed wires at slow. The flow's tree stage with the two passes built
in (scratch trial ``pint``, four threads) reproduced ``pcal``'s tree: its
log differs only in the first-pass lines and in 5 more corrections, those
of the memory clock pins.

.. list-table::
   :header-rows: 1

   * - Partition, routed, slow
     - Run ``spacing`` (one pass)
     - Trial ``pcal`` (two passes)
   * - ``clk_core`` registers: earliest, 1st percentile, median
     - 3.150, 3.174, 3.347 ns
     - 3.330, 3.379, 3.520 ns
   * - ``clk_core`` registers: 99th percentile, latest
     - 3.676, 3.705 ns
     - 3.630, 3.766 ns
   * - ``clk_core`` spread, 1st to 99th percentile
     - 0.555 ns, 0.502 ns
     - 0.436 ns, 0.251 ns
   * - ``clk_video`` registers
     - 2.743 to 3.005 ns (0.262 ns)
     - 2.646 to 2.797 ns (0.151 ns)
   * - setup and hold before eco
     - -0.655 ns, -0.074 ns (TNS -9.06 ns)
     - -0.650 ns, -0.078 ns (TNS -6.27 ns)

The tails that remain are a few write queue entries (``g_store[4]`` late,
``g_store[8]`` early) whose routes changed between the passes. The latest
register moved 0.06 ns later, since the padding target is the 97th
percentile of the corrected arrivals.

Top trials
----------

Three trials ran the top's tree, global route and route stages from run
``fit``'s placement on run ``fit``'s partition views, each timed on the
flow's extraction of its routed wires at slow:

- ``topbase``: the flow of commit ``6c93643``;
- ``topup``: the same, with the tree buffers upsized a step a round until
  no driver that can grow sees over 0.2 ns of slew at its loads (three
  rounds: 17, 12 and 10 nets over, 14, 3 and 0 upsized; the 10 left are
  ``sg13g2_buf_16`` trunk and video tree drivers);
- ``topcal``: ``topbase`` with the corrections of ``topbase``'s own routed
  tree.

.. list-table::
   :header-rows: 1

   * - Top, routed, slow
     - ``topbase``
     - ``topup``
     - ``topcal``
   * - ``clk_core`` top registers: earliest, 1st percentile
     - 5.964, 5.971 ns
     - 5.692, 5.698 ns
     - 5.616, 5.647 ns
   * - median, 99th percentile, latest
     - 6.321, 6.400, 6.624 ns
     - 6.134, 6.228, 6.367 ns
     - 5.721, 5.859, 6.088 ns
   * - spread, 1st to 99th percentile
     - 0.660 ns, 0.429 ns
     - 0.675 ns, 0.530 ns
     - 0.472 ns, 0.212 ns
   * - partitions' ``clk_core`` pins
     - 2.863 to 3.062 ns
     - 2.779 to 2.859 ns
     - 2.590 to 2.773 ns
   * - ``clk_video`` top registers
     - 3.707 to 4.014 ns
     - 3.722 to 4.019 ns
     - 3.724 to 3.885 ns
   * - setup and hold before eco
     - +0.089 ns, -0.078 ns
     - +0.063 ns, -0.073 ns
     - -0.162 ns, -0.018 ns

The corrections halve the top's core spread between its 1st and 99th
percentiles and its video spread. Three things are left:

- The latest top registers are the register read path's pipelines
  (``gen_route[*]`` status pipes, ``u_loss.read_data``), 0.23 ns after the
  99th percentile in ``topcal``. They hang on split leaves that carry
  1.2 to 1.7 mm of wire (for example ``clknet_leaf_48_clk_register``, an
  ``sg13g2_buf_8`` driving two split buffers 1,384 um apart, 0.455 ns of
  slew at its far load). The padding pass leaves late branches alone. The
  upsizing of ``topup`` took this tail from 0.22 to 0.14 ns after the 99th
  percentile, but the early registers spread further; with the corrections
  the padding pass takes those up, so the flow has both.
- The partitions' pins moved between the passes by more than their
  corrections: the far tap, which carries no delay cell, arrived 2.863 ns
  in ``topbase`` and 2.773 ns in ``topcal`` with the same cells. The trunk's
  routing moves the taps by about 0.1 ns from one route to the next.
- The worst setup path of ``topcal`` is inside the top
  (``u_loss.compare_distance[24]``, -0.162 ns), which the eco stage's
  sizing is left to repair.

Top with the flow as committed
------------------------------

Scratch trial ``topint`` ran the top's tree stage of the flow as committed
(both passes and the upsizing rounds), then its global route and route
stages, from run ``spacing``'s placement on run ``spacing``'s partition
views, on four threads. Its first pass ran as in the flow; the second
pass was started again from the first pass's routed database, after an
edit to the route script during the first pass's route stopped it once
the database was written. Against run ``spacing``'s own routed top (one
pass, seven threads), on the flow's extraction at slow:

.. list-table::
   :header-rows: 1

   * - Top, routed, slow
     - Run ``spacing`` (one pass)
     - Trial ``topint`` (two passes)
   * - ``clk_core`` top registers: earliest, 1st percentile, median
     - 5.441, 5.448, 5.758 ns
     - 5.533, 5.569, 5.614 ns
   * - 99th percentile, latest
     - 5.831, 6.101 ns
     - 5.753, 6.008 ns
   * - spread, 1st to 99th percentile
     - 0.660 ns, 0.383 ns
     - 0.475 ns, 0.184 ns
   * - partitions' ``clk_core`` pins
     - 2.879 to 2.982 ns
     - 2.777 to 2.892 ns
   * - ``clk_video`` top registers
     - 3.526 to 3.818 ns (0.292 ns)
     - 3.647 to 3.820 ns (0.173 ns)
   * - setup and hold before eco
     - -0.135 ns, -0.054 ns
     - +0.011 ns, -0.081 ns

The first pass took 17 minutes of the stage on four threads beside other
runs (its route stage 14 minutes with two antenna rounds, which the first
pass now leaves out), the second pass 4 minutes.

Read with the partition figures above, the flat core skew would be set by
the latest partition register and the earliest partition or top register:
about 0.55 ns with a partition of trial ``pcal``'s spread, against 0.65 ns
with run ``spacing``'s partition. That is an estimate from these tables,
not a run.

Run ``twopass``
---------------

Run ``twopass`` (``make signoff`` from a clean clone of ``00ce3f7``, moved
to ``daf8af0`` before its top stages; ``runs/depkt_signoff.rst``, section
Run ``twopass``) is the first full run with the two passes. After eco the
partition's core registers spread 0.372 ns (0.236 ns between the 1st and
99th percentiles) against 0.558 ns (0.521 ns) in run ``spacing``, and the
top's taps came within 0.056 ns of each other. The project's flat timing
script on its sign-off netlists and parasitics gave a flat core skew of
0.528 ns against 0.7 ns (0.738 ns in run ``spacing``) and insertion
5.666 ns (6.168 ns). The partition's video registers did not narrow (0.272
against 0.262 ns); the flat video skew is 0.309 ns. The top's sign-off had
not ended when this was written.
