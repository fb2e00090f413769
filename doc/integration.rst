Cornflower-DEPKT integration notes
==================================

Cornflower-DEPKT is delivered as one hard block, ``depkt``, of 6,800 x
1,700 um that sits along the chip's south pad ring. It holds four copies of
the hardened channel partition ``depkt_channel`` in a row, the shared logic
(ingress, parser, loss counters, dispatch and the register block) in a strip
above them, and the four video output stages in a margin below them, beside
the video pins. Port functions, registers and protocols are given in the
Cornflower-DEPKT interface specification, and the floorplan and clocking in
the Cornflower-DEPKT design plan.

The block is not signed off. Figures below come from run ``wired`` unless
another run is named. In that run ``make signoff`` rebuilt both levels from a
clean checkout of commit ``0b664fd``, wrote the views, and ran the sign-off
command and the project's own checks on the layouts. Where a figure misses
its target, the text says so.

Placing the block
-----------------

Place the block unrotated (R0) with its south edge facing the pad ring. Every
layer from Metal1 to TopMetal2 is obstructed over the whole outline in the
abstract, so no chip wiring may cross the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and position
   * - south
     - ``vid0_data``, ``vid0_clk`` to ``vid3_data``, ``vid3_clk``,
       ``clk_video``
     - 85
     - Metal4, one pin over each pad slot (below)
   * - north
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``,
       ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tdest``
     - 77
     - Metal4, 5 um pitch rounded to the track grid (4.80 or 5.28 um),
       x = 3,210.24 to 3,589.92 um
   * - west
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``clk_core``, ``rst_core_n``, ``rst_video_n``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 105
     - Metal3, 2.1 um pitch, y = 1,675.38 down to 1,456.98 um, beside the
       north strip
   * - west, south end
     - ``scan_en``
     - 1
     - Metal3, y = 21.0 um
   * - west and east
     - ``VDD``, ``VSS``
     -
     - TopMetal2 straps (see Power)

The south pad slots are counted from the west, with slot ``k`` centred at
x = 40 + 80 k um. Each channel's 21 pins sit at an 80 um pitch centred under
its partition, so a pin lies up to 36 um from the centre of its slot, and the
chip routes it to its pad. Within a channel, bits 0 to 9 lie west of the
forwarded clock and bits 10 to 19 east of it, in ascending order. The
positions below are those of run ``wired``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Pad slots
     - Pin centres (um)
     - Forwarded clock
   * - ``vid0_data[0]`` to ``vid0_data[19]``, ``vid0_clk``
     - 0 to 20
     - 65.28 to 1,665.12
     - slot 10, 865.44 um
   * - ``vid1_data[0]`` to ``vid1_data[19]``, ``vid1_clk``
     - 21 to 41
     - 1,754.88 to 3,354.72
     - slot 31, 2,555.04 um
   * - ``clk_video``
     - 42
     - 3,399.84
     -
   * - ``vid2_data[0]`` to ``vid2_data[19]``, ``vid2_clk``
     - 43 to 63
     - 3,444.48 to 5,044.32
     - slot 53, 4,244.64 um
   * - ``vid3_data[0]`` to ``vid3_data[19]``, ``vid3_clk``
     - 64 to 84
     - 5,134.08 to 6,733.92
     - slot 74, 5,934.24 um

Every input except the clocks, resets, ``test_mode`` and ``scan_en`` is
captured in a register beside its pin, and every output except ``vidN_clk``
comes from a register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period
     - Uncertainty, setup and hold
   * - ``clk_core``
     - west
     - the chip clock pad
     - 8.333 ns (120 MHz), 40 ns (25 MHz) in scan shift
     - 250 and 50 ps
   * - ``clk_video``
     - south, slot 42
     - the card's genlocked clock cleaner, 74.25/1.001 MHz
     - 13.4815 ns
     - 400 and 50 ps
   * - ``vid0_clk`` to ``vid3_clk``
     - south, middle of each channel
     - generated in the block from ``clk_video``
     - as ``clk_video``
     - 10 ps, the part of the ±250 ps window that the data's own 240 ps
       budget leaves over

``clk_core`` and ``clk_video`` are asynchronous, and every crossing between
them is synchronized inside the block. Each forwarded clock is one of the 21
loads of its channel's output clock line, a balanced line of buffers along
the pin row that is rooted at the centre of its loads and also clocks the 20
launch registers. It passes a delay cell (``clock_delay``) that matches their
clock-to-output, then one trim buffer (``sg13g2_buf_4``) that centres the
clock between the data bits, and the port buffer that drives the pin. In
the functional mode ``vidN_clk`` runs while the channel's
``ENABLE`` is 1 and no reset is asserted, and it stops low otherwise.

The specification limits insertion delay over the block's flip-flops to
5.1 ns for ``clk_core`` and 4.6 ns for ``clk_video`` at the slow corner, with
skews of 0.7 and 0.5 ns. Inside the top, ``clk_core`` passes a delay at the
pin that aligns the top's registers with the partitions', and then one root
buffer for each group of placement clusters (the ingress with the loss
counters, each dispatch repeater, and the register block). Measured flat over
both levels in run ``wired`` (functional mode, slow corner), ``clk_core``
arrives 5.509 to 6.992 ns after its pin (skew 1.482 ns), so its insertion
and skew miss. ``clk_video`` arrives 3.442 to 3.893 ns after its pin (skew
0.452 ns) and meets both limits.
Balance the chip's registers that talk to the block against the mean arrival
given under Port budgets, not against these extremes.

Port budgets
------------

Each budget is the time outside the block, input and output alike, counted
at the pin from the clock edge as it reaches the block's registers on
average. The SDC takes that reference from ``at_mean_arrival`` of the
sign-off command's ``sdc.tcl``, which sets the mean register arrival of the
clock as the delay's reference once the clock tree is built. The minimum
delay of every port is 0, so an input may change at the pin no earlier than
that mean edge, and an output may change at the pin as soon as that edge
has passed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Pin load, input driver
   * - ``s_axis_*``
     - ``clk_core``
     - 3.75 ns
     - 20 fF, ``sg13g2_buf_4``
   * - ``reg_*``
     - ``clk_core``
     - 4.2 ns
     - 20 fF, ``sg13g2_buf_4``
   * - ``scan_in``, ``scan_out`` bits 0, 2, 4, 6, 8, 9
     - ``clk_core``
     - 4.2 ns
     - 20 fF, ``sg13g2_buf_4``
   * - ``scan_in``, ``scan_out`` bits 1, 3, 5, 7, 10
     - ``clk_video`` (``clk_core`` in shift)
     - 4.2 ns
     - 20 fF, ``sg13g2_buf_4``
   * - ``vidN_data``
     - ``vidN_clk``
     - within ±250 ps of the forwarded clock at the pin
     - 50 fF
   * - ``vidN_clk``
     -
     -
     - 50 fF
   * - ``rst_core_n``, ``rst_video_n``
     - none
     - assertion reaches every synchronizer within 8.333 ns of the pin
     - ``sg13g2_buf_4``

In run ``wired`` the mean arrival at the top's registers was as below, in
the functional mode. Your chip's registers at the other end of a port path
should see their clock at about the same time after the block's clock pin, or
you must count the difference into the 3.75 and 4.2 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 °C)
     - Typical (1.2 V, 25 °C)
     - Fast (1.32 V, −40 °C)
   * - ``clk_core``
     - 6.308 ns
     - 3.953 ns
     - 2.619 ns
   * - ``clk_video``
     - 3.552 ns
     - 2.189 ns
     - 1.432 ns

Sign-off also holds the registers on port paths close to that mean, within
0.5 ns in the functional mode and 1.2 ns in shift. In run ``wired`` every
port register is within both limits. At the slow corner the farthest is
0.339 ns from the mean on ``clk_core`` and 0.110 ns on ``clk_video`` in the
functional mode, and 0.334 ns in shift. In shift mode the flow delays the
test clock line so that the video registers reach their clock 0.9 ns after
the core mean, and its clock tree stage put them 0.812 ns after it. On the
routed layout the video launch registers arrive 0.071 to 0.239 ns ahead of
the core mean at the slow corner.

Forwarded clocks
----------------

Each channel's 20 data bits change on the rising edge of its ``vidN_clk``,
and at the block's pins every bit must lie within ±250 ps of that edge at
both the slow and the fast corner. The SDC holds this with output delays of
-0.25 ns (maximum) and +0.25 ns (minimum) against ``vidN_clk``, and a
multicycle of 0 for setup and -1 for hold, so both checks fall on the edge
that launches the data.

The serializer samples on the falling edge. At a 50% duty cycle the data at
the pin is then valid from 6.49 ns before to 6.49 ns after that edge (half of
13.4815 ns less 250 ps), and the pads, the board and the serializer's own
setup, hold and clock-to-data skew must fit in that, with any duty-cycle
error of the clock. For a ``clk_video`` of 50% duty cycle, driven as the SDC
assumes, the falling edge at ``vidN_clk`` comes 0.16 to 0.19 ns earlier than
half a period after the rising edge at the slow corner (48.6 to 48.8% at the
pin) and 0.05 to 0.06 ns earlier at the fast corner in run ``wired``. With
that edge and the data of run ``wired``, about 6.35 ns before and 6.72 ns
after the falling edge are left at the slow corner. The falling edge was
measured outside ``make signoff``, in one OpenSTA session per corner on the
sign-off netlists and parasitics of both levels of run ``wired``, loaded
flat with the functional constraints of ``0b664fd`` and propagated clocks,
as the rise and fall arrivals at each ``vidN_clk`` pin, early and late. The
same measurement on run ``handoff`` gives that run's 0.20 to 0.24 ns again.
No check holds the falling edge.

In run ``wired`` the window is met on every channel at both corners, with
45 ps to spare at the least (``vid2`` at the slow corner, late side). At the
slow corner the data comes from 0.185 ns before to 0.205 ns after the clock
edge, and at the fast corner from 0.075 ns before to 0.076 ns after it. The
earliest bits are ``vidN_data[9]`` and ``vidN_data[16]``, and the latest are
among bits 10 to 12. Sign-off, which adds the clock's 10 ps uncertainty,
reads output setup +0.035 ns (``vid2_data[12]``) and output hold +0.055 ns
(``vid2_data[16]``) at the slow corner. The forwarded clock skew
report gives every bit's offset and margin for each channel and corner.
``make signoff`` writes it for its own layout, and you write it for another
layout with ``make skew-report RUN=NAME COMMIT=HASH`` once both levels'
sign-off runs exist. The clock edge at ``vidN_clk`` comes 3.786 to 4.300 ns
after the edge at ``clk_video`` at the slow corner and 1.532 to 1.720 ns at
the fast corner in run ``wired``.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers in each clock domain. Hold either reset for at least 16
periods of ``clk_video`` (216 ns) with both clocks running. That length
covers the two-stage synchronizer of the slower clock, the clear into the
other domain and the FIFO flush handshake. You may assert either reset alone
at any time, and the interface specification gives what each clears.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see at the ports
   * - ``rst_core_n`` low
     - ``s_axis_tready`` and ``reg_ack`` low. From the eighth rising edge of
       ``clk_video``, every ``vidN_clk`` is stopped low and every
       ``vidN_data`` is at blanking level until release
   * - ``rst_video_n`` low
     - from the first rising edge of ``clk_video``, every ``vidN_clk`` is
       stopped low and every ``vidN_data`` is at blanking level until
       release. Ingress and the register port go on working, and every
       channel unlocks
   * - ``rst_core_n`` released
     - ``s_axis_tready`` stays low for at most 100 ``clk_core`` cycles while
       the coverage stores are cleared. Every word up to and including the
       first ``s_axis_tlast`` is discarded. A pending register request is
       answered at the earliest three ``clk_core`` cycles after release
   * - either reset released
     - each channel restarts in blanking and locks at the next segment of row
       0 of the first field once its ``ENABLE`` is 1. After ``rst_core_n``
       every ``CTRL`` register is 0 again, so you must set ``ENABLE`` anew

While ``test_mode`` is 1, both resets bypass their synchronizers, so the
tester must hold them inactive while the chains shift.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Effect
   * - functional
     - 0
     - 0
     - clock gates follow their enables, every video tree runs on
       ``clk_video``
   * - scan shift
     - 1
     - 1
     - the test multiplexer at the root of each video tree selects
       ``clk_core``, every clock gate is open, both resets bypass their
       synchronizers, and every chain shifts on ``clk_core`` at 25 MHz

The interface specification (section Test mode) gives what you see at the
ports in each mode, capture among them, and how to enter and leave test mode
with both resets asserted.

Sign-off holds ``test_mode`` and ``scan_en`` constant in each mode, and times
no capture mode (``test_mode`` 1 and ``scan_en`` 0), so capture is not
signed off. In shift mode ``clk_video`` is held low. The flow gives each test
control 20 ns from its pin, half the shift period, so let one shift period
pass after you change ``scan_en`` before the next clock edge.

Each ``scan_out`` bit leaves the block through an AND gate with
``test_mode``, so the scan outputs stay low in functional mode and need no
budget there. The block has eleven chains, each on one clock tree, with the
chain's bit in both ``scan_in`` and ``scan_out``. The lengths are those of run
``wired``. There the scan shift simulation passed on all eleven chains of
the top, with each partition's part of a chain taken as one flip-flop, and
on both chains of the partition at full length. The longest chain takes
178.0 us to load at 25 MHz. No test patterns come with the block.

.. list-table::
   :header-rows: 1

   * - Bit
     - Registers
     - Flip-flops
     - Functional clock
   * - 0, 2, 4, 6
     - core registers of ``u_channel0`` to ``u_channel3``
     - 4,449 each
     - ``clk_core``
   * - 1, 3, 5, 7
     - video registers of ``u_channel0`` to ``u_channel3``
     - 187 each
     - ``clk_video``
   * - 8, 9
     - core registers of the top, south and north halves
     - 1,411 and 1,410
     - ``clk_core``
   * - 10
     - video registers of the top, the launch registers among them
     - 102
     - ``clk_video``

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in 42 VDD and 42
VSS straps on TopMetal2, 10 um wide and 6,800 um long, running east and west
over the whole outline. Each net's straps repeat every 40 um, with VDD and
VSS alternating 20 um apart (10 um gaps), from VSS at y = 17.56 um to VDD at
y = 1,677.56 um (strap centres). They are the block's supply pins, and the
chip grid must continue every strap on TopMetal2 at both the west and the
east edge. Sign-off feeds the grid at both ends of each strap, 2 um inside
the edge, so those points are the block's boundary for IR drop.

Where the chip's straps join the block's, a TopMetal2 line wider than 5 um
must keep 5 um from any neighbour that runs beside it for more than 50 um
(the kit's rule TM2.bR). In run ``wired`` the nearest such neighbour in
the block was 10.0 um away.

The specification allows 3% static drop per rail inside the block, from the
feed points. It is shared as 1% for the top (12 mV at the typical 1.2 V) and
2% for a partition (24 mV), because the drops of the two levels add. The
chip's own drop up to the feed points is outside that figure and must be
budgeted by the chip.

.. list-table::
   :header-rows: 1

   * - Figure, run ``wired``
     - Top
     - Partition
   * - static IR drop, worst rail
     - 0.49% (5.90 mV), VSS
     - 0.092% (1.11 mV), VSS
   * - current density, worst against the LEF's DC limit
     - 0.26, Metal1 (0.02 on TopMetal2)
     - 0.17, Metal1
   * - power of the workload at the typical corner
     - 83.3 mW, the four partitions included at 15.33 mW each
     - 15.33 mW

Hand-off views
--------------

You build the views from a clean checkout with ``make views``, which writes
them under ``build/views/``, one folder for each level. Netlists, parasitics
and GDS are built files and are never committed. In run ``wired``,
``make signoff`` wrote the views through ``make views`` after both levels
were built: 12 files for the partition and 13 for the top, the views below
and each level's SDC files. The top was built on the partition views of the
same run, and its GDS holds that run's partition GDS, so every view comes
from one layout. ``make views`` also ran once as its own command from a
second clean checkout of the same commit, ``0b664fd``, and wrote the same 25
files. Its netlists, LEF, Liberty and SDC are identical to those of run
``wired``. Its GDS files differ only in the date stamps of the library and
cell headers, and its SPEF files only in the ``*DATE`` line. Take every view
from one ``make views`` run of the final layout. Views written before commit
``6b75a7b``, release 1.0 among them, hold no wire delay at all: their Liberty
gave the partition's latest register 2.635 ns behind ``clk_core`` at slow
where the routed layout has 3.686 ns, as does the slow view of run
``wired`` (run record Timing views with their wires). Never use them.
Views of run ``release`` must not be mixed in either. Its top netlist joined
``scan_out[0]`` to ``scan_out[7]`` to the nets ahead of their AND gates, and
its top Liberty held undefined values in a ``vidN_clk`` table.

.. list-table::
   :header-rows: 1

   * - View
     - Models
     - Does not model
   * - GDS (``depkt.gds``, ``depkt_channel.gds``)
     - the routed layout, merged with the partition's GDS and the kit's cell
       and SRAM layouts, with filler and antenna diode cells
     - a seal ring or pads
   * - LEF abstract (``depkt.lef``, ``depkt_channel.lef``)
     - outline, signal pins, the TopMetal2 (top) or TopMetal1 (partition)
       straps as supply pins, obstructions over every layer the level uses
     - antenna gate or diffusion areas, so a chip antenna check at the block's
       pins cannot see the gates behind them
   * - Liberty, slow, typical and fast (``depkt_CORNER.lib``,
       ``depkt_channel_CORNER.lib``)
     - port timing in the functional mode, written one corner per session
       from the routed layout with the flow's nominal RC extraction read
       back and its capacitance scaled for the corner as sign-off scales it
       (1.12 at slow, 1.0 at typical, 0.88 at fast), the partitions at the
       top by their own Liberty views
     - the corner's own RC rules (the capacitance scale stands in for them),
       power, shift mode, setup
       from the core chains' ``scan_in`` ports (which the functional mode
       leaves out), and common-path credit inside the level. Each
       ``vidN_clk`` has one combinational arc from ``clk_video``, which the
       view step puts in place of the two arcs that the model writer relates
       to the pin itself. The arc gives the forwarded clock's latency at the
       pin. Time the window between clock and data on the netlist and SPEF,
       as the skew report does
   * - Verilog netlist (``depkt.v``, ``depkt_channel.v``)
     - the final routed netlist, with each partition as an instance of
       ``depkt_channel``
     - filler and antenna diode cells, and supply connections
   * - SPEF (``depkt.spef``, ``depkt_channel.spef``)
     - one extraction of each level with the flow's nominal RC rules, the
       partition's read once for each instance
     - the slow (maximum RC) and fast (minimum RC) extractions, which
       sign-off makes for itself
   * - SDC, ``func`` and ``shift``
     - ``func`` reads ``depkt_clocks.sdc``, ``depkt_ports.sdc`` and
       ``depkt_func.sdc``, ``shift`` reads ``depkt_shift.sdc``. ``depkt.sdc``
       is the flow's own set, and ``depkt_flat.sdc`` adds the partitions'
       crossing bounds for flat timing
     - the chip's clocks. The SDC sources the sign-off command's
       ``sdc.tcl`` (``/opt/signoff/sdc.tcl``), which your timer must reach,
       and takes the port references from the clock tree only once
       ``::clock_tree_built`` is set

Note that the fast views combine the standard cells at −40 °C with the SRAMs
at −55 °C, the nearest fast corner the kit ships for its SRAMs. The SRAMs'
Liberty states ``A_DOUT``'s capacitance limit in the wrong unit, so the views
are written with the partition's corrected run-time copies
(``build/depkt_channel/lib``), and sign-off reads the kit's files.

Figures that rest on a Liberty view rather than the layout inside it are
estimates. The top's sign-off times each partition by its Liberty view, which
has no common-path credit and was written with the flow's extraction
scaled for the corner rather than sign-off's own, so its slack on
paths into and out of the partitions is an estimate. Flat timing of both
netlists with each level's sign-off parasitics is what the insertion, skew
and forwarded-clock figures above come from.

The kit's antenna deck passes most nets that cross a partition's edge,
because neither abstract holds antenna values. ``make strict-antenna`` runs a
stricter copy of the deck on the top's GDS, in which a diode protects a gate
only on the layers that already join them, and prints the worst metal ratio
against the limit of 200. A ratio up to 220 may stand. The top's GDS of run
``wired`` passes this check: no gate is over 220, and the worst ratio is
200.6, on two gates inside the partition. The strict antenna record gives the
results of earlier runs (1012 in run ``first_pass``, before the top placed
diodes at the partition's inputs).

Constraint exceptions
---------------------

Every exception in the hand-off SDC is listed below with its written reason,
as it stands above the command in the file.

.. list-table::
   :header-rows: 1

   * - File
     - Exception
     - Written reason
   * - ``depkt_clocks.sdc``
     - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold``, ``clk_core`` to ``clk_video``
     - The two clocks are asynchronous. Every path from core to video is
       bounded to one core period without clock latency, so that enable bits
       reach their synchronizers within one sample. A hold check across the
       crossing has no meaning and is dropped. Nothing crosses from video to
       core here.
   * - ``depkt_ports.sdc``
     - ``set_multicycle_path 0 -setup`` and ``-1 -hold``, ``clk_video`` to
       ``vid*_clk``
     - Compare the data with the forwarded edge that launches it rather than
       the next one. With setup at 0 and hold at -1, both checks fall on the
       same edge and hold the data within 250 ps either way.
   * - ``depkt_ports.sdc``
     - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_video_n``
     - Both resets are asserted asynchronously and released through
       synchronizers in each domain. Assertion must reach every synchronizer
       within one core period, and the removal check is dropped because
       release is retimed by the synchronizers.
   * - ``depkt_func.sdc``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - Hold the test controls off. The test multiplexers then pass
       clk_video to every video tree, and the clock gates follow their
       functional enables.
   * - ``depkt_shift.sdc``
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - Hold both test controls on. The test multiplexers then clock every
       video tree from clk_core, every clock gate is open, and the scan
       flip-flops shift.
   * - ``depkt_func.sdc``
     - ``set_false_path -setup`` from ``scan_in`` bits 0, 2, 4, 6, 8, 9
     - scan_en is held at 0 here, so no scan flip-flop of either level
       selects its scan input, and no register's next state depends on
       scan_in: the RTL reads no scan input in this mode, and sign-off's
       equivalence check proves every register's next state of the routed
       netlist equal to the RTL's with scan_en and test_mode at 0. These
       ports keep their hold check here and are timed for setup in shift
       mode, where they shift; scan_in[6] would otherwise be held to the
       4.2 ns budget at 120 MHz across 5.5 mm to u_channel3. The video
       chains' inputs keep their setup check on clk_video, which they meet.
   * - ``depkt_shift.sdc``
     - ``set_case_analysis 0`` on ``clk_video``
     - Hold clk_video low. No register of either level runs on it in this
       mode, and the partitions' timing views, which are written in
       functional mode, would otherwise time their video pins here.
   * - ``depkt_shift.sdc``
     - ``set_max_delay 20.0 -ignore_clock_latency`` from each partition's
       ``scan_out[1]`` pin to ``scan_out`` bits 1, 3, 5, 7
     - Each partition shifts its video chain on clk_core through its own
       test multiplexer, which its timing views, written in functional
       mode, cannot show: they time scan_in[1] and scan_out[1] on
       clk_video, which is held low here, so nothing would time the
       partitions' scan_out[1] pins to the top's ports. The partition's own
       shift-mode sign-off times each chain up to its pins, and the flat
       timing script times the whole chain through both netlists. Here the
       top bounds its wires and gates from those pins to its ports to half
       the shift period. (Its scan_in[1] pins take no bound: a partition
       input pin is no endpoint of the top's timing, and the functional
       mode times those ports on clk_video.)
   * - ``depkt_shift.sdc``
     - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_video_n``
     - Both resets are asserted asynchronously and released through
       synchronizers. Assertion must reach every synchronizer within one
       functional core period, and the removal check is dropped because
       release is retimed by the synchronizers.
   * - ``depkt.sdc``, flow only
     - ``set_max_delay 20.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``test_mode``, ``scan_en``
     - test_mode and scan_en are left free here, unlike in the sign-off
       modes, so that clk_core also reaches the video trees through the test
       multiplexers and the flow repairs shift paths too. Both are held
       constant in every sign-off mode and change only between shift and
       capture, which the tester spaces by a 40 ns shift period, so the flow
       bounds them to half of it and drops their hold check. The input delay
       only ties them to clk_core, and the bound replaces it.
   * - ``depkt.sdc``, flow only
     - ``set_false_path`` from ``clk_video`` to ``clk_core`` and from
       ``clk_core`` to ``vid*_clk``
     - With test_mode free, clk_core and clk_video both reach the video
       registers through the test multiplexers, but in either mode only one
       of them does. A path launched by one and captured by the other there
       cannot occur, nor can a clk_core launch at a forwarded clock. The core
       to video crossings keep their bound.
   * - ``depkt.sdc``, flow only
     - ``set_false_path -to`` ``vid*_data*``
     - With both corners loaded, the generated clocks take their latency from
       the fast corner against slow data, so the flow would chase windows
       that do not exist. The window is matched by construction in the clock
       tree step and judged with one corner loaded, at both corners, by
       sign-off and by the forwarded clock report.
   * - ``depkt.sdc``, flow only
     - ``set_max_delay 20.0`` from ``scan_in*`` and to ``scan_out*``
     - The chains shift only in test mode, at the 40 ns shift period, where
       the shift constraints give the ports their 4.2 ns budgets. The
       functional period would otherwise hold scan_in[6] to 4.2 ns across
       5.5 mm to u_channel3, and the flow bounds the scan ports to half the
       shift period instead.
   * - ``depkt_flat.sdc``, flat timing only
     - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold``, ``clk_video`` to ``clk_core``
     - The flat design holds each partition's own video to core crossings,
       which the top's constraints never see. They keep the partition's
       bound of one core period without clock latency, and no hold check.

Using a partition alone
-----------------------

``depkt_channel`` is hardened and signed off on its own configuration
(``signoff/depkt_channel.toml``), so you can place it in another top. Its
ports and the dispatch and credit protocol are in the interface
specification (section Channel partition ``depkt_channel``), and its views
are the partition's files of the table above. Everything below comes from
the partition's own constraints and run ``wired``, whose partition layout,
netlist and sign-off figures are those of run ``handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - What the partition gives or needs
   * - outline
     - 1,650.00 x 1,391.04 um (364 rows), placed R0
   * - north pins
     - clock, resets, test controls, scan, dispatch, configuration and status
       on Metal4 at 0.96 um pitch, over the gap between the upper banks
   * - south pins
     - ``pix_data[0]`` to ``pix_data[19]`` on Metal4 at 80 um pitch, west to
       east and centred on the partition, with ``clk_video`` in the middle
       slot
   * - routing
     - signals on Metal2 to Metal5, with TopMetal1 left for its supply straps.
       The abstract obstructs Metal1 to TopMetal1 over the whole outline
   * - supply
     - TopMetal1 straps of 2.2 um at a 75.6 um pitch as supply pins, which
       your grid joins from TopMetal2 by vias. The partition's share of the
       drop is 2% per rail (0.092% in run ``wired``)
   * - north budgets
     - ``disp_*`` and ``cfg_*`` inputs and ``credit_return``, ``stat_*``
       outputs get 5.0 ns outside the partition on ``clk_core``, with a
       minimum of 0
   * - south budget
     - ``pix_data`` gets 8.0 ns outside on ``clk_video``, with a minimum of 0
   * - scan
     - chain 0 on ``clk_core`` (4,449 flip-flops) and chain 1 on
       ``clk_video`` (187), with 5.0 and 8.0 ns outside. In shift mode every
       port keeps its budget on the shift clock
   * - resets
     - assertion must reach the farthest synchronizer within 4.0 ns of the
       pin
   * - clock insertion
     - mean register arrival at the slow corner 3.829 ns for ``clk_core`` and
       2.906 ns for ``clk_video`` in run ``wired``. The partition's clock
       tree stage writes its insertion to ``reports/clock_insertion.tcl``,
       and the top's tree adds it when it balances the partition's clock pins
       against the top's registers

The top's side of the 5.0 ns north budget was planned as about 0.45 ns
clock-to-output, 1.0 ns of buffered route, 0.1 ns of derate and up to 0.7 ns
of skew between the trees (2.3 ns), and of the 8.0 ns ``pix_data`` budget as
1.4 ns, with the top's launch registers at most 800 um along the pin row.

The partition's abstract has no antenna values. Before global routing, put an
``sg13g2_antennanp`` beside each of the partition's inputs and beside each gate
that it drives, and run ``scripts/strict_antenna.sh`` on the merged GDS. The
top here places these diodes in its global route stage, because the router's
antenna repair cannot see into the partition.

The partition's SDC holds the exceptions below, each with its written reason.

.. list-table::
   :header-rows: 1

   * - File
     - Exception
     - Written reason
   * - ``depkt_channel_clocks.sdc``
     - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_core`` and ``clk_video``, both
       ways
     - The two clocks are asynchronous. Every path between them is bounded to
       one core period without clock latency, so that Gray pointer bits and
       the FIFO words they qualify reach the far side within one sample of
       each other. A hold check across the crossing has no meaning and is
       dropped.
   * - ``depkt_channel_func.sdc``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - Hold the test controls off. The test multiplexer then passes clk_video
       to the video tree, and the clock gates follow their functional
       enables.
   * - ``depkt_channel_ports.sdc``
     - ``set_max_delay 4.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_video_n``
     - Both resets are asserted asynchronously and released through
       synchronizers in each domain. Assertion must reach the farthest
       synchronizer, about 1.2 mm south of the pin, within 4.0 ns. The rest
       of the top's one-period bound covers its route from the west pins. The
       removal check is dropped because release is retimed by the
       synchronizers.
   * - ``depkt_channel_shift.sdc``
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - Hold both test controls on. The test multiplexer then clocks the video
       tree from clk_core, every clock gate is open, and the scan flip-flops
       shift.
   * - ``depkt_channel_shift.sdc``
     - ``set_max_delay 4.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_core_n``, ``rst_video_n``
     - Both resets are asserted asynchronously and released through
       synchronizers. Assertion must reach the farthest synchronizer within
       4.0 ns, and the removal check is dropped because release is retimed by
       the synchronizers.
   * - ``depkt_channel.sdc``, flow only
     - ``set_max_delay 20.0 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``test_mode``, ``scan_en``
     - test_mode and scan_en are left free here, unlike in the sign-off
       modes, so that clk_core also reaches the video tree through the test
       multiplexer and the flow repairs shift paths too. Both are held
       constant in every sign-off mode and change only between shift and
       capture, which the tester spaces by a 40 ns shift period, so the flow
       bounds them to half of it and drops their hold check. The input delay
       only ties them to clk_core, and the bound replaces it.
   * - ``depkt_channel.sdc``, flow only
     - ``set_false_path -setup`` from ``clk_core`` to ``pix_data*`` and
       ``scan_out[1]``
     - Cut the setup check of clk_core launches at the video outputs. The
       test multiplexer passes clk_core to the pix_data and video chain
       registers only in shift mode, where the shift constraints time these
       outputs on clk_core. Without the cut, the core to video bound would
       leave them 0.33 ns here. Their hold is checked on clk_core as in
       shift mode, so that the flow repairs it.
   * - ``depkt_channel.sdc``, flow only
     - ``set_false_path -setup`` from ``scan_in[1]`` to ``clk_core``
     - Cut the setup check of the video chain's input on clk_core. In shift
       mode the chain is clocked by clk_core through the test multiplexer,
       and the shift constraints time scan_in[1] there at 40 ns. The hold
       check stays, so that the flow repairs it.

Sign-off status
---------------

The partition is signed off in run ``wired``. It gives SIGNOFF PASS with 27
checks passed, setup +0.085 ns and hold +0.047 ns at their worst, and passes
the project's own checks that apply to it (scan shift, current density and
the partition report). Its release bars, run by ``signoff run --release`` on
the same layout, also give SIGNOFF PASS, with 28 checks passed. The top is
not signed off, so neither is the block.

The top's verdict in run ``wired`` is SIGNOFF OPEN: 28 checks passed, and
mutants (23 of 30 caught against 26) stay open. Setup is +0.020 ns at its
worst, inside the block (the west dispatch repeater's credit register to the
parser at the slow corner), and +0.035 ns on the forwarded window's late
side (``vid2_data[12]`` at the slow corner). Hold is +0.034 ns (output hold
on ``vid2_data[9]`` in shift mode at the fast corner), clock-pin slew is
131.5 ps at the typical corner, and no pin is over its fanout. DRC, LVS,
antennas (by the kit's deck), routing, the power grid, static IR drop,
structure, crossings, equivalence, the RTL check, the bench, coverage and
the gate simulation pass. The crossing check would take ``scan_in[0]``,
``scan_in[2]``, ``scan_in[4]`` and ``scan_in[6]`` for asynchronous inputs of
the partitions' ``scan_in[0]`` pins, because the functional mode leaves their
setup out. The sign-off configuration lists these paths as a static crossing
in the functional mode, where ``scan_en`` is held at 0 and no register's next
state depends on them. The top's release bars, run separately by
``signoff run --release`` on the same layout, give SIGNOFF FAIL on mutants
alone (23 of 30 caught), with 29 checks passed, the record among them.

Of the project's own checks, the reset, long and scan shift simulations, the
forwarded clock window, the ready bound, the strict antenna check, TopMetal2
spacing, current density and the partition report pass. In flat timing,
setup and hold pass in both modes at both corners (functional setup
+0.020 ns and hold +0.055 ns at the slow corner, functional hold +0.043 ns
at the fast corner, shift hold +0.057 ns at slow and +0.051 ns at fast), and
``clk_video`` meets its skew limit at 0.452 ns, but ``clk_core`` misses its
insertion and skew. The misses below stand in ``signoff/pending`` with their
figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``wired``
     - Target
   * - top sign-off, mutants caught
     - 23 of 30 (77%)
     - 85%
   * - flat timing, ``clk_core`` insertion and skew
     - 6.992 ns and 1.482 ns
     - 5.1 ns and 0.7 ns
   * - idle power of the standard cells against full load
     - 18.01% (13.72 against 76.17 mW, typical corner)
     - 15%
