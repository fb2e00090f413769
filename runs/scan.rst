Scan chains: stitching, checks and shift simulation
===================================================

The placement stage of each level now stitches its scan chains right after
global placement, so that the chains follow the placed flip-flops and the
repair steps after it see the shift paths. The CI floorplan check and the
top's placement checks trace every chain, and a shift simulation moves a
pattern through each chain of a netlist.

The runs below were made on the committed RTL and constraints, with each
partition's ``scan_in`` and ``scan_out`` connected to the top's bits 2N and
2N + 1 in the top RTL. Each level was taken through placement with ``make
depkt-place`` on 4 threads.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock tree
     - Flip-flops
     - Wire between cell centres
   * - 0
     - partition
     - ``clk_core``
     - 4,435
     - 77.1 mm
   * - 1
     - partition
     - ``clk_video``
     - 187
     - 8.3 mm
   * - 2N, N = 0 to 3
     - through ``u_channelN``
     - ``clk_core``
     - 4,435
     - partition's chain 0
   * - 2N + 1, N = 0 to 3
     - through ``u_channelN``
     - ``clk_video``
     - 187
     - partition's chain 1
   * - 8
     - top
     - ``clk_core``
     - 1,408
     - 27.7 mm
   * - 9
     - top
     - ``clk_core``
     - 1,407
     - 27.9 mm
   * - 10
     - top
     - ``clk_video``
     - 102
     - 17.9 mm

Each flip-flop's tree is found by tracing its clock pin back through
buffers, delay cells, inverters and clock gates to a port, and a test
multiplexer is followed on its functional input, so the multiplexer's
output counts as the video tree. No chain mixes the two trees, even though
every chain shifts from ``clk_core`` in shift mode.

A chain runs from its ``scan_in`` pin out along one half of its flip-flops
and back to ``scan_out`` along the other half. Each half is taken in
stripes, starting on the pins' side, and each stripe is entered from the
end nearest the previous flip-flop. In the partition the stripes run east
and west, so that each chain crosses each bank row only twice. In the top
they run north and south, and the core flip-flops are split south and north
into chains 8 and 9, so that both start and end at the west pins. Chain 10,
a single row in the south margin, goes out in one pass. The stripe width
was chosen on an earlier placement of the same partition netlist:

.. list-table::
   :header-rows: 1

   * - Stripe width (um)
     - 5
     - 10
     - 15
     - 20
     - 30
     - 40
   * - chain 0 wire (mm)
     - 151.5
     - 94.8
     - 81.2
     - 76.8
     - 80.0
     - 87.1

The synthesized netlist drives every ``scan_out`` port from a tie cell. The
stitch takes each port off its tie, removes the tie, and drives the port
from the chain's last flip-flop.

A synchronizer first stage is found by structure, as a flip-flop whose D
cone reaches a flip-flop of the other tree or an asynchronous input
(``rst_core_n``, ``rst_video_n``), or whose D is a constant (a reset
synchronizer's first stage). This finds 77 flip-flops in the partition and
6 in the top, the first stages of every ``sync_bit`` and ``reset_sync``
among them, which the stitch confirms against their instance names. Where
such a flip-flop drives only the D pin of a flip-flop on its own tree (18 in
the partition, 6 in the top), the two stay together in the chain, so that a
first stage feeds nothing but its own second stage. No chain ends on a first
stage.

No chain ends on a port register either. In the first top run the chain 10
ended on the launch register of ``vid0_data[0]``, whose Q then also drove
1.35 mm of wire to ``scan_out[10]``, and ``vid0_clk`` dropped to -1.17 ns
against -0.35 ns before stitching:

.. code-block:: text

   u_video_output0.vid_data[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   fanout 2  0.27 pF  0.81 ns
   vid0_data[0] (out)                                                                 -1.17 ns

Where the serpentine ends on a port register, the stitch now reverses the
tail after the nearest flip-flop that drives no port, chosen for the least
added wire, so that every long link starts from such a flip-flop.

Checks
------

The CI floorplan check of the placed partition and the top's placement
checks follow every chain from ``scan_in`` through SCD and Q to
``scan_out``, passing buffers and delay cells, and at the top through each
partition's ``scan_in`` and ``scan_out`` pins. They fail when a chain is
broken, enters the wrong partition pin or reaches the wrong port, holds a
flip-flop of the other tree, ends on a synchronizer first stage, or when a
scan flip-flop is on no chain or a clock gate's test enable is not driven
from ``scan_en``. Each check was seen to fail once on a damaged copy of the
placed database:

.. list-table::
   :header-rows: 1

   * - Damage
     - Level
     - Failing check
     - First message
   * - SCD of the 101st flip-flop of chain 0 opened
     - partition
     - chains unbroken, every scan flip-flop on a chain
     - ``chain 0: 0 scan loads after u_scheduler/g_bank[1].captured[34]``, then 4,335 flip-flops on no chain
   * - a video flip-flop moved into chain 0
     - partition
     - own clock tree
     - ``chain 0 on clk_core holds u_output/sample[9] on clk_video``
   * - ``u_video_reset_in_core.stage1`` moved to the end of chain 0
     - partition
     - no first stage at the end
     - ``chain 0 ends on u_video_reset_in_core.stage1, whose D comes from tree clk_video``
   * - one flip-flop taken out of chain 0, SCD left open
     - partition
     - every scan flip-flop on a chain
     - ``u_aligner/g_buffer[0].beat[41] has an open SCD pin``
   * - a clock gate's SCE moved to ``test_mode``
     - partition
     - clock gate test enable
     - ``u_aligner/g_buffer[0].u_gate.u_cell test enable is not driven from scan_en``
   * - SCD of the 101st flip-flop of chain 8 opened
     - top
     - chains unbroken, every scan flip-flop on a chain
     - ``chain 8: 0 scan loads after u_dispatch.u_repeater_west.disp_data[43]``, then 1,308 flip-flops on no chain
   * - a video flip-flop moved into chain 9
     - top
     - own clock tree
     - ``chain 9 on clk_core holds u_video_output1.vid_data[19] on clk_video``
   * - ``u_core_reset.stage1`` moved to the end of chain 8
     - top
     - no first stage at the end
     - ``chain 8 ends on u_core_reset.stage1, a synchronizer first stage whose D comes from constant``
   * - one flip-flop taken out of chain 9, SCD left open
     - top
     - every scan flip-flop on a chain
     - ``u_loss.expected[86] has an open SCD pin``
   * - the ingress gate's SCE moved to ``test_mode``
     - top
     - clock gate test enable
     - ``clock gate u_ingress_gate.u_cell has no test enable from scan_en``
   * - ``u_channel2``'s two scan inputs swapped
     - top
     - chains unbroken
     - ``chain 4 enters u_channel2/scan_in[1] after scan_in[4]``

Every check passes on the undamaged databases. The partition's check takes
3 s, and the top's chain checks about 5 s of the placement stage.

Shift simulation
----------------

``scripts/scan_shift.sh`` writes the netlist of a database, models the cells
from the typical Liberty with Yosys, gives the clock gate a model of its
own and the SRAMs empty boxes, and runs the bench under Verilator. The bench
holds ``test_mode`` and ``scan_en`` at 1 and both resets inactive, runs
``clk_core`` at 25 MHz with ``clk_video`` held low, and shifts into each
chain a walking one, a walking zero and random bits 64 longer than the
chain. Each bit must appear at ``scan_out`` exactly the chain's length of
shifts later, as the stitch's chain report gives it, and the script also
checks that the reported chains hold every scan flip-flop of the netlist.
At the top each partition is replaced by a model with one flip-flop per
chain, so chains 0 to 7 check the top's wiring, and the partition's own
chains are simulated on its netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
     - Time
   * - placed partition
     - 0 and 1
     - pass, 4,563 and 315 bits
     - 27 s, almost all of it compiling
   * - placed partition, SCD of one flip-flop opened
     - 0 and 1
     - chain 0 fails, 2,260 of 4,563 bits wrong
     - 22 s
   * - placed partition, one flip-flop taken out of chain 0
     - 0 and 1
     - chain 0 fails, 2,265 of 4,563 bits wrong
     - 22 s
   * - placed top
     - 0 to 10
     - chains 0 to 7 pass, 8 to 10 fail
     - 18 s
   * - placed top, resets bypassed in test mode
     - 0 to 10
     - pass
     - 17 s

The top's own chains could not shift with the RTL of that time. The top released
``rst_core_n`` and ``rst_video_n`` only through ``u_core_reset`` and
``u_video_reset``, with no bypass in test mode, so the synchronizers'
flip-flops shifted chain data into the asynchronous resets of
every other top flip-flop, and ``scan_out[8]`` to ``scan_out[10]`` stayed at
0:

.. code-block:: text

   scan_shift: chain 8, cycle 1407: scan_out 0, expected pattern bit 0 = 1
   scan_shift: chain 8 FAIL, 767 of 1536 bits wrong
   scan_shift: chain 9 FAIL, 765 of 1535 bits wrong
   scan_shift: chain 10 FAIL, 123 of 230 bits wrong

The top RTL now selects ``rst_core_n`` and ``rst_video_n`` directly while
``test_mode`` is 1, as the partition does. With that change made first in
a copy of the top RTL, and the top synthesized, placed and stitched again,
all eleven chains passed (last row of the table). That run
also carried the scan port bound described below, and its timing is not
recorded here.

Timing after placement
----------------------

Slow corner with ideal clocks, after the placement stage's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition stitched
     - Top before
     - Top stitched
   * - ``clk_core`` setup WNS
     - -0.308 ns
     - -0.474 ns
     - -0.402 ns
     - -1.086 ns
   * - ``clk_video`` setup WNS
     - 3.539 ns
     - 3.581 ns
     - 10.607 ns
     - 3.092 ns
   * - ``vid0_clk`` to ``vid3_clk`` setup WNS
     -
     -
     - -0.330 to -0.359 ns
     - -0.549 to -0.560 ns
   * - setup TNS
     - -1.3 ns
     - -11.9 ns
     - -110.1 ns
     - -143.1 ns

The partition's worst endpoints after stitching are the write queue's head
register, as before, and no shift path is among them. The one new
violation is a constraint effect: ``scan_in[1]`` carries an input delay on
``clk_video``, and with ``test_mode`` free in the flow SDC its first
flip-flop is also clocked by ``clk_core`` through the test multiplexer, so
the core and video bound of 8.333 ns applies (-0.16 ns). The partition SDC
already cuts the same case at ``scan_out[1]`` and ``pix_data``.

In the top the stitched chains add paths that the flow SDC times at the
functional period: ``scan_in[6]`` enters at the west edge and reaches
``u_channel3/scan_in[0]`` 5.5 mm away within the 4.2 ns port budget
(-1.09 ns). Repair then leaves the ``vidN_data`` port buffers at
``sg13g2_buf_1``, where the unstitched top had ``sg13g2_buf_8``. With the
scan ports bounded to half the 40 ns shift period in a copy of the flow SDC
(``set_max_delay 20.0`` from ``scan_in*`` and to ``scan_out*``), the same
stitched top placed at -0.313 ns on ``clk_core``, -0.360 to -0.384 ns on
the forwarded clocks and -61.9 ns of TNS. The forwarded clocks then stay
about 0.03 ns behind the unstitched top, because each launch register's Q
also drives the link to the next flip-flop's SCD.

Not checked
-----------

* The simulation is two-state and has no delays, so it shows the chains'
  order and continuity, not shift timing. Hold on the shift paths is
  judged by sign-off after the clock tree.
* Only placed databases were checked and simulated. The routed netlist,
  with its clock trees and hold buffers, has not been simulated yet.
* ``signoff``'s crossings check has not been run on a stitched netlist.
* The chain checks follow chains through buffers and delay cells only, so
  an inverting pair that repair might insert would read as a broken chain.
