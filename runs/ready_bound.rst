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
testbench unchanged inside a harness that stalls and probes each partition's
write queue by hierarchical reference, and reports every fill against
``s_axis_tready``.

Running the script
------------------

You run it from the repository root with

.. code-block:: text

   make ready-bound

or ``scripts/ready_bound.sh [RTL_FOLDER]`` to take the RTL from another
folder, such as a scratch copy. It needs Verilator, Python 3 and
``$PDK_ROOT`` for the SRAM models, and takes about 30 s (18 s of build, two
threads). Results go to ``build/ready_bound/NAME``, or to
``$READY_BOUND_WORK`` if you set it. ``READY_BOUND_TIMEOUT`` limits each run
(300 s by default).

The script writes six cases with ``tb/ready_bound/fill_cases.py`` and copies
the bench's ``backpressure`` case beside them. The fill cases reuse the
``backpressure`` pattern of ``model/cases.py``: each row head is sent well
ahead, and each row tail is sent as one burst of three-segment datagrams
around the reader's turn into that row. The reference model predicts every
row and counter, so the bench still checks that no word is lost.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Stalled channels
   * - ``backpressure``
     - the bench's own case, channel 0 in 1080i and channel 1 in 720p
     - none
   * - ``fill0`` to ``fill3``
     - one channel each, 1080i on channels 0 and 2, 720p on channels 1 and 3
     - the channel under test
   * - ``fill_all``
     - all four channels, locked 600 cycles apart so that their bursts
       seldom share the bus
     - all four, each on its own
   * - ``fill_together``
     - all four channels, locked in the same cycle
     - all four, and a stall of any channel holds the other three too

The harness ``tb/ready_bound/ready_bound_tb.sv`` instantiates ``depkt_tb``,
one ``queue_stall`` and one ``queue_fill_monitor`` per channel. Each monitor
samples at the falling edge of ``clk_core`` and reads the queue's ``count``,
``head_valid``, ``store_push``, ``store_pop`` and ``pop``. A fill is a cycle
in which the queue holds ``WQ_DEPTH`` entries after a cycle in which it held
fewer. For each fill the monitor counts the cycles until ``s_axis_tready`` is
seen low, 0 when it is already low, and notes how long it had been low. A
push into a full queue that pops nothing counts as an overflow, because the
store count is only as wide as the store needs and wraps. The kit's clock
gate, multiplexer and delay cells are modelled from their Liberty functions
in ``tb/ready_bound/kit_cells.sv``.

Injected stalls
---------------

With the bench's traffic alone no queue fills at a depth of 12 (see Earlier
runs without stalls), so the harness stalls the queue's consumer from outside.
``queue_stall`` forces the bank scheduler's ``set_ready`` input low
(``u_channelN.u_scheduler.set_ready``). That holds both grants, so the queue
head waits while the aligner keeps pushing entries. The force is applied and
released at the falling edge of ``clk_core``, so it covers whole cycles.

``set_ready`` low is the condition by which the RTL itself stops the head: the
coverage store's four-entry set queue is full because a clear or a coverage
read holds its port. In the RTL the longest such stop of a locked channel is
a slot clear of 10 cycles, and the runs show at most 9 cycles. The 64-cycle
full clear runs only while a channel is unlocked, when no set is accepted
and every entry is dropped. The stalls of 17 and 21 cycles below are
therefore injected, and the RTL has not been shown to produce them. The
bound is measured under injection. It is the credit loop and the top's ready
logic that are measured, and these do not depend on why the head stops.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - start
     - a cycle in which the channel's queue holds 2 or more entries, so that
       entries are still arriving
   * - end
     - after the queue has stayed full for 8 cycles, or after 200 cycles
   * - stalls per channel and run
     - at most 3, at least 2,000 cycles apart

The settings are plusargs of the bench (``+stall_channels``,
``+stall_trigger``, ``+stall_hold``, ``+stall_limit``, ``+stall_gap``,
``+stall_count`` and ``+stall_shared``), given by the script.

Every check of the bench stays on in every run, and none had to be turned
off. The limit of 200 cycles keeps a stall below the bench's own check that
ready is never low for 256 cycles with a beat offered. A stall only delays the writes of a burst by a few tens of cycles, and
the model predicts what each row shows, not when a word is written. The
delayed words are row tails, which the reader reaches later in the line. The
bench's ``backpressure_seen`` check applies to its ``backpressure`` case
alone, as in the bench.

Verdicts
--------

The script prints ``READY BOUND FAIL`` and exits with 1 when a run times out,
crashes, prints an RTL assertion error or does not end with ``BENCH PASS``,
when a channel or stall report is missing or cannot be read, when a channel's
queue does not fill in its own ``fillN`` run or in ``fill_all``, when
``s_axis_tready`` falls more than four cycles after a fill or is still high
when the run ends, when a queue overflows, or when a stall is still held at
the end of a run. The run goes on past a failed RTL assertion so that the
channel reports still come out. Otherwise it prints ``READY BOUND PASS``.

Results on the RTL
------------------

The script was run on the RTL, bench and model of commit ``a694c99``, taken
from that commit into a clean folder, with two threads:

.. code-block:: text

   ready_bound: fill_all ended in 2 s with status 0, BENCH PASS, 0 errors, 4 channel reports,
     stall mask f, 12 stalls, most queues full at once 1
   ready_bound:       0      9      0      3    12/12      9      0    9/9     21  fill0 fill_all fill_together
   ready_bound:       1      6      0      3    12/12      9      0    6/6     17  fill1 fill_all
   ready_bound:       2      8      0      3    12/12      2      0    8/8     21  fill2 fill_all fill_together
   ready_bound:       3      7      0      3    12/12      9      0    7/7     21  fill3 fill_all fill_together
   READY BOUND PASS

Every one of the seven runs ended with ``BENCH PASS`` and no assertion error.
Each of the 30 stalls filled its queue within 13 cycles of its start, and
``s_axis_tready`` had already been low for 3 cycles at each of the 30
fills.

.. list-table::
   :header-rows: 1

   * - Channel
     - Fills in ``fillN``
     - Fills in ``fill_all``
     - Fills in ``fill_together``
     - Most cycles from a fill to ready low
     - Cycles ready was already low
     - Overflows
   * - 0
     - 3
     - 3
     - 3
     - 0
     - 3
     - 0
   * - 1
     - 3
     - 3
     - 0
     - 0
     - 3
     - 0
   * - 2
     - 3
     - 3
     - 2
     - 0
     - 3
     - 0
   * - 3
     - 3
     - 3
     - 1
     - 0
     - 3
     - 0

The bound holds with ready falling 3 cycles ahead of the fill, as the credit
loop predicts: the counter empties while the last entries are still in
flight between the dispatch register and the queue. The plan (section Flow
control and the credit loop) expects ready to fall 1 to 2 cycles after a
partition fills, so the measured order is the reverse of the plan's figure.

No two queues were ever full in the same cycle, in ``fill_together`` either.
Ready falls for every channel as soon as one counter empties, so once one
queue is full the others can gain only the beats already in the skid buffer.
In ``fill_together`` channel 1 never held 2 entries during another channel's
stall and did not fill, so it is measured in its own run and in ``fill_all``
only.

Failing on bad inputs
---------------------

Each bad input below is a scratch copy of the RTL of ``a694c99`` under
``build/``, run with the script as above.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Verdict and cause
   * - ``rtl_credit``
     - ``payload_dispatch`` given ``WQ_DEPTH + 1``, so its credit counters
       start at 13 against a queue of 12
     - FAIL. A thirteenth entry is pushed into a full queue on every channel
       (13 of 12 entries), the partition's credit assertion fails, and the
       six fill runs end with ``BENCH FAIL``
   * - ``rtl_ready``
     - ``s_axis_tready`` registered from ``stat_ready`` alone, ignoring the
       credit counters and the skid buffer's room
     - FAIL. Ready is still high at the end of every run, up to 3,068 cycles
       after a fill, and every run ends with ``BENCH FAIL``
   * - ``rtl_starved``
     - ``s_axis_tready`` without the credit term, keeping the skid buffer's
       room
     - FAIL on the top's ``ready_bound`` assertion only. Ready fell at most
       1 cycle after each of the 30 fills, inside the bound

The lines printed for ``rtl_credit``:

.. code-block:: text

   ready_bound:   fill0 READY_OVERFLOW channel 0 cycle 3305 push into 12 of 12 entries
   ready_bound:       1      2      0      2    13/12      9      2    2/2     17  fill1 fill_all
   ready_bound: FAIL fill0: 12 errors, the first [27540000] %Error: depkt_channel.sv:599: Assertion
     failed in ready_bound_tb.bench.dut.u_channel0: 'assert' failed.
   ready_bound: FAIL fill0: BENCH FAIL dr8_row_samples: row F0 R0 showing 1 sample 1712 (line word
     535) expected deeb5 seen 10200 (channel 0, 64244.630 ns)
   ready_bound: FAIL channel 0: 3 overflows beyond 12 entries
   READY BOUND FAIL

Note that ready was still low 2 cycles before each of these fills. The extra
credit shows as an overflow, not as a late ready, because the thirteenth
beat is accepted before the twelfth entry reaches the queue. Without a stall
the same copy fails only on the partition's credit assertion, since the
queues then peak at 10. The lines printed for ``rtl_ready``:

.. code-block:: text

   ready_bound:       1      2   2674      -    12/12      9      0    2/2     17  fill1 fill_all
   ready_bound: FAIL channel 0: s_axis_tready still high when a run ended, up to 3068 cycles after a fill
   READY BOUND FAIL

The ``rtl_starved`` copy shows that the skid buffer's room term alone brings
ready down at most 1 cycle after a fill, because the skid buffer fills as soon as
dispatch stalls. The bound then holds at the ports although the credit term
is missing, and only the RTL assertion catches the change. A time limit of
0.3 s on the RTL of ``a694c99`` made every run fail
(``fill0 did not finish within 0.3 s``).

Two scratch copies of the script checked its own verdicts on the RTL of
``a694c99``. With no channel stalled it printed
``FAIL channel 0: its write queue never filled in fill0, deepest 10 of 12
entries over all runs`` and the same for ``fill_all`` and every channel.
With a stall that never ends it printed
``FAIL channel 0: a stall was still held when fill0 ended``, and every fill
run ended with ``BENCH FAIL dr4_ready_stall: s_axis_tready low for 256 cycles
with a beat offered``.

Earlier runs without stalls
---------------------------

The first version of the script ran the same cases without stalls, and on
the RTL of ``a694c99`` it still gives the figures below (every run
``BENCH PASS``):

.. code-block:: text

   ready_bound:       0      0      -      -    10/12      9      0  -
   ready_bound:       3      0      -      -     8/12      9      0  -
   ready_bound: FAIL channel 0: no write queue fill in any run, deepest 10 of 12 entries
   READY BOUND FAIL

The head stops only while the coverage store cannot take another set, at
most 9 cycles in these runs. Entries reach the queue at most one a cycle,
because the aligner takes an extra cycle for a beat that makes two entries,
so a queue that holds its head alone when the stop begins gains at most 9
entries and peaks at 10. On commit ``4a19216`` a scratch copy at
``WQ_DEPTH`` 8 filled every queue with the same cases, and ready was low at
least 3 cycles before each of its 12 fills.

What the script does not cover
------------------------------

* Every fill at ``WQ_DEPTH`` 12 comes from an injected stall longer than any
  that the RTL has been seen to make. Whether the RTL alone can fill a queue
  is neither shown nor ruled out.
* Only RTL is simulated, with zero delay. Gate netlists are not run, because
  the probes and the forced ``set_ready`` use RTL names that synthesis
  flattens and renames.
* The traffic is the ``backpressure`` pattern on each channel and on all
  four. Other patterns, such as resets or unlocks during a stall, are not
  tried, and a stall always begins while entries are arriving.
* No two queues are full in the same cycle in any run, so a fill of a second
  queue while the first is full is not measured.
* The longest head stop outside stalls is 2 cycles on channel 2, because its
  stalls began where its slot clears would have stopped the head.
* The fill cases are written from the reference model into the build folder
  on every run and are not kept in ``tests/cases``, whose folders are the
  bench's twelve runs.
* The three kit cell models repeat those of ``scripts/long_sim.sh``.
* The script is not called from CI or from ``scripts/signoff.sh``.
