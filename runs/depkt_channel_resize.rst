Partition die, tie cells and clock leaves
=========================================

The partition of run ``rebuild`` missed three sign-off items that the
layout, not the repair, decided: utilization 55.1% against 52%, clock-pin
slew at the typical corner of 797 ps on 78 pins, and the small setup and
hold misses that the eco stage traded against each other. This round
changes the floorplan and the flow for the first two and builds the
partition again from synthesis.

Tie cells
---------

Of the 547,437 um² of cells in run ``rebuild``, 34,757 um² were tie
cells: 4,082 ``sg13g2_tiehi`` and 707 ``sg13g2_tielo``, one for every tied
input, most of them the ``RESET_B`` pins of the registers without a reset.
The floorplan stage still gives each input its own tie, and after global
placement a new step (``flow/scripts/tie_sharing.tcl``) lets each tie take
over the inputs of the ties within reach of it, nearest first, up to the
kit's fanout of 8.

.. list-table::
   :header-rows: 1

   * - Reach
     - ``sg13g2_tiehi`` kept
     - ``sg13g2_tielo`` kept
     - Area saved
   * - none (run ``rebuild``)
     - 4,082
     - 707
     - 0
   * - 20 um
     - 1,384
     - 169
     - 23,500 um²
   * - 40 um (in the flow)
     - 411
     - 62
     - 31,300 um²

Die height
----------

The die was sized from an estimate of 480,000 um² of cells. It is now
sized from the cell area measured on this floorplan, and three sizes were
tried:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Die height
     - Tie reach
     - Placed
     - Global route, before / after repair
     - Outcome
   * - 535,000 um²
     - 1,409.94 um (369 rows)
     - 20 um
     - 48.1%
     - 495,749 um² / stopped (below)
     - tie reach raised
   * - 535,000 um²
     - 1,409.94 um
     - 40 um
     - 47.7%
     - 487,716 um² / not finished
     - stopped: the placed design is under the floorplan check's 48%
   * - 510,000 um²
     - 1,379.70 um (361 rows)
     - 40 um
     - 48.8%
     - 485,223 um² / 504,195 um² (51.6%)
     - carried on to the end as a trial; about 52.1% expected after
       routing and eco
   * - 521,000 um² (in the flow)
     - 1,391.04 um (364 rows)
     - 40 um
     - 48.4%
     - 484,245 um² / 505,111 um² (51.3%)
     - run ``release``: 510,224 um² after the eco stage, 51.5%

The north strip of the top shrinks from 316.52 to 267.38 um. The width is
fixed by the block row.

Global route stop
-----------------

The first try stopped in the global route stage's slew and capacitance
repair, which reroutes each changed net incrementally:

.. code-block:: text

   [ERROR GRT-0183] Net net24803: heap underflow during 3D maze routing.

The net was made by the repair itself: a ``sg13g2_buf_8`` at (767.0,
759.8) um, just above the coverage SRAM, driving two fanout buffers at
y = 548 to 552 um below it and one beside it. All its pins lie within
27 um in x, in the middle of the SRAM's 784 um, and no vertical track
crosses the SRAM, so the incremental router found no path inside the box it
searched. A run that caught the error and routed every net again in the
same session stopped at once on GRT-0187. Neither later layout of this
round met it. The flow has no step against it: a layout that meets it
stops in this stage, and the error names the net.

Clock leaves by memory side
---------------------------

The step of the trial in ``runs/partition_clock_sides.rst`` (sibling) is
now in the clock tree stage (``flow/scripts/clock_sides.tcl``). In the
clock tree stage of run ``release`` it added 67 buffers and moved 3 leaf
buffers across, in one pass, and left no clock net with registers across a
memory.

Results
-------

Run ``release`` is ``make signoff`` from a clean checkout of commit
``7a676fc`` (``runs/depkt_signoff.rst``). The partition's flow is that of
``a503ef0``, and a scratch build of it at the same thread count gave the
same layout.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rebuild``
     - ``release``
   * - cells, tie cells (um²)
     - 547,437, 34,757
     - 510,224, 3,463 (414 ``sg13g2_tiehi``, 63 ``sg13g2_tielo``)
   * - utilization
     - 55.1%
     - 51.5%
   * - setup / hold after the eco stage, flow extraction (ns)
     - -0.009 / -0.029 (pass 2 of 3)
     - +0.085 / +0.049 (pass 1)
   * - setup / hold in sign-off (ns)
     - -0.009 / -0.029
     - +0.085 / +0.047
   * - clock-pin slew at typical
     - 797 ps on 78 pins
     - 98.6 ps, none over 150 ps
   * - antenna gates strengthened in the route stage
     - 6
     - 4
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The routed extraction before the eco stage read -0.237 ns of setup and
-0.003 ns of hold, and one eco pass met both. The partition's sign-off
verdict of the run failed only on the pending rows for setup and clock
slew, which nothing failed under any more; with them removed it passed
(``runs/signoff.csv``).

The global route stop above was met only in the first try. The flow has
no guard against it, so a future layout may meet it again.

