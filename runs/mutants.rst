Mutants of the block top
========================

The mutant check of ``signoff`` draws 30 mutants over all modules of
``depkt`` and 20 more in control logic, and the bench must catch 26 and 14 of
them. The draw depends only on the text of each expression, so it was the same
before and after the bench changes below. Both runs were made from the
project's root with the command below, the first into ``build/mutants/run1``
and the second into ``build/mutants/run2``. You repeat a single mutant with
the command in ``mutants/runs/NUMBER.log.cmd`` of the output folder.

.. code-block:: text

   signoff run signoff/depkt.toml --only lock,design,bench,mutants --out build/mutants/run2 -j 4

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 22 of 30 (3 proved equivalent and replaced)
     - 23 of 30 (3 proved equivalent and replaced)
     - 26
   * - control logic
     - 17 of 20 (1 proved equivalent and replaced)
     - 17 of 20 (1 proved equivalent and replaced)
     - 14

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 620 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   21,all,caught,test=registers,rtl/lib/clock_mux.sv:10: ... stuck at 0 at pin A1 of u_video_mux.u_cell

The bar over all modules is still missed. Of the eight survivors one is now
caught. One of the other seven needs far more simulated time than the bench
has, and six show at the ports nothing that the specification fixes, for the
reasons in the table. The RTL was not changed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 21
     - the test input of the top's video clock multiplexer stuck at 0
     - caught by ``registers``. The run ends with a scan shift of 64
       ``clk_core`` cycles and fails unless every ``vidN_clk`` rises on each
       ``clk_core`` edge. The interface specification does not describe the
       outputs in scan shift. The test rests on the plan (section Clocks and
       modes) and the integration notes (section Scan chains), which clock
       every video tree from ``clk_core`` through its test multiplexer in
       shift mode, and the shift constraints generate each ``vidN_clk`` from
       ``clk_core``.
   * - 11
     - bit 24 of channel 2's ``RX_COUNT`` lost while no datagram ends
     - not reachable in the bench's time. The bit is set only after
       2\ :sup:`24` datagrams. The shortest well-formed datagram has four
       words, so that takes 67 million ``clk_core`` cycles, about 560 ms of
       simulated time or 15 to 25 minutes at the bench's speed, against 40 s
       for all runs. One-word datagrams are malformed, and the specification
       does not say whether ``RX_COUNT`` counts them.
   * - 13
     - bit 0 of channel 1's enable history left out of its output gate enable
     - left free by the specification. The gate differs only when the
       synchronized ``ENABLE`` is high for exactly one ``clk_video`` cycle,
       and then one ``vid1_clk`` pulse is missing. Two writes of ``CTRL``
       take effect at least seven ``clk_core`` cycles apart on the register
       port, which holds ``ENABLE`` high for four video cycles or more. A
       shorter pulse comes only from ``rst_core_n`` asserted right after the
       write, and the missing pulse then falls on the third ``clk_video`` edge after the
       reset, where the specification leaves ``vidN_clk`` free up to the
       eighth.
   * - 19
     - the first stage of channel 3's video reset synchronizer never reset
     - left free by the specification. The partition's video domain leaves
       the reset one ``clk_video`` cycle earlier. This moves only the time at
       which the channel is ready to lock again, which the specification does
       not fix, so a row 0 segment in that cycle may lock a frame earlier
       with either outcome inside the specification.
   * - 32
     - lane 7 left out of the test for a useful beat in channel 0's aligner
     - no such beat at the ports. It differs only for a beat without a
       segment start that keeps lane 7 alone. The parser gives every beat
       that continues a segment a keep that starts at lane 0, and every beat
       that starts one a ``disp_start``.
   * - 14
     - the west dispatch repeater loads data in cycles without a valid beat
     - changes no output. The partitions register ``disp_data`` in every
       cycle but use it only after ``disp_valid``, and a valid beat is loaded
       in both designs.
   * - 10
     - the clock of one prefetch entry gate in channel 0's reader inverted
     - changes no output. The entry loads the same word half a cycle early.
       The reader issues a read only while the buffered and returning words
       number fewer than four, so an entry is written only while it is not
       being read. Proved by k-induction with the reader's converter
       (``tb/formal/prefetch_gate.sby``, section Proofs of two survivors);
       the PDR task timed out.
   * - 7
     - channel 2's drained flag set at once on an unlock
     - changes no output. No entry is queued while the channel is unlocked,
       and the queue empties in at most twelve cycles. A lock also waits for
       the coverage clear of 64 words, which takes longer, so the flag is
       always set before it is needed. Proved with the partition units
       around the control (``tb/formal/drained_unlock.sby``, section Proofs
       of two survivors).

The control draw keeps three survivors inside its bar, which were not worked
further. Mutant 100 changes when the FIFO write side is held clear while the
channel is unlocked, 102 the read gate while the flush settles, and 110 the
field toggle while the core domain is in reset.

Bench changes
-------------

Every run still ends with ``BENCH PASS`` at both levels, in about 4 s of
simulation for the twelve runs together. Coverage is 99.6% of lines and
98.7% of branches.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - script command ``shift N`` in the ``registers`` run
     - catches mutant 21. It turns the output checks off, raises
       ``test_mode`` and ``scan_en``, counts the edges of each ``vidN_clk``
       and resets both domains, after which the checks resume.
   * - ``+watchdog_cycles``
     - raises the watchdog for the long run below
   * - ``wait_rows`` allows the vertical blanking of each field it can cross
     - a wait that crosses the blanking between fields no longer times out
   * - lead of row 0 of the second field printed and held to 1,100 samples
       to two lines
     - shows the second field's lead of DR-15

The shift check was seen to fail on mutant 21 (``vid0_clk rose 0 times in 64
clk_core cycles``). The lead check was seen to fail with its upper limit set
to 3,000 samples in a scratch copy.

Second field of 1080i
---------------------

The long run ``field2`` is not one of the twelve. A 1080i channel locks with
``LEAD`` at 2,420 and plays through the end of the first field into the
second, from a sender that spaces its fields by half a frame. You run it with
``scripts/long_sim.sh``. It passed in 38 s of simulation, 53 s with the
build.

.. code-block:: text

   channel 0: row F0 R539 showing 1, compared
   channel 0: row F1 R0 starts 3477 samples (1.58 lines) after its segment, row F0 R0 2428 samples (1.10 lines), LEAD 2420
   channel 0: row F1 R0 showing 1, compared
   BENCH PASS
   long_sim: PASS field2 in 38 s, log in build/long_sim/field2.log

Rows 0 to 3 and 538 to 543 were compared with the reference model. The lead
of the second field is 1.58 lines and not exactly 1.6, because the bench's
clocks are rounded to 1 ps and the sender's half frame is counted in
``clk_core`` cycles. The script was seen to fail with
``+watchdog_cycles=100000`` (``BENCH FAIL watchdog``) and with
``LONG_SIM_TIMEOUT=5`` (no verdict).

Not done
--------

The bar of 26 of 30 over all modules is not met, so the row in
``signoff/pending`` stays, now at 23 of 30 with the seven reasons above.
Five survivors change no output, and each now has a proof in
``tb/formal``, which ``signoff`` does not read. One of them (mutant 10)
rests on k-induction alone. A rerun of the mutant check with
``patience = 4`` in a scratch copy of the configuration gave the same
verdicts for all 50 mutants in the same time (617 s), so ``signoff``'s own
proof does not decide these survivors with more time either. The
long run is not part of CI and was not run on a netlist.

Proofs of two survivors
-----------------------

Mutants 7 and 10 now have proofs in ``tb/formal``, built like the three
above. A wrapper holds the original logic and the mutated logic side by side,
drives both from the same inputs and asserts that their outputs agree. The
script of each proof makes the mutant itself with the Yosys command
``mutate``, at the pin that the mutant's description names, so no RTL is
copied. Unlike the earlier proofs, ``clk_core`` toggles in every step, so a
cycle is two steps. You run all tasks of a proof from ``tb/formal`` with
``sby -f drained_unlock.sby`` or ``sby -f prefetch_gate.sby``. The runs below
were made one task at a time with
``sby -f -d build/formal2/final/NAME_TASK NAME.sby TASK``.

Mutant 7 changes the constant of ``drained <= 1'b0`` in the ``if (unlock)``
branch of ``channel_control``, so the drained flag is set at the unlock.
Mutant 10 inverts the ``CLK`` pin of the clock gate cell of prefetch entry 1
in ``raster_reader``, so that entry loads on the falling edge of the
partition's gated core clock.

Drained flag (mutant 7)
~~~~~~~~~~~~~~~~~~~~~~~

At the boundary of ``channel_control`` the claim is false. With
``queue_empty`` and ``clear_busy`` free, task ``boundary`` finds a lock and an
unlock after which ``clear_busy`` falls within two cycles while the queue
never empties. The mutated copy then raises ``lock_now``, and the original
waits for the drain:

.. code-block:: text

   summary:   failed assertion drained_unlock._witness_.check_1913 at drained_unlock.sv:313.7-313.123 step 41

The proof therefore holds the units that drive those two inputs, as
``depkt_channel`` connects them: the write queue, bank scheduler, coverage
store and raster reader, with the write and read gates, all driven by the
original copy's outputs. It checks all 18 outputs of both copies in every
step. Helper assertions, proved with the outputs, hold the copies' state equal
except ``drained`` and bound the queued entries plus the clear address by 17
while the flags differ. The queue holds at most 16 entries in this model,
because pushes are not limited by credits, and one entry leaves in every cycle
of the 64-cycle full clear.

.. list-table::
   :header-rows: 1

   * - Input
     - Rule in the proof
     - Source
   * - the partition's core reset
     - asserted for the first three steps, then free in every step
     - section Test mode, where in capture the reset is taken from its port
   * - configuration, the video reset seen in the core domain, the aligner's
       outputs, the converter's pop, the root gate enable, line bank read
       data
     - free, changing only at rising edges of ``clk_core``
     - each is driven from registers on ``clk_core`` or on a gate below it,
       and the partition registers every port (section Channel partition
       ``depkt_channel``)
   * - flush acknowledge, field and underrun toggles
     - free in every step
     - video domain signals, synchronized inside ``channel_control``
   * - coverage SRAM read data
     - free
     - the macro is cut out of the model
   * - entry push
     - only while locked with the entry in the window, or with ``lock_now``
     - the write term of ``pgroup_aligner``
   * - word pop
     - only while ``word_valid`` is 1
     - ``word_converter``
   * - ``scan_en``
     - 0
     - section Test mode, which defines no output in scan shift but
       ``vidN_clk``

Prefetch entry gate (mutant 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the boundary of ``raster_reader`` the claim is false for ``word_data``.
Task ``strict`` compares it in every step and finds that with no word
buffered and both prefetch indices at 1, the mutated entry loads the next
word at the falling edge, and ``word_data`` shows it half a cycle before the
original does, while ``word_valid`` is 0:

.. code-block:: text

   summary:   failed assertion prefetch_gate._witness_.check_1802 at prefetch_gate.sv:184.7-184.45 step 22

The word converter takes ``word_data`` only with ``word_pop``, which needs
``word_valid``. The proof therefore gives each reader copy its own converter
and checks in every step every output of the reader, ``word_data`` only while
``word_valid`` is 1, and ``group_valid`` and ``group_data`` of the
converters. Helper assertions hold the copies' state equal, keep the buffered
and returning words at four or fewer, hold every buffered word equal, and hold
the word that the mutated entry loaded early until the original loads it.

.. list-table::
   :header-rows: 1

   * - Input
     - Rule in the proof
     - Source
   * - the partition's core reset
     - asserted for the first three steps, then free in every step
     - section Test mode
   * - bank read data
     - free, changing only at rising edges of the gated core clock
     - the capture registers of ``bank_scheduler`` sit behind the core gate
   * - every other input, the root gate enable and the read gate enable
     - free, changing only at rising edges of ``clk_core``
     - each is driven from registers on ``clk_core`` or on a gate below it
   * - registers without reset (prefetch entries, coverage word, write-back
       buffers, converter bytes)
     - equal in both copies at the first step
     - the mutant changes logic, not the contents at power-up
   * - ``scan_en``
     - 0
     - section Test mode

The rule on the bank read data is needed. Without it the data can change
while the core gate is closed and a word waits for entry 1. The original
entry then loads the new word on the edge that reopens the gate, while the
mutated entry keeps the word that it loaded before the gate closed. In the
partition the data cannot change while the gate is closed.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Proof, task
     - Engine
     - Verdict
     - Time
   * - ``drained_unlock``, ``prove``
     - ``abc pdr``
     - PASS
     - 48 s
   * - ``drained_unlock``, ``kind``
     - ``smtbmc z3``, depth 8
     - PASS
     - 21 s
   * - ``drained_unlock``, ``boundary``
     - ``abc bmc3``, depth 60, expected to fail
     - FAIL at step 41, as above
     - 169 s
   * - ``drained_unlock``, ``reach_unlock``
     - ``abc bmc3``, depth 200, expected to fail
     - FAIL at step 149, an unlock with two entries queued
     - 101 s
   * - ``drained_unlock``, ``reach_relock``
     - ``abc bmc3``, depth 340, expected to fail
     - FAIL at step 271, a lock after an unlock with an entry queued
     - 298 s
   * - ``prefetch_gate``, ``prove``
     - ``abc pdr``
     - TIMEOUT, 14 of 33 assertions proved
     - 1,802 s
   * - ``prefetch_gate``, ``kind``
     - ``smtbmc z3``, depth 12
     - PASS
     - 77 s
   * - ``prefetch_gate``, ``cover``
     - ``smtbmc z3``, depth 40
     - PASS, reached at step 21. Entry 1 loads while entry 0 holds a word,
       and the converter then reads it
     - 61 s
   * - ``prefetch_gate``, ``strict``
     - ``abc bmc3``, depth 32, expected to fail
     - FAIL at step 22, as above
     - 100 s

A task with ``expect fail`` ends in ``DONE (FAIL, rc=0)``, and you check
that the failed assertion is the one named above. The reach tasks state the
covers of mutant 7 as false assertions, because their traces run for over 70
cycles from reset, and a scratch cover run on ``smtbmc yices`` reached only 20
cycles in 12 minutes. With the helper assertions both proofs are also
inductive at depths 2 and 3, far below those of the ``kind`` tasks (scratch
runs).

Each proof was seen to fail on bad inputs, in scratch copies of its files
(runs under ``build/formal2/scratch``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Task and engine
     - Message
   * - mutant 7 made on the constant of ``drained <= 1'b1`` (line 198)
       instead, so the flag is never set
     - ``prove``, ``abc pdr``
     - ``failed assertion ... drained_unlock.sv:348.7-348.56 step 5``, a
       helper assertion. Without the helper assertions the original locks
       after the clear that follows reset and the mutant does not
       (``failed assertion ... :313.7-313.123 step 135``)
   * - the enable pin of entry 1's gate inverted instead of its clock
     - ``prove``, ``abc pdr``
     - ``failed assertion ... prefetch_gate.sv:234.7-234.51 step 20``.
       Without the helper assertions ``word_data`` differs while
       ``word_valid`` is 1 (``failed assertion ... step 21``)
   * - mutant 10 itself, with the bank read data free to change at every
       edge of ``clk_core``
     - bounded, ``abc bmc3`` to depth 40
     - ``failed assertion ... prefetch_gate.sv:237.7-237.71 step 21``, the
       held word. Without the helper assertions ``word_data`` differs while
       ``word_valid`` is 1 (``failed assertion ... step 23``)

The claims of the table Survivors hold for these units. The claim of
mutant 10 holds for the reader together with its converter, and not for
``word_data`` at the reader's own boundary. For mutant 7 the coverage clear
alone keeps the mutant from showing, because the proof leaves the video
domain free, so the flush handshake and its settling can end about ten
cycles after the unlock.

Open
~~~~

The ``prove`` task of ``prefetch_gate`` stays undecided. ``abc pdr`` proved
14 of its 33 assertions and then reached the task's limit of 30 minutes, so
``sby -f prefetch_gate.sby`` ends with that task failed, and mutant 10 rests
on k-induction alone. Both proofs are of RTL, with the clock gate cell model
of ``tb/formal/clock_gate_cell.sv``, and neither was run on a netlist. Scan
shift is left out of both. For mutant 7 the aligner, the converter, the
memories and the video domain are replaced by the rules above. The draw put
mutant 7 in ``u_channel2`` and mutant 10 in ``u_channel0``, and both proofs
hold for every channel, because the four partitions are one module. The
survivor counts of the draw are unchanged, since ``signoff`` does not read
these proofs.

Mutants of the channel partition
================================

The mutant check of ``signoff`` draws 30 mutants over all modules of
``depkt_channel`` and 20 more in control logic, and the bench must catch 26
and 14 of them. The partition has no bench of its own. It is tested where it
stands in the top-level testbench, and the draw mutates the module, so all
four instances ``u_channel0`` to ``u_channel3`` carry the same mutant. Both
runs were made from the project's root with the command below, the first
into ``build/mutants_channel/run1`` and the second, after the case changes,
into ``build/mutants_channel/run2``.

.. code-block:: text

   signoff run signoff/depkt_channel.toml --only lock,design,bench,mutants --out build/mutants_channel/run2 -j 4

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules
     - 21 of 30 (1 proved equivalent and 1 set aside, both replaced)
     - 23 of 30 (1 proved equivalent and 1 set aside, both replaced)
     - 26
   * - control logic
     - 16 of 20
     - 16 of 20
     - 14

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 178 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   17,all,caught,test=window,rtl/channel/pgroup_aligner.sv:206: bit 9 of a constant inverted in 'current_row < 10'd540' ...
   26,all,caught,test=gaps,rtl/channel/channel_control.sv:60: u_control.unlock_limit[4] stuck at 1 ...

Two of the nine survivors are now caught, and the bar over all modules is
still missed. Of the seven left, two act only with ``test_mode`` high in a
state that the specification does not define, one is a race whose outcome
the specification leaves free, two change no output, and two need inputs
that the ports cannot make. The RTL was not changed.

The top's draw was run again after the case changes, into
``build/mutants_channel/top_run``. It gave 23 of 30 and 17 of 20 with the
same survivors as in the top's section above, so no catch was lost.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 17
     - bit 9 of the constant 540 inverted in the aligner's row range test,
       so rows 28 to 539 of either field count as beyond the format in 1080i
     - caught by ``window``. Row 539 of field 1 is sent to channel 0 right
       after it locks in 1080i, while its reader waits for the field signal.
       At the lock the reader stands on the row before stream row 0, which
       is that row, so its 151 entries are written and not counted. The
       mutant drops and counts them, and ``WINDOW_DROPS`` of channel 0 reads
       0x1C5 against 0x12E.
   * - 26
     - bit 4 of the channel's registered ``UNLOCK_LIMIT`` stuck at 1
     - caught by ``gaps``. Channel 2 now has ``UNLOCK_LIMIT`` at 3 and
       unlocks on the third of its 18 out-of-window segments. The mutant
       reads the limit as 19, stays locked, and ``LOCKED`` reads 7 against 3.
       The reset value 16 already has bit 4 set, which is why the default
       limit could not catch it.
   * - 1
     - the coverage store writes its merged bits whenever the port is free,
       instead of waiting while the next queued set is for the same
       coverage word
     - left free by the specification. Coverage bits reach the SRAM
       earlier, never later, and clears and reads keep their priority. The
       reader reads each coverage word once, before the first of its 64
       line words, so a word completed after that read is concealed in both
       designs. The mutant only moves some words from concealed to played
       when their data arrives within one run of back-to-back sets of that
       read, and the specification lets a write that meets the reader be
       played or concealed (section Requests that meet).
   * - 7
     - the partition's core reset no longer bypasses its synchronizer when
       ``test_mode`` is high
     - left free by the specification. The partition's core domain leaves
       reset two ``clk_core`` cycles after ``rst_core_n`` rises instead of at
       once, which shows only when a reset is released with ``test_mode``
       high. In scan shift the bench must hold both resets, because on a
       gate netlist the chains really shift and would pulse
       ``credit_return`` into the top's counters. With ``scan_en`` low the
       specification defines no behaviour, and even there the only effect
       at the ports is ``s_axis_tready`` rising two cycles later, inside the
       100 cycles allowed.
   * - 15
     - the test input of the partition's video clock multiplexer stuck at 1
     - left free by the specification. With ``test_mode`` high the
       partition's video registers get no clock, but no top port carries
       that clock. Each ``vidN_clk`` comes from the top's own tree (mutant 21
       of the top is caught there), and ``pix_data`` reaches ``vidN_data``
       only through launch registers that hold blanking while both resets
       are held through the shift. Only a channel that runs with
       ``test_mode`` high and its resets released would show it, and the
       specification defines no such mode.
   * - 18
     - the aligner's ``part_valid`` register never reset
     - changes no output. The write gate stays open while ``part_valid`` is
       1, and every other input of that register is held in reset, so it
       clears at the first ``clk_core`` edge inside the reset. Every register
       that reads it is in reset until then. The specification requires
       both clocks to run through the minimum reset of 16 ``clk_video``
       cycles, which holds at least 25 ``clk_core`` edges at 120 MHz and 5 at
       25 MHz.
   * - 24
     - bank 1's read capture register loads whenever the reader has no
       write-back pending, not only three cycles after a read of bank 1
     - changes no output. The reader takes the register only in that third
       cycle, when both designs hold the same macro output. ``signoff`` left
       it a survivor without a proof.
   * - 30
     - the reader's urgent request never raised, so it wins a contested bank
       only when the queue head does not want it
     - not reachable at the ports. The mutant shows only as an underrun, if
       the queue head held the reader's bank for about 50 ``clk_core``
       cycles, the time the 8-group FIFO and four prefetched words last. The
       head holds a bank for one cycle per entry, and entries arrive at most
       one per bus word. A contiguous segment moves one line word per bus
       word, so its entries touch a given bank in two cycles of four. A
       datagram whose segments are short enough to stay on one bank spends
       about a third of its bus words or more on headers. The reader needs
       one line word every 5.2 cycles, with at most two bank accesses for a
       concealed word. This rests on that count and was not simulated.
   * - 31
     - the aligner's chain register set by a part that comes before any
       segment start since the core reset
     - no such part at the ports. The top discards the first datagram after
       a core reset and opens every segment with ``disp_start``, so every
       part after a reset follows a segment start. Coverage reports the same
       lines (``pgroup_aligner.sv`` 383 and 384) as never reached.

The control draw keeps four survivors inside its bar, which were not worked
further: 91 in the reader's ``row_after_q``, 103 in the hold counter of the
partition's video gate, 105 in the aligner's ``chain_byte`` and 108 in its
``segment_byte``.

Case changes
------------

Both changes are made in ``model/cases.py``, which rewrote the cases of the
two runs. No bench source changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``window`` sends a datagram of row 539 of field 1 to channel 0 right
       after its lock
     - catches mutant 17, and checks the write window at the lock
   * - ``gaps`` sets ``UNLOCK_LIMIT`` of channel 2 to 3 before its 18
       out-of-window segments
     - catches mutant 26, and checks a limit other than the reset value

The window check was seen to fail on mutant 17 (``register_read: 120 read
000001c5, expected 0000012e``) and the limit check on mutant 26
(``register_read: 004 read 00000007, expected 00000003``). Every run still
ends with ``BENCH PASS`` at both levels, in 3.4 s of CPU time for the twelve
runs together. Coverage is 99.4% of lines and 98.6% of branches at the
partition and 99.6% and 98.7% at the top.

Not done
--------

The bar of 26 of 30 over all modules is not met, and ``signoff/pending``
has no row for the partition's mutants yet, so its run fails on this check
instead of staying open. No proof of mutants 18, 24 and 31 was attempted
outside ``signoff``. The changed cases were not run on a gate netlist.

Capture, stopped-clock reset and idle gate runs
===============================================

The interface specification gained a section Test mode, which says what the
ports show in scan shift and in capture (``test_mode`` high, ``scan_en``
low), and the bench was given runs that check it. The same round added the
tests of the section Partition core clock gate. Both levels' mutants were
then run again on the RTL of commit ``aff6845``, which adds the partition's
core clock gate, each from the project's root into its own folder under
``build/``:

.. code-block:: text

   signoff run signoff/depkt.toml --only design,bench,mutants --out OUT -j 4
   signoff run signoff/depkt_channel.toml --only design,bench,mutants --out OUT -j 4

The check ``lock`` was left out of these two runs. The same runs with
``lock``, made on the RTL just before the coverage store's registered queue
head, passed ``lock`` and gave the same draws and verdicts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Bar
   * - top, all modules
     - 23 of 30 (3 proved equivalent)
     - 23 of 30 (3 proved equivalent)
     - 26
   * - top, control logic
     - 17 of 20 (1 proved equivalent)
     - 17 of 20 (1 proved equivalent)
     - 14
   * - partition, all modules
     - 23 of 30 (1 proved equivalent, 1 set aside)
     - 25 of 30 (1 proved equivalent, 1 set aside)
     - 26
   * - partition, control logic
     - 16 of 20
     - 16 of 20
     - 14

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 480 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   OPEN  mutants      1 of 2 items passed, 230 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   15,all,caught,test=registers,rtl/lib/clock_mux.sv:10: ... stuck at 1 at pin A1 of u_video_mux.u_cell
   18,all,caught,test=registers,rtl/channel/pgroup_aligner.sv:282: u_aligner.part_valid is never reset

The top's draw over all modules is unchanged. The core clock gate changed
three mutants of the partition's draw: the unlock limit bit, the set queue's
read index and
the chain register set before any segment start left it, and the gate's
enable register stuck at 0 (caught by ``idle``), ``flush_needed`` stuck at 1
(caught by ``burst``) and the gate's hold on ``stat_ready`` (a survivor)
came in. The two mutants that the capture runs were written for are caught,
and both pass with the cases of the previous commit. Mutant 15 leaves the
partition's video registers without a clock in test mode, so channel 0 never
locks in capture (``register_read: 004 read 00000000, expected 00000001``).
Mutant 18 keeps ``part_valid`` through a reset with the clocks stopped, so a
credit comes back that was never taken, which fails the credit assertion of
the dispatch (``Assertion failed in depkt_tb.dut.u_dispatch.credit_limit``).
Both bars over all modules are still missed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Answer
   * - top, 7
     - channel 2's drained flag set at once on an unlock
     - changes no output, for the reason given above. No proof.
   * - top, 10
     - the clock of one prefetch entry gate in channel 0's reader inverted
     - changes no output, for the reason given above. No proof.
   * - top, 11
     - bit 24 of channel 2's ``RX_COUNT`` lost while no datagram ends
     - needs 2\ :sup:`24` datagrams, about 140 ms of simulated time. It is
       not equivalent, so no proof can replace it.
   * - top, 13
     - bit 0 of channel 1's enable history left out of its output gate enable
     - left free by the specification, for the reason given above. A rule
       that a stopped ``vidN_clk`` starts again only after ``ENABLE`` rises
       or a reset ends would make it testable.
   * - top, 14
     - the west dispatch repeater loads data in cycles without a valid beat
     - changes no output. Proved for the aligner, the only reader of
       ``disp_data`` to ``disp_offset`` (``aligner_quiet`` below).
   * - top, 19
     - the first stage of channel 3's video reset synchronizer never reset
     - left free by the specification, for the reason given above. Capture
       bypasses the synchronizer, so it cannot show it either.
   * - top, 32
     - lane 7 left out of the test for a useful beat in channel 0's aligner
     - no such beat at the ports. Proved for the parser
       (``parser_lanes`` below), whose beats the dispatch passes on unchanged.
   * - partition, 1
     - the coverage store writes its merged bits whenever the port is free
     - left free by the specification, for the reason given above.
   * - partition, 23
     - bank 1's read capture register loads whenever the reader has no
       write-back pending
     - changes no output, for the reason given above. No proof.
   * - partition, 24
     - the partition's core reset no longer bypasses its synchronizer when
       ``test_mode`` is high
     - in capture the partition's core domain leaves reset two ``clk_core``
       edges after the top. No port shows which edge: ``s_axis_tready``
       rises two cycles later, inside the 100 cycles allowed, and the
       capture runs pass with it.
   * - partition, 30
     - ``stat_ready`` left out of the channel's busy signal for the core gate
     - changes no output. The gate is held open for one edge after the last
       cycle in which the coverage clear runs, and that edge sets
       ``stat_ready``, so the term only opens one edge on which no register
       changes. No proof.
   * - partition, 31
     - the reader's urgent request never raised
     - not reachable at the ports, for the reason given above. No proof.

Proofs
------

The proofs are in ``tb/formal``. Each is run from that folder with SBY, and
each has a cover task that shows the checked beats are reached.

.. list-table::
   :header-rows: 1

   * - Proof
     - Claim
     - Engine and result
   * - ``parser_lanes.sby`` task ``prove``
     - every beat that the parser sends without a segment start holds lane
       0 or no lane, and no such beat of a channel comes before that
       channel's first segment start since reset. The word stream starts at
       a datagram after reset, as the skid buffer's discard makes it, and
       holds ``tdest`` through each datagram.
     - ``abc pdr``, PASS in under a second
   * - ``aligner_quiet.sby`` task ``kind``
     - two aligners with the same inputs, except that ``disp_data`` to
       ``disp_offset`` are free in cycles without ``disp_valid``, give the
       same ``entry_push``, ``entry_drop``, ``window_drop``,
       ``lock_candidate``, ``segment_start`` and ``busy`` in every cycle,
       the same entry with each push and the same ``segment_in_window``
       with each segment start. The root and write gates open at least
       while the aligner is busy, as the partition opens them, and the
       aligner's beat buffer assertion is taken as an assumption, since
       every bench run checks it.
     - ``smtbmc z3``, k-induction at depth 8 with invariants on the state
       that the outputs read, PASS in 23 s. The task ``prove`` (``abc
       pdr``) passed with the same invariants in 8 minutes, and was
       undecided after 25 minutes without them.

``parser_lanes`` was seen to fail on a scratch parser whose first lane
follows a data bit (``failed assertion ... step 5``), and ``aligner_quiet``
on a scratch aligner that takes a beat from ``in_keep`` alone (``failed
assertion ... step 9``). Neither proof covers a 64-bit sum.

Bench changes
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - script commands ``capture 1``, ``capture 0``, ``reset_stopped`` and
       ``offer``, and separate enables for the port checks and the video
       checks
     - capture with the video checks off and the port checks on, a reset of
       both domains with every clock stopped, and datagrams offered from the
       script outside the stream
   * - ``registers`` ends in capture: channel 0 locks on a datagram of row
       0, then both resets are pulsed with the clocks stopped inside a
       datagram of 1,200 bytes
     - catches mutants 15 and 18, and checks the section Test mode
   * - ``gaps`` goes on after its traffic with every output off and each
       partition's core gate closed for 2,000 cycles at a time: ``CLEAR``,
       ``LEAD`` and ``UNLOCK_LIMIT`` written while idle and then ``ENABLE``,
       nine datagrams that each wake the partition of an output-off channel,
       a video reset and a core reset, each followed by traffic and
       compared with the model
     - checks every opening condition of the section Partition core clock
       gate, and that no port behaviour changes
   * - the model predicts ``LOCKED`` and ``STATUS`` in capture
     - the lock in capture is read from registers

The capture checks were seen to fail: the lock on mutant 15, the credit
count on mutant 18, the check that an enabled channel's ``vidN_clk`` runs in
capture on mutant 21 of the top in a scratch copy of ``registers`` whose
scan shift was replaced by a reset (``test_mode_clock: vid0_clk never rose
in capture with ENABLE at 1``), and the stopped-clock output check in a
scratch copy of the bench that checks before asserting the resets
(``stopped_reset_outputs: s_axis_tready 1 reg_ack 0 with the clocks
stopped``). The idle gate runs were seen to fail on scratch copies of the
partition: without ``disp_valid`` in the gate's enable the first beat after
each gap is lost with its credit, and the ninth wake starves channel 0
(``dr4_ready_stall: s_axis_tready low for 256 cycles with a beat offered``).
Without ``cfg_clear`` in it the clear is lost (``register_read: 120 read
00000033, expected 00000000``). Both pass with the cases of the previous
commit.

Every run ends with ``BENCH PASS`` at both levels. The twelve runs take
5.4 s of CPU time together, against 4.3 s before, and ``gaps`` is the
longest at 515 us of simulated time. On the RTL of ``aff6845`` coverage is
99.648% of lines and 98.718% of branches at the top and 99.437% and 98.599%
at the partition, against 99.643% and 98.689%, and 99.425% and 98.551%,
before this change.

Not done
--------

The bars of 26 over all modules are missed at both levels, so both rows in
``signoff/pending`` stay, with the survivors above. Top mutants 7 and 10 and
partition mutants 23 and 30 rest on the reasoning in the table, with no
proof. The idle gate runs do not catch a gate enable without its video reset
terms, which changes nothing that these runs show, because ``ENABLE`` opens
the gate before any lock. The capture and stopped-clock sequences were not
run on a gate netlist, and ``field2`` was not run again.

Top draw after the top's root gates
-----------------------------------

The register and credit gates of the top changed the text of its
expressions, so the draw over all modules changed. It was run once more with
``signoff run signoff/depkt.toml --only lock,design,bench,mutants -j 3`` into
a scratch folder (``mut_top``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 616 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
   note: survivor 17 (all): rtl/top/depkt.sv:180: '~core_rst_n' inverted, in the logic of credit_enable

The new survivor 17 holds the credit gate open whenever the core domain is
out of reset, which changes the power of an idle block and nothing at the
ports, so no bench run can catch it. No proof of it was run. The other
seven survivors are those of the table above.


Short ENABLE and the release in capture
=======================================

Each survivor of both draws over all modules was run in all twelve runs on
a scratch copy of the bench that prints every change of the block's outputs
with its time, built on the mutated RTL of each draw, and compared with the
same runs without a mutant. Two survivors change a port in a way that no
check caught. Partition 24 delays ``s_axis_tready`` by two cycles after a
release in capture, which ``registers`` already made, and top 13 drops a
``vid1_clk`` pulse after an ``ENABLE`` of one ``clk_video`` cycle, which no
run made. The interface specification gained one rule for each, and the
bench checks both, which brings the partition's draw to its bar. The other
eleven survivors changed no output in value or in time in any of the twelve
runs. The RTL was not changed.

Both levels were run from the project's root, each into its own scratch
folder (run ``mut_capture``):

.. code-block:: text

   signoff run signoff/depkt.toml --only lock,design,bench,coverage,mutants --out OUT -j 3
   signoff run signoff/depkt_channel.toml --only lock,design,bench,coverage,mutants --out OUT -j 3

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After (``mut_capture``)
     - Bar
   * - top, all modules
     - 22 of 30 (3 proved equivalent)
     - 23 of 30 (3 proved equivalent)
     - 26
   * - top, control logic
     - 17 of 20 (1 proved equivalent)
     - 17 of 20 (1 proved equivalent)
     - 14
   * - partition, all modules
     - 25 of 30 (1 proved equivalent, 1 set aside)
     - 26 of 30 (1 proved equivalent, 1 set aside)
     - 26
   * - partition, control logic
     - 16 of 20
     - 16 of 20
     - 14

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 774 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
   13,all,caught,test=registers,rtl/top/video_output.sv:39: u_video_output1.enable_history[0] stuck at 0 ...
   FAIL  mutants      2 of 3 items passed, 302 s
           fail pending/all: nothing fails under the pending row depkt_channel:mutants:all: remove the row
   24,all,caught,test=registers,rtl/channel/depkt_channel.sv:56: test_mode stuck at 0 as the condition of ...

The partition's bar over all modules is met, so its row in
``signoff/pending`` must go, and its run fails until it does. The top's bar
is still missed by three.

Every run ends with ``BENCH PASS`` at both levels, in 6.7 s of simulation
for the twelve runs together at the top and 5.6 s at the partition. Coverage
is 99.652% of lines and 98.727% of branches at the top (99.648% and 98.718%
before) and 99.437% and 98.599% at the partition (unchanged).

Rules and checks
----------------

.. list-table::
   :header-rows: 1

   * - Rule of the interface specification
     - Bench
     - Mutant
   * - section Video output: once started, ``vidN_clk`` rises in every
       ``clk_video`` cycle until it stops, and it starts again only after
       ``ENABLE`` rises or a reset ends, also when a core reset cuts
       ``ENABLE`` short within one ``clk_video`` cycle of its rise
     - script command ``enable_reset CH N`` writes ``CTRL`` of channel
       ``CH`` with ``ENABLE`` and asserts ``rst_core_n`` 1 ns after the
       first ``clk_video`` edge that follows ``N`` ``clk_core`` cycles after
       ``reg_ack`` rises. ``registers`` does this for each channel with
       ``N`` equal to its number of route stages. Each monitor checks
       ``forwarded_clock_restart``
     - top 13: bit 0 of channel 1's enable history left out of its output
       gate enable, so one ``vid1_clk`` pulse is missing and the clock
       starts again during the reset
   * - section Test mode: in capture ``s_axis_tready`` rises exactly two
       ``clk_core`` cycles sooner after a core reset is released than in
       functional mode, because no synchronizer delays the release
     - the bench counts the ``clk_core`` edges from every release of
       ``rst_core_n`` to ``s_axis_tready``, and checks
       ``capture_release`` at both releases in capture of ``registers``
       (after ``capture 1`` and after ``reset_stopped``). Both read 69
       edges, against 71 in functional mode
     - partition 24: the partition's core reset no longer bypasses its
       synchronizer in test mode, so the partition leaves reset two edges
       late in capture and ``s_axis_tready`` rises after 71 edges

Both checks were seen to fail on their mutant:

.. code-block:: text

   BENCH FAIL forwarded_clock_restart: vid1_clk rises again 26.964 ns after it stopped, with no ENABLE rise or reset end since (channel 1, 132497.255 ns)
   BENCH FAIL capture_release: s_axis_tready high 71 clk_core edges after a release in capture, expected 69 (135340.243 ns)

A scratch copy of the bench that printed each ``vidN_clk`` edge showed four
edges on every channel after its ``enable_reset``, one for the single cycle
of ``ENABLE`` and three for the enable history. Two earlier versions of the
command, which timed the reset from the sampled ``reg_ack``, gave two cycles
of ``ENABLE`` on some channels and none on others, which that count showed.
The RTL as it stands meets both rules. The
specification said nothing of the first, and the second follows from the
synchronizers that it already describes.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Answer
   * - top, 7
     - channel 2's drained flag set at once on an unlock
     - changes no output, without a proof. While unlocked no set is taken
       and the reader is stopped, so the queue drains in at most twelve
       cycles, and a lock waits at least 64 cycles for the coverage clear
   * - top, 10
     - the clock of one prefetch entry gate in channel 0's reader inverted
     - changes no output, without a proof. The entry loads the same word
       half a cycle early and is read only after it is written
   * - top, 11
     - bit 24 of channel 2's ``RX_COUNT`` lost while no datagram ends
     - needs 2\ :sup:`24` datagrams, about 140 ms of simulated time
   * - top, 14
     - the west dispatch repeater loads data in cycles without a valid beat
     - changes no output, proved for the aligner (``aligner_quiet``)
   * - top, 17
     - the credit gate held open whenever the core domain is out of reset
     - changes only power, proved on the dispatch (``credit_gate`` below).
       Every register behind the gate has an asynchronous reset and holds
       its value when nothing is taken or returned
   * - top, 20
     - the first stage of channel 3's video reset synchronizer never reset
     - left free by the specification. The partition's video domain leaves
       reset one ``clk_video`` edge earlier, which moves only the earliest
       time at which the channel can lock again. No rule fixes that time,
       and none of the resets in the twelve runs shows it
   * - top, 32
     - lane 7 left out of the test for a useful beat in channel 0's aligner
     - no such beat at the ports, proved for the parser (``parser_lanes``)
   * - partition, 1
     - the coverage store writes its merged bits whenever the port is free
     - left free by the specification (section Requests that meet)
   * - partition, 23
     - bank 1's read capture register loads whenever the reader has no
       write-back pending
     - changes no output, without a proof. The reader takes the register
       only in the third cycle after its read
   * - partition, 30
     - ``stat_ready`` left out of the channel's busy signal for the core gate
     - changes no output, without a proof. The gate still passes the edge
       that sets ``stat_ready``
   * - partition, 31
     - the reader's urgent request never raised
     - not reachable at the ports, without a proof. No traffic holds the
       reader's bank for the 50 cycles that its prefetch lasts

Proof of the credit gate
------------------------

``tb/formal/credit_gate.sby`` holds two copies of the payload dispatch, which
holds every register behind the credit gate, one clocked through the top's
credit gate and one through the same gate with its core reset term
inverted. Both copies share the ingress gate and every input, and the inputs
change only at rising edges of ``clk_core``. The core reset may fall and
rise at any step, as it does in capture. A partition returns a credit only
for an entry that it holds, counted from the beats that the dispatch sends,
which is the rule of section Channel partition ``depkt_channel``. The proof
checks in every step that the two copies give the same ``beat_ready``,
``disp_valid``, beats on both halves, ``s_axis_tready``, ``busy`` and
``credits_pending``. These outputs carry everything that the gate's
registers reach, so no port of the top can differ.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - ``kind``
     - ``smtbmc z3``, k-induction at depth 12, with invariants that hold the
       copies' state equal and each credit in the counter, in the partition
       or on its way back
     - PASS in 19 s
   * - ``prove``
     - ``abc pdr``, with the same invariants
     - PASS in 69 s
   * - ``cover``
     - ``smtbmc z3``
     - reached at step 15: an edge that only the inverted gate passes, after
       a credit has come back

The proof was seen to fail on a scratch copy whose second gate lost its
``credits_pending`` term: bounded model checking to depth 30 found the copies'
returned credits apart at step 13.

Not done
--------

The top's bar of 26 over all modules is missed, so its row in
``signoff/pending`` stays, now at 23 of 30 with the seven survivors above.
No other proof was run, because the survivors without one need the whole top
or the whole partition with its memories. The proofs that ``signoff`` tried,
with the memories and instances cut out, did not decide on top 7, 17 and
partition 1 and 31, and found a difference on top 10 and partition 23 and 30
that no output showed in the twelve runs. Neither new check was run on a gate
netlist, and ``field2`` was not run again. ``make ci`` was not run as a whole,
because it also rebuilds the partition's placement and the top's synthesis.
Its steps that these changes touch were run on their own: the model's
self-test, the case check and the function checks of both levels above.
