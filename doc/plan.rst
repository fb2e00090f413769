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
each credit stands for an entry that is already in flight, so ready falls at
or before the cycle in which a partition fills, against the 4 cycles
allowed. The ready-bound script measured it low 3 cycles before every fill,
under stalls injected to fill the queues (``runs/ready_bound.rst``). The skid buffer
absorbs the words accepted before ready falls. The ``credit_return`` register
is clocked ahead of the partition write gate, because a closed write gate
would hold a pending credit for the whole idle time. It sits below the core
root gate, which a pending credit holds open.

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
``test_mode`` and ``scan_en`` by case analysis in each mode. Each of the
top's ``scan_out`` ports leaves through an AND gate with ``test_mode``,
placed in the place stage after the chains are stitched, so the scan
outputs stay low in functional mode, as the RTL ties them, and carry their
budget in shift mode only.

Each clock gate, root or leaf, is ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en`` so that all registers are clocked
in shift mode. The root gates are listed below.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Clocks
     - Enabled when
   * - capture gate
     - top
     - the skid buffer's port capture registers (the word, its valid and
       the flag that drops words up to the first ``tlast`` after reset)
     - ``s_axis_tvalid``, or a word in the skid buffer
   * - ingress gate
     - top
     - skid buffer past its capture registers, parser, loss counters,
       dispatch and repeater beat registers
     - a word in the skid buffer, or work in the parser, loss counters or
       dispatch
   * - register gate
     - top
     - register block except its port capture registers, configuration,
       status, ``CLEAR`` and counter select routes, the loss counters' read
       register and its return route
     - a captured request, an access in progress or ``reg_ack``, in the
       cycle or either of the two before
   * - credit gate
     - top
     - credit counters and the repeaters' credit return registers
     - a beat waiting for dispatch, or a credit out
   * - output gate, one per channel
     - top
     - launch registers and forwarded clock of that channel
     - output enable, synchronized on the ungated video clock
   * - core root gate
     - partition
     - every core register except the few named below, and the write, read
       and leaf gates of the core domain
     - a beat or a ``cfg_clear`` pulse in the cycle before, the channel busy
       in the cycle before, or the video reset seen in the core domain
   * - dispatch gate
     - partition
     - the aligner's beat capture registers (``disp_data`` to
       ``disp_offset``)
     - ``disp_valid`` in the same cycle
   * - write gate
     - partition, below the core root gate
     - aligner, write queue, write side of the scheduler
     - dispatch traffic or a queue that is not empty
   * - read gate
     - partition, below the core root gate
     - raster reader and FIFO write side
     - output enable of the channel
   * - video root gate
     - partition
     - all video registers, after the test multiplexer
     - output enable, synchronized on the ungated video clock

The core root gate stops a partition's core registers while its channel is
idle, which the idle power target needs. The registers that must see the
first cycle of new activity stay outside it: the ``disp_*`` input
registers, the ``cfg_enable``, ``cfg_format`` and ``cfg_clear`` input
registers, the synchronizers from the video domain, the reset logic and the
gate's own enable register. These were 113 of the partition's 4,623
flip-flops (Yosys on the RTL, run ``idle_gate``). The 97 input registers of
``disp_data`` to ``disp_offset`` now sit behind the dispatch gate, which
passes an edge only in the cycle of a beat, and 16 stay on the free-running
``clk_core``. The SRAM
clock pins stay on the port clock too, because the clock tree stage gives
them a branch of their own from the port, and their enables are low whenever
the gate is closed.

The gate's clock pin sits at the root of the core tree and leads its
registers by about 2 ns at the slow corner, so its enable is one flip-flop
ORed with the video reset synchronizer's output. The flip-flop takes
``disp_valid``, ``cfg_clear`` and the channel's busy state (enabled output,
lock, flush handshake and its settling, coverage clear, undrained write side,
queued entries or a pending credit). The gate therefore closes one edge after
the last busy cycle and opens for the edge that reads the first beat's input
register. The rules, and what they mean at the ports, are in the interface
specification (section Partition core clock gate).

The register gate and the credit gate stop the top's core registers that
the ingress gate leaves running. Of those 708 flip-flops, 51 stay on the
free-running ``clk_core`` (Yosys on the RTL, run ``idle_gate``): the register
port's capture registers, which must see a request in its first cycle, the
``stat_ready`` registers and ``s_axis_tready``, which follow a partition's
coverage clear with no request or credit out, and the reset synchronizer.
Both enables are ORs of flip-flops and read no port. The register gate's
enable takes the captured request, the access state, ``reg_ack`` and two
history flip-flops behind the gate, which hold it open until a write has
passed the three route stages to channel 3. The status routes hold a sample
between requests, which no read sees, because the gate runs from the first
cycle of each request. The credit gate's enable takes the parser's beat
valid and one flag per channel that is set while credits are out. With the
gate's clock pin 2 ns ahead of its registers, each enable still has about
5 ns of the cycle for its route, so neither gate is split into leaf copies;
each gets one copy for each clock group (section Clock trees).
The rules are in
the interface specification (section Top core clock gates).

The ingress gate clocks 2,041 registers, and its enable is computed
by those registers. Up to run ``wired`` it also read ``s_axis_tvalid``, whose
input budget leaves no room for a gate clocked about 1.8 ns before its
registers, so the placement stage replaced the gate by 303 copies at the
leaves, each with at most eight registers. The tree above the copies then ran
while the block was idle and drew 3.56 mW, a quarter of the idle power
(``runs/idle_gate.rst``). The skid buffer's 77 port capture registers now
have a gate of their own, the capture gate, which is the only one that reads
``s_axis_tvalid``. The placement stage splits it into copies of at most
eight registers beside them, as it split the ingress gate. The ingress gate
opens on a word in the skid buffer, which the capture registers write one
cycle after they take it, so its enable comes from flip-flops alone and keeps
about 5 ns of the cycle after its early clock. It stays at the root of its
tree, with one copy for each of the clock groups of the top's tree (section
Clock trees), and stops the whole tree while the block is idle. The
output gates stay whole, because their enables come from ungated video
registers with most of a 13.5 ns period to spare, and a single gate per
channel keeps the forwarded clock and its data on one branch. The
partition's gates are not split. Their enables are registered a cycle
earlier (the core root gate) or come from a few gates of logic, so they keep
about 5 ns of the cycle after the gate's early clock. The dispatch gate
reads ``disp_valid`` from the pin, whose budget leaves the partition 3.08 ns
for a register beside the pin. Its 97 registers hang on a small subtree, so
its clock pin leads them by about 1 ns at slow, and on the placement
estimate of the first layout with the gate (global route stage, scratch run
``dispatch``) its enable met setup with 1.55 ns to spare and hold with
0.30 ns. Splitting all 45 of
them into 580 leaf copies was tried (run ``p7``): the clock tree stage grew by
58,000 um2, the global route overflowed on 199 edges, and setup at global
route was worse.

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
     - core area / core width + 2 x 7.56 um margin (two rows)
     - 1,391.04 um (cells after repair, measured with shared tie cells)
   * - south margin
     - video trunk and output stages
     - 40 um
   * - north strip
     - 1,700 - 1,391.04 - 40
     - 268.96 um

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
     - 504,200 um² after the global route stage of a trial with shared tie
       cells, 10,500 um² for detailed routing and the eco stage (as in run
       ``rebuild``), and about 6,000 um² to spare
     - 521,000 um² (estimate)
   * - core area at 52%
     - (650,899 + 521,000) / 0.52
     - 2.25 mm²
   * - core
     - 1,639.2 x 1,375.92 um (364 rows)
     - 2.26 mm², 52.0% at the estimate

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
reads or writes the banks or the coverage SRAM sits in the bank channel
between the two bank rows. The die is 1,650.00 x 1,391.04 um. Its height
comes from 650,899 um2 of memories and an estimate of 521,000 um2 of cells
after repair, at 52% utilization. Run ``rebuild`` ended at 547,437 um2 of
cells (55.1%), of which about 31,000 um2 were tie cells, one for every
register's unused reset pin; each tie cell now serves up to eight inputs
within 40 um. The video
and write bands get what their logic needs, and the channel takes the rest
of the height.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height (um)
     - Contents
   * - write band
     - 65.7
     - configuration and status logic beside the north pins (about 10,000 um2
       of cells)
   * - upper bank row
     - 191.34
     - banks 0 and 1, orientation R0, pins facing south
   * - bank channel, write side
     - 467.0
     - aligner, write queue, and the channel beside the coverage SRAM
   * - coverage SRAM
     - 64.36
     - R0, pins facing south, centred (432.48 to 1,216.96 um across), with
       about 420 um of channel on either side
   * - bank channel, read band
     - 282.7
     - scheduler, reader, coverage store and word converter, with the bank
       input and read-data registers under the lower banks' pins
   * - lower bank row
     - 191.34
     - banks 2 and 3, orientation MX, pins facing north
   * - video band
     - 113.4
     - FIFO, BT.1120 output, ``pix_data`` registers under the south pins
       (about 38,000 um2 of cells before scan and repair)

The coverage SRAM sits inside the channel because its users, the scheduler
that sets coverage bits and the reader that tests them, are there. Below the
lower bank row, as first planned, every coverage access crossed the row
through its 70 um gap, and the routed coverage read data ran up to 2,400 um
for a 360 um span. No vertical track crosses the coverage SRAM either, so
the units of the one-cycle read loop keep to the read band below it, where
its pins face them, and the aligner and write queue keep to the write side
above it. The read band takes 42% of the channel height left free by the
SRAM and its keep-outs, in proportion to its units' cell area. Only
registered buses pass around the SRAM: queue entries to the scheduler's
bank ports, and the upper banks' read data to the reader. With the SRAM at
the channel's centre and no fence below it, the reader and scheduler were
placed on both sides of it and the global route ran their loop around it
(-5.96 ns before repair, run ``p4``); with the SRAM under the lower row's gap
the global route did not converge (run ``p5``).

No vertical track crosses a bank, because the macro's supply stripes and
obstructions cover Metal2 and Metal4 over its whole width and Metal1 and
Metal3 are obstructed too. A signal that crosses a bank row runs in the
69.92 um gap between its two banks or in the 5.28 um margins at the die
edges, 334 tracks on Metal2 and Metal4 together. The global router keeps part
of Metal2 for pin access, which leaves about 284 tracks per row. With the
units in the bank channel, 148 signals cross the upper row (the dispatch bus
and a few controls) and 73 the lower row (the pixel groups and a few
controls). These counts are taken from the synthesized netlist before
placement. The 172 north pins are packed at 0.96 um over the upper row's gap
(742.6 to 906.8 um, centred on the gap), so that their nets run straight
down through it; spread
along the edge, as first placed, they ran up to 1,500 um for a 400 um span.
The nets of the ``disp_*``, ``cfg_*`` and ``scan_in`` pins are protected
once the placement stage has buffered the ports, so each keeps its input
buffer as its only load and hold repair puts its delay cells after it. The
top routes these nets up to 1,700 um, and a delay cell's 0.11 um² gate
directly on the pin's net read a ratio of 283.6 in the strict antenna check
of run ``capture``, against 220. A memory input's antenna ratio counts the
metal inside the memory that its LEF gives, which ``check_antennas`` leaves
out; the route and eco stages put a buffer beside every memory input whose
ratio so counted passes 180 on a layer that joins no diffusion.
Metal5 runs east and west over the banks. Floorplan, macro placement, pins
and grid are written as Tcl that finds objects by query and derives
positions from these rules.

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
   1 ns of insertion. At the top, each group of placement clusters (the
   ingress and loss clusters together, each dispatch repeater, the register
   block) first gets a ``clk_core`` root buffer of its own at the centre of
   its sinks, and the builder makes one tree under each, so that
   neighbouring registers share their clock down to the group's root. The
   ingress, credit and register gates, whose registers lie in several
   groups, first get one copy for each group, placed at the centre of that
   group's registers, so that each group's tree below the gate starts from
   its own copy. A sink or gate load in no cluster group, such as a
   register route's pipeline stage or the core reset synchronizer, joins
   the group whose registers' centre is nearest. In
   the partition, a register leaf whose sinks lie on both sides of a memory
   is split, and the far sinks get a buffer of their own on that side.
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
   ``clk_core`` port drives one ``sg13g2_buf_16`` beside its pin, which
   drives the trunk, the top's tree root and the test line. The
   ``clk_core`` trunk has a buffer every 1,000 um along the lowest row of the
   north strip and a tap over each partition's pin; the ``clk_video`` trunk
   runs the same way east and west in the south margin. Near taps get delay
   cells until they are within 0.06 ns of the farthest.
5. Each of the top's register trees and each trunk are then brought to one
   target. The partition's timing views give the latest register arrival
   behind each clock pin (its ``max_clock_tree_path``), and the partition
   keeps its registers within its share of the skew below that, so the
   target for the top's mean is the tap arrival plus that latest arrival,
   less an aim from the flow's settings (0.25 ns for ``clk_core``,
   0.125 ns for ``clk_video``). A top tree that is early is delayed at its root,
   with a delay cell beside each load of the root net. Where the top's tree
   is already later than the target, the taps are delayed instead.
6. In shift mode the video multiplexers select ``clk_core``. The top's
   multiplexer takes it from the ``clk_core`` pin by a line of its own, a
   buffer every 1,000 um down the west margin and along the south margin,
   rather than from a leaf of the core tree. The core target is raised where
   needed so that the video registers, which take this line and then the
   video tree, arrive at most 0.5 ns after the core registers' mean in
   shift mode, and the line is delayed at its root until they arrive about
   0.9 ns after that mean on the stage's estimate. Routing delays the core
   tree more than the line: in run ``release`` the stage's 0.24 ns behind
   became 0.72 ns ahead at sign-off, and the video outputs, whose hold in
   shift mode counts from the core mean, missed it.

After routing, the eco stage measures the top's port registers on the
routed extraction at the slow corner. Each leaf net whose port registers
arrive more than 0.45 ns ahead of the top's register mean (sign-off allows
0.5 ns) gets one delay cell ahead of those registers, chosen by the gap to
0.2 ns ahead of the mean. The tree stage's estimate had put the register
port's capture registers about 0.1 ns from the others, and routing moved them
0.55 ns ahead of the mean in scratch run ``rootgate``.

Clock nets of the top route on Metal5 and above, the layer on which the
flow estimates them. Metal3 and Metal4 have about four times its resistance
and capacitance per um, and taps matched on the estimate spread again once
the router put the trunks there. The router keeps a net that ends on a
register clock pin on the signal layers, so the top's leaves must stay
short. The ingress gate's copies and every leaf of the top's trees keep
their loads within 100 um. After the tree, a leaf whose registers spread
over 500 um is split at its widest gap, with a buffer at the centre of each
group; splitting every leaf wider than 100 um cost 0.5 ns of setup. Every
signal net that ``repair_design`` leaves with more than eight loads gets
buffers for runs of its loads along x. Each net that the clock scripts
create is named apart from the buffer that drives it, since OpenSTA's
parasitics reader takes a node of a net named like an instance for a pin of
that instance. Every
``clk_video`` register of the top sits in the south margin, the video reset
synchronizer beside the ``clk_video`` pin, so that no video branch crosses
the partition row.

The flat skew limits are shared between the levels as below. The top's
registers are centred in the partition's share, so the block's skew is the
partition's share and the tap mismatch as long as the top's own spread stays
within the share. The rest is left for routing and extraction.

.. list-table::
   :header-rows: 1

   * - Share
     - ``clk_core``
     - ``clk_video``
   * - partition registers, below the latest one in its view
     - 0.35 ns
     - 0.25 ns
   * - trunk taps, between the partitions' pins
     - 0.06 ns
     - 0.06 ns
   * - top registers, spread about their mean
     - within the partition's share
     - within the partition's share
   * - routing and extraction
     - 0.29 ns
     - 0.19 ns
   * - flat limit
     - 0.7 ns
     - 0.5 ns

Each output stage hangs on a separate branch. The placement stage puts each
launch register over its pin, with the pin's output buffer below it, and the
forwarded clock's delay cell and its own output buffer of the same kind over
the clock pin, then fails if any of them ends more than 20 um from its pin.
The output gate sits over the clock pin and drives a balanced line along the
pin row: a root buffer at the centre of the 21 loads and three levels of
buffers, each level halving the loads and placing a buffer at the centre of
each half.
Every launch register and the delay cell sit three buffers and about the
same wire below the gate. The padding pass is kept out of the line, and the
line is delayed as a whole at its gate where it is early. Each launch
register's scan output takes a buffer of its own, so that its output sees
the same load as the delay cell's. The forwarded clock passes
``clock_delay``, which matches the launch register's clock-to-output. The
remainder is trimmed by one ``sg13g2_buf_4`` after it, set from the
forwarded-clock report and the kit's Liberty tables
(``runs/top_timing_closure.rst``). Both corners scale alike for these cells,
so one trim serves both.

Routing moves each launch register's clock by a few tens of ps, and in run
``capture`` channel 2's data spread 0.46 ns at slow against the 0.5 ns
window, with the bits that reset to 1 earliest, since they leave from the
register's faster inverted output. The eco stage therefore centres each
window on the routed extraction. It measures every data bit against the
forwarded clock at both corners, with the pessimism of the path shared up
to the output gate taken out. It puts a delay cell (``sg13g2_buf_8`` to
``sg13g2_buf_1``) before the output buffers of the earliest bits, all those
within 3 ps of the earliest, while that narrows the window at both corners,
then times each trim cell from ``sg13g2_buf_8`` to
``sg13g2_dlygate4sd2_1`` in place of the ``sg13g2_buf_4`` and keeps the one
with the widest margin, in rounds. It adds no cell on the forwarded clock's
path, since the incremental global router left such cells' nets unrouted
in scratch run ``dispatch``. The output cells stay as they are, so clock
and data still leave through the same kind of cell. The stage reads a
margin under 0.015 ns as a negative slack, so it runs a repair pass for it
and keeps the pass only if the worst of all slacks improves. In run
``gated`` the pass took channel 2 from -0.086 to +0.026 ns and the others
to +0.042 ns or more (``runs/depkt_signoff.rst``, section Run ``gated``).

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
     - TopMetal1
     - north and south
     - straps of 2.2 um at a 75.6 um pitch, joined to every rail by via
       stacks, which are the partition's supply pins
   * - partition
     - Metal5
     - east and west
     - straps of 2.0 um at a 15 um pitch over each SRAM only, joining its
       Metal4 supply stripes to the TopMetal1 straps
   * - top
     - Metal1, TopMetal1
     - as in a partition
     - rails and straps in the north strip and the south margin only
   * - top
     - TopMetal2
     - east and west
     - straps of 10 um at a 40 um pitch, VDD and VSS alternating, over the
       whole block and joined to the TopMetal1 straps below

The SRAMs' ``VDDARRAY!`` pins are connected to VDD. The supply enters at the
west and east ends of the TopMetal2 straps, where the chip grid continues, and
these points are the sources given to sign-off. The static drop of 3% per rail
is shared as 1% for the top (10.8 mV at the slow corner's 1.08 V) and 2%
for a partition (21.6 mV), because the drops of the two levels add.

A strap set fed at both ends and loaded evenly drops I R L / (8 W) at its
middle, with R the sheet resistance (0.0145 Ω per square for TopMetal2), L its
length of 6,800 um and W the total width of one net's straps. At an estimated
80 mA per net (about 100 mW, replaced by the first power run), the 1% share
needs W of at least 82 um. The top has about 42 straps of 10 um per net,
alternating VDD and VSS at a 40 um pitch with 10 um between neighbours, and
one pair lies over the south margin, so the output stages there reach both
supplies. Sign-off measured 0.36% at the top (run first_pass).

A TopMetal2 line wider than 5 um must keep 5 um from any neighbour that runs
beside it for more than 50 um (the kit's rule TM2.bR), in straps and rings
alike. The straps leave 10 um between neighbours. Current density must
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
   * - reference of the port budgets
     - sign-off counts every port budget from the mean clock arrival at the
       level's registers, so the budgets above exclude the clock insertion
     - sign-off's port timing
   * - dispatch hop
     - at most 1,700 um between registers
     - floorplan
   * - credit loop
     - 7 cycles, below ``WQ_DEPTH``
     - counted
   * - ready after a partition fills
     - at or before the fill (measured 3 cycles before), against 4
     - counted
   * - forwarded clock window
     - 240 ps against ±250 ps
     - estimate
   * - crossings of a bank row
     - 148 (upper) and 73 (lower) signals against about 284 tracks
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
