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
       being read.
   * - 7
     - channel 2's drained flag set at once on an unlock
     - changes no output. No entry is queued while the channel is unlocked,
       and the queue empties in at most twelve cycles. A lock also waits for
       the coverage clear of 64 words and for the flush handshake, which take
       longer, so the flag is always set before it is needed.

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
``signoff/pending`` stays, now at 23 of 30 with the seven reasons above. No
proof of the equivalent survivors was attempted outside ``signoff``. The
long run is not part of CI and was not run on a netlist.
