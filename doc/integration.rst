Cornflower-DEPKT integration notes
==================================

Cornflower-DEPKT is delivered as one hard block, ``depkt``, that sits along
the chip's south pad ring. It holds four copies of the hardened channel
partition ``depkt_channel`` in a row, with the shared logic in a strip above
them and the video output stages in a margin below them. The planned outline
is 6,800 x 1,700 um. These notes give
what you need to place the block, connect it and close the chip around it.
Port functions, registers and protocols are in the Cornflower-DEPKT interface
specification.

Hand-off views
--------------

You build the views from a clean checkout with ``make views``, which writes
them under ``build/views/``, one folder for each level. Netlists, parasitics
and GDS are built files and are not committed. The Liberty views and the
SPEF come from the flow's nominal RC extraction, one corner a session;
sign-off extracts its own parasitics at each corner. The block is not signed
off yet (see the README), so the views describe a layout with open timing
misses.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
   * - GDS
     - ``depkt``, ``depkt_channel``
     - one
   * - LEF abstract
     - ``depkt``, ``depkt_channel``
     - one
   * - Liberty
     - ``depkt``, ``depkt_channel``
     - slow (1.08 V, 125 °C), fast (1.32 V, −40 °C), typical (1.2 V, 25 °C)
   * - Verilog netlist
     - ``depkt``, ``depkt_channel``
     - final, after routing
   * - SPEF
     - ``depkt``, ``depkt_channel``
     - slow with maximum RC, fast with minimum RC, typical
   * - SDC
     - ``depkt``
     - ``func`` and ``shift``

Note that the fast views combine the standard cells at −40 °C with the SRAMs
at −55 °C, because that is the nearest fast corner the kit ships for the
SRAMs. The ``func`` mode reads ``constraints/depkt_clocks.sdc``,
``constraints/depkt_ports.sdc`` and ``constraints/depkt_func.sdc``, and the
``shift`` mode reads ``constraints/depkt_shift.sdc``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north, centre
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tdest``
     - 77
   * - west
     - ``clk_core``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - 80
   * - west
     - ``rst_core_n``, ``rst_video_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 26
   * - south
     - ``vid0_data`` and ``vid0_clk`` to ``vid3_data`` and ``vid3_clk``, and
       ``clk_video`` at the centre
     - 85

The south pins are placed at the 80 um pad pitch, one over each pad, with
channels 0 and 1 west of ``clk_video`` and channels 2 and 3 east of it. Each
channel's forwarded clock takes the middle pin of its 21. All inputs except
the clocks, resets, ``test_mode`` and ``scan_en`` are captured in registers at
their pins, and all outputs except ``vidN_clk`` come from registers.

The port budgets below are counted at the block pins from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output
   * - ``s_axis_*``
     - ``clk_core``
     - 3.75 ns
   * - ``reg_*``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 4.2 ns
   * - ``vidN_data``
     - ``vidN_clk``
     - data within ±250 ps of the forwarded clock's rising edge at the pin

The ±250 ps window is held at the block pins at both corners. The pads, the
board and the serializer's sampling on the falling edge must fit in the
remaining half period.

Clocks, resets and test controls
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - What you provide
   * - ``clk_core``
     - 120 MHz from the chip clock pad, within 250 ps setup and 50 ps hold
       uncertainty, and 25 MHz in scan shift
   * - ``clk_video``
     - 74.25/1.001 MHz from the genlocked clock cleaner, within 400 ps setup
       and 50 ps hold uncertainty, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_video_n``
     - active low, asserted asynchronously, held for at least the minimum
       length that the interface specification gives, with both clocks
       running
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode, both 1 in scan shift

The block's clock trees start at ``clk_core`` on the west edge and at
``clk_video`` at the south centre. Their insertion delay is at most 5.1 ns and
4.6 ns at the slow corner, which you balance against the chip's registers on
the same clocks.

Scan chains
-----------

The block has eleven chains, each on one clock tree, stitched by location in
each level's placement stage. In shift mode all chains are clocked from
``clk_core``, because the test multiplexer at the root of each video tree
selects it, and both resets bypass their synchronizers. Hold both resets
inactive while the chains shift. The lengths below are those of the first
full pass.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Registers
     - Flip-flops
     - Functional clock
   * - 0, 2, 4, 6
     - core registers of ``u_channel0`` to ``u_channel3``
     - 4,435 each
     - ``clk_core``
   * - 1, 3, 5, 7
     - video registers of ``u_channel0`` to ``u_channel3``
     - 187 each
     - ``clk_video``
   * - 8, 9
     - core registers of the top
     - 1,408 and 1,407
     - ``clk_core``
   * - 10
     - video registers of the top, including the launch registers
     - 102
     - ``clk_video``

Power
-----

The block has one supply pair, VDD and VSS. Its top-level grid is a set of
east-west TopMetal2 straps over the whole outline, and the supply is fed at
their west and east ends, where the chip grid must continue them on TopMetal2.
The static drop inside the block is held to 3% per rail from those ends (1% in
the top and 2% in a partition), so the chip grid's drop up to the ends is
outside that figure. Where the chip's straps join the block's, lines wider
than 5 um must keep 5 um from a parallel neighbour that runs beside them for
more than 50 um (the kit's rule TM2.bR). The block uses every layer up to
TopMetal2, so no chip wiring may cross it.

Sign-off status
---------------

Sign-off has not been run yet at either level, so none of the views above is
signed off. Finding DR-15 of the design review, the position of the second
1080i field in the write window, also stays open until the long simulation
outside CI has been run.
