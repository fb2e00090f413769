Partition closure: flow estimates, floorplan and electrical targets
===================================================================

This record covers the partition's runs after ``gr_margins``: why the
flow's timing did not predict sign-off, the floorplan revisions tried at
global route (runs ``p4`` to ``p7``), the flow's own electrical targets, the
per-corner wire capacitance, the clock gate copies and the two RTL changes
that the reports called for.

Flow estimate against sign-off, before
--------------------------------------

The ten worst endpoints of sign-off on the ``gr_margins`` layout were timed
again in OpenSTA sessions with only the slow corner loaded, the sign-off
constraints of the functional mode and propagated clocks, on the stage
databases of that run (script ``correlate.tcl`` in a scratch folder, not
committed). "Placement" is the placement estimate on the placed database,
"global route" the estimate after a global route of the routed stage's
input, "routed, flow" the flow's own nominal extraction of the routed
database, and "sign-off" its slow-corner extraction.

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_coverage/``)
     - Placement
     - Global route
     - Routed, flow
     - Sign-off
   * - ``merge_parity``
     - +1.564
     - +1.610
     - -2.613
     - -3.460
   * - ``merge_group[2]``
     - +1.594
     - +1.645
     - -2.597
     - -3.441
   * - ``merge_group[0]``
     - +1.586
     - +1.649
     - -2.593
     - -3.426
   * - ``merge_slot[0]``
     - +1.553
     - +1.610
     - -2.597
     - -3.425
   * - ``merge_mask[2]``
     - +1.251
     - +1.258
     - -2.602
     - -3.414
   * - ``merge_mask[1]``
     - +1.278
     - +1.336
     - -2.512
     - -3.313
   * - ``merge_mask[46]``
     - +1.516
     - +1.600
     - -2.463
     - -3.293
   * - ``merge_mask[0]``
     - +1.261
     - +1.362
     - -2.492
     - -3.290
   * - ``merge_mask[13]``
     - +1.301
     - +1.377
     - -2.488
     - -3.285
   * - ``merge_mask[4]``
     - +1.231
     - +1.403
     - -2.482
     - -3.278

Two causes account for the gap of about 5 ns.

The larger one is routing detours that no estimate saw. On the worst path
the net from ``u_coverage/_0748_`` (``nand3_1``) to ``_0749_`` spans 137 um
between its pins, and the estimate gave it 26 fF. The detailed router took
it west along Metal5 to x = 261 um, up Metal4 and back east, about 800 um,
and extraction gave 176 fF, so the ``nand3_1`` switched in 2.0 ns at the slow
corner instead of 0.44 ns. A parse of the routed DEF found 103 nets routed
more than 200 um and 2.5 times their span, 64 of them in the band under the
coverage SRAM, where 3,700 cells sat, and most of the rest on the way
through a bank row's gap: the coverage read data (360 um spans routed 1,500
to 2,450 um, through the lower row's gap) and the nets from the north pins,
which were spread along the edge, to the channel (400 um spans routed 1,200
to 1,830 um, through the upper row's gap).

The smaller one is the corner. Sign-off scales the extracted capacitance by
1.12 at the slow corner and by 0.88 at the fast one (the ``C_UNIT`` of its
SPEF files), while every flow estimate used the platform's nominal values
at every corner. This accounts for the 0.85 ns between the two routed
columns.

The weak cells on these nets (``nand3_1``, ``a22oi_1``, ``buf_1``) stayed
inside the Liberty limits (2.51 ns, 300 fF), so repair left them alone; at
2 to 3.6 ns of slew each costs 2 ns of a 8.3 ns cycle.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Flow constraints set 0.9 ns of slew and 150 fF of capacitance for
       repair (``constraints/depkt_channel.sdc``); global-route repair keeps
       a 20% margin on them
     - weak cells on 150 to 250 fF met the Liberty limits and still cost
       2 ns each
   * - Every estimate and the flow's routed extraction scale the wire
       capacitance by 1.12 at slow and 0.88 at fast
     - the sign-off extraction's corner factors
   * - North pins packed at 0.96 um over the upper row's gap
     - their nets ran up to 1,830 um for 400 um spans
   * - Coverage SRAM inside the bank channel, with the units of the
       one-cycle read loop fenced into a read band below it
     - every coverage access crossed the lower row; see the floorplan
       trials below and ``doc/plan.rst``
   * - Global route after repair routes every net again instead of
       incrementally
     - the incremental router stalled for over ten minutes on one thread
       after the larger repair
   * - Setup repair is followed by the removal of buffer chains and a
       second repair by sizing alone
     - repair strung up to 23 ``rebuffer`` cells in a row on a side path
       (2.6 ns); removing them and sizing again took placement from -0.419
       to +0.010 ns in a trial on the ``p7`` placement
   * - RTL: a registered head of the coverage set queue
     - the worst path of every placement, ``set_read_index`` through the
       4:1 entry multiplexer, the head compare and the take decision, is
       about 18 gate levels (7.5 ns at the slow corner with short wires,
       run ``p5`` placement). The head is now chosen for both outcomes of the
       take decision ahead of it. Behaviour at the ports is unchanged; an
       assertion holds the register equal to the queue entry it copies, and
       it fails on a wrong head in a scratch copy (five bench runs)
   * - RTL: the partition's root clock gate
     - idle power (``runs/idle_gate.rst``)

Floorplan trials at global route
--------------------------------

Each trial took the synthesized netlist of ``gr_margins`` through the flow
to global route with the changes above, except where noted. Figures are the
flow's own estimates at the slow corner, with the per-corner capacitance.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Placement WNS
     - Clock tree WNS
     - Global route, before and after repair
   * - ``p4``
     - coverage SRAM at the channel's centre, no read band
     - -0.388 ns
     - -1.156 ns
     - -5.957 ns, -2.045 ns, no overflow
   * - ``p5``
     - coverage SRAM under the lower row's gap, pins north, coverage band
       between it and the lower banks
     - -0.634 ns
     - -1.306 ns
     - did not converge (overflow after 40 of 50 extra iterations, -1.997
       ns on ``clk_video`` after 1,000 s); stopped
   * - ``p6``
     - coverage SRAM in the channel with a read band below it
     - -0.048 ns
     - -0.066 ns
     - -3.782 ns before repair, 0 congested edges; after repair the stage
       stopped (see below)
   * - ``p7``
     - as ``p6``, with the RTL changes and every clock gate split into leaf
       copies (45 gates into 580)
     - -0.059 ns
     - -0.174 ns
     - -8.640 ns before repair, 199 congested edges; stopped

In ``p6`` the first try of the stage stalled for over ten minutes in the
incremental route after repair (``global_route -end_incremental``) and was
stopped. The second try routed every net again after repair (2 congested
edges), but the estimate then stopped with ``EST-0005 Run global_route
before estimating parasitics for global routing``, because the diode repair
had left no routes behind. In the first full run (``closure``) the stage
then routed every net again after the diode repair, but that third route had
not ended after 30 minutes on one thread and was stopped. The stage now
routes every net once after repair and leaves the antennas to the route
stage, which repairs them after detailed routing.

In ``p7`` the gate copies added 58,000 um2 in the clock tree stage (491,594
to 549,498 um2 of cells), and the global route overflowed on 199 edges,
against none in ``p6``. The worst path was the write queue's head
multiplexer, whose select fanout ran on ``buf_1`` and ``buf_2`` cells driving
230 to 360 fF. The partition's gates were therefore left whole; the core
root gate's enable is a register, which keeps about 5 ns of the cycle after
the gate's early clock.

Run ``closure``
---------------

The partition was built from synthesis with the commit that carries the
changes above (``make FLOW_THREADS=8 depkt_channel-final``, global route
stage as in commit ``6031ac2``), and signed off with
``signoff run signoff/depkt_channel.toml -j 6 --record``.

.. code-block:: text

   flow: 145 s: clk_core: setup WNS -5.097 ns, hold WNS -0.168 ns      (global route, before repair)
   flow: 1329 s: 50 congested edges after repair
   flow: 1331 s: cells 28182, cell area 536845 um2, memory area 650899 um2, utilization 54.6%
   flow: 1332 s: clk_core: setup WNS -0.348 ns, hold WNS -0.434 ns     (global route, after repair)
   flow: 498 s: antenna repair round 1 routed

Flow estimate against sign-off, after
-------------------------------------

The ten worst endpoints of sign-off on the ``closure`` layout, timed as in
the first table. Here "global route" is a global route of the flow's
database in the scratch session without the flow's per-band Metal2
reduction and without the per-corner capacitance; the flow's own estimate
after repair, with both, was -0.348 ns on the worst endpoint.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement
     - Global route
     - Routed, flow (nominal)
     - Sign-off
   * - ``u_write_queue/head_pending0``
     - +0.219
     - +0.613
     - -0.721
     - -1.312
   * - ``u_write_queue/head_entry[38]``
     - +0.779
     - +0.983
     - -0.402
     - -0.917
   * - ``u_write_queue/head_entry[130]``
     - +1.263
     - +1.455
     - -0.324
     - -0.902
   * - ``u_write_queue/head_entry[20]``
     - +0.944
     - +1.370
     - -0.196
     - -0.749
   * - ``u_write_queue/head_entry[99]``
     - +0.652
     - +1.303
     - -0.215
     - -0.709
   * - ``u_write_queue/head_entry[94]``
     - +1.175
     - +1.249
     - -0.142
     - -0.620
   * - ``u_scheduler/g_bank[1].port_data[14]``
     - +0.420
     - +1.016
     - -0.123
     - -0.530
   * - ``u_write_queue/head_entry[35]``
     - +0.800
     - +1.012
     - -0.083
     - -0.529
   * - ``u_scheduler/g_bank[1].port_data[47]``
     - +1.108
     - +1.586
     - -0.028
     - -0.497
   * - ``u_write_queue/g_store[4].u_gate.u_cell/GATE``
     - +0.684
     - +0.016
     - +0.004
     - -0.456

The worst slack moved from -3.460 ns to -1.312 ns at sign-off, and the gap
between the flow's last estimate and sign-off from about 2.7 ns
(``gr_margins``: -0.780 against -3.460) to 0.96 ns (-0.348 against -1.312).
The aim of about 0.3 ns is not met. About 0.6 ns of what is left lies
between the flow's nominal extraction of the routed layout and sign-off's
slow-corner extraction, which the flow's estimates now carry but its
routed extraction for the views does not, and the rest comes from detailed
routing. Every path in the table is the write queue's head multiplexer
(twelve entries of about 150 bits across the channel above the coverage
SRAM) or the scheduler's bank ports fed from it. No repair runs after
detailed routing; a stage that repairs on the extracted wires (ECO) was not
run this time, because the incremental router stalled after large repairs
and a full reroute after repair made the first pass worse.

