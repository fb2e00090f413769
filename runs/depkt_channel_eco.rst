Repair on the routed partition
==============================

The partition of run ``closure`` missed setup by 1.312 ns at the slow corner
on 49 endpoints, all on the write queue's head multiplexer and the
scheduler's bank ports, and hold by 0.181 ns at the fast corner. Its worst
path ran through a ``sg13g2_nand2_2`` driving 359 fF with a slew of 1.76 ns
(1.29 ns of delay): a net that the detailed router lengthened, which no
repair before routing could see. The flow now has an ``eco`` stage between
``route`` and ``final`` at both levels (``flow/scripts/eco.tcl``) that
repairs on the routed wires' own extraction.

What the stage does
-------------------

Each pass extracts the routed database with the flow's rules, scaled for
each corner as sign-off scales them, and times it. On the routed ``closure``
partition this extraction gave exactly sign-off's figures (setup -1.312 ns,
TNS -15.012 ns, hold -0.181 ns), so the flow's estimate and sign-off agree
once the wires are routed. If setup or hold still misses, the pass then

- reads the extraction onto every net, with the placement estimate under it
  for the nets that the repair changes,
- repairs slew and capacitance to the flow's targets with a margin of 10%,
  then setup with a margin of 0.2 ns, then hold with the setup margin kept,
  with no gate cloning and no buffer removal,
- legalizes the moved cells incrementally, routes the changed nets globally
  with the global-route stage's layer and region settings, fills the rows,
  routes in detail and repairs antennas as the route stage does.

The stage stops after three passes, when nothing misses, or when a pass
leaves the worst slack lower than the best before it, and keeps the best
database. Every step runs in a process of its own. Run ``eco`` below kept
the last of three passes; the rule to keep the best came after the top's
first pass lost 1.2 ns (next section).

Approaches that failed on the way, each tried on a copy of the routed
``closure`` partition:

.. list-table::
   :header-rows: 1

   * - Approach
     - What happened
   * - extract in the repair's own process
     - the detailed router rejected the rewritten wires (DRT-1010,
       non-orthogonal wire)
   * - global-route estimate under the extraction
     - the routes kept in the database lack the route stage's antenna diodes
       (RSZ-0074, route to 2 pins where 3 were expected)
   * - buffer removal in setup repair
     - segmentation fault in ``rsz::UnbufferMove``, and the global router
       cannot merge two nets that only the detailed router routed (GRT-0703)
   * - full legalization after repair
     - all 28,910 cells moved by 1.4 um on average, every net was routed
       again, and the detailed router's first pass had five times the route
       stage's violations; it was stopped
   * - hold repair with no setup margin
     - two 0.9 ns delay cells on a head-entry path that also missed setup
       (trial 1 below)

Results
-------

Trials ran on copies of the routed ``closure`` partition with six threads;
the stage ran in the flow at commit ``1b25438`` (run ``eco``). Slack is the
flow's extraction at the slow corner for setup and the worst of both corners
for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair's estimate, setup / hold (ns)
     - Routed, setup / hold (ns)
     - Setup TNS (ns)
   * - ``closure`` (before)
     -
     - -1.312 / -0.181
     - -15.012
   * - trial 1, one pass, hold repair without setup margin
     - +0.044 / +0.050
     - -0.748 / -0.087
     - -2.193
   * - trial 2, a second pass on trial 1
     - -0.045 / +0.050
     - -0.148 / +0.012
     - -0.885
   * - ``eco``, pass 1
     - +0.044 / +0.050
     - -0.251 / -0.097
     - -1.319
   * - ``eco``, pass 2
     - -0.037 / +0.051
     - -0.016 / +0.003
     - -0.016
   * - ``eco``, pass 3
     - -0.042 / +0.050
     - -0.016 / +0.048
     - -0.016

Pass 1 resized 145 cells and added 216 buffers for slew and capacitance, 22
buffers and 40 resized cells for setup and 348 hold buffers; the later passes
changed under 130 cells each. The stage took 40 minutes.

The one endpoint left after pass 3 is ``core_active`` from the port
``cfg_clear``: the register is on the free-running clock, 1.2 ns ahead of the
mean register arrival that the port budget counts from, and a 0.65 ns hold
delay cell sits on the input. Repair cannot take the delay cell out, because
hold needs it.

Sign-off of run ``eco``
-----------------------

``signoff run signoff/depkt_channel.toml -j 6 --record`` on the ``eco``
partition (commit ``1b25438``; figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``closure``
     - ``eco``
   * - setup, slow / typical / fast (ns)
     - -1.312 / +1.343 / +1.962
     - +0.014 / +1.295 / +1.925
   * - hold in func, worst corner (ns)
     - -0.181 (fast, 102 endpoints)
     - +0.048 (fast)
   * - output hold in shift, slow (ns)
     - -0.205
     - -0.169 (12 of 59 endpoints, ``scan_out[1]`` and ``pix_data``)
   * - capacitance over 300 fF
     - 3 pins
     - none
   * - clock-pin slew at typical
     - 722 ps on 114 pins
     - 692 ps on 117 pins
   * - ``clk_core`` port-register skew at slow
     - 0.662 ns
     - 0.664 ns
   * - cell area, utilization
     - 537,667 um², 54.65%
     - 551,561 um², 55.3%
   * - mutants, all modules
     - 25 of 30
     - 26 of 30
   * - DRC, LVS, IR drop, antennas, equivalence, gate simulation
     - pass
     - pass (0 DRC markers, IR drop 0.106%)

The verdict is FAIL only because the pending row for capacitance had
nothing left under it; the row was removed. Slack and clocks stay open.

Shift-mode output hold
----------------------

The flow constraints cut every ``clk_core`` launch at ``pix_data`` and
``scan_out[1]``, because in the functional mode these outputs belong to
``clk_video``. In shift mode the test multiplexer clocks their registers
from ``clk_core``, and sign-off checks their output hold against it, so no
repair had seen that check. The flow constraints now cut only the setup
check of those launches and add a minimum output delay of 0 ns on
``clk_core`` to the outputs, which is the shift mode's own budget.

A trial ran one more pass of the stage with these constraints on a copy of
the ``eco`` database (scratch run ``eco_shift``), and then sign-off's slack
and electrical groups on it (``--only slack,electrical``):

.. code-block:: text

   setup/func/slow_1p08V_125C        pass 0.1791 ns, cfg_clear to core_active
   hold/func/fast_1p32V_m40C         pass 0.052229 ns
   output_hold/shift/slow_1p08V_125C pass 0.40936 ns, pix_data[14]
   hold/shift/fast_1p32V_m40C        pass 0.052215 ns
   PASS  electrical   19 of 19 items passed
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row depkt_channel:slack

Every slack item passes in both modes at every corner. The change is in the
flow constraints, which every stage reads, so the partition has not yet been
rebuilt with it from the start; run ``eco`` above is the last full run.

Run ``rebuild``
---------------

The partition was rebuilt from its clock tree stage with these
constraints, at seven and eight threads in the project's build folder. Its
route stage first stopped on antennas, and then left nine nets open with
the first form of the new antenna step (``runs/depkt_channel_antennas.rst``);
the result below is from the route stage of commit ``6c46821``. The eco
stage kept its second pass (setup -1.198 to -0.029 ns on the flow's
extraction). Sign-off with ``--record`` (twelve threads):

.. code-block:: text

   SIGNOFF OPEN depkt_channel (not signed off): 26 passed; open: slack, clocks;
   not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco``
     - ``rebuild``
   * - setup, slow
     - +0.014 ns
     - -0.009 ns on 1 endpoint (``u_reader/word_q[0]`` to a bank port
       register)
   * - hold, fast, func and shift
     - +0.048 ns
     - -0.029 ns on 2 endpoints (``u_coverage/port_mask[52]`` to a scan
       input of a bank port register)
   * - output hold in shift, slow
     - -0.169 ns (12 of 59 endpoints)
     - pass
   * - ``clk_core`` port-register skew, func slow
     - 0.664 ns
     - 0.487 ns, pass (limit 0.5 ns)
   * - clock-pin slew at typical
     - 692 ps on 117 pins
     - 797 ps on 78 pins
   * - utilization
     - 55.3%
     - 55.1% (547,437 um2 of cells)
   * - DRC, LVS, routing, IR drop, equivalence, gate simulation, mutants
     - pass
     - pass (0 markers, IR 0.105%, mutants 26 of 30)

The flow's extraction of the kept pass gave exactly sign-off's setup and
hold. The third pass met hold (+0.050 ns) but lost setup (-0.059 ns), so the
stage kept the second. The shift-mode output hold is closed by the new
constraints.

Open points
-----------

- The estimate that repair works from still misses the routed result by up
  to 0.8 ns in the first pass, because the changed nets are estimated by
  placement and the detailed router routes every net again; the passes close
  the gap.
- About 560 nets stay over the flow's capacitance target after each pass's
  repair; they were not traced.
- Setup -0.009 ns and hold -0.029 ns at the fast corner remain on three
  endpoints of run ``rebuild``; a fourth pass, or keeping the pass with the
  best sum of both misses, was not tried.
