Channel partition: first placement
==================================

This run takes ``depkt_channel`` from the RTL through synthesis, floorplan,
memory and pin placement, scan flop replacement, the power grid, placement
with setup repair at the slow corner, and global routing, with the write queue
12 entries deep. It is the run that the flow now reproduces with ``make
depkt_channel-global_route``.

Floorplan
---------

The die is 1,650.00 x 1,315.44 um, with the core rounded out to whole sites
and rows. Its height comes from 650,899 um2 of memories and 455,000 um2 of
cells, as measured after placement, at 52% utilization. At the planned 410,000
um2 the die was 1,262.52 um high, so the top's north strip loses 53 um. The
memories stand in the bands of the table below, with 10 um keep-outs at their
sides, 20 um above and below, and no rows in the 69.92 um gaps between the
banks of a row.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height
     - Contents
   * - write band
     - 167.8 um
     - configuration and status logic
   * - upper banks
     - 191.34 um
     - banks 0 and 1, R0
   * - bank channel
     - 432.4 um
     - aligner, write queue, scheduler, reader, word converter
   * - lower banks
     - 191.34 um
     - banks 2 and 3, MX
   * - coverage row
     - 64.36 um
     - coverage SRAM, R0, at the west edge
   * - video band
     - 241.9 um
     - coverage port logic, FIFO, BT.1120 output

The north edge has ``clk_core`` at its centre, configuration, status, test and
resets to the west, and the dispatch bus with ``credit_return`` to the east.
The south edge has ``pix_data[0]`` to ``pix_data[19]`` from west to east at
the 80 um pad pitch, centred on the partition, with ``clk_video`` in the
middle slot. Because all four partitions are one block, each pin then lies
within 35 um of its pad slot in every channel. The grid has Metal1 rails,
Metal5 straps of 2 um at a 15 um pitch over the memories, and TopMetal1 straps
of 2.2 um at a 75.6 um pitch as the supply pins. Why the bank users sit in the
bank channel is recorded under the signals across the bank rows.

Cells at first synthesis
------------------------

Counts leave out the 1,256 buffers that ABC added and all tie cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - ``write_queue``
     - 4,782
     - 1,913
     - 120,990
   * - ``pgroup_aligner``
     - 2,611
     - 488
     - 42,076
   * - ``raster_reader``
     - 2,227
     - 609
     - 44,817
   * - ``bank_scheduler``
     - 1,733
     - 596
     - 39,380
   * - ``bt1120_output``
     - 1,017
     - 157
     - 15,157
   * - ``word_converter``
     - 986
     - 100
     - 12,020
   * - ``coverage_store``
     - 979
     - 284
     - 19,733
   * - ``video_fifo``
     - 970
     - 350
     - 22,709
   * - ``channel_control``
     - 465
     - 105
     - 8,237
   * - partition's own logic and bank wrappers
     - 59
     - 20
     - 1,377
   * - total
     - 15,829
     - 4,622
     - 326,498

Every flop without a reset gets its own tie cell for ``RESET_B``, which with
the memories' tied pins adds 4,791 tie cells (about 35,000 um2) before
placement. At a queue depth of 8 the total was 14,186 cells.

Results
-------

Timing is at the slow corner with ideal clocks, 5% derate and the stated
uncertainties. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After global route
   * - cells, area
     - 23,850, 454,005 um2
     - same
   * - utilization
     - 51.8%
     - same
   * - ``clk_core`` setup WNS
     - -0.240 ns
     - -1.508 ns
   * - ``clk_video`` setup WNS
     - 3.589 ns
     - 3.562 ns
   * - setup TNS
     - -29.2 ns
     - -408.7 ns
   * - hold WNS
     - -0.305 ns
     - -0.302 ns
   * - global-route overflow
     -
     - 0

The worst core endpoints are scan enables. The flow SDC gives ``scan_en`` a
5.0 ns input delay at the core period, which leaves about 2.7 ns for its tree
to 4,622 flops and the clock gates:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_scheduler/g_bank[2].captured[24]$_DFF_P_/SCE   -0.240 ns

The worst register-to-register path after placement runs from
``u_write_queue/read_index[0]`` to ``u_write_queue/head_entry[154]`` (-0.090
ns, 6 gates and 11 buffers). The read index selects one of the 12 entries for
every bit of the 160-bit head register, and its fan-out tree alone takes 11
buffers.

After global route the worst is ``u_control/locked`` to
``u_reader/address_previous[1]`` (-1.508 ns, 14 gates and 9 buffers). The lock
state leaves the write band and crosses the upper bank row to the reader.
Placement estimates that net straight over the bank, but global routing takes
it through the gap, and its two small drivers (a buf_1 on 0.20 pF and a
nor2b_1 on 0.17 pF) then take 2.7 ns.

The global-route stage now repairs setup on the routed estimate, legalizes
and reroutes the changed nets incrementally, as the top's stage does. On the
same placed database (``make depkt_channel-global_route``, 48 s on 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, unrepaired
     - After repair and reroute
   * - ``clk_core`` setup WNS
     - -1.508 ns
     - -0.009 ns
   * - ``clk_video`` setup WNS
     - 3.562 ns
     - 3.501 ns
   * - setup TNS
     - -408.7 ns
     - -0.106 ns
   * - overflow
     - 0
     - 0
   * - cells, utilization
     - 23,850, 51.8%
     - 23,786, 51.8%

The hold misses are the banks' ``A_DIN`` hold of 0.37 ns at the fast corner
with ideal clocks, which the early memory clock is meant to cover.

Fences during global placement only
-----------------------------------

Earlier runs kept the buffers that timing-driven global placement adds. Those
buffers belong to no fence, so the placer put them in the edge rows outside
the fences, and some nets went from a north pin to the south edge and back
(``cfg_lead[15]`` missed by 0.436 ns after global route in one such run). Now
the placer keeps none of them, the fences are dropped right after global
placement, and the port buffers and repairs are placed afterwards. At a queue
depth of 8, core WNS after placement went from 0.077 ns to -0.115 ns, both
within 5% of the core period.

Checks
------

``make check-floorplan`` passed every check on this database. To see it fail,
bank 2 was turned to R0 in a copy of the database, which also moves it up by
its own height. The check then failed on orientation, on keep-outs (4,815
cells), on the bank channel height (241.02 um) and on units outside their
bands, and exited with code 1. A copy with one cell's ``VDD`` pin disconnected
failed the supply check. ``signoff run --early`` on the placed database gave
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed, noting
4,622 scan inputs without a driver.

Run time on 8 threads was 46 s for synthesis, under 2 s for each of floorplan,
memories, pins, scan and grid, 92 s for placement and 23 s for global routing.

Not done
--------

Scan chains are not stitched, so every ``SCD`` pin is open. No clock tree,
hold repair, detailed routing, DRC or sign-off timing has been run, and the
timing above rests on ideal clocks and estimated parasitics. The order of the
``pix_data`` pins must still be agreed with the top's output stage.
