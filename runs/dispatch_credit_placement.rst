Dispatch credit path at the top
===============================

In the top of run ``eco`` the worst setup path (-1.273 ns at the slow
corner in sign-off) ran from ``u_dispatch.credit_one[2]`` to
``u_dispatch.credit_one[0]``. The logic is short: the credit check of
``beat_tag``'s channel, the send decision, and each channel's sum of its
count, the credits returned in the cycle and the credits taken. Its cells,
however, lay far apart on the routed top:

.. code-block:: text

   cell          x (um)   role
   _11558_       3693     after credit_one[2], ingress cluster
   _11582_       4801     beside the east repeater (credit_returned[2])
   _11583_       3685     back in the ingress cluster
   _11681_       3144     send
   _11682_       2008     beside the west repeater (credit_returned[0])
   _11683_       3168     back to credit_one[0]

The path crossed about 4.5 mm of wire, and its weak cells drove 150 to
280 fF (a ``sg13g2_a21oi_2`` at 153 fF with a slew of 1.05 ns). The cause
was the top's placement regions. A cell that is not a register joins the
region of the registers that it connects to, one step of connection at a
time. The first gate after each repeater's ``credit_returned`` register
touched only that register, so it joined the repeater's region, and the
next gates of the credit sum followed it. Both repeaters sit about 1.4 mm
from the ingress cluster, so every channel's credit sum was pulled out to
its repeater and back.

Fix
---

A repeater's region now takes only the cells that feed its registers
(``reader_side_clusters`` in the top's settings). Logic behind the
``credit_returned`` registers joins the cluster of the credit counters that
read it, and the register's one output wire to the ingress cluster is the
only long wire left on the path.

Trial at global route
---------------------

The top's placement, clock tree and global route stages ran in a scratch
folder on the views of the partition's run ``eco``, with the flow at commit
``c5fc20e`` (scratch run ``top_cluster``, six threads). Figures are the
flow's estimates at the slow corner, with global-route parasitics after
repair:

.. list-table::
   :header-rows: 1

   * - Item
     - run ``eco``
     - ``top_cluster``
   * - cells in the ingress region
     - 6,494
     - 6,543
   * - credit path, worst endpoint
     - -0.24 ns (``credit_one[0]``)
     - -0.04 ns (``credit_one[3]``)
   * - worst setup after placement
     - -0.151 ns
     - -0.062 ns
   * - worst setup after the clock tree
     - -0.635 ns
     - -0.169 ns
   * - worst setup and TNS at global route
     - -0.471 ns, -20.9 ns
     - -0.623 ns, -9.2 ns
   * - worst hold at global route
     - +0.049 ns
     - +0.027 ns

The credit path now starts with the 0.7 ns wire from the repeater's
register and then stays in the ingress cluster. In run ``eco`` the flow's
estimate of this path at global route (-0.24 ns) fell 1.0 ns short of
sign-off's (-1.273 ns), because the detailed router lengthened its long
wires. With the wires gone, that gap should close, but this layout has not
been routed or signed off.

The worst path at global route is now the loss counter's compare
(``u_parser.seq_hit[3]`` to ``u_loss.compare_distance[30]``, -0.623 ns), a
32-bit subtract mapped as a ripple of about 28 ``nand3``/``nand2`` stages.
Its launch clock arrives at 4.75 ns and its capture clock at 4.20 ns,
although the top's registers arrive between 4.32 and 4.64 ns without
derate: the 5% derate acts on each branch below the tree's common part,
which ends 1.2 ns from the port, and clock reconvergence pessimism removal
returns only 0.115 ns of it.

Open
----

- The top has not been rebuilt from placement with this change, so it has
  no routed or sign-off figure.
- The loss counter's compare and count paths (-0.62 ns and -0.57 ns at
  global route) need either a faster mapping of the subtract or less
  uncommon clock path. Moving the tree's alignment delay ahead of the first
  branch would make it common to every top register and return most of the
  derate through clock reconvergence pessimism removal.
