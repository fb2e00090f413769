Stop inside a timing reference in run lock
==========================================

Reason
------

Run ``lock`` unlocks channel 1 with an out-of-window segment at
``UNLOCK_LIMIT`` 1 so that the stop of its timing falls inside an SAV, where
the reference must be finished before the flat blanking (interface
specification, section Video output). The segment's offset had been found
by simulation, and nothing failed when the stop moved out of the reference.

What was seen
-------------

A scratch copy of ``bt1120_output`` with a display of the raster counter in
the cycle in which it first takes the flush showed that in the committed case
the flush was taken on sample 370, the first active sample after the SAV
(samples 366 to 369), and not inside the SAV. The old RTL (commit
``7903468``) finishes the SAV there as well. With the ``flat_blanking``
failure of the first lock taken out of a scratch copy of the monitor, it
passed that stop. The committed case therefore did not test the rule.

The unlocking datagram waits behind a datagram of channel 2 that ends at
cycle 9,395 of the stream, so every offset from about 660 to 790 gives the
same beat (9,396). Where the stop falls in the raster is set by the first
``LEAD``, with that beat fixed:

.. list-table::
   :header-rows: 1

   * - First ``LEAD``
     - Counter when the flush is taken
     - Mended RTL with the new check
   * - 1,716
     - 372
     - ``stop_in_reference``: samples shown up to 371 after the SAV
   * - 1,717
     - 371
     - ``stop_in_reference``: samples shown up to 370 after the SAV
   * - 1,718 (committed case)
     - 370
     - pass, although the stop is not inside the SAV
   * - 1,719
     - 369
     - pass
   * - 1,720 (new case)
     - 368
     - pass
   * - 1,721
     - 367
     - pass
   * - 1,722
     - 366
     - ``stop_in_reference``: the SAV was flat

Change
------

The monitor notes every whole timing reference and any sample other than
blanking shown after it. A case arms a channel with ``expect_stop`` before
the unlock, and the raster's next end must then be flat blanking at the EAV
after a whole SAV of an active line, with nothing shown between them. The
check ``stop_in_reference`` fails at that end otherwise, and ``check_stop``
fails if no armed stop was seen or if ``STATUS`` reads ``UNDERRUN``. The
ports show a stop on words 1 to 3 of the SAV and one on the first active
sample alike, so the check takes that window of four samples and says so in
its messages. ``bt1120_reference_whole`` is unchanged.

The model checks that ``expect_stop`` falls inside a lock that an unlock
ends and that ``check_stop`` comes after the flush allowance and one more
line, with ``UNDERRUN`` surely 0. Its self-test holds both.

The cut ``LEAD`` values of channel 1 are taken in the order 1,720, 1,718 and
1,719, so the first puts the stop on word 2 of the SAV, one sample from the
window's start and two from its last sample. Every cut start is still run.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Old RTL
     - Mended RTL
   * - ``lock``
     - ``flat_blanking: 00000 seen while unlocked`` at the first lock (before
       the change ``flat_blanking: ab2ac``), the cut start
     - pass, ``stop_in_reference`` passes
   * - ``lock``, offset 650 (beat 9,212)
     - not run
     - ``stop_in_reference: the SAV of line 28 was flat, so the stop fell
       before it``
   * - ``lock``, offset 800 (beat 9,549)
     - not run
     - ``stop_in_reference: line 28 showed samples up to sample 462 after
       its SAV, so the stop fell after the SAV``
   * - ``lock`` with a whole start (first ``LEAD`` 1,906, lock at cycle 982,
       offset 458), stop on counter 368
     - ``bt1120_reference_whole: SAV cut after word 1 on line 28``
     - pass
   * - as above with first ``LEAD`` 1,904, stop on counter 370
     - SAV whole, ``stop_in_reference`` passes, later ``flat_blanking:
       ab2ac`` at the next cut start
     - pass

The twelve runs at both levels (``--only lock,design,bench``),
``contention``, ``field2``, ``cases.py --check`` and the model's self-test
pass.

Left unchecked
--------------

A stop that moves two samples later falls on the first active sample and
passes unnoticed, because the ports show it as a stop inside the SAV. In
this RTL ``channel_control`` counts an underrun only while the channel is
locked, and the flush reaches the video domain after the unlock, so a stop
after the SAV with an empty FIFO would not set ``UNDERRUN``. The check then
relies on the FIFO holding groups at the first active sample, which it does
in this run because the reader fills it during the horizontal blanking.
The case places the stop through the first ``LEAD`` and the queue behind
channel 2's datagram, so a change of the other channels' traffic moves it,
and the check then fails rather than passing.

Runs on the layout of run ``mend``
----------------------------------

With this case, ``signoff`` ran the bench, coverage and mutants from the
repository (``--only lock,design,bench,coverage,mutants``, four threads
each) and the gate-level simulations on run ``mend``'s netlists in its clone
(``--only lock,design,gatesim``). Bench and coverage pass at both levels,
gate simulation passes 24 of 24 items at each level, and the mutants are
those of run ``mend``: 24 of 30 in the partition and 25 of 30 at the top,
with the same survivors.
