Five RTL faults after the freeze
================================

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
