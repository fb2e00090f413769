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
