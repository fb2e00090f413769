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

The route stage of run ``eco`` had passed with the same script; the new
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

Fixes tried
-----------

Each ran on the partition's ``global_route.odb`` of this rebuild, the
first two as full route stages, the others in scratch copies that started
from the database saved after the first repair round (eight threads):

.. list-table::
   :header-rows: 1

   * - Change
     - What happened
   * - from the second round, a diode of the flow's own at the right edge
       of each gate still over the ratio, legalized with the other cells
     - the diodes landed 20 to 49 um away and the same six pins stayed
       over; in the third round legalization moved routed cells, and the
       router stopped on their pins (DRT-0206, ``checkConnectivity``)
   * - the same, with every other cell held
     - the same six pins stayed over after the second round
   * - antenna repair on the global routes before detailed routing
       (jumpers, then diodes)
     - 56 jumpers and 94 diodes for 135 violations, after which the
       router's incremental update ran on one thread for over ten minutes
       and was stopped; with Metal2 in the bank gaps reduced by a further
       0.6, 133 violations instead of 135, so the gaps are not the main
       source
   * - a diode with its pin on the gate pin's vertical track, in the row
       below
     - legalization moved the diodes 4 to 12 um off the track, and all six
       pins stayed over
   * - a ``sg13g2_buf_8`` in front of each gate still over the ratio
       (``sg13g2_buf_1`` and ``sg13g2_buf_4`` loads upsized to it),
       legalized with every other cell held
     - 0 antenna violations and 0 router violations after one route
       (154 s), but see below

The buffer works because the long run now ends on the buffer's input,
whose gate area (0.7254 um2) is 3.2 times a flip-flop's data input
(0.2262 um2), so the same run gives a ratio of about 77, and the gate
behind it sees only the short wire from the buffer's output diffusion.

The buffer step went into the route and eco stages, and the partition was
rebuilt from its route stage with it (seven threads). The route stage
passed (six gates strengthened in round 2, 0 router violations) and the
eco stage kept its second pass (setup -0.040 ns, hold 0.000 ns on the
flow's extraction). Sign-off of that partition then failed routing and
LVS:

.. code-block:: text

   FAIL  routing  fail opens: 9 of 28928 signal nets open:
         u_fifo/g_storage[2].value[30] (u_converter/antenna_buffer25550/A on
         Metal1 at 836.240 357.002 um does not reach u_fifo/_0789_/B_N), ...
   FAIL  lvs      fail opens: 9 opens: u_aligner/net25547 is in 2 pieces, ...

The nine nets are those the step changed. They had no global-route guides,
so the detailed router left them as they were and reported nothing, and
the antenna check and the router's own count had both passed in the trial.
The step now runs inside ``global_route -start_incremental`` and
``-end_incremental``, as the eco stage's repairs do. On the same copy of
the first repair round the routed result then passed sign-off's routing
check (``--only routing``, 6 of 6 items) with one antenna pin left for the
next round (a clock buffer input on the net whose leaf buffers were
upsized).

Fix
---

The route and eco stages now share their antenna loop
(``flow/scripts/antennas.tcl``): the first round places diodes with
``repair_antennas`` as before, and each later round buffers or upsizes the
gates that are still over the ratio. The added buffer costs its delay on
those few paths, which the eco stage then repairs on the extraction.

Result
------

The partition was rebuilt once more from its route stage with the fixed
step (commit ``6c46821``, seven threads). The route stage strengthened six
gates in round 2 and finished after round 3 with 0 router violations. The
eco stage kept its second pass:

.. code-block:: text

   flow: 26 s: clk_core: setup WNS -1.198 ns, hold WNS -0.135 ns   (routed)
   flow: 831 s: pass 1: worst slack -0.133 ns, -1.198 ns before
   flow: 1320 s: pass 2: worst slack -0.029 ns, -0.133 ns before
   flow: 1670 s: pass 3: worst slack -0.059 ns, -0.029 ns before
   flow: 1670 s: wrote eco.odb from eco_pass2.odb

Sign-off of this partition (``signoff run ... -j 12 --record``) found the
routing and LVS clean, and the flow's extraction agreed with its timing to
the picosecond (setup -0.009 ns, hold -0.029 ns). Its figures are in
``runs/depkt_channel_eco.rst``, section Run ``rebuild``.

