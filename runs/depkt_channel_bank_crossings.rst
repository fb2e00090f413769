Channel partition: signals across the bank rows
===============================================

The partition stacks its memories in two bank rows of two 512x64 banks each,
and every signal between the bands north and south of a row must pass that
row. These runs found that the global router can give a row far fewer tracks
than the plan's bands need, and moved every unit that reads or writes the
banks into the bank channel.

Cause
-----

As the design plan (Floorplan) states, no vertical track crosses a bank, so a
bank row passes vertical wires only in the 69.92 um gap between its banks and
in the 5.28 um margins at the die edges, 334 tracks on Metal2 and Metal4
together. The global router reserves most of Metal2 for pin access, so with
the usual Metal2 reduction of 0.65 it offered only 16 tracks per 7.2 um
routing cell in the gap, about 155 for the row. With Metal2 reduced by only
0.15 in the gap it offered 24 per cell, 284 for the row.

The plan estimates 230 signals across the upper row and 219 across the lower
one. The RTL differs in one place that matters: the reader takes all four
64-bit read words from the scheduler, so with the plan's bands the count on
the synthesized netlist is 255 across the upper row and 434 across the lower
one.

The first run kept the aligner and write queue in the write band and let the
placer follow connectivity, which split the reader between the bank channel
and the band below the coverage row. It placed 240 signals across the upper
row and 244 across the lower one, and global routing sent the rest straight
over the banks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          125258         45353           36.21%             0 /  3 / 2916
   Metal3          221034         87544           39.61%             4 /  0 / 346
   Metal4          313105         31529           10.07%             0 /  3 / 5340
   Metal5          372516         53828           14.45%             2 /  1 / 29
   Total          1031913        218254           21.15%             6 /  7 / 8631

Of the overflow, 1,776 congested edges carried bank read data and 459 the
queue's load entries.

Fix
---

Every unit that reads or writes the banks now sits in the bank channel: the
aligner, the write queue, the scheduler, the reader and the word converter.
The write band keeps the configuration and status logic beside its pins, and
the coverage store, the FIFO and the BT.1120 output stay south of the lower
banks. Only the dispatch bus then crosses the upper row, and only the coverage
port, the converter's pixel groups and a few control bits cross the lower row.
The bank channel is 432.4 um high to hold them, against about 160 um in the
plan, and the write band shrinks to 167.8 um.

Each unit is fenced into its band during global placement. A region that only
lists its instances is ignored by the placer, as the second run showed (1,739,
2,375 and 1,389 members left outside the write, channel and south regions), so
the fences are groups. The placer treats every fence as exclusive, so three
rows along the north and south edges stay outside the fences. The fences are
dropped after global placement because the placement checker fails on them.

Metal2 is reduced by 0.15 over the whole partition and by a further 0.59 over
the cell bands, about 0.65 in all, so that the gaps keep their tracks. A
region value can only reduce a layer further, and one drawn over a memory
underflows (GRT-0114), so the south band is drawn around the coverage SRAM.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Crossings counted (upper, lower)
     - Global-route overflow
     - Core WNS after placement
   * - plan bands, no fences
     - 255, 434
     - 8,631
     - 0.369 ns
   * - reader in the bank channel, regions without groups
     - 247, 197
     - 5,265
     - 0.553 ns
   * - bank users in the bank channel, fenced
     - 148, 170
     - 0
     - 0.133 ns

The crossings are counted on the synthesized netlist before placement, for the
bands that each run intended. The runs used successive states of the RTL as it
was being written. Against the 284 tracks that the router offers in a row, the
last counts leave at least 40% spare. The moves depart from the plan's band
table and need the same review as any other change of the architecture.
Detailed routing of the gaps has not been run.
