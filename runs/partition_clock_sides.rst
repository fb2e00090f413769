Partition clock leaves across a memory
======================================

Sign-off of the partition's run ``eco`` found the clock-pin slew at the
typical corner at 692 ps against 150 ps on 117 of 4,636 register clock
pins. The worst are on the write queue entries' gated clocks. One example is
``clknet_5_16__leaf_u_write_queue/g_store[4].entry_clock``: its
``sg13g2_buf_8`` sits at (859, 745) um north of the coverage SRAM
(x 432.5 to 1217.0 um, y 616.1 to 680.5 um) and drives registers on both
sides of it, at y = 575 to 586 um and at y = 714 to 733 um. No vertical wire
can cross a memory, which blocks Metal1 to Metal4 and carries Metal5
straps, so the router takes the net round the SRAM's end. The clock tree
builder clusters sinks by distance and does not see the memory.

Trial
-----

A step after the tree is built and the wide nets are split moves the sinks
on the far side of a memory to a new ``sg13g2_buf_8`` at their centre on
that side. Three ways of feeding the new buffer were tried:

- sibling: from the leaf buffer's own input net, so that the sinks keep
  their depth in the tree (one net higher where that net already has eight
  loads),
- cousin: from a net at the same depth under the same gate whose buffer is
  already on the far side, otherwise as sibling,
- climb: working up the tree until the net that crosses is the one under
  the gate.

Each ran the partition's clock tree stage and the stock global route stage
from one copy of the partition's ``place.odb`` as the flow now builds it
(the flow constraints of commit ``f784d9a``), in scratch folders, at four
threads. A measuring script counted clock nets whose sinks
lie on both sides of a memory: on the routed ``eco`` partition it found 70,
53 of them with registers across, including the net above. Figures are the
flow's estimates with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - baseline
     - sibling
     - cousin
     - climb
   * - straddling nets / with registers across, after the tree
     - 72 / 55
     - 42 / 0
     - 42 / 0
     - 24 / 0
   * - worst register clock-pin slew at typical / pins over 150 ps
     - 1,490 ps / 85
     - 118 ps / 0
     - 118 ps / 0
     - 282 ps / 4
   * - ``clk_core`` register arrival at slow, after the tree
     - 3.113 to 3.298 ns
     - 3.160 to 3.372 ns
     - 3.152 to 3.379 ns
     - 3.364 to 3.581 ns
   * - ``clk_core`` register arrival at slow, at global route
     - 3.580 to 5.062 ns
     - 3.412 to 4.726 ns
     - 3.429 to 4.912 ns
     - 3.841 to 5.753 ns
   * - setup WNS / TNS at global route
     - -0.545 / -0.686 ns
     - -1.659 / -19.88 ns
     - -0.600 / -4.567 ns
     - -1.576 / -147.9 ns
   * - hold WNS at global route
     - -0.437 ns
     - -0.223 ns
     - -0.341 ns
     - -0.773 ns
   * - congested edges, first / final route
     - 0 / 50
     - 0 / 53
     - 9 / 44
     - 130 / 156
   * - added buffers, delay cells
     - 0, 353
     - 59, 430
     - 59, 483
     - 142, 384

Climbing moved the wire round the memory to the top of each gate's tree,
where it delays every register under the gate, and it crowded the router.
Sibling and cousin remove every register pin over the slew limit. Sibling's
setup at global route is on a data net (``u_aligner/_2128_``, a
``sg13g2_o21ai_1`` at 240 fF and 3.58 ns of slew), which repair had buffered
in the baseline. Before repair the two runs were alike (-5.46 and -5.10 ns),
so one run per variant cannot tell this from the spread between repair
runs.

Open
----

- The step is not in the flow. Sibling is the candidate; it needs a run
  through detailed routing, the eco stage and sign-off first.
- The 42 nets left that cross a memory carry only buffer inputs, whose
  slew was not measured.
- The register arrival spread at global route is 1.3 to 1.5 ns in every
  run, against about 0.2 ns after the tree, so something other than the
  straddling leaves dominates it.
