Top clock groups and speed mapping
==================================

The top of run ``rebuild`` missed setup by 0.967 ns at the slow corner in
sign-off, on the loss counter's compare from ``u_parser.seq_hit[0]`` to
``u_loss.compare_distance[26]``. Two causes were read from the path:

.. code-block:: text

   launch clock at u_parser.seq_hit[0]/CLK            5.193 ns (late)
   capture clock at u_loss.compare_distance[26]/CLK   4.262 ns (early)
   clock reconvergence pessimism                      0.122 ns
   data path, 16 nand2/nand3 pairs of a ripple chain  7.882 ns

- The two registers sit side by side in the ingress cluster, but the
  clock tree split the top's ``clk_core`` sinks at their median, which
  falls inside that cluster. Their clocks met only at the tree's root
  buffer, 1.28 ns from the port, so ten levels of tree and padding lay
  apart, with the 5% derates on each side: 0.93 ns between launch and
  capture.
- Synthesis used ABC's area script, which built the 32-bit compare and the
  32-bit counters as ripple chains. The data path alone left no room at
  the slow corner.

Fixes
-----

- Each group of placement clusters gets a ``clk_core`` root buffer of its
  own (``sg13g2_buf_16``) at the centre of its sinks before the tree
  builder runs, which then builds one tree per group under it. The groups
  are the ingress and loss clusters together (284 sinks, nearly all of
  them copies of the ingress gate), each dispatch repeater, and the
  register block. A gate copy joins the cluster of the registers it
  drives. The alignment to the partitions' registers still delays the
  tree at the port, ahead of every group.
- The top is synthesized with ABC's speed script. On the synthesized
  netlists with ideal clocks and no wires, the worst path into
  ``compare_distance`` fell from 4.25 to 3.67 ns and into
  ``reorder_count`` from 5.25 to 4.34 ns, and the cell area fell by 2.7%
  (245,968 to 239,386 um²).

Trials
------

Both trials ran in scratch folders on the partition views of run
``rebuild``, at four threads. The first started from the top's
``place.odb`` of run ``rebuild`` (area-mapped) and ran the clock tree and
global route stages with the groups. The second ran every stage from the
speed-mapped netlist with the groups, the ``scan_out`` gates and the shift
delay of the test clock line (``runs/depkt_signoff.rst``). Figures are the
flow's estimates at the slow corner with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - rebuild
     - groups
     - groups and speed mapping
   * - ``clk_core`` registers at the end of the clock tree stage
     - 3.991 to 4.304 ns
     - 3.864 to 4.132 ns
     - 3.942 to 4.075 ns
   * - setup WNS / TNS at global route
     - -0.647 / -5.485 ns
     - -0.467 / -6.508 ns
     - -0.097 / -0.097 ns
   * - worst path at global route
     - loss counter compare
     - ``received_count`` increment, 0.381 ns of pessimism credited
     - ``u_parser.beat_double`` to ``u_dispatch.credit_one[3]``
   * - hold WNS at global route
     - +0.026 ns
     - +0.021 ns
     - +0.048 ns
   * - top cell area at global route
     - 402,672 um²
     - 403,013 um²
     - 392,447 um²

With the groups the loss counter's registers share their clock down to the
group's root, and sign-off's pessimism credit on the worst path rose from
0.12 to 0.38 ns. The path that is left ends on the credit counters, whose
gate ``u_credit_gate`` also feeds the repeaters' registers and so hangs on
the port ahead of the groups.

On the partition of this round
------------------------------

The same flow ran every stage of the top again in a scratch folder on the
partition that ``make signoff`` builds at commit ``a503ef0`` (die 1,391.04
um high, north strip 267.38 um), at seven threads. It first stopped in the
pins stage, because 105 west pins at 3 um did not fit beside the shorter
strip; they now stand at 2.1 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
   * - global route, after repair
     - -0.036 / -0.117 ns
     - +0.048 ns
   * - routed, extracted, before the eco stage
     - -0.570 ns
     - -0.668 ns
   * - eco, pass 1 (sizing alone)
     - -0.319 ns
     - +0.041 ns

The worst path after the eco stage is again the loss counter's compare,
from ``u_parser.seq_hit[1]`` to ``u_loss.compare_distance[29]``, now with
0.409 ns of pessimism credited and launch and capture clocks 0.09 ns apart.
Of its 7.9 ns, 1.8 ns are three fanout buffers (``sg13g2_buf_1`` and
``sg13g2_buf_2``) behind ``seq_hit[1]``, which the eco stage may not
replace by larger ones, because it sizes within a cell's footprint. The
global route stage of the top repairs setup with no margin, while the
partition's keeps 0.5 ns, and the routed layout lost 0.53 ns against it.

A trial from the same clock tree database repaired setup in the global
route stage with a margin of 0.5 ns, as the partition does, and ran the
later stages unchanged (scratch folder, seven threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, margin 0
     - Setup WNS, margin 0.5 ns
     - Hold WNS, margin 0.5 ns
   * - global route, after repair
     - -0.036 ns
     - +0.395 ns
     - +0.051 ns
   * - routed, extracted, before the eco stage
     - -0.570 ns
     - -0.162 ns
     - -0.645 ns
   * - eco, pass 1
     - -0.319 ns
     - +0.061 ns
     - +0.028 ns

The margin is not in the flow of this round's ``make signoff`` run, which
was already under way from commit ``7a676fc``; it is the next change for
the top.
