Cornflower-DEPKT design review
==============================

The plan was reviewed before any design work in three independent reads. The
reviewers had no part in writing it and were given only the requirements and
the plan. One read walked ordinary traffic through the design, one its limits,
errors and mode changes, and one its budgets. Each worked concrete cases step
by step, recomputed the budgets and reported only faults that it could show
with a failing case. Fifteen faults were reported, and two pairs of them were
the same fault, which leaves DR-1 to DR-13. A later review of the revised plan
found DR-14 to DR-18, and the first placement of the partition found DR-19.
The partition floorplan was revised to place the coverage SRAM beside its
users. A reviewer with only the requirements and the plan found DR-21 to
DR-28 in it, and its first global route found DR-20. Each fault was fixed in
the plan, and in the interface specification where it is seen at the ports,
or answered in the table with the check that covers it.

The first review found these sound: the bank and coverage address maps, slot
rotation across fields, the SRAM read slack, the port budgets, the dispatch
distances, the four-cycle ready bound with correct credits, the rate of four
HD streams (about two thirds of the bus), the clock insertion estimates, the
idle power ratio with root gates, the top's 1% share of the IR drop, and the
clock periods and forwarded-clock window of the limits.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Nothing aligned the output raster to the stream. An output enabled
       while the stream is at row 300 keeps a 300-line offset under genlock,
       all datagrams fall outside the three-line window and the output
       conceals indefinitely.
     - The channel locks to the stream. On enable, after a reset and after a
       run of out-of-window rows it waits for row 0 of the first field and
       starts the video timing from a lock event.
     - ``lock``, ``window``
   * - DR-2
     - high
     - ``credit_return`` was clocked behind the write gate. After the last
       entry drains the gate closes with the credit register at 1, the top
       adds a credit in every idle cycle, and up to 13 entries are sent to an
       8-entry queue.
     - One-cycle pulses read across a gate boundary are clocked ahead of the
       gate or kept in its enable. The credit counters saturate and assert
       on overflow.
     - ``gaps``, and the overflow assertion in every run
   * - DR-3
     - high
     - The forwarded clock lacked the launch register's clock-to-output
       (0.40 to 0.45 ns at the slow corner), so data lagged its clock by
       about 0.42 ns against ±0.25 ns. The 5% early and late derates on about
       2.25 ns of unshared path inside a partition took another 0.225 ns.
     - The output stage moved into the top's south margin on one branch of
       the top's tree, split near the pins, with a delay matched to
       clock-to-output.
     - top ``slack`` at both corners, forwarded-clock report
   * - DR-4
     - high
     - Credits were returned only for entries leaving the queue. A late
       datagram for row R-1 makes about 75 dropped entries, the counter stays
       at zero and all four channels stop.
     - A credit is returned for every entry written or dropped, and no entry
       waits in the queue for the reader.
     - ``window``
   * - DR-5
     - high
     - A core reset alone cleared only the write side of the video FIFO.
       From write pointer 27 the read side sees 11 groups with 5 stale, the
       writer sees a false full and the picture stays shifted. A video reset
       alone replays 11 groups.
     - Each reset is synchronized into both domains and clears the whole
       output path, which restarts in blanking and relocks. The interface
       specification gives each reset's outcome and minimum length.
     - ``reset_alone``, ``reset_both``, ``gatesim``
   * - DR-6
     - high
     - The coverage store was cleared only when a slot reopened. After power
       up its bits are unknown, so four-state simulation sees X in the
       conceal decision, and after a core reset old rows play as fresh.
     - All coverage words are cleared after ``rst_core_n`` with
       ``s_axis_tready`` low until the clear ends. Concealment uses black
       where the previous row was not written since the lock.
     - four-state reset simulation, ``gatesim``, ``reset_alone``
   * - DR-7
     - high
     - Clock gates added by synthesis had no test enable, so in shift mode
       the register file, queue entries, FIFO array and counters got no clock
       and the chains through them stopped.
     - Each gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
       Gates added by synthesis are joined to ``scan_en`` in the scan step
       and listed as inserted.
     - scan shift simulation, floorplan and scan check in CI
   * - DR-8
     - medium
     - In block packing (1,260-byte datagrams on a 4,800-byte line) word 157
       takes bytes 0 to 3 from one datagram and 4 to 7 from the next. The
       first set the coverage bit, so if the second is lost four stale bytes
       are played. The window test also checked only an entry's first word.
     - A coverage bit is set only when all eight bytes are written, and the
       aligner tracks the partly written word. The R+2 test uses the entry's
       last word.
     - ``segments``, ``conceal``
   * - DR-9
     - medium
     - The credit loop is about seven cycles, and a reader-first bank pick
       stalls the queue head about 15 times in a 154-cycle datagram, about 48
       cycles over a four-datagram burst against 4 allowed.
     - ``WQ_DEPTH`` must exceed the counted loop. The queue head wins unless
       the reader's prefetch is below its low mark.
     - ``burst``, ``goals``
   * - DR-10
     - medium
     - The SRAM input hold at the slow corner (1.05 ns on ``A_DIN`` and
       ``A_BM``, 0.85 ns on ``A_ADDR``) fails by about 0.85 ns on 682 pins
       per partition with registers on a balanced tree, which needs about
       1,400 unplanned delay cells.
     - The SRAM clock pins are scheduled about 0.9 ns early. Skew is
       measured over flip-flops and the SRAM offset reported separately.
     - partition ``slack`` at both corners, flat timing
   * - DR-11
     - medium
     - The plan took the SRAMs to obstruct only Metal1 to Metal3. Their supply
       stripes also cover Metal4, so the signals that cross a bank row had
       no counted route.
     - Crossings of each bank row are counted against the tracks in the gaps
       beside and between the banks before placement, and port logic sits on
       the side its SRAM pins face.
     - global routing of the placed partition with no overflow, ``routing``
   * - DR-12
     - medium
     - Partitions 1,660 um wide with 40 um channels leave 40 um for both
       block ends and all partition margins, a row of 6,840 um against
       6,800.
     - Partitions of 1,650 x 1,250 um, 40 um from each block end and from
       each other.
     - utilization and channel widths, floorplan and scan check in CI
   * - DR-13
     - medium
     - Sign-off holds the top's port registers within 300 ps of the mean of
       the top's registers. A tree that meets 0.7 ns block-wide can leave the
       west register block 400 ps early.
     - The top's registers are balanced within ±250 ps of their mean, and
       0.7 ns stays the block-wide limit.
     - top ``clocks``, flat timing
   * - DR-14
     - high
     - The reader entered the next field about 20 lines early, so row 0 of
       every field was dropped.
     - The video domain sends a field-start signal 1,024 samples before the
       first active sample of each field. The reader waits at the row before
       row 0 until it arrives.
     - ``lock`` for the first field after each lock, reference model and the
       long simulation for later fields
   * - DR-15
     - high
     - In 1080i the second field arrives 0.5 line earlier relative to the
       raster than the first, so a lead of 1.5 lines became 2.0 lines and
       fell outside the window.
     - The reset value of ``LEAD`` is 1.1 lines (2,420 samples), which gives
       1.6 lines in the second field. The long simulation of case
       ``field2`` plays into the second field and measured 3,477 samples
       (1.58 lines) of lead there.
     - reference model; ``scripts/long_sim.sh`` (case ``field2``), outside CI
   * - DR-16
     - high
     - ``rst_video_n`` cleared core registers asynchronously while the core
       logic ran on.
     - Each reset is synchronized into the other domain and applied there as
       a synchronous clear.
     - ``reset_alone``, ``crossings``, four-state reset simulation
   * - DR-17
     - high
     - An unlock left pixel groups in the video FIFO, which shifted the
       picture after the relock.
     - Each unlock flushes the FIFO, word converter and timing through a
       handshake with the video domain before the next lock.
     - ``lock``, ``reset_alone``
   * - DR-18
     - medium
     - After a core reset in the middle of a datagram its payload could be
       parsed as an RTP header.
     - After release all words are discarded up to and including the first
       ``s_axis_tlast``. This can discard one whole datagram.
     - ``reset_alone``, ``reset_both``
   * - DR-19
     - medium
     - The first placement of the partition on the plan's bands sent 255
       signals across the upper bank row and 434 across the lower one,
       against about 284 routable tracks, because no vertical track crosses
       a bank. Global routing overflowed on 8,631 edges.
     - Every unit that reads or writes the banks sits in the bank channel,
       which grows to 432.4 um. Only the dispatch bus crosses the upper row
       (148 signals) and the coverage port and pixel groups the lower row
       (170).
     - global routing of the placed partition with no overflow,
       ``check_floorplan`` in CI
   * - DR-20
     - high
     - With the coverage SRAM moved into the centre of the bank channel and
       no fence around it, the reader and scheduler were placed on both
       sides of the SRAM, which no vertical track crosses. The global route
       ran their one-cycle loop around it, and setup missed by 5.96 ns
       before repair and 2.05 ns after it.
     - The units of the read loop (scheduler, reader, coverage store, word
       converter) are fenced into a read band between the lower banks and
       the SRAM, which faces them, and the aligner and write queue into the
       channel above it.
     - global route of the placed partition (runs ``p4`` and ``p6``),
       ``check_floorplan`` in CI
   * - DR-21
     - high
     - The plan's table said that Metal5 straps joined the Metal1 rails. Both
       run east and west, so a Metal5 strap meets only the rail under it, and
       most rails would float.
     - The plan now states the grid as built: TopMetal1 straps joined to
       every rail by via stacks, and Metal5 straps at a 15 um pitch over each
       SRAM only, joining its Metal4 supply stripes to TopMetal1.
     - ``check_power_grid`` in the grid stage, sign-off grid and IR drop
   * - DR-22
     - high
     - The plan's TopMetal2 straps at an 85 um pitch left at most one strap
       over the top's 40 um south margin, so the output stages there would
       reach one supply only.
     - The plan now states the straps as built: 10 um at a 40 um pitch, VDD
       and VSS alternating, with a pair over the south margin.
     - sign-off grid and IR drop at the top, TopMetal2 spacing script
   * - DR-23
     - high
     - Counted from the ``clk_core`` pin, a register-port output launched
       at 3.5 ns of insertion misses the 4.2 ns output budget by 0.31 ns.
     - No change to the design. Sign-off counts every port budget from the
       mean clock arrival at the level's registers, and the plan's budget
       table now says so.
     - sign-off port timing at both levels
   * - DR-24
     - medium
     - Under 5% OCV, with no common clock path between the SRAM branch and
       the register tree, a lead of 0.8 ns misses the SRAM's 1.05 ns input
       hold by up to 0.08 ns.
     - No change to the lead. It is built by measurement (0.95 ns at slow in
       run ``p6``), and sign-off checks the SRAM pins' hold with OCV at every
       corner.
     - sign-off hold at both corners
   * - DR-25
     - medium
     - The forwarded-clock budget gives derate 50 ps, but 5% of the launch
       and matching delays after the split, with a leaf stage on each side,
       comes to about 60 ps, which leaves no margin in ±250 ps.
     - The output branch is built as one balanced line along the pin row,
       and the window is measured at both corners rather than budgeted.
     - ``scripts/forwarded_clock.tcl`` at slow and fast
   * - DR-26
     - low
     - The lower row's crossing count was 73 in the floorplan text and 170
       in the budget table.
     - Both now give the count of the revised floorplan, 73.
     - crossing count in the placement stage
   * - DR-27
     - low
     - The north pin cluster ran from 757.5 to 921.7 um, centred 15 um east
       of the upper row's gap.
     - The cluster is centred on the gap (742.6 to 906.8 um).
     - placement stage log
   * - DR-28
     - low
     - The IR-drop shares were quoted at 1.2 V, while the target is at the
       slow corner's 1.08 V.
     - The shares are 10.8 mV for the top and 21.6 mV for a partition.
     - sign-off IR drop
