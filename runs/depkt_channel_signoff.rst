Partition first full sign-off
=============================

This record covers the first full ``signoff`` runs of ``depkt_channel`` on a
routed layout and GDS: run ``first_pass`` (commit ``cd3daa4`` with the
working-tree fixes of ``8bae338`` for the stages that had run) and the run
before it, which found three faults of the flow. Both ran
``signoff run signoff/depkt_channel.toml -j 6`` into
``build/signoff/depkt_channel``.

Flow faults found by the earlier run
------------------------------------

The earlier run stopped in ``power`` and ``ir``, because Yosys could not read
the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\memory_clock_delay_0' because a signal with the
   same name was already created

The clock tree steps named a buffer and its output net alike. The final stage
now renames every net that shares a cell's name. The same run also showed
7,522 ``Min_Area`` markers on Metal2, 1,724 on Metal3 and 639 on Metal4: the
route and final stages ran ``extract_parasitics`` before saving, which drops
the router's patches. Both stages now save first. Its ``clocks`` check gave a
port skew in shift mode of 1.48 ns against 1.2 ns, because the video
multiplexer's test input hung on a leaf of the core tree; it now takes
``clk_core`` from the port through a buffer beside the multiplexer.

Results of run ``first_pass``
-----------------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 984 s
   PASS  ir           2 of 2 items passed
   FAIL  slack        35 of 39 items passed
           fail setup/func/slow_1p08V_125C: -3.3764 ns (at least 0), u_coverage/set_count[1]$_DFF_PN0_/Q
                to u_scheduler/g_bank[3].port_data[12]$_DFF_P_/D; 568 of 9983 endpoints miss, by 615.8 ns in all
           fail hold/func/fast_1p32V_m40C: -0.025103 ns; 2 of 9965 endpoints miss
           fail recovery/shift/slow_1p08V_125C: -0.10481 ns, rst_core_n to u_reader/address_previous[2]/RESET_B
   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 122 pins over; worst u_scheduler/_1263_/A 3.604 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 61 pins over; worst u_coverage/read_data[25]/Q 526.7 fF (at most 300)
   FAIL  clocks       11 of 13 items passed
           fail slew/func/typ_1p20V_25C: 265 ps (at most 150), u_video_reset_sync.stage1$_DFF_PN0_/CLK; 11 of 4622 pins over
   FAIL  gatesim      23 of 24 items passed
           fail final/test=registers: ... Assertion failed in depkt_tb.dut.u_dispatch.credit_limit
   FAIL  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
   SIGNOFF FAIL depkt_channel (not signed off): 23 passed; failed: mutants, gatesim, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow / typical / fast
     - -3.376 / +1.141 / +1.932 ns
   * - hold slack, fast
     - -0.025 ns
   * - clk_core mean register arrival, slow
     - 2.582 ns
   * - clock skew over registers (sign-off's measure)
     - 0.533 ns
   * - cell area, utilization
     - 493,136 um2, 53.7%
   * - static IR drop
     - 0.087% (1.04 mV), limit 2%
   * - power of the workload, typical
     - 14.46 mW (4.46 mW clock)
   * - DRC, router violations
     - 0, 0

Diagnosis
---------

Every setup miss is at the slow corner; the same paths pass by 1.1 ns at the
typical corner. They run between the coverage store below the lower bank row
and the scheduler and reader in the bank channel, or across the coverage
store's own 900 um band, and each has one or two weak cells (``nand3_1``,
``a21oi_1``, ``buf_1`` fanout buffers) driving 120 to 530 fF of routed wire.
At the slow corner their slews reach 3 to 3.6 ns, which is also the slew and
capacitance failure. Repair at global route saw these wires shorter than
routed (worst slack -1.0 ns there), and the route stage does no repair.

The gate simulation failure is a bench fault: the registers run shifts the
chains for 64 cycles, which on the partition's gate netlist really shifts and
pulses ``credit_return`` into the top's RTL credit counters. The bench now
holds both resets through the shift (commit ``d5f8f03``).

The clock slew failure is a padding buffer placed at its driver, 270 um from
the registers it clocks; padding buffers now go to the centre of their
registers. The shift-mode recovery miss is the reset bypass fanning out to
every flip-flop in 4.0 ns.

Repair on the routed database
-----------------------------

A repair stage on the routed database was tried outside the flow. With
parasitics extracted from the routed wires, ``repair_design`` and
``repair_timing`` took the worst slack from -2.496 to -0.919 ns, but the
incremental global route that should have followed stalled for over ten
minutes on one thread, at both levels. Routing every signal again from a
fresh global route instead changed the wires enough that the result was
worse than before the repair:

.. code-block:: text

   flow: 43 s: repaired on extracted wires, worst slack -0.919 ns
   flow: 926 s: 0 router violations
   flow: 939 s: clk_core: setup WNS -3.136 ns, hold WNS -0.015 ns

The stage is not in the flow.

Run ``gr_margins``
------------------

Global route now repairs slew and capacitance with 40% margins and setup
with 0.5 ns (commit ``5d43719``), and padding buffers sit at the centre of
their registers (commit ``8bae338``). The partition was rebuilt from
synthesis at the landing commit in a folder of its own and signed off with
``signoff run signoff/depkt_channel.toml -D build_dir=build/p3 --out
build/signoff/depkt_channel_p3 -j 6``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``first_pass``
     - ``gr_margins``
   * - global-route worst slack (flow estimate)
     - -1.025 ns
     - -0.780 ns
   * - setup at slow (sign-off)
     - -3.376 ns, 568 endpoints, -615.8 ns in all
     - -3.460 ns, 209 endpoints, -277.3 ns in all
   * - hold at fast
     - -0.025 ns, 2 endpoints
     - -0.077 ns, 9 endpoints (scan data pins of the coverage store)
   * - recovery in shift
     - -0.105 ns, 24 endpoints
     - passes
   * - slew over the limit at slow
     - 122 pins, worst 3.60 ns
     - 29 pins, worst 3.08 ns
   * - capacitance over the limit at slow
     - 61 pins, worst 527 fF
     - 17 pins, worst 425 fF
   * - clock-pin slew at typical
     - 11 pins, worst 265 ps
     - 8 pins, worst 174 ps
   * - gate simulation
     - registers run fails
     - passes
   * - mutants over all modules
     - 21 of 30
     - 23 of 30

The margins cut the number of failing endpoints and pins by about two
thirds, but not the worst path, ``u_coverage/set_read_index[0]`` to
``u_coverage/merge_parity``, which still crosses the coverage store's 900 um
band through a chain of fanout buffers. That path needs the coverage store's
merge logic placed tighter or pipelined, which is open.

Run ``closure``
===============

The partition was rebuilt from synthesis with the coverage SRAM inside the
bank channel, the root clock gate, the registered coverage set-queue head and
the flow changes of ``runs/depkt_channel_closure.rst`` (commit ``6031ac2``),
and signed off with ``signoff run signoff/depkt_channel.toml -j 6 --record``,
which also wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 868 s
   OPEN  electrical   13 of 19 items passed
   OPEN  slack        29 of 39 items passed
   OPEN  clocks       10 of 13 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row depkt_channel:record: remove the row
   SIGNOFF FAIL depkt_channel (not signed off): 24 passed; failed: record; open: mutants, slack, clocks, electrical

The ``record`` failure is the pending row written before ``runs/signoff.csv``
existed; the row is removed, so the next run compares against the file.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gr_margins``
     - ``closure``
   * - setup slack, slow / typical / fast
     - -3.460 / +1.237 / +1.989 ns
     - -1.312 / +1.343 / +1.962 ns
   * - failing setup endpoints, slow
     - 209
     - 49
   * - hold slack, fast
     - -0.077 ns (9 endpoints)
     - -0.181 ns (102 endpoints)
   * - slew and capacitance over the Liberty limits, slow
     - 29 and 17 pins
     - 0 and 3 pins
   * - clock-pin slew at typical, worst
     - 174 ps (8 pins)
     - 722 ps (114 pins)
   * - cell area, utilization
     - 496,364 um2, 53.8%
     - 537,667 um2, 54.65%
   * - static IR drop
     - 0.084%
     - 0.105%
   * - power of the workload, typical
     - 14.42 mW
     - 15.51 mW (5.04 mW clock)
   * - mutants, all modules / control
     - 23 / 16
     - 25 / 16
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Every setup miss is on the write queue's head multiplexer or the
scheduler's bank ports that it feeds. The hold misses are mostly scan data
pins in the write queue and coverage store, which the hold repair at global
route had met before the nets were routed again. The clock-pin slew miss is
on the gated clocks of the write queue's entries, and the port skew comes
from the dispatch input registers, which stay on the free-running clock
ahead of the root gate's tree. None of these was repaired on the routed
layout.
