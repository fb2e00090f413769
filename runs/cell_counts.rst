Cell counts at first synthesis and the queue depth
==================================================

The partition and the top were synthesized at full size with the flow's
settings (``make depkt_channel-synth``, ``make depkt-synth``). Counts leave out
the buffers that ABC adds and the tie cells, as the specification's sizes do.
The top is counted with the four partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``WQ_DEPTH``
     - Cells
     - Planned
   * - ``depkt_channel``
     - 8
     - 14,186
     - 17,000
   * - ``depkt_channel``
     - 12
     - 15,829
     - 17,000
   * - ``depkt`` without partitions
     - 12
     - 13,314
     - 13,000
   * - block (top and four partitions)
     - 12
     - 76,630
     - 81,000

Each queue entry costs about 410 cells (1,643 cells for the four entries
from 8 to 12), so ``WQ_DEPTH`` was set to 12, the top of the accepted range,
which comes nearest to the planned partition. The partition stays about 7%
under its plan with the parameter at its limit. Nothing was padded or cut.
The deeper queue does not restate the rate, because the credit loop of about
seven cycles stays below the depth.

The top's raw count was 14,493 cells, of which 1,173 are buffers, 2 tie cells
and 4 the partition instances. The partition's write queue is the largest unit
(4,782 cells, 1,913 flip-flops); the per-unit table is in the partition's
placement record.
