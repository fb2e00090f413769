Cornflower-DEPKT interface
==========================

Cornflower-DEPKT takes RTP datagrams that carry ST 2110-20 video (RFC 4175
payload, YCbCr 4:2:2, 10-bit) for four channels from one 64-bit AXI4-Stream
and plays each channel out as 20-bit BT.1120 video with a forwarded clock.
This document gives what you see at the ports and registers of the block
top ``depkt`` and of the channel partition ``depkt_channel``, fully enough to
drive and check the block. Sizes, floorplan and clocking are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk_core``
     - 120 MHz (25 MHz in scan shift)
     - ingress, parser, dispatch, registers, write side of each channel
   * - ``clk_video``
     - 74.25/1.001 MHz
     - BT.1120 timing and output; asynchronous to ``clk_core``
   * - ``vid0_clk`` to ``vid3_clk``
     - as ``clk_video``
     - forwarded clock of each channel, rising edge aligned with its data

Both resets are active low and asserted asynchronously. Each is released
through a synchronizer in every clock domain of each level, and each also
reaches the other clock domain as a synchronous clear, so that no register
of one domain is cleared asynchronously while the other domain runs on.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_core_n``
     - skid buffer, parser, loss counters, credit counters, every register of
       the register map, each channel's aligner, write queue, scheduler and
       reader; through the video domain each channel's FIFO, BT.1120 timing
       and output, which return to blanking and unlocked
     - nothing; after release every channel clears its coverage store, and
       ``s_axis_tready`` stays low until all four are done
   * - ``rst_video_n``
     - each channel's FIFO read side, BT.1120 timing, output enable
       synchronizers and the top's launch registers; through the core domain
       each channel's reader, FIFO write side and lock state, so that every
       channel unlocks
     - the register map, counters and the ingress path, which go on
       accepting traffic; entries for an unlocked channel are dropped and
       their credits returned

The minimum length of either reset is 16 periods of ``clk_video``
(216 ns), with both clocks running. This covers the two-stage synchronizer
of the slower clock, the cross-domain clear and the FIFO flush handshake.
After ``rst_core_n`` rises, ``s_axis_tready`` stays low for at most 100
``clk_core`` cycles while the coverage stores are cleared. Counting the
first rising edge of ``clk_core`` after release as cycle 1, ``reg_ack`` for a
request already pending rises no earlier than cycle 3 and no later than
cycle 11.

While ``rst_core_n`` is asserted, ``s_axis_tready`` and ``reg_ack`` are low.
From the first rising edge of ``clk_video`` after ``rst_video_n`` falls, and
from the eighth after ``rst_core_n`` falls, until the reset is released, every
``vidN_clk`` is stopped low and every ``vidN_data`` is at blanking level.

Top ``depkt`` ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock, also the scan shift clock
   * - ``clk_video``
     - in
     - 1
     - south, centre
     - video clock from the genlocked clock cleaner
   * - ``rst_core_n``, ``rst_video_n``
     - in
     - 1
     - west
     - asynchronous resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - west
     - scan chains 0 to 10, assigned in the integration notes
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - north
     - AXI4-Stream handshake
   * - ``s_axis_tdata``
     - in
     - 64
     - north
     - datagram bytes, byte 0 of the datagram in bits 7:0 of its first word
   * - ``s_axis_tkeep``
     - in
     - 8
     - north
     - byte enables; all ones except on the last word, where the bytes held
       are contiguous from lane 0
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - last word of a datagram
   * - ``s_axis_tdest``
     - in
     - 2
     - north
     - channel, held for the whole datagram
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - west
     - register port four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - west
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - west
     - write data; read data, valid while ``reg_ack`` is high
   * - ``vid0_data`` to ``vid3_data``
     - out
     - 20
     - south
     - BT.1120 data: bits 19:10 luma (Y), bits 9:0 chroma (Cb, Cr)
   * - ``vid0_clk`` to ``vid3_clk``
     - out
     - 1
     - south
     - forwarded clock; data changes on its rising edge

Every input except the clocks, resets, ``test_mode`` and ``scan_en`` is
captured in a register in the block, and every output except ``vidN_clk``
comes from a register.

Ingress stream
--------------

A transfer takes place in each ``clk_core`` cycle in which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. A datagram is the RTP packet (the UDP
payload) of one channel, from the first byte of its RTP header up to the
word with ``s_axis_tlast``. The block accepts one word in every cycle,
headers included, and at most one idle cycle per datagram, into any mix of
channels. ``s_axis_tready`` depends only on internal state, never on
``s_axis_tvalid``.

``s_axis_tready`` falls within four ``clk_core`` cycles of a channel's
write queue filling, and words sent before it fell are absorbed. It is low
during ``rst_core_n`` and while the coverage stores are cleared after it.

After ``rst_core_n`` is released, the block discards every word up to and
including the first word with ``s_axis_tlast``, because a reset in the middle
of a datagram would otherwise let its payload be parsed as a header. If the
reset fell between two datagrams, one whole datagram is discarded. The
discarded words are not counted.

Datagram format
---------------

Fields are in network byte order. Byte ``n`` of the datagram is bits
``8(n mod 8)+7 : 8(n mod 8)`` of word ``n div 8``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0
     - V (7:6), P (5), X (4), CC (3:0)
     - V must be 2, X must be 0, CC must be 0; P is ignored
   * - 1
     - M (7), PT (6:0)
     - ignored
   * - 2 to 3
     - sequence number, low 16 bits
     -
   * - 4 to 11
     - timestamp, SSRC
     - ignored
   * - 12 to 13
     - extended sequence number, high 16 bits
     -
   * - 14 + 6k to 19 + 6k
     - sample row data header k (k = 0, 1, 2): length (16 bits), F (1) and
       row (15), C (1) and offset (15)
     - C = 1 means another header follows; at most three headers
   * - 20, 26 or 32 onwards
     - segment data, the segments in header order, each directly after the
       previous one
     - bytes beyond the last segment are ignored

A segment holds ``length`` bytes of pixel groups of 5 bytes (Cb, Y0, Cr, Y1,
10 bits each, most significant bit first), starting at pixel ``offset`` of
row ``row`` in field ``F``.

.. list-table::
   :header-rows: 1

   * - Format
     - Rows per field
     - F
     - Line width
   * - 1080i (``FORMAT`` = 0)
     - 540, in two fields
     - 0 for the first field, 1 for the second
     - 1920 pixels, 4,800 bytes, 600 line words
   * - 720p (``FORMAT`` = 1)
     - 720
     - 0
     - 1280 pixels, 3,200 bytes, 400 line words

A datagram is malformed, is counted in ``MALFORMED`` and its remaining
payload is dropped from the point where the fault is found, if any of these
hold:

* V is not 2, X is 1 or CC is not 0 (the whole datagram is dropped),
* the datagram ends before its last sample row data header, or before the
  bytes that its headers announce,
* the C bit of the third header is 1,
* a segment length is not a multiple of 5 or is below 10, or an offset is odd,
* ``s_axis_tkeep`` is not all ones on a word other than the last, or is not
  contiguous from lane 0 on the last.

Bytes already passed to the channel before the fault was found stay written.
A segment whose row is beyond the format's rows (or F = 1 in 720p) is not
malformed, it is out of window. Bytes of a segment beyond the end of the
line are dropped. An entry with no byte on the line is dropped without a
count, whatever its row.

Sequence numbers
----------------

Each channel keeps the expected extended sequence number, the
concatenation of the extended and the plain sequence number, for datagrams
whose first 16 bytes arrive whole, with every byte enable set, and pass the
V, X and CC rules. The first such datagram after ``rst_core_n`` or after a
counter clear only sets the expected number to its own plus one. For every
later one, with ``d`` = received minus expected (modulo 2\ :sup:`32`):

* ``d`` = 0: in order, and expected becomes received plus one.
* 0 < ``d`` < 2\ :sup:`16`: ``LOST`` grows by ``d``, and expected becomes
  received plus one.
* 2\ :sup:`32` − 2\ :sup:`16` ≤ ``d`` (duplicate or late by at most
  2\ :sup:`16`): ``REORDER`` grows by one, and expected is kept.
* Otherwise the datagram is a jump and counts nowhere. If the channel's next
  such datagram is also a jump and has the jump's number plus one, the sender
  is taken to have restarted its numbers, and expected becomes that datagram's number plus
  one. Otherwise expected is kept, and that datagram is classified by these
  rules in turn.

The payload of a duplicate, late or jumping datagram is still written,
subject to the write window. ``RX_COUNT``, ``LOST``, ``REORDER`` and ``MALFORMED`` are 32
bits, and every counter stops at its maximum.

Line buffer, write window and concealment
-----------------------------------------

Each channel writes payload into a three-line buffer by row and pixel
offset, and a reader plays the rows out in raster order. Rows are numbered in
stream order: in 1080i, row ``r`` of field ``F`` is stream row ``540F + r``
(0 to 1079), in 720p stream row ``r`` (0 to 719), and the row after the last
is 0. Stream row ``n`` uses line slot ``n mod 3``. Byte ``b`` of a row is pixel
group byte ``b`` counted from pixel 0 (pixel ``p`` starts at byte
``5p / 2``), in line word ``b div 8``, byte lane ``b mod 8``.

While the reader plays stream row R:

* entries for row R and R+1 are written,
* an entry for row R+2 is written only if the reader has passed the last line
  word that the entry touches, because that slot still holds row R-1,
* every other entry is dropped and counted in ``WINDOW_DROPS``, and its
  credit is returned at once; no entry waits for the reader.

A line word counts as received once all eight of its bytes have been
written since its slot was last opened, by one segment or by two segments of
the same row that follow each other in the channel's stream, the second
starting exactly where the first ended.
The reader reads each line word of row R in order. A word that was not
received is concealed: the reader plays the same word of the row before, and
writes it into row R's slot so that the next row can conceal from it. If no
row has been played since the channel locked, the concealed word is black
(Y 0x040, Cb and Cr 0x200, bytes ``80 04 08 00 40`` repeating from pixel 0).
Each concealed word is counted in ``CONCEALED``.

A word written after the reader has passed it is not played. A coverage bit
is never seen before the data it covers, so a race between a write and the
reader can only conceal a word, never show stale data.

Lock to the stream
------------------

A channel is unlocked after either reset, while ``ENABLE`` is 0, after a
change of ``FORMAT``, after ``UNLOCK_LIMIT`` consecutive segments out of
window (a segment whose row is not R, R+1 or R+2 when it starts), and after a
FIFO underrun. On unlocking, the channel stops its reader, flushes its FIFO,
word converter and BT.1120 timing through a handshake with the video domain,
and shows flat blanking with no timing references from at most 8 cycles of
``clk_video`` after ``stat_locked`` falls. Once the flush is done, it waits
for a segment of row 0 of the first field (F = 0), at any pixel offset, with
``ENABLE`` set, and locks there. That segment is written. Entries before the
lock are dropped and not counted. The flush and coverage clear take at most
150 ``clk_core`` cycles from the unlock, or from the end of the reset that
caused it; a segment of row 0 that reaches the partition after that locks
the channel.

At the lock the reader stands at the row before stream row 0, with every
word passed, so rows 0 and 1 are written. The video domain starts its
timing so that ``pix_data`` shows the first active sample of row 0 from
``LEAD`` + 1 to ``LEAD`` + 3 cycles of ``clk_video`` after ``stat_locked``
rises (``vidN_data`` one cycle later). In each field the video domain
signals the reader 1,024 samples before the field's first active sample, and
only then does the reader move from the last row of the previous field to
row 0 of the new one. ``LEAD`` must lie between 1,100 and the length of the
vertical blanking before row 0 (48,680 samples in 1080i, 49,870 in 720p).
Below 1,100 row 0 can underrun, and above the vertical blanking it underruns.

A sender whose fields are spaced by exactly half a frame arrives 0.5 line
earlier, relative to the raster, in the second field of 1080i than in the
first, because the BT.1120 raster puts 563 lines between the fields' first
active lines. The reset value of ``LEAD``, 2,420 samples (1.1 lines in
1080i), gives a lead of 1.1 lines in the first field and 1.6 in the second,
both inside the two-line window. In 720p the same value is 1.47 lines, and
1,815 gives 1.1 lines.

Video output
------------

Timing follows BT.1120 with the line starting at EAV. Samples 0 to 3 are
EAV, then horizontal blanking, then SAV, then the active samples. EAV and SAV
are 0x3FF, 0x000, 0x000, XYZ on both luma and chroma, where XYZ is
``1 F V H P3 P2 P1 P0 0 0`` with the usual protection bits. Blanking is
Y 0x040 and C 0x200; line number and CRC words are left at blanking level,
for the serializer to insert.

.. list-table::
   :header-rows: 1

   * - Format
     - Samples per line
     - SAV
     - Active samples
     - Lines
     - Active lines
     - F = 1
   * - 1080i
     - 2,200
     - 276 to 279
     - 280 to 2,199
     - 1,125
     - 21 to 560, 584 to 1,123
     - lines 564 to 1,125
   * - 720p
     - 1,650
     - 366 to 369
     - 370 to 1,649
     - 750
     - 26 to 745
     - never

V is 1 on every line that is not active. In an active line, pixel group
``Cb Y0 Cr Y1`` is played as two samples, ``{Y0, Cb}`` then ``{Y1, Cr}``.

``vidN_clk`` runs while the channel's ``ENABLE`` is 1 and no reset is
asserted. ``vidN_data`` changes on its rising edge and is within ±250 ps of
it at the pins. When ``ENABLE`` falls, the output shows blanking for at
least two cycles, then ``vidN_clk`` stops low within 16 cycles and
``vidN_data`` holds blanking. When ``ENABLE`` rises, ``vidN_clk`` starts
within 16 cycles with blanking until the channel locks. Once started,
``vidN_clk`` rises in every ``clk_video`` cycle until it stops, and it starts
again only after ``ENABLE`` rises or a reset ends. This also holds when a core
reset cuts ``ENABLE`` short within one ``clk_video`` cycle of its rise.
After ``rst_video_n`` is released with ``ENABLE`` at 1, ``vidN_clk`` starts
within 16 cycles.

A timing reference is sent only whole. Where the timing starts after a lock
inside an EAV or SAV, or the output's blanking after ``ENABLE`` rises ends
inside one, that reference is blanking. Where an unlock stops the timing
inside one, or ``ENABLE`` falls inside one, the reference is finished before
the blanking.

A pixel group is taken from the FIFO at each even active sample and played
over that sample and the next. If the FIFO is empty when a group is due, the
sample is black, ``UNDERRUN`` is set and the channel unlocks. Where the
timing starts at an odd active sample, that sample has no group and is
black.

Register port
-------------

The register port is a four-phase handshake on ``clk_core``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and hold
all of them until ``reg_ack`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high. You then drop ``reg_req``, and the block drops
``reg_ack``; the next request may start once ``reg_ack`` is low. ``reg_ack``
rises within 8 cycles of ``reg_req``. A write takes effect in the cycle
``reg_ack`` rises. No request is acknowledged while ``rst_core_n`` is low or
before its synchronizer has released the register block. Unmapped addresses
read 0 and ignore writes, and are acknowledged.

Registers are 32 bits. Fields not listed read 0. Channel ``N`` (0 to 3) has
its registers at ``0x100 (N + 1)``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4450_4B54
     - block identifier
   * - 0x004
     - ``LOCKED``
     - RO
     - 0
     - bit N: channel N is locked
   * - 0x008
     - ``CLEAR``
     - WO
     - 0
     - bit N: write 1 to clear channel N's counters and its sequence state;
       reads 0
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - base + 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE`` (output on); bit 1 ``FORMAT`` (0 1080i, 1 720p)
   * - base + 0x04
     - ``LEAD``
     - RW
     - 2,420
     - bits 15:0: ``clk_video`` cycles from the lock event to row 0
   * - base + 0x08
     - ``UNLOCK_LIMIT``
     - RW
     - 16
     - bits 7:0: consecutive out-of-window segments that unlock; 0 never
   * - base + 0x0C
     - ``STATUS``
     - RO
     - 0
     - bit 0 locked; bit 1 ``UNDERRUN`` (sticky, cleared by ``CLEAR``)
   * - base + 0x10
     - ``RX_COUNT``
     - RO
     - 0
     - datagrams received, malformed ones included
   * - base + 0x14
     - ``LOST``
     - RO
     - 0
     - datagrams missing from the sequence
   * - base + 0x18
     - ``REORDER``
     - RO
     - 0
     - duplicate or late datagrams
   * - base + 0x1C
     - ``MALFORMED``
     - RO
     - 0
     - malformed datagrams
   * - base + 0x20
     - ``WINDOW_DROPS``
     - RO
     - 0
     - bits 15:0: entries dropped by the write window while locked. Of the
       segment that reaches ``UNLOCK_LIMIT``, only its first entry is
       counted.
   * - base + 0x24
     - ``CONCEALED``
     - RO
     - 0
     - bits 15:0: line words concealed
   * - base + 0x28
     - ``EXPECTED``
     - RO
     - 0
     - next expected extended sequence number

Counters stop at their maximum. ``LEAD`` is sampled at each lock, so a write
while locked takes effect at the next lock. A write of ``CTRL`` that changes
``FORMAT`` unlocks the channel. A ``CLEAR`` in the same cycle as a counter
increment leaves the counter at 0. A new ``UNLOCK_LIMIT`` applies within 4
cycles of its write, also to a run of segments out of window in progress, so
a run already at or past the new limit unlocks at its next segment out of
window. A channel's lock state, ``WINDOW_DROPS``, ``CONCEALED`` and
``UNDERRUN`` reach the register block through pipeline registers, so a read
shows them as they were up to 4 cycles earlier.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - queue head and reader on one bank in one cycle
     - the queue head wins unless the reader's prefetch is below its low
       mark; the loser retries next cycle; data of the two never mix
   * - coverage set and slot clear on one coverage word
     - the clear runs before any set of the slot's new row; a set for the
       old row that is still pending when the slot reopens is discarded
   * - coverage read and a pending set of the same word
     - the reader sees the set only if the data is already in the bank
   * - a write and the reader on one line word
     - the word is either played from the write or concealed, never mixed
   * - FIFO write side and read side on an empty or full FIFO
     - Gray pointers through two-stage synchronizers; the writer waits on
       full, the reader on empty (underrun rule above)
   * - register write and traffic
     - ``ENABLE``, ``FORMAT``, ``UNLOCK_LIMIT`` reach the channel within 4
       cycles; ``LEAD`` at the next lock
   * - ``CLEAR`` and a counter increment in one cycle
     - the counter is 0
   * - two channels' datagrams
     - channels are independent; a datagram is never interleaved with
       another on the stream

Test mode
---------

While ``test_mode`` is 1, the multiplexer at the root of every video clock
tree selects ``clk_core``, so the whole block runs on ``clk_core``. Both
resets then bypass their synchronizers at every level. A reset takes effect
as soon as its port falls, with or without a clock edge, and the registers
that it clears leave reset at the first ``clk_core`` edge after the port
rises.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Mode
     - Behaviour at the ports
   * - 0
     - 0
     - functional
     - as in the sections above, with every ``scan_out`` bit held low
   * - 1
     - 1
     - scan shift
     - every clock gate is open, and each ``vidN_clk`` rises once on every
       rising edge of ``clk_core`` at any level of the resets. No other
       output is defined.
   * - 1
     - 0
     - capture
     - as in functional mode, with ``clk_core`` as the video clock and the
       resets taken directly from their ports
   * - 0
     - 1
     - not allowed
     -

In capture the register port, the ingress stream and the lock follow the
functional rules. The first datagram after a core reset is discarded, and
``s_axis_tready`` rises within 100 ``clk_core`` cycles of the release. Because
no synchronizer delays the release, it rises exactly two ``clk_core`` cycles
sooner than after a release in functional mode, where the two-stage
synchronizers of every level hold the core domain in reset for two more edges.
A channel's ``vidN_clk`` rises only on rising edges of ``clk_core``, runs
while its ``ENABLE`` is 1 and stays low while it is 0. The reader is sized for
``clk_video``, so a locked channel can underrun once its row 0 is due. Check a
lock in capture through ``LOCKED`` within ``LEAD`` cycles of it.

Holding both resets low in capture clears the block even with every clock
stopped. ``s_axis_tready`` and ``reg_ack`` fall, each ``vidN_clk`` is low and
each ``vidN_data`` is at blanking before any clock edge. Once the clocks run
again after the release, the block behaves as after a functional reset of
both domains, with no credit returned that was not taken.

You enter test mode and leave it with both resets asserted, because every
video tree changes its clock. To leave, lower ``test_mode`` and ``scan_en``
while the resets are held, and hold them for the minimum length given under
Clocks and resets. Nothing from test mode is seen after that reset.

Channel partition ``depkt_channel``
-----------------------------------

The top connects each partition through the ports below. Every port except
clocks, resets, ``test_mode`` and ``scan_en`` is registered inside the
partition, and every output comes from a register. The top sends a row of
1,023 or more as 1,023 and an offset of 2,046 or more as 2,046, so that the
channel treats both as beyond the format.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``, ``rst_core_n``, ``rst_video_n``
     - in
     - 1
     - north
     - clock and resets
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - north
     - chain 0 on ``clk_core``, chain 1 on ``clk_video``
   * - ``disp_valid``
     - in
     - 1
     - north
     - a dispatch beat
   * - ``disp_data``
     - in
     - 64
     - north
     - the bus word, lanes as on ``s_axis_tdata``
   * - ``disp_keep``
     - in
     - 8
     - north
     - lanes that hold segment bytes
   * - ``disp_start``
     - in
     - 1
     - north
     - a segment starts in this beat at lane ``disp_lane``
   * - ``disp_lane``
     - in
     - 3
     - north
     - first lane of the new segment; lanes below it that are kept belong to
       the previous segment
   * - ``disp_row``, ``disp_field``, ``disp_offset``
     - in
     - 10, 1, 11
     - north
     - row, F and pixel offset of the new segment (valid with ``disp_start``)
   * - ``credit_return``
     - out
     - 2
     - north
     - credits returned this cycle (0, 1 or 2)
   * - ``cfg_enable``, ``cfg_format``
     - in
     - 1
     - north
     - ``ENABLE`` and ``FORMAT``
   * - ``cfg_lead``
     - in
     - 16
     - north
     - ``LEAD``
   * - ``cfg_unlock_limit``
     - in
     - 8
     - north
     - ``UNLOCK_LIMIT``
   * - ``cfg_clear``
     - in
     - 1
     - north
     - one-cycle pulse, clears the channel's counters and ``UNDERRUN``
   * - ``stat_ready``
     - out
     - 1
     - north
     - the coverage store is cleared after ``rst_core_n``; rises within
       100 ``clk_core`` cycles of the release of ``rst_core_n``
   * - ``stat_locked``
     - out
     - 1
     - north
     - lock state; rises within 3 cycles of the beat that carries the
       segment that locks, and falls within 3 cycles of a change of
       ``cfg_enable`` or ``cfg_format``, or of the beat that reaches
       ``UNLOCK_LIMIT``
   * - ``stat_underrun``
     - out
     - 1
     - north
     - sticky underrun
   * - ``stat_window_drops``, ``stat_concealed``
     - out
     - 16
     - north
     - counters
   * - ``clk_video``
     - in
     - 1
     - south
     - video clock
   * - ``pix_data``
     - out
     - 20
     - south
     - registered BT.1120 sample, as ``vidN_data`` one cycle earlier

A beat makes one write-queue entry for each segment that has bytes in it: two
when ``disp_start`` is set, ``disp_lane`` is not 0 and a lane below
``disp_lane`` is kept, otherwise one, and none when ``disp_keep`` is 0. An
entry holds two adjacent line words (128 data bits, 16 byte enables), the
slot and the first word's number. The top starts with ``WQ_DEPTH`` credits for
each channel, takes one for each entry a beat makes before it sends the beat,
and sends no beat without enough credits. The channel returns one credit for
each entry written to the banks or dropped, so the count never exceeds
``WQ_DEPTH``. At most two segments start or end in one beat, because a
segment is at least 10 bytes long.

Partition core clock gate
-------------------------

Each partition stops its core clock while its channel is idle. A root clock
gate on ``clk_core`` drives every core register of the partition except those
in the table below, and the write gate, the read gate and every leaf gate of
the core domain sit below it. The gate changes nothing at the ports. Every
beat, credit, configuration change, status value and video sample is taken or
shown in the same cycle as with ``clk_core`` running into every register, and
none is lost.

.. list-table::
   :header-rows: 1

   * - On the free-running ``clk_core``
     - Because
   * - the input register of ``disp_valid``
     - a beat is taken in the cycle it arrives
   * - the input registers of ``disp_data`` to ``disp_offset``, behind the
       dispatch gate below
     - a beat is taken in the cycle it arrives
   * - the input registers of ``cfg_enable``, ``cfg_format`` and
       ``cfg_clear``
     - the aligner reads the format with the first beat, and ``cfg_clear``
       lasts one cycle
   * - the synchronizers of the flush acknowledge and of the field and
       underrun toggles from the video domain
     - a video reset can move them while the gate is closed
   * - the reset synchronizers and the register that carries the core reset
       into the video domain
     - they follow the resets, not the channel
   * - the gate's enable register
     - it must see the first beat or ``cfg_clear`` pulse
   * - the clock pins of the line banks and the coverage SRAM
     - each macro is enabled only on an edge that the gate passes

The gate passes the ``clk_core`` edge that ends cycle n when any of these
holds:

* ``disp_valid`` or ``cfg_clear`` was 1 in cycle n-1,
* the channel was busy in cycle n-1,
* the core domain sees the video reset in cycle n,
* the partition is in core reset, or cycle n is the first after its core
  reset synchronizer releases it,
* ``scan_en`` is 1.

The channel is busy in a cycle in which any of these holds:

* ``ENABLE`` is 1 or the channel is locked,
* a flush handshake with the video domain is open, or the seven cycles that
  settle it after the acknowledge are running,
* the coverage store is clearing (after ``rst_core_n``, after an unlock, or
  one slot as the reader enters a row), or ``stat_ready`` has not yet risen,
* the write side has not drained since the last unlock,
* the aligner holds a beat, the write queue holds an entry, or
  ``credit_return`` is not 0,
* the core domain sees the video reset.

The gate therefore stays open for one edge after the last busy cycle and
then closes. No longer hold-off is needed, because each pipeline that runs on
after a busy cycle (bank and coverage SRAM enables, credit return) settles on
that edge. The gate opens for the edge that first reads the input register of
a beat or of a ``cfg_clear`` pulse, so the first beat after an idle gap of
any length is taken in the cycle it arrives.

With ``ENABLE`` at 0, the gate is closed from at most 100 ``clk_core`` cycles
after the last beat, the last ``cfg_clear`` pulse, the fall of ``ENABLE`` or
the end of either reset, whichever is latest. The coverage clear after an
unlock or a reset sets most of that time. A test of a closed gate therefore
needs an idle gap of at least 100 cycles.

What you see at the ports follows from these rules. Each holds after an idle
gap of any length, with every partition's gate closed.

.. list-table::
   :header-rows: 1

   * - Event on an idle channel
     - Seen at the ports
   * - a beat on ``disp_*``
     - taken in its cycle, and its entries are written or dropped and their
       credits appear on ``credit_return`` in the same cycles as in a busy
       channel, so the credit loop stays at seven cycles
   * - a datagram on ``s_axis_*`` for the channel
     - accepted and counted as for a busy channel, with ``s_axis_tready``
       under the same rules and no word or credit lost
   * - a write of ``CLEAR``
     - the channel's ``WINDOW_DROPS``, ``CONCEALED`` and ``UNDERRUN`` read 0
       as after a clear of a busy channel
   * - a write of ``CTRL``, ``LEAD`` or ``UNLOCK_LIMIT``
     - takes effect as given in section Register port, so a ``CTRL`` write
       that sets ``ENABLE`` starts ``vidN_clk`` within 16 cycles, and ``LEAD``
       holds from the next lock
   * - ``rst_video_n`` asserted and released
     - as given in section Clocks and resets, and the channel locks at the
       next row 0 once ``ENABLE`` is set
   * - a register access or a datagram in the first cycle after a reset
     - as given in section Clocks and resets

In scan shift (``scan_en`` = 1) the gate is open on every edge.


The input registers of ``disp_data``, ``disp_keep``, ``disp_start``,
``disp_lane``, ``disp_row``, ``disp_field`` and ``disp_offset`` have a gate of
their own on ``clk_core``, the dispatch gate, which passes the edge that ends
each cycle in which ``disp_valid`` is 1, and every edge while ``scan_en`` is
1. Between beats these registers hold the last beat. The partition reads them
only together with the input register of ``disp_valid``, which stays on the
free-running clock, so a beat is taken in the cycle in which it arrives,
however long the channel has been idle, and what the top drives on
``disp_data`` to ``disp_offset`` between beats reaches no output.

Top core clock gates
--------------------

Four gates on ``clk_core`` stop the top's core registers while they have
nothing to do (plan, section Clocks and modes). The gates change nothing at
the ports. Every request is
acknowledged in the same cycle with the same ``reg_rdata``, every
configuration change and ``CLEAR`` pulse reaches each partition in the same
cycle, every credit is counted in the same cycle, and ``s_axis_tready``
follows the same rules as with ``clk_core`` running into every register.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Passes the ``clk_core`` edge that ends cycle n when
   * - capture gate (``u_capture_gate``)
     - the skid buffer's port capture registers: the word, its valid and the
       flag that drops words up to the first ``s_axis_tlast`` after reset
     - in cycle n ``s_axis_tvalid`` is 1, or the skid buffer holds a word
       or is taking one in
   * - ingress gate (``u_ingress_gate``)
     - the rest of the skid buffer, the parser, the loss counters, and the
       dispatch and repeater beat registers
     - in cycle n the skid buffer holds a word or is taking one in, or the
       parser, a loss counter or the dispatch has work
   * - register gate (``u_register_gate``)
     - the register block except its port capture registers, the
       configuration, status, ``CLEAR`` and counter select routes to the
       partitions and loss counters, and the loss counters' read register
       and its return route
     - in cycle n, n-1 or n-2 the captured ``reg_req`` is 1, an access is
       in progress, or ``reg_ack`` is 1
   * - credit gate (``u_credit_gate``)
     - the four credit counters and their flags, and the credit return
       registers in both repeaters
     - in cycle n the parser holds a beat for dispatch, or a channel has
       fewer than ``WQ_DEPTH`` credits

Every gate also passes every edge while the top's core reset is asserted or
its synchronizer has not yet released it, and every edge in scan shift
(``scan_en`` = 1). These top registers stay on the free-running
``clk_core``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Because
   * - the capture registers of ``reg_req``, ``reg_write``, ``reg_addr``
       and ``reg_wdata``
     - a request is taken on the first edge after it is raised
   * - the ``stat_ready`` registers in the repeaters, and ``s_axis_tready``
     - a partition raises ``stat_ready`` at the end of its coverage clear,
       with no request and no credit out
   * - the core reset synchronizer
     - it follows the reset

The register gate opens for the first edge after ``reg_req`` is captured and
closes in the third cycle after ``reg_ack`` falls. The two cycles after the
access let a write reach channel 3 over its three route stages when you drop
``reg_req`` in the cycle in which you see ``reg_ack``. Between requests the
status routes hold their last sample. The gate runs from the first cycle of
each request, so a read of ``LOCKED``, ``STATUS``, ``WINDOW_DROPS`` or
``CONCEALED`` returns the same value as with a free-running clock, as given
in section Register port.

The capture gate passes the edge that ends each cycle in which a word is
offered, so a word is taken in the first cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high, however long the block has been idle. The
word reaches the skid buffer's array on the next edge, which the ingress gate
passes because the captured word is valid. The ingress gate closes in the
cycle after the last word has left the skid buffer and the parser, loss
counters and dispatch have finished with it, and it never reads
``s_axis_tvalid``.

The credit gate closes in the second cycle after the last credit of every
channel has returned, unless the parser holds a beat. A partition must return
a credit only for an entry that it holds (section Channel partition
``depkt_channel``). A ``credit_return`` that is not 0 while every channel
holds all ``WQ_DEPTH`` credits would be lost while the gate is closed, and the
assertion ``credit_return_expected`` flags it in simulation.
