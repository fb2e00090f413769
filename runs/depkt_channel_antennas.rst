Partition rebuild stopped on antennas
=====================================

The partition was rebuilt from its clock tree stage with the flow
constraints that time the shift-mode output hold of ``pix_data`` and
``scan_out[1]`` on ``clk_core`` (commit ``f784d9a``), at seven threads in
the project's build folder (run ``rebuild``). Placement, the clock tree and
global route finished:

.. code-block:: text

   flow: 168 s: clk_core: setup WNS -0.523 ns, hold WNS 0.047 ns      (clock tree)
   flow: 1741 s: 50 congested edges after repair                      (global route)
   flow: 1745 s: clk_core: setup WNS -0.545 ns, hold WNS -0.437 ns
   flow: 1745 s: setup TNS -0.686 ns

The route stage then stopped after its five antenna repair rounds:

.. code-block:: text

   [INFO GRT-0012] Found 120 antenna violations.
   [INFO GRT-0015] Inserted 154 diodes.
   [INFO GRT-0012] Found 5 antenna violations.
   [INFO GRT-0015] Inserted 12 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   ...
   Error: route.tcl, 33 antenna violations remain after 5 repair rounds

So ``make views`` at the present commit stops at the partition's route
stage. The route stage of run ``eco`` passed with the same script; the new
constraints changed the hold repair before global route, and with it the
routes.

Cause
-----

A scratch copy of the route stage (eight threads, the same
``global_route.odb``) saved the database after the first repair round. The
worst pin is the ``D`` input of ``u_aligner/in_data[36]``:

.. code-block:: text

   NET net19558
     ANTENNA_12                   sg13g2_antennanp   A   817.9 1031.9
     input19558                   sg13g2_buf_1       X   847.2 1326.8
     u_aligner/in_data[36]$_DFF_P_ sg13g2_sdfrbpq_1  D   812.6 1043.3

     Layer: Metal2
       Cumulative area ratio:  245.43
       Required ratio:  200.00 (Cumulative area) (VIOLATED)
     Layer: Metal3
       Cumulative area ratio:  276.92
       Required ratio: 54480.00 (Cumulative area)

The input buffer sits in the north strip and the register south of the
upper bank row, so the net runs down the 70 um gap between banks 0 and 1
on Metal2. The
diode that repair placed lies 11 um from the register, but the router
joined it to the net on Metal3. At Metal2 the register's gate therefore
sees the whole vertical run with no diffusion on it, and at Metal3, where
the diode joins, the ratio is far inside its limit. Every later round added
one more diode that the router joined the same way. After the first round
this copy had six pins over the ratio on five nets: this register's data
input, a scan input of the converter, a buffer and a gate input in the
FIFO and the write queue, and two leaf buffer inputs of one clock net.
They were not all traced.

Two fixes tried on the way, each a full route stage, failed:

.. list-table::
   :header-rows: 1

   * - Change to the route stage
     - What happened
   * - from the second round, a diode of the flow's own at the right edge
       of each gate still over the ratio, legalized with the other cells
     - the diodes landed 20 to 49 um away and the same six pins stayed
       over; in the third round legalization moved routed cells, and the
       router stopped on their pins (DRT-0206, ``checkConnectivity``)
   * - the same, with every other cell held
     - the same six pins stayed over after the second round; the run was
       stopped

Neither is in the flow.

Open
----

The partition needs a route that keeps long vertical runs through the bank
gaps off Metal2 near a gate, or a diode that joins the gate's Metal2 piece.
The candidates are antenna repair with jumpers on the global routes before
detailed routing (``repair_antennas -jumper_only`` in the global route
stage), which moves the run to a higher layer in the guides themselves, and
Metal4 for the gap's vertical runs. Both need the global route stage again
and were not tried. Until one works, the partition's sign-off figures are
those of run ``eco``.
