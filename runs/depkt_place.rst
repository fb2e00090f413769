Block top: first placement
==========================

This run takes the block top ``depkt`` from its synthesized netlist, with the
four channel partitions as hardened blocks, through floorplan, pin placement,
scan flop replacement, the power grid, placement with setup repair at the slow
corner, and global routing with a second setup repair. You reproduce it with
``make depkt-global_route``, which first writes the partition views from the
placed partition.

Partition views
---------------

The top reads ``depkt_channel`` as an abstract LEF and three Liberty views,
all written from the partition's ``place.odb`` into
``build/depkt_channel/abstract``. The LEF keeps the partition's TopMetal1
straps (22 for each supply) as its supply pins and blocks Metal1 to TopMetal1
over the whole partition. Each Liberty view is written in an OpenROAD session
with its corner alone, from the functional constraints with
``set_driving_cell`` removed. The views are estimates: the partition is
placed but not routed, and its clocks are ideal. Each file says so in its
first line.

.. code-block:: text

   credit_return[0], clock to output at the smallest load
   slow 1.034 ns, typ 0.656 ns, fast 0.435 ns

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 6,800 x 1,700 um (85 pad slots of 80 um on the south edge, about 4:1)
   * - partitions
     - ``u_channel0`` to ``u_channel3``, R0, west to east, 1,650 x 1,315.44 um
   * - channels between partitions
     - 39.60 um (pitch rounded down to the 0.48 um Metal4 track pitch), no rows
   * - west and east margins
     - 40.32 and 40.88 um, rows kept for repeaters
   * - south margin
     - 41.58 um (40 um rounded up to whole rows)
   * - north strip
     - 342.98 um
   * - row utilization
     - 12.8% of 2.53 mm2 of rows after global route

The AXI4-Stream pins sit at a 5 um pitch centred on the north edge. The
register port, ``clk_core``, the resets and the scan chains sit on the west
edge beside the north strip. ``scan_en`` sits at the south end of the west
edge, because its farthest loads are the east output stage and the east
repeater: its longest branch is then 6.8 mm instead of 8.3 mm. Each channel's
21 video pins are at the 80 um pitch under its partition's ``pix_data`` pins,
with ``vidN_clk`` in the middle slot, and ``clk_video`` is at 3,399.84 um.

The grid has Metal1 rails in the top's rows, TopMetal1 straps (2.2 um, 75.6 um
pitch) outside the partitions, and TopMetal2 straps of 10 um at a 40 um pitch
over the whole block, reaching the west and east edges as supply pins. The
TopMetal2 straps meet the partitions' TopMetal1 pins through a macro grid with
vias alone. The pdn stage measures the TopMetal2 spacing: 84 lines, none
closer than 5 um to a parallel line over 50 um. With a 24 um pitch in a copy
of the settings, the check failed on 139 pairs, as it should.

Placement regions
-----------------

Only registers keep their module names in the flat netlist. Every other cell
takes the cluster of the registers it connects to, one step at a time; a cell
that reaches two clusters is left free. Each cluster is fenced during global
placement only.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Area (um2)
     - Region (x, um)
   * - ingress (skid, parser, dispatch)
     - 6,495
     - 118,502
     - 3,126 to 3,674, whole strip
   * - loss counters
     - 5,388
     - 90,702
     - 2,706 to 3,126, whole strip
   * - register block
     - 793
     - 18,957
     - 5 to 93, whole strip
   * - ``u_repeater_west``, ``u_repeater_east``
     - 112, 113
     - 6,782, 6,779
     - 1,973 to 2,077 and 5,140 to 5,244, 100 um over the partitions
   * - ``u_video_output0`` to ``3``
     - 51 each
     - 1,843 each
     - the south margin under each channel's pins

Results
-------

Timing is at the slow corner with ideal clocks and 5% derate. Hold is at the
fast corner and has not been repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - Global route
     - After its repair
   * - ``clk_core`` setup WNS
     - -0.402 ns
     - -0.816 ns
     - -0.074 ns
   * - ``clk_video`` setup WNS
     - 10.607 ns
     - 10.375 ns
     - 10.375 ns
   * - ``vid0_clk`` to ``vid3_clk`` window
     - -0.330 to -0.359 ns
     - -0.333 to -0.363 ns
     - -0.333 to -0.363 ns
   * - setup TNS
     - -110.1 ns
     - -118.8 ns
     - -27.1 ns
   * - hold WNS (core, video)
     - 0.087, 0.051 ns
     - 0.088, 0.054 ns
     - 0.088, 0.054 ns
   * - cells, area
     - 17,203, 321,319 um2
     - same
     - 17,208, 322,539 um2
   * - overflow
     -
     - 0
     - 0

After placement every failing core endpoint but four starts at ``scan_en``.
The flow constraints leave ``scan_en`` free with a 4.2 ns input delay at the
functional period, and it reaches 2,917 scan flops across the block, so its
tree has about 3.7 ns for up to 6.8 mm. The worst functional paths are within
0.1 ns:

.. code-block:: text

   -0.402  scan_en -> u_dispatch.u_repeater_east.disp_data[56]/SCE
   -0.099  u_parser.seq_hit[0] -> u_loss.compare_distance[30]
   -0.055  u_dispatch.credit_one[2] -> u_skid.out_entry[74]

The loss counters subtract the expected from the received sequence number in
a ripple carry of about 30 gates, behind a ``seq_hit`` fan-out tree. The
credit path combines the credit counters with the credits that the repeaters
return, then fans the ready decision out to 150 skid registers through
fan-out buffers. At global route the loss counter path read -0.816 ns, and
after repair the credit path is worst:

.. code-block:: text

   1  0.138  1.359  1.052  2.167 ^ _11592_/Y (sg13g2_nor3_2)
   7  0.088  0.554  0.492  5.588 ^ fanout1276/X (sg13g2_buf_1)
                            -0.074  slack (VIOLATED)

The forwarded clock windows are not a real result yet. With ideal clocks the
data leaves at the launch register's clock-to-output plus its port buffer
(about 0.6 ns) against a forwarded clock edge at 0 ns, while the delay cell in the
clock path is not counted. Note that ``buffer_ports`` puts a ``buf_1`` after
every launch register, which the delay cell was not chosen to match.

Runs
----

Each row keeps the changes of the rows above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS
     - TNS
   * - clusters by majority vote, loss counters in the ingress cluster
     - -0.684 ns
     - -76.5 ns
   * - cells between clusters left free, regions at 50%, repair buffer chains removed
     - -0.614 ns
     - -104.0 ns
   * - timing-driven global placement, first pass at 30% overflow
     - -1.169 ns
     - -798.3 ns
   * - wirelength-driven again, loss counters fenced apart, ``scan_en`` south
     - -0.442 ns
     - -113.7 ns
   * - rows kept in the west and east margins, free registers outvoted
     - -0.530 ns
     - -525.2 ns
   * - regions at 65% and placement at 70% density
     - -0.402 ns
     - -110.1 ns

The majority vote put a credit gate into the east repeater's fence, 1,300 um
east of the dispatch logic that drives and reads it, so the credit loop ran
there and back. With the
register block's read multiplexer left beside a free pipeline register, the
register read path crossed 2 mm twice. Free registers now count only where no
cluster is in reach. Timing-driven placement stopped in its first virtual
repair with the fences (RSZ-2008). A chain of up to 40 single-load
``rebuffer`` buffers appeared after setup repair, and the stage now removes
such chains.

Checks
------

The place stage stops on an SDC object that matches nothing, an unconstrained
endpoint, an illegal partition, a cell in a channel between partitions, an
open supply pin or a lost forwarded clock delay. It sets aside the 2,917 open
scan data pins, the four forwarded clock ports and the partitions' eight reset
pins, which have no check in the partition's timing view.
``signoff run signoff/depkt.toml --early build/depkt/place.odb`` gave SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passed.

Run time on 8 threads was about 5 s for the four views, under 3 s for each of
floorplan, partitions, pins, scan and grid, 143 s for placement and 45 s for
global routing, 3 min 24 s in all.

Not done
--------

No clock tree, hold repair, detailed routing, IR drop analysis or sign-off
timing has been run. The partitions' reset pins are not bounded at the top.
Scan chains are not stitched. The partition abstract's blockages cover its
edge pins, which global routing accepted but detailed routing has not tried.
