RTL faults after the freeze
===========================

Reason
------

Five faults were found in the frozen RTL, each at the block's or the
partition's ports, apart from the fourth, which lies in a crossing that no
zero-delay simulation can order. They are the reason for the RTL changes of
commit ``ad1a4c7`` (plan, section RTL freeze).

.. list-table::
   :header-rows: 1

   * - Fault
     - What was seen
     - Cause
   * - old pixel at an underrun
     - a relock with a ``LEAD`` above the vertical blanking that starts the
       timing at an odd active sample showed a sample of the stream cut
       before the flush (0x9DFBD) instead of black
     - ``bt1120_output`` blanked an active sample only at an even sample
       with the FIFO empty, so the odd sample took the odd half of a group
       register that nothing clears
   * - cut timing reference after a lock
     - ``LEAD`` 2,268 to 2,270 in 1080i (1,718 to 1,720 in 720p) sent the
       last one to three words of an SAV without its 0x3FF
     - the raster counters start at the lock event and the output runs 67
       samples later, showing whatever the counters point at
   * - stuck loss counter
     - after a sender restarted its numbers below the expected one, ``LOST``
       stayed 0 and ``REORDER`` grew with every datagram
     - the sequence rule kept the expected number for every ``d`` at or
       above 2\ :sup:`31`
   * - false ``UNDERRUN`` on a video reset
     - a simulation of ``channel_control`` with the two clears 100 ps apart
       around a ``clk_core`` edge set ``stat_underrun``
     - the underrun toggle and ``video_running`` cross through separate
       synchronizers, and the mask held only if both arrived on one edge
   * - lowered ``UNLOCK_LIMIT``
     - a run of six out-of-window segments stayed locked after the limit
       was lowered from 16 to 3
     - ``limit_reached`` compared the count for equality, so a run past the
       new limit unlocked only when the 8-bit count wrapped

Change
------

``bt1120_output`` keeps a flag of the FIFO pop in the cycle before, and an
odd active sample without it is black. A second flag marks a timing
reference in progress: a reference is shown only from its first word, and a
flush waits while one is in progress, so neither the start nor the stop of
the timing cuts one. The stop can therefore come up to three ``clk_video``
cycles later than before.

``channel_control`` passes the synchronized field and underrun toggles
through one more ``clk_core`` register before it compares them, and masks
the field start with the video reset as it already masked the underrun. The
reset is then always seen first, and the channel unlocks on it. The
out-of-window count stops at 255 and is compared with at least the limit.

``loss_counter`` and the reference model take a datagram more than
2\ :sup:`16` ahead of or behind the expected number as a jump, which counts
nowhere. If the channel's next datagram follows the jump in sequence, the
expected number is taken from that one (interface specification, section
Sequence numbers). Each channel holds the jump's number plus one and a flag
for it, 33 registers.

Tests
-----

Each test was run on the RTL before and after the change. On the old RTL
the bench stops at the first failure, so faults 1 and 5 and the stop inside
a reference were also run with variants of ``lock`` that hold only that
part.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Old RTL
     - Mended RTL
   * - old pixel
     - ``lock``: channel 1 relocks in 720p with ``LEAD`` 58,444 and 58,445
       after rows have played
     - ``flat_blanking: 88dee seen while unlocked``
     - pass
   * - cut reference at the start
     - ``lock``: relocks with ``LEAD`` 1,718, 1,719 and 1,720
     - ``flat_blanking: ab2ac seen while unlocked``
     - pass
   * - cut reference at the stop
     - ``lock`` with the new monitor check ``bt1120_reference_whole``:
       channel 1's first unlock falls inside an SAV on the old RTL; the
       check ``stop_in_reference`` places it there on the mended RTL
     - ``SAV cut after word 1 on line 29``
     - pass; before ``stop_in_reference`` the stop fell on the first active
       sample (``runs/stop_in_reference.rst``)
   * - stuck loss counter
     - ``segments``: the filed restart, a jump with a restart, an upward
       restart and one late datagram on channel 1
     - ``LOST`` read 0x3FF0BDAC, expected 0xA
     - pass
   * - false ``UNDERRUN``
     - ``scripts/control_sim.sh``: clears 0.1 ns either side of a
       ``clk_core`` edge in both orders, and a real underrun
     - ``a video reset alone set UNDERRUN``
     - pass
   * - lowered ``UNLOCK_LIMIT``
     - ``lock``: five segments at 16, then 3, the sixth unlocks; ``gaps``:
       16 lowered to 3 after one segment, the third unlocks
     - ``LOCKED`` read 0x7, expected bit 0 clear
     - pass

The model's self-test, ``cases.py --check``, the twelve bench runs,
``contention`` and ``field2`` pass on the mended RTL.

Left unchecked
--------------

The first form of the stop inside an SAV in ``lock`` depended on the
unlock's latency. On the mended RTL its stop fell on the first active sample
after the SAV, so the mended stop was not tested until the check
``stop_in_reference`` moved it onto word 2 of the SAV and made the case fail
when it leaves the reference (``runs/stop_in_reference.rst``). The crossing simulation models
the partition's video reset synchronizer in its own bench rather than
instantiating ``depkt_channel``. The bound of 4 cycles for a new
``UNLOCK_LIMIT`` is not timed closely, since the writes lie 100 cycles or
more away from the segments.

A reference cut when ENABLE falls
---------------------------------

A sixth fault lay in the top's output stage, ``video_output``, and was
mended in commit ``2b06698``. Clearing ``ENABLE`` so that the stage's
synchronized ``ENABLE`` fell while ``vidN_data`` sent an EAV or SAV cut
the reference: on the SAV of line 26 of a 720p channel ``vidN_data`` gave
0xFFFFF and then blanking. The stage launched blanking from the first
``clk_video`` edge after the fall, whatever ``pix_data`` held, and
``ENABLE`` reaches its synchronizer before the partition's unlock and flush
reach ``bt1120_output``, so the partition's wait for an open reference never
governed ``vidN_data``.

The stage now counts the words of a reference on ``pix_data`` (0x3FF,
0x000, 0x000, XYZ) on the ungated clock. Inside a reference it keeps showing
``pix_data`` if the reference's first word was shown and blanking if it was
not, so a stop finishes a reference that has begun and a start, with its
three blanking samples after ``ENABLE`` rises, never opens inside one. The
clock is kept for three cycles of blanking after the last sample of
``pix_data`` shown.

.. list-table::
   :header-rows: 1

   * - Test
     - Stage of ``19d35d5``
     - Mended stage
   * - ``lock``: channel 2's ``ENABLE`` is cleared 227 cycles earlier, so
       that the synchronized ``ENABLE`` falls on word 1 of the SAV of line
       28; ``stop_in_reference`` judges the stop (Verilator)
     - ``SAV cut after word 1 on line 28`` (``bt1120_reference_whole``)
     - pass, and the other twelve top cases pass
   * - ``tb/formal/output_reference.sby``: whole references on
       ``vid_data``, no entry inside one, at least two samples of blanking
       before each stop, no launch from the 16th edge after the fall
     - fails: PDR at step 15 (0x00000 launched without its 0xFFFFF),
       k-induction's base case at step 15 (an XYZ word launched alone)
     - PDR passes in 1.9 s, k-induction (depth 16) in 1.1 s; covers reach
       a stop on words 1 and 2 and a start on words 1 to 3; the task
       ``cut``, without the rule that references on ``pix_data`` are whole,
       fails as it must

The wait of 227 cycles was found by moving it on the old stage: 229 to 225
cycles earlier cut the SAV after word 0, 1 or 2, 234 to 230 left it flat,
and 224 and later fell after it. The check was seen to fail on bad stops:
moved 5 and 7 cycles earlier it fails with ``SAV of line 28 was flat, so
ENABLE fell before it``, and 5 and 10 cycles later with samples shown after
the last whole reference. Moved 3 cycles later it passes on both stages,
since the fall then comes on the sample after the SAV, which looks the same
at the ports.

The proof assumes that ``rst_n`` is held low for three steps and then
high, that ``scan_en`` is 0 and that the synchronizer has no metastability;
``ENABLE`` is free in both phases of ``clk_video``. It models the kit's
delay gate as a buffer. It shows one weakness that the old stage had too:
a synchronized ``ENABLE`` low for only one or two cycles neither stops the
clock nor gives three samples of blanking when it rises again, because the
history of ``ENABLE`` still holds a 1. No test or requirement covers such a
short pulse, and the stage was not changed for it.
