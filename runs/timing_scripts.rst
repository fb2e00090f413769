Flat timing, forwarded clock and idle power scripts
====================================================

``signoff`` times each level on its own, with the partitions at the top
replaced by their Liberty views, and its power at the top counts each
partition with its own run. Three targets of the plan need the whole block at
once, so three project scripts measure them on the flat design: the top netlist
linked with the partition netlist as a module for each of ``u_channel0`` to
``u_channel3``, each level with its own parasitics.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Fails when
   * - ``scripts/flat_timing.tcl``
     - setup and hold WNS and TNS in every mode at the slow and fast corner,
       the worst paths into and out of the partitions, and insertion and skew
       of ``clk_core`` and ``clk_video`` over every flip-flop with the
       derates applied, with the SRAM clock pins as an offset from the
       flip-flops' mean late arrival
     - any negative slack, a clock of a mode that reaches no flip-flop, or in
       the functional mode at the slow corner an insertion over 5.1 ns (core)
       or 4.6 ns (video) or a skew over 0.7 ns or 0.5 ns
   * - ``scripts/forwarded_clock.tcl``
     - for each channel, every ``vidN_data`` bit against ``vidN_clk`` at the
       pins, rise and fall, at the slow and fast corner
     - data outside ±250 ps of the clock edge
   * - ``scripts/idle_power.sh``
     - standard-cell power of the bench runs ``idle`` and ``workload`` on the
       gate netlist, memories excluded
     - idle above 15% of the workload

Every script also fails on a missing input or tool, a crashed session, a
report it cannot read and, unless you pass ``--estimated``, a missing SPEF.
``--estimated`` marks every figure of the run as an estimate.
``scripts/flat_design.tcl`` holds the steps that the scripts share, and
``scripts/idle_power.tcl`` is the power session of ``idle_power.sh``.

Running the scripts
-------------------

The inputs are the files that ``signoff`` writes for each level's run: the
netlist ``layout/final.v`` and the parasitics ``parasitics/CORNER.spef``.
Run both levels first, and the scripts before either level is run again,
because each run empties its folder.

.. code-block:: text

   tclsh scripts/flat_timing.tcl \
     --top-netlist build/signoff/depkt/layout/final.v \
     --partition-netlist build/signoff/depkt_channel/layout/final.v \
     --top-parasitics build/signoff/depkt/parasitics \
     --partition-parasitics build/signoff/depkt_channel/parasitics \
     --out build/flat_timing

``scripts/forwarded_clock.tcl`` and ``scripts/idle_power.sh`` take the same
four inputs and ``--out``. Each script prints its progress, a summary table
and a last line ``... PASS`` or ``... FAIL``, and writes the table to
``summary.txt`` in the output folder. Other options:

.. list-table::
   :header-rows: 1

   * - Option
     - Scripts
     - Default
   * - ``--modes``
     - flat timing
     - every ``[[mode]]`` of ``signoff/depkt.toml``
   * - ``--mode``
     - forwarded clock
     - ``func``
   * - ``--corners``
     - flat timing, forwarded clock
     - ``slow,fast``
   * - ``--memory-libs``
     - all
     - ``build/depkt_channel/lib``, the SRAM Liberty with ``A_DOUT``'s limit
       in pF
   * - ``--ideal-clocks``
     - flat timing
     - off
   * - ``--idle-window``, ``--workload-window``
     - idle power
     - ``20000:60000`` and ``60000:120000`` ns
   * - ``--corner``
     - idle power
     - ``typ``
   * - ``--threads``
     - all
     - 2

With ``--ideal-clocks`` you can time a placed database before its clock tree.
The run then fails in any case, because insertion and skew are not measured.

How they measure
----------------

Each mode and corner is timed in an OpenSTA session of its own, since with
several corners loaded a generated clock's latency mixes them. The session
reads the cell and SRAM Liberty of the corner, both netlists, the top's SPEF
and the partition's SPEF once for each instance (``read_spef -path``), then the
committed SDC of the mode with ``clock_tree_built`` set, propagates every clock
and times on-chip variation.

Sign-off extracts a flat layout, and when instance names hold slashes it writes
``|`` as the SPEF divider. The hierarchical netlist stores such names with the
slash escaped, so the scripts first copy each SPEF with ``/`` as the divider
and every slash in a name escaped. The parasitics are read once, before the
SDC, because OpenSTA adds the values of a second ``read_spef`` to any net that
no timing update has reduced in between (wire capacitance doubled, and the
slow-corner WNS went from -2.64 to -6.15 ns). For the same reason the scripts
refuse an SDC that sets a port load after it asks for a clock arrival.

Each flip-flop's late and early rise arrival is read from the timer's clock
paths, with the ±5% derates applied, counted from the clock port and with the
port's driving cell that the SDC sets. Insertion is the latest late arrival.
The clock paths form one tree per clock, and a pair of flip-flops parts at the
deepest pin on both paths. The credit there is the late less the early
arrival at that pin, as the timer's common path pessimism removal gives it.
At each branching pin the latest late arrival under one branch is paired with
the earliest early arrival under another, less the pin's credit, and skew is
the worst of these, which is the worst over every pair. The report also gives
the spread (latest late less earliest early less the credit to the first
split) and the worst pair with the pin where it parts. A tree that
reconverges, flip-flops reached from both clock edges or a path tag that
cannot be read stops the check. Every flip-flop of the block is a sink here,
all of them rising-edge. Note that in an OpenSTA session
``at_mean_arrival`` of the sign-off's ``sdc.tcl`` counts the SRAM clock pins
among the registers, which moves the mean arrival that places the port
budgets by about 1 ps.

The tree figure equalled a search over all pairs on generated trees of 400 to
500 flip-flops, and the credit matched the timer's own common path credit on
1,111 setup paths of a clean layout of commit ``7903468`` to 0.000002 ns. On
that layout the new measure gave ``clk_core`` 5.394 to 5.949 ns late and
1.049 ns of skew, against the old mean-based 5.138 to 5.666 ns and 0.529 ns,
and ``clk_video`` 0.700 ns of skew against 0.309 ns. A missing parasitics
folder and a clock held at a constant each made the check fail.

For the forwarded clock, the session replaces the output delays of each
channel with 0 against ``vidN_clk`` and the clock's uncertainty with 0, and
keeps the SDC's multicycle paths, so setup and hold fall on the same edge. The
negated setup slack is then the latest data minus the earliest clock edge, and
the hold slack the earliest data minus the latest edge, with the common path
up to the output gate credited (1.78 ns at the slow corner today).

For idle power, the script writes cell models from the Liberty with Yosys
(the two clock gates, which Yosys leaves out, are written by the script), and
builds the bench around both gate netlists with Verilator. It runs ``idle``
and ``workload`` at the bench's 8.333 ns period. Each run must end in
``BENCH PASS``, and the workload must have all four channels locked and the
stream running over its window. The value-change dump of the window goes
through a pipe that cuts it at the window's end, because Verilator does not
honour ``$dumpoff``. Note that OpenSTA's ``read_vcd`` takes an identifier code
that begins with ``#`` after a vector or real value for a time step and stops
with ``stoll``, so the pipe renames such codes. The power session reads the
port loads and drivers of the functional mode and no clock from it, because a
clock on a port would run the clock network at the SDC's rate even where the
bench stops it. ``read_vcd`` needs a clock, so a virtual one is defined. The
standard-cell power is the total less the memory and pad groups of
``report_power``, and at least 95% of the pins must have activity from the
dump.

Without ``--estimated``, every script fails when the SPEF leaves out a driver
that has loads. Input ports that reach no cell (``reg_addr[1:0]`` and unused
scan inputs today) have no net to extract and are listed only.

Results on today's data
-----------------------

No routed layout or sign-off run exists yet. The figures below come from
netlists written with ``write_verilog`` from each level's
``global_route.odb`` (placed, globally routed, no clock tree), with parasitics
estimated from global routing (``estimate_parasitics -global_routing
-spef_file``), one set for all corners, and written with ``|`` as the divider
as sign-off writes them. Every figure is an estimate.

Flat timing with ideal clocks (``--ideal-clocks --estimated``), in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Worst crossing, setup
     - Worst crossing, hold
   * - func, slow
     - -2.638
     - -73.677
     - -0.735
     - -947.270
     - 2.833
     - 0.586
   * - shift, slow
     - 3.676
     - 0.000
     - -0.735
     - -947.421
     - 3.676
     - 0.586
   * - func, fast
     - -1.281
     - -26.087
     - -0.306
     - -392.708
     - 5.660
     - 0.213
   * - shift, fast
     - 5.921
     - 0.000
     - -0.306
     - -392.687
     - 5.921
     - 0.213

Every failing setup endpoint at the slow corner is either the first stage of
a synchronizer inside a partition, fed from ``clk_video`` (32, among them the
FIFO's Gray pointers, the worst ``u_output/flush_ack`` to
``u_control/u_ack_sync.stage1``), or a video pin against its forwarded clock
(80). The partition's own SDC bounds its video to core crossings with
``set_max_delay -ignore_clock_latency``, but the top's SDC bounds only core to
video, so flat timing takes these crossings as synchronous paths. Every failing hold endpoint (2,496) is an SRAM input
(``A_BM``, ``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_REN``), which the early SRAM
clock of the plan is to cover. The worst crossing paths are met:

.. code-block:: text

   setup, out of the partitions: 2.833  u_channel0/u_control/stat_concealed[1] -> u_config.reg_rdata[1]
   setup, into the partitions:   4.484  u_dispatch.u_repeater_west.disp_offset[5] -> u_channel1/u_aligner/in_half_offset[4]
   hold, into the partitions:    0.586  gen_route[2].gen_config_far.u_config_pipe.q[6] -> u_channel2/u_control/unlock_limit[5]

Insertion and skew were not measured, because no tree exists. With
propagated clocks the placed clock nets, each driven from its port, give
``clk_core`` latencies of 3.6 to 115 ns, which shows only that the limits are
applied (see below).

Forwarded clock window, data minus clock in ns, propagated clocks over the
placed nets:

.. list-table::
   :header-rows: 1

   * - Channel
     - Slow, min
     - Slow, max
     - Fast, min
     - Fast, max
   * - vid0
     - +0.063
     - +0.409
     - +0.055
     - +0.246
   * - vid1
     - -0.221
     - +0.408
     - -0.231
     - +0.272
   * - vid2
     - -0.219
     - +0.424
     - -0.231
     - +0.277
   * - vid3
     - -0.225
     - +0.439
     - -0.248
     - +0.277

Every channel fails at the slow corner and three at the fast corner. Along
the unbuffered pin row, the launch registers' clock arrives 0.02 to 0.40 ns
after the output gate, while the clock side has one delay cell of 0.99 to
1.10 ns. The ``buf_8`` that ``buffer_ports`` puts after each launch register
adds 0.16 to 0.19 ns on the data side only. The balanced line of the plan is
not built yet.

Idle power at the typical corner (``--estimated``):

.. list-table::
   :header-rows: 1

   * - Run, window
     - Standard cells (mW)
     - Memories (mW)
     - Pins with activity
   * - ``idle``, 20 to 60 us
     - 17.832
     - 0.074
     - 378,145 of 378,145
   * - ``workload``, 60 to 120 us
     - 72.357
     - 2.681
     - 378,145 of 378,145
   * - ratio
     - 24.64%
     -
     -

Idle power is 95% flip-flop internal power (16.98 mW), which comes from
their clock pins, because ``clk_core`` keeps running into every partition
while the block is idle. The ratio therefore misses 15% by a wide margin
before any clock tree is counted. The placed clock nets are driven from ports,
so the tree's own power is in neither run yet. Glitch power is not
counted, because the simulation has no cell delays.

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Lines printed, exit 1
   * - flat timing without SPEF or ``--estimated``
     - ``flat_timing: error: no top parasitics for slow (--top-parasitics
       not given); give --estimated to time without them``,
       ``FLAT TIMING FAIL``
   * - flat timing with the partition's SPEF cut after 11,999 of its 24,237
       nets, without ``--estimated``
     - ``miss: func slow: 48939 drivers without parasitics``, beside the
       slack and clock misses, ``FLAT TIMING FAIL``
   * - flat timing of the placed netlist with propagated clocks
       (``--modes func --corners slow --estimated``)
     - ``miss: func slow: clk_core insertion 115.148 ns over 5.1 ns``,
       ``miss: func slow: clk_core skew 111.521 ns over 0.7 ns``,
       ``miss: func slow: clk_video insertion 16.741 ns over 4.6 ns``,
       ``miss: func slow: clk_video skew 13.102 ns over 0.5 ns``,
       ``FLAT TIMING FAIL``
   * - forwarded clock with the partition's SPEF left out
     - ``forwarded_clock: error: no partition parasitics for slow
       (--partition-parasitics not given); give --estimated to time without
       them``, ``FORWARDED CLOCK FAIL``
   * - forwarded clock on today's data
     - ``miss: slow: channel 0 window +0.063 to +0.409 ns outside +-0.250
       ns`` and six more, ``FORWARDED CLOCK FAIL``
   * - idle power without SPEF or ``--estimated``
     - ``idle_power: error: no top parasitics at typ (no folder given); give
       --estimated to measure without them``, ``IDLE POWER FAIL``
   * - idle power with ``--idle-window 60000:90000``, past the run's end at
       69.7 us
     - ``idle_power: error: idle: the bench ended before the window closed``,
       ``IDLE POWER FAIL``
   * - idle power on today's data
     - ``idle over full load, standard cells: 24.64% (limit 15%)``,
       ``IDLE POWER FAIL``

Run times
---------

All runs used 2 threads on the flat design of 112,372 cells.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - flat timing, one mode at one corner
     - 20 to 25 s
   * - flat timing, both modes at both corners
     - 93 to 109 s
   * - forwarded clock, one corner
     - 32 to 43 s
   * - forwarded clock, both corners
     - 68 to 85 s
   * - idle power, building the gate-level simulation
     - 868 s
   * - idle power, ``idle`` run
     - 25 to 30 s
   * - idle power, ``workload`` run
     - 83 to 121 s
   * - idle power, each power session
     - about 45 s
   * - idle power in all, with the build kept
     - 198 to 263 s

The workload dump is 357 MB and the idle dump 35 MB. Both are deleted at the
end unless you pass ``--keep-vcd``.

Open points
-----------

- The top's SDC needs a bound from ``clk_video`` to ``clk_core``
  (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, as
  in the partition's SDC) before flat timing can pass. The script does not
  add constraints of its own.
- No figure here rests on a routed layout, a clock tree or extracted
  parasitics. The SPEF handling was tried on estimated SPEFs without a name
  map, not on a sign-off extraction.
- Insertion and skew are judged in the functional mode at the slow corner,
  where the plan states the targets. Other modes and corners are reported
  only. The SRAM offset has no limit and is reported only.
- The idle ratio needs the partitions' clocks stopped while idle. That is a
  design change, and the ratio must be measured again after the clock tree.
- The fast corner's memory Liberty is the kit's -55 °C view, against -40 °C
  for the cells.
- None of the scripts is called from ``make`` or listed in ``signoff/pending``
  yet.
