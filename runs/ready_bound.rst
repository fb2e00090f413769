Ingress ready after a write queue fills
========================================

The specification asks that ``s_axis_tready`` falls within four
``clk_core`` cycles of any channel's write queue filling. A write queue holds
``WQ_DEPTH`` entries, one in the head register and ``WQ_DEPTH`` - 1 in the
store, so it is full when its store count plus the head's valid bit equals
``WQ_DEPTH`` (12 in the RTL). No full flag leaves the partition. The top
learns of a full queue only through the credit loop: the queue returns one
credit for each entry written or dropped through its ``credit_return``
register, the dispatch repeater registers the return, and the credit counter
of that channel in ``payload_dispatch`` adds it. ``s_axis_tready`` is a
register that falls in the cycle after a counter reaches zero with no credit
coming back, after the skid buffer runs short of room, or while a partition
has not raised ``stat_ready``. Because every credit stands for an entry
already in flight, a counter reaches zero before the queue behind it fills.

``scripts/ready_bound.sh`` measures this at the ports. It runs the top-level
testbench unchanged inside a harness that probes each partition's write
queue by hierarchical reference, and reports every fill against
``s_axis_tready``.

Running the script
------------------

You run it from the repository root with

.. code-block:: text

   make ready-bound

or ``scripts/ready_bound.sh [RTL_FOLDER]`` to take the RTL from another
folder, such as a scratch copy. It needs Verilator, Python 3 and
``$PDK_ROOT`` for the SRAM models, and takes about 25 s (18 s of build, two
threads). Results go to ``build/ready_bound/NAME``, or to
``$READY_BOUND_WORK`` if you set it. ``READY_BOUND_TIMEOUT`` limits each run
(300 s by default).

The script writes five cases with ``tb/ready_bound/fill_cases.py`` and copies
the bench's ``backpressure`` case beside them. The fill cases reuse the
``backpressure`` pattern of ``model/cases.py``: each row head is sent well
ahead, and each row tail is sent as one burst of three-segment datagrams
around the reader's turn into that row, so that the burst meets the slot
clear that holds the coverage sets and with them the queue head. The
reference model predicts every row and counter, so the bench still checks
that no word is lost.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
   * - ``backpressure``
     - the bench's own case, channel 0 in 1080i and channel 1 in 720p
   * - ``fill0`` to ``fill3``
     - one channel each, 1080i on channels 0 and 2, 720p on channels 1 and 3
   * - ``fill_all``
     - all four channels in one run, locked 600 cycles apart so that their
       bursts seldom share the bus

The harness ``tb/ready_bound/ready_bound_tb.sv`` instantiates ``depkt_tb``
and one ``queue_fill_monitor`` per channel. Each monitor samples at the
falling edge of ``clk_core`` and reads the queue's ``count``, ``head_valid``,
``store_push``, ``store_pop`` and ``pop``. A fill is a cycle in which the
queue holds ``WQ_DEPTH`` entries after a cycle in which it held fewer. For
each fill the monitor counts the cycles until ``s_axis_tready`` is seen low,
0 when it is already low, and notes how long it had been low. A push into a
full queue that pops nothing counts as an overflow, because the store count
is only as wide as the store needs (three bits at a depth of 8) and wraps. The kit's clock gate, multiplexer and delay cells
are modelled from their Liberty functions in ``tb/ready_bound/kit_cells.sv``.

The script prints ``READY BOUND FAIL`` and exits with 1 when a run times out,
crashes, prints an RTL assertion error or does not end with ``BENCH PASS``,
when a channel report is missing or cannot be read, when a channel's queue
never fills in any run, when ``s_axis_tready`` falls more than four cycles
after a fill or is still high when the run ends, or when a queue overflows.
The run goes on past a failed RTL assertion so that the channel reports still
come out. Otherwise it prints ``READY BOUND PASS``.

Results on the RTL
------------------

The script was run on the RTL, bench and model of commit ``4a19216``. Every
run ended with ``BENCH PASS`` and no assertion error, and no queue filled, so
the script fails.

.. code-block:: text

   ready_bound:       0      0      -      -    10/12      9      0  -
   ready_bound:       1      0      -      -    10/12      9      0  -
   ready_bound:       2      0      -      -    10/12      9      0  -
   ready_bound:       3      0      -      -     8/12      9      0  -
   ready_bound: FAIL channel 0: no write queue fill in any run, deepest 10 of 12 entries
   ready_bound: FAIL channel 1: no write queue fill in any run, deepest 10 of 12 entries
   ready_bound: FAIL channel 2: no write queue fill in any run, deepest 10 of 12 entries
   ready_bound: FAIL channel 3: no write queue fill in any run, deepest 8 of 12 entries
   READY BOUND FAIL

.. list-table::
   :header-rows: 1

   * - Channel
     - Fills
     - Most cycles from a fill to ready low
     - Deepest queue
     - Longest stop of the head
     - Overflows
   * - 0
     - 0
     - none measured
     - 10 of 12
     - 9 cycles
     - 0
   * - 1
     - 0
     - none measured
     - 10 of 12
     - 9 cycles
     - 0
   * - 2
     - 0
     - none measured
     - 10 of 12
     - 9 cycles
     - 0
   * - 3
     - 0
     - none measured
     - 8 of 12
     - 9 cycles
     - 0

The queue head stops only while the coverage store cannot take another set.
During a slot clear of 10 cycles the store cannot write a merged coverage
word, its four-entry set queue fills, and the scheduler holds the head. In
these runs that stop lasts at most 9 cycles. Entries reach the queue at most
one a cycle, because the aligner takes an extra cycle for a beat that makes
two entries, so a queue that holds its head alone when the stop begins gains
at most 9 entries. At ``WQ_DEPTH`` 12 the queue therefore peaks at 10. No
queue overflowed, but a fill was never seen, so the bound is not measured and
the figure stands in ``signoff/pending`` as ``ready_bound``. Channel 3 peaks
at 8 because its 720p bursts in ``fill3`` and ``fill_all`` meet the slot
clears less squarely. Channel 1 reaches 10 only in ``backpressure``, and 8 in
``fill1``.

Results at WQ_DEPTH 8
---------------------

To see the measurement on fills, a scratch copy of the RTL had ``WQ_DEPTH``
set to 8, the plan's default and inside the accepted range, in
``depkt_pkg.sv``:

.. code-block:: text

   cp -r rtl build/rtl_depth8
   (WQ_DEPTH = 8 in build/rtl_depth8/lib/depkt_pkg.sv)
   scripts/ready_bound.sh build/rtl_depth8

Every run ended with ``BENCH PASS`` and the script passed:

.. code-block:: text

   ready_bound:       0      4      0      3      8/8      9      0  backpressure fill0 fill_all
   ready_bound:       1      5      0      3      8/8      9      0  backpressure fill1 fill_all
   ready_bound:       2      2      0      3      8/8      9      0  fill2 fill_all
   ready_bound:       3      1      0      3      8/8      9      0  fill3
   READY BOUND PASS

.. list-table::
   :header-rows: 1

   * - Channel
     - Fills
     - Most cycles from a fill to ready low
     - Fewest cycles ready was already low at a fill
     - Runs with fills
   * - 0
     - 4
     - 0
     - 3
     - ``backpressure``, ``fill0``, ``fill_all``
   * - 1
     - 5
     - 0
     - 3
     - ``backpressure``, ``fill1``, ``fill_all``
   * - 2
     - 2
     - 0
     - 3
     - ``fill2``, ``fill_all``
   * - 3
     - 1
     - 0
     - 3
     - ``fill3``

``s_axis_tready`` was low at least 3 cycles before each of the 12 fills. The
plan (section Flow control and the credit loop) expects ready to fall 1 to 2
cycles after a partition fills. The measurement shows the order reversed, as the credit loop
predicts, since the counter empties while the last entries are still in
flight. Channel 3 did not fill in ``fill_all`` (deepest 7), so the case with
all four channels fills only channels 0 to 2 together.

Failing on bad inputs
---------------------

Each bad input below is a scratch copy of the RTL of ``4a19216`` under
``build/``, run with the script as above.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Verdict and cause
   * - ``rtl_depth8_credit``
     - ``WQ_DEPTH`` 8, and the top's ``payload_dispatch`` given
       ``WQ_DEPTH + 1``, so its credit counters start at 9 and saturate at 9
     - FAIL. A ninth entry is pushed into a full queue on channels 0 and 2,
       and four runs end with ``BENCH FAIL``
   * - ``rtl_depth8_ready``
     - ``WQ_DEPTH`` 8, and ``s_axis_tready`` registered from
       ``stat_ready`` alone, without skid room or starvation
     - FAIL. Ready never falls after any of the 8 fills before the run ends
   * - ``rtl_credit``
     - ``payload_dispatch`` given ``WQ_DEPTH + 1`` at depth 12
     - FAIL, on the partition's credit assertion and on no fill. The queues
       peak at 10 as on the RTL, so the extra credit is never used up
   * - ``rtl_depth8_starved``
     - ``WQ_DEPTH`` 8, and ``s_axis_tready`` without the starvation term
     - FAIL on the top's ``ready_bound`` assertion only. Ready fell at most
       1 cycle after each of the 15 fills, inside the bound

The lines printed for ``rtl_depth8_credit``, the counter that starts one
above the queue depth:

.. code-block:: text

   ready_bound: fill0 ended in 0 s with status 0, BENCH FAIL dr8_row_samples: row F0 R1 showing 1
     sample 1264 (line word 395) expected 87358 seen 6ed81 (channel 0, 87865.094 ns), 1438 errors,
     4 channel reports
   ready_bound:   fill0 READY_OVERFLOW channel 0 cycle 8000 push into 8 of 8 entries
   ready_bound:       0      2      0      2      8/8      9      2  backpressure fill0
   ready_bound:       1      1      0      2      8/8      9      0  fill1
   ready_bound:       2      2      0      2      8/8      9      2  fill2 fill_all
   ready_bound:       3      1      0      2      8/8      9      0  fill3
   ready_bound: FAIL fill0: 1438 errors, the first [66668000] %Error: depkt_channel.sv:567: Assertion
     failed in ready_bound_tb.bench.dut.u_channel0: 'assert' failed.
   ready_bound: FAIL channel 0: 2 overflows beyond 8 entries
   ready_bound: FAIL channel 2: 2 overflows beyond 8 entries
   READY BOUND FAIL

Note that ready was still low 2 cycles before each of these fills. The extra
credit shows as an overflow, not as a late ready, because the ninth beat is
accepted before the eighth entry reaches the queue. The lines printed for
``rtl_depth8_ready``:

.. code-block:: text

   ready_bound:       0      2   1844      -      8/8      9      0  backpressure fill0
   ready_bound:       1      3  11068      -      8/8      9      0  backpressure fill1 fill_all
   ready_bound: FAIL channel 0: s_axis_tready still high when a run ended, up to 1844 cycles after a fill
   ready_bound: FAIL channel 1: s_axis_tready still high when a run ended, up to 11068 cycles after a fill
   READY BOUND FAIL

The ``rtl_depth8_starved`` copy shows that the skid buffer's room term alone
brings ready down at most 1 cycle after a fill, because the skid buffer fills
as soon as dispatch stalls. The bound then holds at the ports although the credit
term is missing, and only the RTL assertion catches the change. A missing
``$PDK_ROOT`` (``ready_bound: FAIL PDK_ROOT is not set``) and a time limit of
0.3 s (``fill2 did not finish within 0.3 s``) also made the script fail.

What the script does not cover
------------------------------

* The design as built is not measured against the bound, because no queue
  fills at ``WQ_DEPTH`` 12 with these cases. The figures on fills come from a
  scratch copy at depth 8.
* Only RTL is simulated, with zero delay. Gate netlists are not run, because
  the probes use RTL names (``u_write_queue.count`` and others) that
  synthesis flattens and renames.
* The traffic is the ``backpressure`` pattern on each channel and on all
  four. Other patterns, such as resets or unlocks during a burst, are not
  tried.
* ``fill_all`` fills no queue on channel 3 at depth 8, and its bursts are
  staggered, so four queues are never full in the same cycle.
* The fill cases are written from the reference model into the build folder
  on every run and are not kept in ``tests/cases``, whose folders are the
  bench's twelve runs.
* The three kit cell models repeat those of ``scripts/long_sim.sh``.
* The script is not called from CI or from ``scripts/signoff.sh``.
