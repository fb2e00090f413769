Cornflower-DEPKT design plan
============================

Cornflower-DEPKT receives four ST 2110-20 video streams from one 64-bit
AXI4-Stream and plays each of them out as 20-bit BT.1120 video with a
forwarded clock. It is built in IHP SG13G2 as a block top ``depkt`` that holds
four copies of one hardened channel partition ``depkt_channel``. The top
parses the RTP and RFC 4175 headers and dispatches payload to the partitions.
Each partition writes its payload into a three-line buffer by row and pixel
offset, reads the buffer back in raster order and hands pixel groups to the
video clock domain. The last register of each video output, with its forwarded
clock, is placed in the top beside the pads.

What you see at the ports and registers is given in the Cornflower-DEPKT
interface specification. This plan describes how the block is built to meet
it. Figures marked as estimates are replaced by measured ones, with the run
that gave them, at the first synthesis and layout.

Names
-----

The sign-off limits use these names, so they must not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Block top
     - ``depkt``, configured in ``signoff/depkt.toml``
   * - Channel partition
     - ``depkt_channel``, configured in ``signoff/depkt_channel.toml``
   * - Partition instances
     - ``u_channel0`` to ``u_channel3``, west to east, with no parameter
       override
   * - Modes
     - ``func`` and ``shift``
   * - Clocks of the top
     - ``clk_core``, ``clk_video``, and ``vid0_clk`` to ``vid3_clk`` generated
       on the output ports of the same names
   * - Clocks of a partition
     - ``clk_core`` and ``clk_video``
   * - Sizing parameter
     - ``WQ_DEPTH`` of ``depkt_channel``, 8 by default, accepted from 4 to 12

Data flow
---------

A datagram enters the skid buffer of the top and passes the RTP parser, which
checks the fixed header, builds the extended sequence number and reads one to
three sample row data headers. The parser strips the headers and tags each
payload beat with its segment (row, field, pixel offset and the lane where a
new segment starts). The loss counters follow the sequence numbers of each
channel. Payload dispatch takes credits for the beat and sends it over the
dispatch bus to the partition named by ``s_axis_tdest``.

In the partition the pixel-group aligner turns each beat into write-queue
entries of two adjacent line words with byte enables. The bank scheduler
writes the queue head into two of the four line banks and sets the coverage
bits of the words that are now complete. The raster reader reads the current
row in order, checks coverage, and plays the previous row's word where a word
is missing. It converts 64-bit line words into 40-bit pixel groups for the
dual-clock video FIFO. On the video side the BT.1120 output adds timing
references and blanking and sends 20-bit samples to the top, where the launch
registers drive the pins.

Units of the top
----------------

The top holds about 13,000 cells (estimate).

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress_skid``
     - ready/valid FIFO of 8 entries (data, keep, last and tag) on a
       synchronous register array
   * - ``rtp_parser``
     - RTP fixed header, extended sequence number, one to three sample row
       data headers, segment tags on payload beats, malformed datagrams
   * - ``loss_counter``
     - expected sequence number and the received, lost, reordered and
       malformed counts of each channel
   * - ``payload_dispatch``
     - credit counter of each channel, ``s_axis_tready``, dispatch pipeline
       with one repeater stage over each half of the block
   * - ``config_regs``
     - register port, global and channel registers, read multiplexer,
       pipelined delivery of the configuration to the partitions
   * - ``video_output``
     - one per channel, with the output clock gate, 20 launch registers and
       the forwarded clock path, placed in the south margin

The ingress pipeline runs one beat per ``clk_core`` cycle. Inputs are captured
in registers at the north pins, enter the skid buffer and pass the parser,
which delays the payload until the last sample row data header has been read.
A datagram has at least 20 bytes of header, so its first two words make no
dispatch beat. These idle slots give the partition's aligner the extra cycle
that it needs for a beat that holds a segment boundary.

Units of the partition
----------------------

A partition holds about 17,000 cells (estimate).

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pgroup_aligner``
     - maps a segment to line slot, word and byte lane, applies the write
       window, rotates payload into entries with byte enables, and tracks
       the word that a segment leaves partly written
   * - ``write_queue``
     - ``WQ_DEPTH`` entries of about 160 bits (128 data, 16 byte enables,
       slot and word number), one credit returned for each entry written or
       dropped
   * - ``bank_scheduler``
     - one access per bank per cycle, chosen between the queue head and the
       reader, and the only port of the coverage store
   * - ``line_buffer``
     - four 512x64 banks with byte-masked writes
   * - ``coverage_store``
     - one 64x64 SRAM with one bit for each line word of each slot
   * - ``raster_reader``
     - reads the current row in order, conceals missing words and writes
       each concealed word back into the current slot
   * - ``video_fifo``
     - dual-clock FIFO of 40-bit pixel groups with Gray pointers and
       two-stage synchronizers
   * - ``bt1120_output``
     - 1080i or 720p timing, EAV and SAV, blanking, start at the lock event,
       field-start signal to the reader, registered ``pix_data``

An SRAM access takes three cycles. The scheduler picks in the first cycle, the
SRAM input registers beside the pins hold the access through the second, and
the read data is captured at the end of the third by a register placed under
the ``A_DOUT`` pins with no logic between. The scheduler does not wait for
read data in the cycle of the pick, so each pick depends only on state that is
already registered.

The queue head wins a bank conflict unless the reader's prefetch is below its
low mark. The reader needs about one word in six core cycles on average, so it
rarely has to win, and the queue drains at one entry per cycle in a burst.

Memories
--------

Each SRAM sits behind a wrapper (``sram_line_bank``, ``sram_coverage``) that
ties ``A_DLY`` high and the BIST port off.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Map
   * - line bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 4 per partition
     - word ``w`` of slot ``s`` in bank ``w mod 4`` at address
       ``150 s + w div 4``
   * - coverage
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1 per partition
     - bit ``w mod 64`` of address ``10 s + w div 64``

A 1080 line holds 600 words and a 720 line 400, so the banks use 450 of 512
addresses and the coverage store 30 of 64. The two words of an entry always
fall in two different banks, so an entry is written in one cycle. An entry
whose first word is the last of a coverage word (``w mod 64`` = 63) sets bits
in two coverage words and needs two coverage cycles.

At the slow corner a 512x64 read takes 6.4 to 6.7 ns from ``A_CLK`` and a
64x64 read 5.2 to 5.5 ns. The input hold time is 1.05 ns on ``A_DIN`` and
``A_BM`` and 0.85 ns on ``A_ADDR`` at sharp edges, and it grows with the slew
at ``A_CLK``. Both limits are met by clocking the SRAMs about 0.9 ns ahead of
the registers around them (see Clock trees), rather than by delay cells.

Slot rules
----------

Stream row ``n`` uses slot ``n mod 3``. The count stays continuous across
fields and frames because 540 and 720 are multiples of 3. While the reader
plays row R, slot R-1 holds the row kept for concealment and rows R+1 and R+2
may be written. The aligner decides each entry against the write window given
in the interface specification (section Line buffer, write window and
concealment). For row R+2 it compares the entry's last word with the reader's
word position, because that slot still holds row R-1 until the reader has
passed it. An entry outside the window is dropped at once and its credit is
returned, so no entry ever waits in the queue for the reader.

A coverage bit is set only when all eight bytes of its word have been written,
and not before the cycle in which the data is written. A segment that ends
inside a word leaves that word to the next segment of the same row, which the
aligner tracks in one register. When the reader moves to row R, the slot of
row R-1 is reopened for row R+2. Its coverage words are cleared before any
entry for row R+2 can set them, while its data stays for concealment until the
reader has passed each word. The reader reads each coverage word before the
data words that it covers, so a race with a write can only cause concealment
and cannot show stale data. After ``rst_core_n`` all coverage words are
cleared before the channel raises ``stat_ready``.

Lock and field start
--------------------

The output raster follows the stream. While a channel is unlocked its reader
is stopped and the output shows flat blanking. The aligner waits for the first
segment of row 0 of the first field and then sends a lock event to the video
domain through a toggle synchronizer. The BT.1120 timing starts so that the
first active sample of row 0 comes ``LEAD`` cycles later. From then on the
genlocked clock and the FIFO's backpressure keep the stream and the raster in
step.

At the lock the reader stands at the last row of the previous field with every
word passed, so rows 0 and 1 can be written at once. The reader does not leave
the last row of a field on its own. The video domain sends a field-start
toggle 1,024 samples before the first active sample of each field, and only
then does the reader move to row 0 and begin to fill the FIFO. This holds the
reader to the raster across the vertical blanking of each field.

Each unlock stops the reader and flushes the FIFO, the word converter and the
BT.1120 timing through a request and acknowledge handshake with the video
domain. The aligner does not accept a lock until the acknowledge has returned,
so no pixel group of the old lock can reach the new one.

Flow control and the credit loop
--------------------------------

The top keeps a credit counter for each partition, starting at ``WQ_DEPTH``. A
beat takes one credit for each entry that it will make (two for a beat that
holds a segment boundary) before it is sent, and no beat is sent without
enough credits. The partition returns one credit for each entry written to the
banks or dropped. The counters saturate and carry an assertion on overflow.

A credit goes round the loop below. A credit taken in cycle 0 can be taken
again in cycle 7, so seven entries are in flight at the full rate and a depth
of 8 leaves one spare.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - dispatch register, credit taken
   * - 1
     - repeater register over the half of the block
   * - 2
     - partition input register
   * - 3
     - aligner
   * - 4
     - write queue, head written to the banks
   * - 5
     - ``credit_return`` register
   * - 6
     - return repeater register
   * - 7
     - credit counter, credit available

``WQ_DEPTH`` must exceed the loop for the full rate. If you set it below 8,
the sustained rate falls to about ``WQ_DEPTH``/7 of an entry per cycle, and
the rate in the interface specification must be restated. A depth above 8
adds margin against bank conflicts at the cost of about 160 flip-flops per
entry.

``s_axis_tready`` is a register that falls in the cycle after any credit
counter reaches zero. The counter reaches zero before the queue fills, because
each credit stands for an entry that is already in flight, so ready falls 1 to
2 cycles after a partition fills against the 4 cycles allowed. The skid buffer
absorbs the words accepted before ready falls. The ``credit_return`` register
is clocked ahead of the partition write gate, because a closed gate would hold
a pending credit for the whole idle time.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty, setup and hold
     - Source
   * - ``clk_core``
     - ``func``
     - 8.333 ns (120 MHz)
     - 250 and 50 ps
     - west pin, from the chip clock pad
   * - ``clk_video``
     - ``func``
     - 13.481 ns (74.25/1.001 MHz)
     - 400 and 50 ps
     - south pin at the centre, from the clock cleaner
   * - ``vidN_clk``
     - ``func``
     - as ``clk_video``
     - none, the ±250 ps window is the whole budget
     - generated on the output port of each channel
   * - ``clk_core``
     - ``shift``
     - 40 ns (25 MHz)
     - 250 and 50 ps
     - same pin, scan shift clock

``clk_core`` and ``clk_video`` are asynchronous. In ``shift`` mode
``test_mode`` and ``scan_en`` are 1. A clock multiplexer (``clock_mux``) at
the root of each video tree, the top's and each partition's, then selects
``clk_core``, and all chains shift from the core clock pin. Sign-off holds
``test_mode`` and ``scan_en`` by case analysis in each mode.

Each clock gate, root or leaf, is ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en`` so that all registers are clocked
in shift mode. The root gates are listed below.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Clocks
     - Enabled when
   * - ingress gate
     - top
     - skid buffer, parser, loss counters
     - ``s_axis_tvalid`` or a datagram in flight
   * - output gate, one per channel
     - top
     - launch registers and forwarded clock of that channel
     - output enable, synchronized on the ungated video clock
   * - write gate
     - partition
     - aligner, write queue, write side of the scheduler
     - dispatch traffic or a queue that is not empty
   * - read gate
     - partition
     - raster reader and FIFO write side
     - output enable of the channel
   * - video root gate
     - partition
     - all video registers, after the test multiplexer
     - output enable, synchronized on the ungated video clock

Leaf gates come from wrappers on enabled register groups (queue entries,
register file, FIFO array). Any gate that synthesis adds has its test enable
joined to ``scan_en`` in the scan step and is listed as inserted logic. A
register whose one-cycle output is read across a gate boundary (such as
``credit_return`` or a valid) is clocked ahead of the gate, or its pending
state is part of the gate's enable.

Each clock-domain crossing uses one of the schemes below, which the
``crossings`` check of sign-off matches against the netlist.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - lock event
     - core to video
     - toggle through ``sync_bit``
   * - field start
     - video to core
     - toggle through ``sync_bit``
   * - FIFO pointers
     - both
     - Gray code through two-stage synchronizers
   * - flush request and acknowledge
     - both
     - four-phase handshake through ``sync_bit``
   * - output enable
     - core to video
     - level through ``sync_bit``
   * - underrun flag
     - video to core
     - toggle through ``sync_bit``
   * - ``LEAD`` and ``FORMAT``
     - core to video
     - held still in the core domain and sampled after the lock event toggle
   * - resets
     - both
     - ``reset_sync`` in the reset's domain, ``sync_bit`` into the other

Resets
------

``rst_core_n`` and ``rst_video_n`` are asserted asynchronously. At each level
each of them is released through a ``reset_sync`` in its domain. Each is also
synchronized into the other domain and applied there as a synchronous clear,
so that the reset of one domain does not clear registers of the other domain
asynchronously while their clock runs on. Either reset therefore clears the
whole output path of a channel (both FIFO sides, reader, word converter and
timing), and the channel restarts in blanking and relocks at the next frame.

After ``rst_core_n`` is released the parser discards every word up to and
including the first ``s_axis_tlast``, because the reset may have fallen in the
middle of a datagram. Each partition clears its coverage store and raises
``stat_ready``, and ``s_axis_tready`` stays low until all four have done so.
The register block acknowledges no request while it is in reset. The outcome
and minimum length of each reset are given in the interface specification
(section Clocks and resets).

While ``test_mode`` is 1, every level takes ``rst_core_n`` and ``rst_video_n``
straight from its ports and bypasses the synchronizers, so that data shifted
through a synchronizer never resets a chain. The tester holds both resets
inactive while the chains shift.

Floorplan
---------

The block outline is set by the south pads. The 84 video pins and
``clk_video`` at the 80 um pad pitch need 6,800 um, and the 4:1 aspect ratio
then gives a height of 1,700 um. The partitions stand in a row, 40 um apart
and 40 um from the west and east edges. A 40 um south margin below them holds
the video clock trunk and the four output stages, and the strip above them
holds the rest of the top.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - block width
     - 85 south pins x 80 um
     - 6,800 um
   * - block height
     - width / 4
     - 1,700 um
   * - partition die width
     - (6,800 - 3 x 40 - 2 x 40) / 4
     - 1,650 um
   * - partition die height
     - core area / core width + 2 x 5 um margin
     - 1,315.44 um (cells measured after placement, run fenced_bands)
   * - south margin
     - video trunk and output stages
     - 40 um
   * - north strip
     - 1,700 - 1,315.44 - 40
     - 344.56 um

The partition area follows from its SRAMs, the cell estimate and the
utilization target of 52% (cells and macros over the core).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - SRAM area
     - 4 x 784.48 x 191.34 + 784.48 x 64.36
     - 650,899 um²
   * - cell area after scan and repair
     - estimate from 17,000 cells
     - 410,000 um² (estimate)
   * - core area at 52%
     - (650,899 + 410,000) / 0.52
     - 2.04 mm²
   * - core
     - 1,640 x 1,240 um
     - 2.03 mm², 52.2% at the estimate

The width is fixed by the row, so when you measure the cell area only the
height moves. The north strip absorbs the change and keeps the outline at 4:1.

The south pad slots are counted from the west, with slot ``k`` centred at
x = 40 + 80 k um. Each channel's pin row spans 1,600 um and lies within
10 um of its partition's span.

.. list-table::
   :header-rows: 1

   * - South pins
     - Pad slots
     - Pin centres (um)
     - Partition span (um)
   * - ``vid0_data``, ``vid0_clk``
     - 0 to 20
     - 40 to 1,640
     - 40 to 1,690
   * - ``vid1_data``, ``vid1_clk``
     - 21 to 41
     - 1,720 to 3,320
     - 1,730 to 3,380
   * - ``clk_video``
     - 42
     - 3,400
     -
   * - ``vid2_data``, ``vid2_clk``
     - 43 to 63
     - 3,480 to 5,080
     - 3,420 to 5,070
   * - ``vid3_data``, ``vid3_clk``
     - 64 to 84
     - 5,160 to 6,760
     - 5,110 to 6,760

The forwarded clock of each channel takes the middle slot of its row. The
ingress pins sit at the centre of the north edge, and the register port,
``clk_core``, resets and test pins at the west end. The ingress cluster is
placed under the ingress pins, one dispatch repeater stage over the middle of
each half, and the register block beside its pins. This keeps each dispatch
hop within about 1,700 um, and all four partitions see the same dispatch
latency.

Inside a partition the data flows from north to south, and every unit that
reads or writes the banks sits in the bank channel between the two bank rows.
The die is 1,650.00 x 1,315.44 um. Its height comes from 650,899 um2 of
memories and 455,000 um2 of cells measured after placement, at 52%
utilization.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height (um)
     - Contents
   * - write band
     - 167.8
     - configuration and status logic beside the north pins
   * - upper bank row
     - 191.34
     - banks 0 and 1, orientation R0, pins facing south
   * - bank channel
     - 432.4
     - aligner, write queue, scheduler, reader, word converter, SRAM input
       and read-data registers under the pins
   * - lower bank row
     - 191.34
     - banks 2 and 3, orientation MX, pins facing north
   * - coverage row
     - 64.36
     - coverage SRAM, R0, at the west edge
   * - video band
     - 241.9
     - coverage port logic, FIFO, BT.1120 output, ``pix_data`` registers
       under the south pins

No vertical track crosses a bank, because the macro's supply stripes and
obstructions cover Metal2 and Metal4 over its whole width and Metal1 and
Metal3 are obstructed too. A signal that crosses a bank row runs in the
69.92 um gap between its two banks or in the 5.28 um margins at the die
edges, 334 tracks on Metal2 and Metal4 together. The global router keeps part
of Metal2 for pin access, which leaves about 284 tracks per row. With the
units in the bank channel, 148 signals cross the upper row (the dispatch bus
and a few controls) and 170 the lower row (the coverage port, the pixel
groups and a few controls). These counts are taken from the synthesized
netlist before placement, and the placed partition routes globally with no
overflow. Metal5 runs east and west over the banks. Floorplan, macro
placement, pins and grid are written as Tcl that finds objects by query and
derives positions from these rules.

Clock trees
-----------

``clk_core`` enters at the west edge. A trunk along the north strip feeds the
top's clusters and each partition's ``clk_core`` pin, with delay added to the
near branches. ``clk_video`` enters at the south centre and runs east and west
in the south margin to each partition's ``clk_video`` pin and to each output
stage, with the inner branches padded to match the outer ones.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Skew limit
     - Estimate at slow corner
   * - ``clk_core``, flip-flops of the whole block
     - 5.1 ns
     - 0.7 ns
     - 3.5 ns insertion
   * - ``clk_core``, top registers only
     -
     - ±250 ps of their mean
     -
   * - ``clk_video``, flip-flops of the whole block
     - 4.6 ns
     - 0.5 ns
     - 2.6 ns insertion

Sign-off holds the top's port registers within 300 ps of the mean of the top's
registers, so those registers are balanced within ±250 ps of their mean while
0.7 ns stays the block-wide figure. SRAM clock pins are taken about 0.9 ns
ahead of the flip-flops around them. This covers the SRAM input hold time and
adds to the read path. Insertion and skew are measured over flip-flops only,
and the SRAM offset is reported separately.

The trees are built in the clock tree stage of each level
(``flow/scripts/cts.tcl`` and ``top_cts.tcl``) in four steps.

1. The tree builder makes the register trees with leaf clusters of at most
   eight sinks, because the kit's Liberty limits every output to a fanout of
   eight. Its root delay chains, which balance each gate's subtree against
   the ungated registers, are turned off. In the partition they cost over
   1 ns of insertion.
2. A padding pass then takes the 97th percentile of the register arrivals
   at the slow corner as its target. Every branch whose registers are all
   more than 0.12 ns early gets one delay cell ahead of its buffer or gate,
   at the highest point of the tree where that holds, chosen by the gap
   (``sg13g2_dlygate4sd3_1`` from 0.6 ns, ``sg13g2_dlygate4sd1_1`` from
   0.25 ns, ``sg13g2_buf_4`` below). The pass repeats until no branch is
   early. Late branches are left alone, so insertion does not grow.
3. In the partition, the SRAM clock pins are taken off the tree before it is
   built and get a branch of their own: a root buffer in the bank channel
   and a buffer beside each clock pin, with delay cells ahead of the root
   until the pins arrive within 0.1 ns of 0.9 ns ahead of the flip-flops'
   mean.
4. At the top, the partitions' clock pins hang on trunks of their own. The
   ``clk_core`` trunk has a buffer every 1,000 um along the lowest row of the
   north strip and a tap over each partition's pin; the ``clk_video`` trunk
   runs the same way east and west in the south margin. Near taps get delay
   cells until they match the farthest. Each of the top's register trees is
   then delayed at its root, with a delay cell beside each load of the root
   net, until its mean arrival matches the partitions' pins plus the
   partition's own mean register insertion, which the partition's clock tree
   stage records.

Each output stage hangs on a separate branch. The output gate drives a
balanced tree along the 1,600 um pin row to the 20 launch registers, each
beside its pin. The forwarded clock path at the middle pin is taken off the
tree while it is built and then joins the leaf of that tree nearest to it. The
forwarded clock passes ``clock_delay``, which matches the launch register's
clock-to-output (0.40 to 0.45 ns at the slow corner, 0.17 to 0.22 ns at the
fast corner). Note that by the Liberty tables the wrapper's
``sg13g2_dlygate4sd1_1`` rises about 0.07 to 0.10 ns ahead of a
``sg13g2_dfrbp_1`` output at the slow corner and 0.03 to 0.04 ns at the fast
corner under the same load. The remainder is trimmed by its load or one buffer
after it, set from the forwarded-clock report. Both corners scale alike for
these cells, so one trim serves both.

The branch splits as close to the pins as it can, because the 5% derate acts
only on the paths after the split and the partitions' Liberty views give no
common-path credit.

.. list-table::
   :header-rows: 1

   * - Forwarded clock window item
     - Budget (ps)
   * - matching of the delay to clock-to-output
     - 60
   * - derate after the split
     - 50
   * - spread between the 21 pins
     - 100
   * - rise and fall
     - 30
   * - total, against ±250
     - 240

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - partition
     - Metal1
     - east and west
     - standard-cell rails
   * - partition
     - Metal5
     - east and west
     - straps joining the rails and the SRAMs' Metal4 supply stripes
   * - partition
     - TopMetal1
     - north and south
     - straps, which are the partition's supply pins
   * - top
     - Metal1, Metal5, TopMetal1
     - as in a partition
     - rails and straps in the north strip and the south margin only
   * - top
     - TopMetal2
     - east and west
     - straps over the whole block, joined to the TopMetal1 straps below

The SRAMs' ``VDDARRAY!`` pins are connected to VDD. The supply enters at the
west and east ends of the TopMetal2 straps, where the chip grid continues, and
these points are the sources given to sign-off. The static drop of 3% per rail
is shared as 1% for the top (12 mV at the typical 1.2 V) and 2% for a
partition (24 mV), because the drops of the two levels add.

A strap set fed at both ends and loaded evenly drops I R L / (8 W) at its
middle, with R the sheet resistance (0.0145 Ω per square for TopMetal2), L its
length of 6,800 um and W the total width of one net's straps. At an estimated
80 mA per net (about 100 mW, replaced by the first power run), the 1% share
needs W of at least 82 um. Ten straps of 10 um per net are planned,
interleaved VDD and VSS at an 85 um pitch, for about 10 mV.

A TopMetal2 line wider than 5 um must keep 5 um from any neighbour that runs
beside it for more than 50 um (the kit's rule TM2.bR), in straps and rings
alike. The planned straps leave 75 um between neighbours. Current density must
stay within the technology LEF's DC limits.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Basis
   * - cells
     - top 13,000, partition 17,000, block 81,000
     - estimate
   * - SRAM read path
     - 8.333 - 6.7 - 0.34 derate - 0.25 uncertainty = 1.05 ns for wire and
       setup, plus the 0.9 ns early SRAM clock
     - Liberty, slow corner
   * - SRAM input hold
     - 1.05 ns at sharp edges, met by the early SRAM clock
     - Liberty, slow corner
   * - ingress port
     - 8.333 - 3.75 - 0.25 = 4.33 ns inside the block
     - derived
   * - register port
     - 8.333 - 4.2 - 0.25 = 3.88 ns inside the block
     - derived
   * - dispatch hop
     - at most 1,700 um between registers
     - floorplan
   * - credit loop
     - 7 cycles, below ``WQ_DEPTH``
     - counted
   * - ready after a partition fills
     - 1 to 2 cycles, against 4
     - counted
   * - forwarded clock window
     - 240 ps against ±250 ps
     - estimate
   * - crossings of a bank row
     - 148 (upper) and 170 (lower) signals against about 284 tracks
     - counted on the synthesized netlist
   * - idle standard-cell power
     - at most 15% of full load
     - target
   * - static IR drop
     - top 1%, partition 2%
     - target

Verification and sign-off
-------------------------

The interface specification, this plan and a reference model come before the
RTL. The top-level testbench is self-checking and is written from the
specification by an engineer other than the RTL's author. It has twelve runs,
and all of them carry the credit counter overflow assertion.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - four streams sustained, played samples checked, activity for power
   * - ``burst``
     - datagrams back to back, prints ``FIGURE burst_cycles``,
       ``burst_words`` and ``burst_datagrams`` for the rate goal
   * - ``idle``
     - no streams and all outputs off, activity for the idle power ratio
   * - ``lock``
     - each output enabled at an arbitrary row, lock at row 0, row 0 played
       after each lock, relock after a run of out-of-window rows and after a
       change of ``FORMAT``
   * - ``conceal``
     - lost datagrams, concealment from the previous row and with black
   * - ``segments``
     - one to three segments per datagram, block packing with a word split
       between two datagrams, one of them lost
   * - ``window``
     - out-of-window and malformed datagrams in numbers larger than
       ``WQ_DEPTH`` on one channel, then traffic on all four, and traffic to
       a channel whose output is off
   * - ``gaps``
     - bursts with idle gaps of 1 to 20 cycles
   * - ``backpressure``
     - full rate into one channel, ``s_axis_tready`` within the four-cycle
       bound, no word lost
   * - ``registers``
     - reset values and access of all registers, unmapped addresses,
       ``CLEAR`` against an increment
   * - ``reset_alone``
     - each reset alone in mid-traffic and mid-datagram at its minimum
       length, from a random start state and in each cycle of a crossing,
       with an access in the first cycle after release
   * - ``reset_both``
     - both resets together under the same conditions

The bench cannot play a whole 1080i field within its time budget. The step
from one field to the next, and the second field's lead, are covered by the
reference model and by a long simulation into the second field
(``scripts/long_sim.sh``, case ``field2``), which runs outside CI.

``signoff`` is the sign-off. You run it on ``signoff/depkt_channel.toml``
first and then on ``signoff/depkt.toml``, because the top needs the
partition's passing run. The project's scripts cover what it does not
measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift simulation
     - a pattern shifted through each of the eleven chains
   * - four-state reset simulation
     - Icarus, no control output unknown after reset
   * - flat timing
     - the flat routed design, with insertion and skew per clock and the
       SRAM clock offset
   * - forwarded-clock report
     - each channel's data against its ``vidN_clk`` at both corners
   * - idle power ratio
     - idle against workload standard-cell power, at most 15%
   * - utilization and channel widths
     - partition utilization and the 40 um channels
   * - TopMetal2 spacing
     - the 5 um rule between wide parallel lines
   * - current density
     - supply segments against the LEF's DC limits, from the sign-off
       current files
   * - floorplan and scan check in CI
     - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers on the placed design

CI runs ``signoff run --only lock,design,bench,mutants`` on the top and
``--only lock,design,bench`` on the partition on every landing. It also takes
the partition through placement, holds it to the floorplan and scan rules,
runs ``signoff run --early`` on the placed partition and on the top's
synthesized netlist, and runs the four-state reset simulation. The top is not
placed in CI, because it is placed on the routed partition's views.

``make signoff`` rebuilds both levels from a clean checkout to GDS, collects
the hand-off views (``make views``), runs ``signoff`` on the partition and
then on the top, and runs the scripts above (``scripts/signoff.sh``). Until
both levels give SIGNOFF PASS, each miss stands in ``signoff/pending`` with
its figure.

RTL freeze
----------

The RTL is frozen at commit ``5d43719``, after the first full pass of both
levels through sign-off. Its last changes were the top's reset bypass in test
mode, which the scan shift simulation called for, and the FIFO assertions'
reset condition, which the top's gate simulation called for. From the freeze
on, coverage is part of the CI checks, and an RTL change needs a reason from
a report, a review finding or a failing test, recorded under ``runs/``.
