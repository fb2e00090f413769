Strict antenna check of the block top
=====================================

``signoff``'s antenna check passed at both levels in run ``first_pass``, but it
reads the kit's antenna deck, which judges a gate with the strict limit of
200 only when no diode is anywhere on its net. A diode that only a higher
metal joins counts from Metal1 up, although the lower metals were etched
before it was connected. The partition's abstract also holds no antenna
values, so the top's antenna repair cannot see the gates behind the
partition's pins. ``scripts/strict_antenna.sh`` checks the merged GDS with a
stricter copy of the deck.

The script writes a run-time copy of the kit's ``antenna.drc`` into its
output folder with three edits: the diode flag is always 0, every layer's
ratio is evaluated together with the diode layer, and a net's ratio on a
layer counts as 0 once a diode of over 0.16 um² is joined at that layer or
below. It also points the deck's rule folder at the kit. It refuses a kit
deck that one of the edits no longer matches, runs KLayout in batch, and
reads the report database. It prints the markers of each rule, the number of
gates with a cumulative metal ratio of 200 or more, the number over the
allowance of 220, the worst ratio and the ten worst gates. It fails on a gate
over 220, on any marker of another rule, and when it cannot run (a missing
GDS, top cell, tool or deck, a KLayout error, a time-out after 3 hours, a
missing report, a report without the rules' categories or a marker it cannot
read). A ratio from 200 to 220 is reported and passes, as the sign-off
command's note for this kit allows.

Run on ``first_pass``
---------------------

The GDS is the top of run ``first_pass`` (``build/depkt/final/depkt.gds``,
the file that sign-off's DRC and LVS read), on one thread:

.. code-block:: text

   $ scripts/strict_antenna.sh build/depkt/final/depkt.gds depkt --out OUT --threads 1
   strict_antenna: klayout finished in 958 s
   Ant.b_Metal3       2
   Ant.b_Metal4       36
   Ant.b_Metal5       36
   Ant.b_TopMetal1    36
   Ant.b_TopMetal2    36
   gates with a metal ratio of 200 or more: 36
   gates over the allowance of 220: 18
   worst metal ratio: 1012.0
   miss: 18 gates over a metal ratio of 220
   STRICT ANTENNA FAIL

``make strict-antenna`` runs the same command on ``build/depkt/final/depkt.gds``
into ``build/own/strict_antenna`` with two threads.

Every marker is on a gate pair (the two transistors of one input), so the 36
gates are 18 inputs and the 18 over the allowance are 9. The gates were
traced to their cells in the ``first_pass`` databases of both levels. All 9
inputs over 220 are the first cell behind a partition input pin, an input
buffer or a hold delay cell in the partition's north band, on a net that the
top routes from the north strip:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Partition
     - Cell
     - Input pin
   * - 1012.0
     - ``u_channel1``
     - ``input16384`` (``sg13g2_buf_1``)
     - ``disp_keep[6]``
   * - 458.3
     - ``u_channel2``
     - ``hold19845`` (``sg13g2_dlygate4sd3_1``)
     - ``scan_in[1]``
   * - 338.1
     - ``u_channel3``
     - ``hold19845`` (``sg13g2_dlygate4sd3_1``)
     - ``scan_in[1]``
   * - 278.1
     - ``u_channel2``
     - ``hold20050`` (``sg13g2_dlygate4sd3_1``)
     - ``scan_in[0]``
   * - 275.9
     - ``u_channel1``
     - ``input16378`` (``sg13g2_buf_1``)
     - ``disp_keep[0]``
   * - 256.5
     - ``u_channel3``
     - ``hold20050`` (``sg13g2_dlygate4sd3_1``)
     - ``scan_in[0]``
   * - 235.8
     - ``u_channel3``
     - ``hold20077`` (``sg13g2_dlygate4sd3_1``)
     - ``cfg_lead[12]``
   * - 223.6
     - ``u_channel1``
     - ``input16353`` (``sg13g2_buf_1``)
     - ``disp_data[46]``
   * - 221.0
     - ``u_channel1``
     - ``input16351`` (``sg13g2_buf_1``)
     - ``disp_data[44]``

The worst net gathers a ratio of 271 on Metal4 and 738 on Metal5 before any
diode joins it. Of the 9 inputs from 200 to 220, five are further partition
inputs (``cfg_unlock_limit[4]``, ``cfg_clear`` and ``cfg_lead[5]`` in
``u_channel3``, ``disp_data[50]`` in ``u_channel1`` and ``scan_in[0]`` in
``u_channel0``), two are in the top's north strip (``hold5142`` at 202.5 and
``fanout2924`` at 200.5), and two are inside ``u_channel0``: the scan input of
``u_coverage/set_entry[1][4]`` (204.6) and a gate at (192.69, 913.32) um in
the partition whose cell the trace did not find (200.8, the only marker that
starts on Metal3).

The top misses the strict check. The fix is the one that the sign-off
command's notes give for a hardened block on this kit: an ``sg13g2_antennanp`` beside each of the
partition's inputs and beside each gate that it drives, placed before global
routing, then a new route and a new GDS of both levels (next section).

Run on the top with diodes at the partition's inputs
-----------------------------------------------------

The top flow now places an ``sg13g2_antennanp`` beside each partition input
and each gate that a partition drives. The GDS is the top built by
``make views`` from a clean checkout of commit ``8c14316`` (the partition of
run ``closure`` rebuilt, and the top on it), and ``make signoff`` ran the
check on eight threads:

.. code-block:: text

   strict_antenna: klayout finished in 1096 s
   Ant.b_Metal2       2
   Ant.b_Metal3       2
   Ant.b_Metal4       10
   Ant.b_Metal5       10
   Ant.b_TopMetal1    10
   Ant.b_TopMetal2    10
   gates with a metal ratio of 200 or more: 10
   gates over the allowance of 220: 0
   worst metal ratio: 203.4
   STRICT ANTENNA PASS

No gate is over the allowance (worst 1012 before). The ten gates from 200 to
220 are five gate pairs, all inside a partition (203.4 at 610.0, 1078.4 um
and 202.8 at 465.4, 310.2 um in the partition's coordinates); none is behind
a partition pin. They were not traced to their cells.

Memory inputs in the partition
------------------------------

Run ``gated`` failed the check with 2 gates at 259.5 inside the partition,
at (402.6, 1165.3) um in its own coordinates, which is inside line bank 0.
Tracing the gate in the partition's GDS with KLayout's netlist extraction
(GatPoly, contacts, Metal1 to Metal5 and their vias, connected in order,
probed at the gate) found one inverter input of 0.2 um² on a net with 52.08
um² of Metal2 and no Metal4 or Metal5. In the partition's database that is
``A_ADDR[4]`` of bank 0: its ``sg13g2_buf_4`` driver sits 196 um south of
the pin, climbs to Metal3 for 8 um and comes back to Metal2 for the whole
run to the pin, so on Metal2 the gate sees no diffusion. ``check_antennas``
reads the pin's Metal2 ratio as 197.5 against 200 and reports nothing,
because it leaves out the 12.2 um² of Metal2 that the memory's LEF gives as
the pin's own (``ANTENNAPARTIALMETALAREA``, 61 on the gate's 0.20085 um²).
Counted together they give 258.2; the deck reads 259.5.

The partition's antenna repair now counts that metal
(``flow/scripts/antennas.tcl``, ``strict_memory_pins``). After each
detailed route it reads ``check_antennas -verbose`` for every net that
reaches a memory input, adds each pin's own metal from the memories' LEF on
the layer and those below, and takes the layers where the rule gives no
diffusion credit. A pin over ``strict_antenna_limit`` (180 in the
partition's settings; the top sets none) gets a buffer of the antenna
buffer's size beside the pin, as the later repair rounds already did for
other gates, and the net is routed again. On run ``gated``'s routed
partition the count matched the deck:

.. list-table::
   :header-rows: 1

   * - Limit
     - Memory inputs over it (run ``gated``)
     - Deck on the same GDS
   * - 220
     - 1 (``A_ADDR[4]`` of bank 0, 258.2)
     - 1 gate pair, 259.5
   * - 200
     - 4
     - 5 gate pairs from 200.8 to 259.5
   * - 180
     - 9
     - not reported below 200

A scratch run of the step on that database buffered the 9 inputs in one
round, routed with no router violation and left the worst at 166.2.

Run ``strict`` (``make signoff`` from a clean clone of ``fe941d0``) found 48
memory inputs over 180 (worst 398.7) after the partition's first detailed
route and none after the first repair round (worst 166.2), and the eco
stage left the same. The check passes at both levels:

.. code-block:: text

   $ scripts/strict_antenna.sh .../build/depkt_channel/final/depkt_channel.gds depkt_channel --out OUT --threads 2
   strict_antenna: klayout finished in 401 s
   gates with a metal ratio of 200 or more: 0
   gates over the allowance of 220: 0
   worst metal ratio: below 200 (no marker)
   STRICT ANTENNA PASS

   make signoff (strict_antenna on build/depkt/final/depkt.gds, two threads, 1,437 s)
   worst metal ratio: below 200 (no marker)
   STRICT ANTENNA PASS

No gate in either GDS reaches 200, against 10 gates from 200 to 259.5 in
run ``gated``. The step was seen to find a bad input: on run ``gated``'s
layout it named ``A_ADDR[4]`` of bank 0, the deck's miss.

Failing on bad inputs
---------------------

Small layouts were drawn with KLayout's Python module in a build folder. Each holds a gate of 0.13 um² (GatPoly
0.13 um wide over an Activ box 1 um tall) whose poly is contacted to a square
Metal1 plate. The plate's side sets the ratio: 10 um gives 769, 5.225 um
gives 210, and 4.416 um gives 150, which stays under every limit.

.. code-block:: python

   import klayout.db as db
   layout = db.Layout()
   layout.dbu = 0.001
   top = layout.create_cell("probe")
   def box(l, d, x1, y1, x2, y2):
       top.shapes(layout.layer(l, d)).insert(db.Box(int(x1*1000), int(y1*1000), int(x2*1000), int(y2*1000)))
   for index, plate in enumerate([10.0, 4.416]):
       x = index * 30
       box(1, 0, x, 0, x + 1, 1)
       box(5, 0, x + 0.435, -0.5, x + 0.565, 2)
       box(6, 0, x + 0.41, 1.6, x + 0.59, 1.78)
       box(8, 0, x, 1.5, x + plate, 1.5 + plate)
   layout.write("probe.gds")

In the diode case the 10 um plate is joined through Via1 and Metal2 to an
Activ diode of 1 um² with its own contact and Metal1 pad. The kit's deck
passes it, and the strict copy does not.

.. list-table::
   :header-rows: 1

   * - Input
     - Lines printed
     - Exit
   * - plates of 10 and 4.416 um
     - ``worst metal ratio: 769.2``, ``miss: 1 gates over a metal ratio of
       220``, ``STRICT ANTENNA FAIL``
     - 1
   * - plate of 10 um joined to a diode only on Metal2
     - kit's deck: no marker. Strict copy: ``worst metal ratio: 769.2``,
       ``STRICT ANTENNA FAIL``
     - 1
   * - plates of 5.225 and 4.416 um
     - ``gates with a metal ratio of 200 or more: 1``, ``gates over the
       allowance of 220: 0``, ``worst metal ratio: 210.0``,
       ``STRICT ANTENNA PASS``
     - 0
   * - a GDS that does not exist
     - ``strict_antenna: error: GDS not found: ...``, ``STRICT ANTENNA FAIL``
     - 1
   * - top cell ``nosuchcell``
     - ``'source': Cell name nosuchcell not found in input layout``,
       ``strict_antenna: error: klayout stopped with status 1``,
       ``STRICT ANTENNA FAIL``
     - 1

Note that KLayout exits with 0 when the deck cannot write its report (seen
with a relative report path, which the deck takes from the input's folder).
The script therefore passes absolute paths and fails when the report is
missing or lacks the last rule's category.

Open points
-----------

- The ``first_pass`` top failed with 9 partition inputs over 220; the top
  with diodes beside the partition's inputs passes (worst 203.4). Run
  ``gated`` failed on a memory input inside the partition (259.5); run
  ``strict`` passes with no gate at 200 or more.
- The check runs outside ``signoff``; ``scripts/signoff.sh`` calls it on the
  top's GDS.
- A gate pair counts as two gates, and a net with several gates counts each
  of them. The figures are gates, not nets.
- The refusal of a changed kit deck was not seen to fail, because no changed
  deck was at hand.
- The run took 16 minutes on one thread for 190 million polygons.
