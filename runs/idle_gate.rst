Partition core clock gate for idle power
========================================

Reason
------

The idle power ratio of the first full pass (run ``first_pass``, typical
corner, sign-off parasitics of both levels) missed the specification's 15%
by more than double. ``scripts/idle_power.sh`` printed:

.. code-block:: text

   run            cells mW  memories mW     total mW   activity %
   idle            25.9841       1.9275      27.9116       100.00
   workload        70.9985      17.3520      88.3504       100.00
   idle over full load, standard cells: 36.60% (limit 15%)
   IDLE POWER FAIL

Its idle power report put 10.14 mW in flip-flops and 15.84 mW in
combinational cells, which include the clock buffers, because the power
session defines no clock on the ports. Both come from ``clk_core``, which ran
into every partition's ungated registers, clock gates and clock tree while no
stream was playing. Meeting the limit needs a gate at the root of each
partition's core tree. The RTL was frozen at commit ``5d43719``, and this
report is the reason for the change (plan, section RTL freeze).

Change
------

``depkt_channel`` gets a root clock gate (``u_core_gate``) on ``clk_core``.
The write gate, the read gate and every leaf gate of the core domain now hang
below it. Its enable is one flip-flop (``core_active``) ORed with the output
of the video reset synchronizer. The flip-flop takes ``disp_valid``,
``cfg_clear`` and a busy term from the aligner, the write queue, the
``credit_return`` register, the coverage store and ``channel_control``, whose
new ``busy`` output covers the output enable, the lock, the flush handshake
and its settling, the coverage clear and the drained flag. The gate
therefore closes one edge after the last busy cycle, and no longer hold-off
is needed. The rules are in the interface specification (section Partition
core clock gate), and the plan lists the gate with the other root gates.

Only registers that must see the first cycle of new activity stay on the
free-running clock: the ``disp_*`` input registers in ``pgroup_aligner``, the
``ENABLE``, ``FORMAT`` and ``CLEAR`` input registers and the three video
domain synchronizers in ``channel_control``, the reset synchronizers, the
register that carries the core reset into the video domain, and
``core_active``. ``pgroup_aligner``, ``channel_control`` and
``coverage_store`` take the gated clock on a new input ``clk_gated``. The
coverage SRAM keeps the port clock, because the clock tree stage gives the
memories their own branch from the port. No port of ``depkt_channel`` or
``depkt`` changed, and no constraint.

Yosys (``read_slang``, ``synth -flatten``) on the partition RTL leaves 113 of
4,623 flip-flops on the free-running clock, 98 of them the dispatch input
registers. The count leaves out the credit checker's counter, which only an
assertion reads and the flow's synthesis removes. ORFS synthesis with the
flow's settings gives 17,126 cells against 16,985 before, with one flip-flop
and one clock gate more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/depkt_channel.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items, with no bench change
   * - ``signoff run signoff/depkt.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items, ``burst`` 4,088 cycles for 4,088 words
   * - ``signoff run signoff/depkt.toml --only coverage``
     - PASS, lines 99.65%, branches 98.70%
   * - ``scripts/reset_sim.sh`` on the new RTL
     - PASS, no unknown output after reset
   * - ``scripts/ready_bound.sh`` on the old and the new RTL
     - the same table from both, and FAIL from both, because no run fills a
       write queue
   * - twelve bench runs on the old and the new RTL, every output of each
       partition and of the top sampled in every cycle of either clock
     - identical in every run

The last check was a one-off comparison and is not part of the repository.
In it every partition's gate was closed for most of the cycles in which its
channel carried no stream, for example 8,191 of 8,357 core cycles of the
``idle`` run and 19,509 of 22,136 for channel 2 in the ``window`` run. Two
faulty copies showed what the bench catches. Without ``disp_valid`` in the
enable, the first beat after an idle gap was lost, ``credit_return``
differed, and the ``window`` run failed (``BENCH FAIL dr4_ready_stall:
s_axis_tready low for 256 cycles with a beat offered``). Without
``cfg_clear`` in the enable, no output differed in any run, because no run
writes ``CLEAR`` to an idle channel whose counters or ``UNDERRUN`` are not
0. That case is a gap in the bench.

The idle power ratio was measured with ``scripts/idle_power.sh --estimated``
on synthesized netlists of both levels from ORFS synthesis, without
parasitics and without clock trees, at the typical corner. The old
partition came from the frozen RTL. The two top netlists differ only in their
source attributes. Every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Before
     - After
   * - idle, standard cells
     - 24.720
     - 13.289
   * - workload, standard cells
     - 70.984
     - 69.242
   * - idle over full load
     - 34.82%
     - 19.19%
   * - idle, partition core registers
     - 15.010 (1,224 of 17,740 clocked)
     - 5.062 (452 of 17,744 clocked)
   * - idle, partition core clock gates
     - 0.768
     - 0.016
   * - idle, top core registers
     - 8.527 (697 of 2,815 clocked)
     - 7.801 (697 of 2,815 clocked)

The ratio still misses 15%. Of the 13.3 mW left, 7.8 mW come from the top's
core registers that run on the ungated ``clk_core``, and 5.1 mW from the 452
free-running partition registers, about 4.4 mW of it from the dispatch input
registers. Gating those would need the port's ``disp_valid`` on a clock
gate's enable, which this change does not do.

Without a tree the port drives each clock net alone, so clock-pin slews come
from Liberty tables outside their range and change with the net's load. The
memories' idle power moved from 1.09 to 1.93 mW with the same activity on
their pins, and the top's registers' by about 0.7 mW. The figures with a clock tree and
parasitics will differ. The top's trunk and the partitions' free-running
branches then add to the idle power.

Script changes
--------------

``scripts/idle_power.sh`` now prints, for both runs, the power by level and
clock domain (top trunk and tree, partition trees, top and partition
registers, logic, leakage and memories), the registers whose clock moved in
the window, and the root gates that passed no edge. The power session traces
each clock from its port through buffers, inverters, clock gates and the
functional input of each clock multiplexer, and writes each root gate's rate
to ``root_gates.rpt`` in the run's folder. In the idle run after the change,
all 4 partition core root gates, the ingress gate and the 8 video root gates
passed no edge.

The split showed that the first workload dump of the new netlist had every
edge of channel 0's video clock net missing (616 of 748 partition video
registers clocked). ``read_vcd`` lost them after the real-valued changes of a
bench monitor's time variable, and a dump with those changes removed gave all
134 pins of the net their edges. The pipe that cuts the dump now drops
real-valued changes, which annotate no pin. The workload figure of the new
netlist rose from 68.479 to 69.242 mW with it, and the old netlist's figures
did not move. Runs made before this fix, ``first_pass`` among them, may carry
the same error.

The power session stops with ``the trace from PORT reaches no register``,
``no clock port PORT`` or ``N registers are clocked from neither clock
port``, and the script then fails as before. A hand-written top whose
register is clocked through an AND gate gave ``Error: ... 1 registers are
clocked from neither clock port`` and exit 1, and passed with a buffer in
its place. The script's other failure modes are unchanged.

Not run
-------

- The physical flow, and every sign-off check that needs its netlists
  (gate simulation, equivalence, structure, crossings, timing). The timing of
  the gate's enable against the gate's early clock is not measured.
- The idle power ratio on a layout with clock trees and sign-off parasitics.
- Mutants at either level, the scan shift simulation and the flat timing
  script.

Top core clock gates
====================

Reason
------

With the partition's root gate in, the estimate still missed 15%: 13.289 mW
idle against 69.242 mW, 19.19%. Of the idle power, 7.8 mW came from the
top's core registers outside the ingress gate, which ran on the ungated
``clk_core`` (697 of 2,815 clocked in the idle window), and 5.1 mW from the
partitions' free-running registers. This report is the reason for the
second change after the freeze (plan, section RTL freeze).

Change
------

``depkt`` gets two more root gates on ``clk_core``, both through the
``clock_gate`` wrapper with the test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
   * - ``u_register_gate``
     - ``config_regs`` except the port capture registers, every
       ``register_pipeline`` (configuration, status, ``CLEAR``, counter
       select and counter data routes), the loss counters' ``read_data``
     - captured request, ``busy`` or ``reg_ack``, or either of two history
       flip-flops of that term, or core reset
   * - ``u_credit_gate``
     - the credit counters with ``credit_one``, ``credit_two`` and a new
       ``credit_spent`` flag per channel, and ``credit_returned`` in both
       repeaters
     - the parser's ``beat_valid``, any ``credit_spent``, or core reset

Both enables are ORs of flip-flops and read no port, because a root gate's
clock pin can lead its registers by 2 ns. The status routes now hold a
sample between requests. A read still returns the same value, because the
register gate runs from the first cycle of each request and a route of N
stages needs only the N edges before the read. The history keeps the gate
open until a write has crossed the three stages to channel 3 when the master
drops ``reg_req`` in the cycle in which it sees ``reg_ack``. The
``stat_ready`` registers and ``s_axis_tready`` stay on ``clk_core``, because
a partition raises ``stat_ready`` after its coverage clear with no request
or credit out. A new assertion, ``credit_return_expected``, flags a credit
that returns while every channel holds all its credits, which the closed
gate would lose. The rules are in the interface specification (section Top
core clock gates).

Yosys (``read_slang``, ``proc``, ``flatten``) on the top RTL counts the core
flip-flops by clock net. Before the change 702 were on ``clk_core`` and 1,534
on the ingress gate. After it, 51 are on ``clk_core`` (the 44 port capture
registers, the 4 ``stat_ready`` registers, ``s_axis_tready`` and the 2 reset
synchronizer stages), 621 on the register gate and 36 on the credit gate.
ORFS synthesis gives 14,477 cells against 14,505 before, with 2,923
flip-flops against 2,917 and 7 clock gates against 5. The partition is
unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/depkt.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items, ``burst`` 4,088 cycles for 4,088 words
   * - ``signoff run signoff/depkt_channel.toml --only lock,design,bench``
     - PASS, 16 of 16 bench items
   * - ``signoff run signoff/depkt.toml --only coverage``
     - PASS, lines 99.65%, branches 98.73%
   * - ``scripts/reset_sim.sh`` on the new RTL
     - FAIL before simulating, on the old RTL too: Icarus cannot parse the
       ``|->`` property at line 278 of ``coverage_store.sv``. With that one
       property written as ``!a || b`` in a copy, PASS on both
   * - twelve bench runs on the old and the new RTL, the top's outputs and
       every partition port sampled in every cycle of either clock
     - identical in every run

The last two comparisons were one-off runs and are not part of the
repository. In the ``idle`` run the register gate was closed in 8,057 of
8,357 core cycles and the credit gate in 8,290. In the ``workload`` run the
figures were 17,476 and 8,623 of 17,875. Two faulty copies showed what the
comparison catches. With the credit gate's enable left without
``credit_spent``, returned credits were lost, 11 of the 12 runs differed and
stopped on ``credit_return_expected`` (``Assertion failed in
...u_dispatch.credit_return_expected``), and only ``idle`` matched. With the
history taken out of the register gate's enable, all 12 runs were identical,
because the bench drops ``reg_req`` one cycle after it samples ``reg_ack``.
That case is a gap in the bench. A short directed simulation with a master
that drops ``reg_req`` in the cycle in which it sees ``reg_ack`` (writes of
``LEAD``, ``UNLOCK_LIMIT``, ``CTRL`` and ``CLEAR`` to every channel, and reads
of ``STATUS``, ``LOCKED`` and ``WINDOW_DROPS``) gave the same 1,267 cycles on
the old and the new RTL, and the copy without the history held channel 3's
``cfg_lead`` at its old value (2,420 for 1,003) for 22 cycles, until the
next request.

The idle power ratio was measured as for the partition's gate, with
``scripts/idle_power.sh --estimated`` on ORFS netlists of both levels without
parasitics or clock trees, at the typical corner. Both runs used the same
partition netlist and the same bench. The bench had changed since the
partition's runs above, so the workload figure before this change is
70.004 mW, not 69.242 mW. Every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Before
     - After
   * - idle, standard cells
     - 13.289
     - 4.548
   * - workload, standard cells
     - 70.004
     - 61.508
   * - idle over full load
     - 18.98%
     - 7.39%
   * - idle, top core registers
     - 7.801 (697 of 2,815 clocked)
     - 0.444 (51 of 2,821 clocked)
   * - idle, partition core registers
     - 5.062 (452 of 17,796 clocked)
     - 3.681 (452 of 17,796 clocked)
   * - workload, top core registers
     - 28.150
     - 20.945

.. code-block:: text

   root gates that passed no edge             idle     workload
   top, core                                3 of 3       1 of 3
   idle over full load, standard cells: 7.39% (limit 15%)
   IDLE POWER PASS

In the workload window the register gate passed no edge, because no request
falls in it, and the credit gate passed 67.28% of the edges. The workload
power therefore also fell, by 8.5 mW. The partition registers' idle figure
moved from 5.06 to 3.68 mW with the same 452 registers clocked and the same
partition netlist. That comes from the top's clock net, whose load and thus
slew changed without a tree, and shows how loosely these estimates hold.

Not run
-------

- The physical flow and every sign-off check that needs its netlists. The
  flow's settings split only the ingress gate, so the two new gates stay
  whole, and the timing of their enables against a 2 ns lead is not
  measured.
- The idle power ratio on a layout with clock trees and sign-off
  parasitics.
- Mutants, the scan shift simulation and the crossings check. The register
  gate's history is not covered by the bench, so a mutant there can survive.

On the routed layout (run ``closure``)
--------------------------------------

``scripts/idle_power.sh`` ran on the sign-off netlists and typical-corner
parasitics of both levels of run ``closure`` (792 s, 4 threads). Every root
gate passed no edge in the idle window.

.. code-block:: text

   run            cells mW  memories mW     total mW   activity %
   idle            14.1679       1.9275      16.0954       100.00
   workload        77.9116      17.3520      95.2635       100.00
   top clock tree, core                     3.9720      12.8119
   partition clock trees, core              5.1583      17.7140
   partition registers, core                2.3428      19.2003
   idle over full load, standard cells: 18.18% (limit 15%)
   IDLE POWER FAIL

The ratio fell from 36.6% (``first_pass``) to 18.18% but misses 15%. Most of
the idle power is now in clock trees that run up to the gates: 5.16 mW in
the partitions' core trees (the branches to the free-running dispatch input
registers, the memories' branch and the root gate) and 3.97 mW in the top's
core tree, which reaches the 315 leaf copies of the ingress gate. Leaf copies
keep the gate's enable timing but leave the tree above them running while
the block is idle; a root gate ahead of the copies, or fewer copies, is the
next step.

Measured on run ``eco``
-----------------------

The same script on the sign-off netlists and parasitics of run ``eco`` (the
partition after the eco stage, the top rebuilt on it, 335 leaf copies of the
ingress gate):

.. code-block:: text

   idle_power: standard cells 14.029 mW, memories 1.927 mW, total 15.956 mW
   idle_power: standard cells 77.995 mW, memories 17.352 mW, total 95.347 mW
   top clock tree, core                     3.9080      12.7396
   partition clock trees, core              5.1305      17.7233
   partition registers, core                2.3428      19.1842
   idle over full load, standard cells: 17.99% (limit 15%)
   IDLE POWER FAIL

Every root gate passed no edge while idle. The split is as before, so the
next step is unchanged.

Measured on run ``release``
---------------------------

``make signoff`` ran ``scripts/idle_power.sh`` on the sign-off netlists and
typical-corner parasitics of both levels of run ``release`` (clean checkout
of ``7a676fc``, 617 s, 8 threads). The idle run is the bench's ``idle``
case (no stream, outputs off) over 20 to 60 us; the full load is the
sustained four-stream workload over 60 to 120 us, with all four channels
locked. The script printed every figure and then failed, because 16
drivers of the top had no parasitics: the ``scan_out`` nets of the netlist
defect of that run (``runs/depkt_signoff.rst``).

.. code-block:: text

   idle_power: standard cells 13.400 mW, memories 1.927 mW, total 15.328 mW
   idle_power: top core root gates: 305 of 305 passed no edge
   idle_power: standard cells 75.870 mW, memories 17.352 mW, total 93.222 mW
   idle_power: error: idle: 16 drivers without parasitics
   IDLE POWER FAIL

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - idle
     - full load
   * - top clock trunk, core / video
     - 0.725 / 0.262
     - 0.725 / 0.262
   * - top clock tree, core / video
     - 3.285 / 0.345
     - 11.666 / 0.856
   * - partition clock trees, core / video
     - 5.119 / 0.751
     - 17.304 / 2.951
   * - top registers, core / video
     - 0.266 / 0.070
     - 8.473 / 0.422
   * - partition registers, core / video
     - 2.347 / 0.193
     - 19.251 / 2.473
   * - logic, top / partitions
     - 0.000 / 0.000
     - 3.935 / 7.522
   * - leakage
     - 0.036
     - 0.036
   * - total
     - 13.400
     - 75.870

Idle over full load is 17.7% (limit 15%), against 17.87% in run ``rebuild``.
The top's core tree with its groups of this round draws 3.29 mW idle
against 3.71 mW before; the rest of the picture is unchanged.

Measured on run ``handoff``
---------------------------

``make signoff`` ran ``scripts/idle_power.sh`` the same way on run
``handoff`` (clean checkout of ``2b1a803``, 554 s, 8 threads). Every driver
now has parasitics, and the script ended on the ratio alone.

.. code-block:: text

   idle_power: standard cells 13.649 mW, memories 1.927 mW, total 15.576 mW
   idle_power: top core root gates: 305 of 305 passed no edge
   idle_power: standard cells 76.285 mW, memories 17.352 mW, total 93.637 mW
   idle over full load, standard cells: 17.89% (limit 15%)
   IDLE POWER FAIL

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - idle
     - full load
   * - top clock trunk, core / video
     - 0.700 / 0.258
     - 0.700 / 0.258
   * - top clock tree, core / video
     - 3.550 / 0.357
     - 12.078 / 0.849
   * - partition clock trees, core / video
     - 5.119 / 0.751
     - 17.304 / 2.951
   * - top registers, core / video
     - 0.266 / 0.070
     - 8.480 / 0.423
   * - partition registers, core / video
     - 2.347 / 0.193
     - 19.251 / 2.473
   * - logic, top / partitions
     - 0.000 / 0.000
     - 3.966 / 7.522
   * - leakage
     - 0.036
     - 0.036
   * - total
     - 13.649
     - 76.285

Idle over full load is 17.89% (limit 15%). The partition is the same layout
as in run ``release``. The top's core tree draws 0.27 mW more while idle.
This round added 34 buffers to it, which split its clock leaves wider than
500 um (``runs/top_timing_closure.rst``); their share was not measured
apart.

Measured on run ``wired``
-------------------------

``make signoff`` ran ``scripts/idle_power.sh`` the same way on run ``wired``
(clean checkout of ``0b664fd``, 548 s, six threads).

.. code-block:: text

   idle_power: standard cells 13.720 mW, memories 1.927 mW, total 15.647 mW
   idle_power: standard cells 76.171 mW, memories 17.352 mW, total 93.523 mW
   idle over full load, standard cells: 18.01% (limit 15%)
   IDLE POWER FAIL

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - idle
     - full load
   * - top clock trunk, core / video
     - 0.744 / 0.269
     - 0.744 / 0.269
   * - top clock tree, core / video
     - 3.558 / 0.365
     - 11.933 / 0.854
   * - partition clock trees, core / video
     - 5.119 / 0.751
     - 17.304 / 2.951
   * - top registers, core / video
     - 0.266 / 0.070
     - 8.487 / 0.422
   * - partition registers, core / video
     - 2.347 / 0.193
     - 19.251 / 2.473
   * - logic, top / partitions
     - 0.000 / 0.000
     - 3.930 / 7.522
   * - leakage
     - 0.036
     - 0.036
   * - total
     - 13.720
     - 76.171

Idle over full load is 18.01% (limit 15%), against 17.89% in run
``handoff``. The partition is the same layout. The top's core trunk draws
0.04 mW more and its core tree 0.01 mW more. The trunk's taps and the
top's tree now meet the partitions' real insertion
(``runs/timing_views.rst``), and the share of the delay cells added for
that was not measured apart. Every root gate passed no edge while idle.

Ingress gate at the root of its tree
------------------------------------

Reason
~~~~~~

The split of run ``wired`` above put 3.56 mW of the 13.72 mW idle in the
top's core tree, which ran up to the 303 leaf copies of the ingress gate.
The copies existed because the gate's enable read ``s_axis_tvalid``, whose
input budget leaves no room for a gate clocked about 1.8 ns ahead of its
registers (plan, section Clocks and modes). This report is the reason for
the RTL change below (plan, section RTL freeze).

Change
~~~~~~

The skid buffer's port capture registers (the word, its valid and the flag
that drops words up to the first ``tlast`` after reset; 77 flip-flops in ORFS
synthesis) move to a gate of their own, the capture gate, whose enable is
``s_axis_tvalid``, the skid buffer's busy flag or the core reset. The
ingress gate's enable loses ``s_axis_tvalid`` and now comes from flip-flops
alone; it clocks 2,041 flip-flops. The placement stage splits the capture
gate into copies of at most eight registers beside them (15 copies), and the
tree stage gives the ingress gate, and the credit gate, one copy for each
clock group instead of leaf copies. The rules are in the interface
specification (section Top core clock gates).

Checks on the RTL
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - twelve bench runs on the RTL before and after the change, the top's
       outputs and every partition port sampled in every cycle of either
       clock (a one-off Verilator trace, not in the repository)
     - identical in every run (100,424 to 347,460 lines a run)
   * - the same trace on a copy whose capture enable lacks the skid
       buffer's busy flag
     - ``gaps`` and ``burst`` fail the bench (a wrong row sample, a wrong
       ``RX_COUNT``) and their traces differ; ``idle`` is identical
   * - ``signoff run signoff/depkt.toml --only lock,design,bench,coverage,mutants``
     - bench 16 of 16, coverage pass; mutants 24 of 30 (bar 26) and the
       control draw passed. The draw moved: the mutant that survived in
       ``credit_enable`` is now drawn in the new ``ingress_enable`` and
       caught by ``burst``. The other six survivors are those listed in
       ``runs/mutants.rst``
   * - ``scripts/reset_sim.sh`` on the new RTL
     - PASS

Measured on scratch runs
~~~~~~~~~~~~~~~~~~~~~~~~

Both scratch runs rebuilt the top in a copy of run ``wired``'s build folder
on its partition (the partition's netlist, layout and views unchanged), ran
``signoff`` on the top without DRC and mutants, and then
``scripts/idle_power.sh`` on the sign-off netlists and typical-corner
parasitics of both levels. Run ``rootgate`` is commit ``ea508f2`` (the RTL
change), run ``rootgate2`` commit ``f6047d9``, which also splits the credit
gate by group and balances the port registers in the eco stage.

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - ``wired`` idle
     - ``wired`` full load
     - ``rootgate2`` idle
     - ``rootgate2`` full load
   * - top clock trunk, core / video
     - 0.744 / 0.269
     - 0.744 / 0.269
     - 0.733 / 0.269
     - 0.733 / 0.269
   * - top clock tree, core / video
     - 3.558 / 0.365
     - 11.933 / 0.854
     - 1.571 / 0.363
     - 5.662 / 0.856
   * - partition clock trees, core / video
     - 5.119 / 0.751
     - 17.304 / 2.951
     - 5.119 / 0.751
     - 17.304 / 2.951
   * - top registers, core / video
     - 0.266 / 0.070
     - 8.487 / 0.422
     - 0.266 / 0.070
     - 8.396 / 0.422
   * - partition registers, core / video
     - 2.347 / 0.193
     - 19.251 / 2.473
     - 2.347 / 0.193
     - 19.251 / 2.473
   * - logic, top / partitions
     - 0.000 / 0.000
     - 3.930 / 7.522
     - 0.000 / 0.000
     - 3.924 / 7.522
   * - total, with leakage
     - 13.720
     - 76.171
     - 11.717
     - 69.785

Idle over full load is 16.79% in run ``rootgate2`` (16.78% in run
``rootgate``) against 18.01% in run ``wired``. The idle power fell by
2.0 mW, all of it in the top's core tree, and every one of the 22 top core
root gates and gate copies passed no edge while idle. The full load fell by
6.4 mW as well, because the 303 leaf copies of the ingress gate, whose clock
pins ran in every cycle, are gone, so the ratio fell less than the idle
power. The limit needs 1.25 mW less idle power at this full load. What is
left runs while idle, by this table: the partitions' core trees up to their
root gates (5.12 mW, with the branches to the 113 free-running registers of
each partition and to its memories), the top's core tree up to its gates
(1.57 mW, with the shift-mode test clock line, which also runs in functional
mode), and the video clock trunk and trees up to the output and partition
video gates (1.38 mW). None of these was changed in this round.

The idle run of scratch run ``rootgate2`` was split further by cell, with a
one-off OpenSTA session (not in the repository) that reads the same
netlists, parasitics and idle activity as ``scripts/idle_power.tcl`` and
reproduces its group sums to 0.1 uW. Figures are for all four partitions.

.. list-table::
   :header-rows: 1

   * - Idle clock-network power
     - mW
   * - partition core trees: branches to the 113 free-running registers of
       each partition (107 cells each, 0.78 mW of them delay cells)
     - 4.052
   * - of which, by an even share of each cell among the registers below it,
       the branches to the 98 dispatch input registers of each partition
     - about 3.39
   * - partition core trees: the memories' branch
     - 0.684
   * - partition core trees: the pin up to the core root gate
     - 0.279
   * - top core tree: the spine from the ``clk_core`` pin to the group roots
     - 0.661
   * - top core tree: the groups (capture gate copies 0.284, register port
       0.155, west 0.095, east 0.091)
     - 0.625
   * - top core tree: the shift-mode test clock line
     - 0.216

The free-running dispatch input registers of the partitions and their
branches are the largest share left while idle; their own clock pins add
0.587 mW a partition in the partition registers' row (about 2.0 mW for
the 98 of all four). Putting them behind a gate that opens on
``disp_valid``, as the capture gate does for the top's port, could take up
to about 5.4 mW off the idle power, less what the new gates and the tree up
to them draw; 1.25 mW would meet the limit. It is a partition RTL change,
with a new partition layout and sign-off, and was not made in this round.

Run ``capture`` (``make signoff`` from a clean checkout of ``f6047d9``, 531 s
for this script) gave the figures of scratch run ``rootgate2`` to the last
digit: idle 11.72 mW, full load 69.80 mW, 16.79% (limit 15%), IDLE POWER
FAIL.

Dispatch gate in the partition
==============================

Reason
------

Run ``capture`` left the idle power at 16.79% of full load against 15%,
1.25 mW short (section Ingress gate at the root of its tree). Its split by
cell put 4.05 mW of the 11.72 mW in the partitions' branches to their
free-running registers, about 3.39 mW of it to the 98 dispatch input
registers of each partition, and their own clock pins drew about 2.0 mW more
in the four partitions. Those registers were left on the free-running clock
because they must take a beat in the cycle in which it arrives, which the
core root gate, with its registered enable, cannot do.

Change
------

Commit ``170d95a`` gives the aligner's 97 beat capture registers
(``disp_data``, ``disp_keep``, ``disp_start``, ``disp_lane``, ``disp_row``,
``disp_field`` and the upper ten bits of ``disp_offset``) a gate of their
own, ``u_dispatch_gate``, on ``clk_core``. Its enable is ``disp_valid``
from the pin, so it passes the edge that ends each cycle of a beat; its test
enable is ``scan_en``. The register of ``disp_valid`` stays on
``clk_core``, and the aligner reads the beat only with it, so between beats
the registers may hold the last beat. The interface specification (section
Partition core clock gate) and the plan (section Clocks and modes) say so.
Of the 113 flip-flops that Yosys counted on the free-running clock in run
``idle_gate``, 16 stay there (by subtraction; not counted again).

The gate's enable comes straight from the pin, whose budget leaves 3.08 ns
for a register beside it. The gate is not split: its registers sit together
in the aligner, and on the placement estimate at the global route stage of
scratch run ``dispatch`` its clock pin led them by about 1 ns at slow and
the enable met setup with 1.55 ns to spare and hold with 0.30 ns.

Checks
------

* ``tb/formal/aligner_quiet.sby`` (task ``kind``) now compares an aligner
  whose capture registers run on ``clk_core`` with one behind a model of the
  gate, both with dispatch data free between beats. They give the same
  ``entry_push``, ``entry_drop``, ``window_drop``, ``lock_candidate``,
  ``segment_start`` and ``busy`` in every cycle, the same entry with each
  push and the same ``segment_in_window`` with each segment start:
  k-induction at depth 8, PASS in 21 s. A scratch copy whose gate opens one
  cycle late fails it (bounded check, failed assertion at step 9).
* ``signoff`` bench, coverage and design checks of both levels pass on the
  new RTL (16 of 16 bench items, coverage 3 of 3 at each level).
* The mutant draws of both levels moved (``runs/mutants.rst``, section
  Dispatch gate).

Results
-------

Run ``gated`` (``runs/depkt_signoff.rst``, section Run ``gated``) measured
the idle power with ``scripts/idle_power.sh`` on the sign-off netlists and
extracted parasitics of both levels, at the typical corner:

.. code-block:: text

   run            cells mW  memories mW     total mW   activity %
   idle             6.6264       1.9275       8.5539       100.00
   workload        65.4033      17.3520      82.7553       100.00
   idle over full load, standard cells: 10.13% (limit 15%)
   IDLE POWER PASS

.. list-table::
   :header-rows: 1

   * - Idle, mW
     - Run ``capture``
     - Run ``gated``
   * - partition clock trees, core
     - 5.119
     - 2.073
   * - partition registers, core
     - 2.347
     - 0.333
   * - top clock tree, core
     - 1.571
     - 1.543
   * - all standard cells, idle / full load
     - 11.72 / 69.80
     - 6.63 / 65.40
   * - ratio
     - 16.79%
     - **10.13%**

While idle, 64 partition core registers take a clock edge in the window
(452 in run ``capture``), and all eight partition core root gates, the
four core root gates and the four dispatch gates, pass none. Full load
fell by 4.4 mW as well, since the capture registers now take an edge only
with a beat. The partition's own sign-off power, on its bench activity,
fell from 15.33 to 14.22 mW, and the top's from 77.97 to 73.52 mW.
