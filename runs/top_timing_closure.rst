Top timing closure on the layout of run release
================================================

This record covers two scratch runs of the top, ``top_net_names`` and
``top_trim_buf4``, and the changes of commit ``2b1a803`` that came out of
them. Both ran the top's stages from place to final on seven threads, on the
partition of run ``release`` (commit ``7a676fc``) and the top's floorplan,
pins, scan and power grid databases of that run, whose inputs these changes
leave alone. ``signoff run signoff/depkt.toml --only ...`` then judged each
routed top in a folder of its own; DRC, LVS, the bench, coverage and mutants
were not run on them.

What run release missed
-----------------------

``signoff`` on the top of run ``release`` failed these items besides the
``scan_out`` netlist defect fixed in commit ``17f2e32``:

.. list-table::
   :header-rows: 1

   * - Item
     - Run release
     - Cause found
   * - setup, functional, slow
     - -0.872 ns, ``scan_in[6]`` into ``u_channel3``; -0.250 ns,
       ``scan_in[4]``
     - the 4.2 ns scan budget at the 120 MHz functional period, across
       5.5 mm of repeated wire (2.9 ns) from the west edge
   * - setup, functional, slow
     - -0.319 ns, ``u_parser.seq_hit[1]`` to
       ``u_loss.compare_distance[29]``
     - no setup margin in the global route stage (fixed in ``17f2e32``)
   * - hold, functional, slow
     - -0.148 ns, ``u_channel0/pix_data[5]`` into its launch register
     - the flow timed the output lines without their wires (below)
   * - output hold, shift, slow
     - -0.275 ns on ``vid2_data[16]``
     - video launch registers 0.72 ns ahead of the core registers' mean
   * - output hold, functional, slow
     - -0.089 ns on ``vid2_data[16]``
     - forwarded clock centred late in its window
   * - fanout
     - 10 and 11 on five output-stage enable nets
     - ``repair_design`` buffers the enable of the 80 data gates in runs of
       ten and does not split them again
   * - clock-pin slew, typical
     - 193.7 ps on 11 pins
     - clock leaves of 1.2 to 1.4 mm (the credit gate's tree and a
       configuration pipe)
   * - constrained, shift
     - ``scan_out[1]``, ``[3]``, ``[5]``, ``[7]`` unconstrained
     - the partitions' timing views are written in functional mode and
       relate their video chain's scan pins to ``clk_video``, which shift
       mode holds low

The flow read the output lines without their wires
--------------------------------------------------

The top's clock scripts named each net that they create after the buffer that
drives it (``u_video_output0_line_0``, ``core_trunk_4``, ``test_clock_2``).
OpenSTA's parasitics reader then takes a node of such a net for a pin of the
instance of the same name:

.. code-block:: text

   [WARNING STA-1652] .../eco_pass1_timing_slow.spef line 160302, pin u_video_output0_line_0_0_1:8 not found.
   [WARNING STA-1652] .../eco_pass1_timing_slow.spef line 159363, pin core_trunk_4:22 not found.

An OpenSTA session on the eco database of run ``release``, with the flow's
own extraction, read 12 fF on ``u_video_output0_line`` where sign-off read
172.9 fF, each line buffer 0.13 ns where sign-off read 0.21 to 0.32 ns, and
hold +0.165 ns into ``u_video_output0.vid_data[5]`` where sign-off read
-0.148 ns. The eco stage therefore repaired neither that hold path nor
anything else on the lines and trunks. Each net is now named apart from its
buffer (suffix ``_net``). In run ``top_net_names`` the eco stage started from
hold -0.361 ns and left +0.047 ns.

The other fixes
---------------

- **Functional scan inputs.** The functional mode leaves setup from the core
  chains' scan inputs (bits 0, 2, 4, 6, 8, 9) out. ``scan_en`` is held at 0
  there, the RTL reads no scan input, and sign-off's equivalence and RTL
  checks prove every register's next state of the routed netlist equal to
  the RTL's with ``scan_en`` and ``test_mode`` at 0. Hold stays checked and
  shift mode times the ports. A first version cut all eleven inputs; sign-off
  then failed ``constrained`` with ``scan_in[1]``, ``[3]``, ``[5]`` and
  ``[7]`` cut in every mode, so the video chains' inputs keep their
  functional check, which they meet.
- **Shift-mode video scan outputs.** Shift mode bounds the path from each
  partition's ``scan_out[1]`` pin to its port to 20 ns, half the shift
  period. A like bound from the video chains' ``scan_in`` ports to the
  partition pins matched no path (``exceptions``: a partition input pin is
  no endpoint of the top's timing) and was dropped. The whole chain is timed
  through both netlists by the flat timing script.
- **Fanout.** After ``repair_design`` the place stage splits the loads of
  every signal net over 8 into runs along x, each behind an
  ``sg13g2_buf_4`` (16 buffers, one round).
- **Clock leaves.** Leaves whose registers spread over 500 um are split
  after the tree (34 buffers). The widest leaf left is 534 um (half
  perimeter), against 1,366 um before. A reach of 100 um had cost 0.5 ns of
  setup earlier (``runs/top_clocks.rst``); this reach touches 9 of the 25
  leaves over 200 um.
- **Shift test line.** In run ``release`` the clock tree stage put the video
  registers 0.24 ns behind the core registers' mean in shift mode, and
  sign-off read them 0.72 ns ahead. The line now aims 0.9 ns behind
  (``shift_video_delay``); the stage put them 0.806 ns behind. In run
  ``handoff`` (the same top) sign-off read the video launch registers from
  0.006 ns ahead of to 0.210 ns behind the mean at slow in shift mode; the
  worst port register there is a core one, 0.319 ns from the mean against
  1.2 ns.
- **Output lines.** Each line's root buffer now sits at the centre of its 21
  loads rather than at the output gate. The video registers' spread at the
  clock tree stage fell from 2.803 to 3.181 ns to 2.844 to 2.959 ns at slow,
  and each channel's data spread at the pins from 0.438 to 0.462 ns to
  0.369 to 0.426 ns.
- **Forwarded clock trim.** With the centred lines and two ``sg13g2_buf_1``
  trims (run ``top_net_names``) the data came 0.036 to 0.049 ns early
  against the window's centre on every channel: output hold -0.0095 ns on
  ``vid1_data[16]`` and output setup +0.063 ns at slow. One
  ``sg13g2_buf_4`` replaces the two (run ``top_trim_buf4``).

Trim cells against the Liberty
------------------------------

The shift in the clock's rising edge that each trim gives against two
``sg13g2_buf_1`` was read from the kit's slow and fast Liberty tables, with
the delay cell ``sg13g2_dlygate4sd1_1`` ahead and the output buffer's 5.3 fF
behind (a short script interpolating the tables; not committed):

.. list-table::
   :header-rows: 1

   * - After the delay cell
     - Slow
     - Fast
   * - ``sg13g2_buf_4``
     - -0.058 ns
     - -0.025 ns
   * - ``sg13g2_buf_8``
     - -0.050 ns
     - -0.021 ns
   * - ``sg13g2_inv_1``, ``sg13g2_inv_8``
     - -0.022 ns
     - -0.010 ns
   * - ``sg13g2_dlygate4sd2_1`` in place of the delay cell, one
       ``sg13g2_buf_1``
     - -0.010 ns
     - +0.002 ns

Run ``top_trim_buf4`` bore out the first row: output setup fell from +0.063
to +0.006 ns and output hold rose from -0.0095 to +0.060 ns. The trim step
now also accepts inverters. A third scratch run, ``top_trim_inverters``
(the same stages with ``sg13g2_inv_1`` and ``sg13g2_inv_8`` as the trim,
started after commit ``2b1a803``), gave output setup +0.028 ns on
``vid2_data[3]`` and output hold +0.017 ns on ``vid1_data[16]`` at slow
(``signoff --only slack``; the table predicted about +0.041 and +0.025 ns).
It centres the window better than ``sg13g2_buf_4`` (worst side +0.017
against +0.006 ns), but it is not in the flow: the clean-checkout run of
``2b1a803`` was already under way with ``sg13g2_buf_4``.

Figures
-------

Sign-off of the top, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Item
     - Run release
     - top_net_names
     - top_trim_buf4
   * - setup, functional
     - -0.872 ns
     - +0.065 ns
     - +0.106 ns
   * - output setup, functional (window, late side)
     - passes
     - +0.063 ns
     - +0.006 ns
   * - hold, functional
     - -0.148 ns
     - +0.075 ns
     - +0.069 ns (+0.013 ns at fast)
   * - output hold, functional (window, early side)
     - -0.089 ns
     - -0.0095 ns
     - +0.060 ns
   * - output hold, shift
     - -0.275 ns
     - +0.363 ns
     - +0.373 ns
   * - clock-pin slew, typical
     - 193.7 ps, 11 pins over
     - 122.5 ps
     - 120.8 ps
   * - fanout
     - 5 pins over
     - none over
     - none over
   * - structure, equivalence, RTL, constrained, exceptions
     - fail (netlist defect, shift outputs)
     - pass
     - pass

The forwarded clock report (``scripts/forwarded_clock.tcl``) on run
``top_trim_buf4``, with the partition of run ``release``:

.. code-block:: text

   vid0     slow    3.460 / 3.830  vid0_data[9] at 3.371  vid0_data[10] at 3.948  -0.151  +0.233  +0.017  pass
   vid1     slow    3.487 / 3.860  vid1_data[9] at 3.398  vid1_data[0] at 3.992   -0.179  +0.222  +0.028  pass
   vid2     slow    3.382 / 3.743  vid2_data[9] at 3.293  vid2_data[3] at 3.888   -0.180  +0.234  +0.016  pass
   vid3     slow    3.378 / 3.739  vid3_data[9] at 3.288  vid3_data[12] at 3.822  -0.163  +0.197  +0.053  pass
   vid0     fast    1.378 / 1.526  vid0_data[9] at 1.342  vid0_data[10] at 1.567  -0.064  +0.087  +0.163  pass

Flat timing (``scripts/flat_timing.tcl``) on run ``top_net_names`` still
fails: ``clk_core`` insertion 4.814 to 6.275 ns with skew 1.461 ns,
``clk_video`` skew 0.864 ns, setup -0.212 ns in functional mode and hold
-0.072 ns in shift at slow (run ``release``: 6.499 ns, 1.822 ns, 0.868 ns,
-0.676 ns and -0.776 ns).

The top's Liberty
-----------------

``write_timing_model`` took each generated clock ``vidN_clk`` on an output
for a clock of its own: the pin carried a rising and a falling edge arc
related to itself, and the table of a rise at the falling edge held values
such as ``40429119210777123733848981504.0`` in one run and ``-6.7`` in
another. The view step now gives each ``vidN_clk`` one combinational arc
from ``clk_video``, with the rise tables of the rising edge arc and the fall
tables of the falling edge arc, and stops if the pin has any other arc. On
the routed top of run ``release`` at the typical corner, the rise table at
the output load gave about 1.60 ns, and OpenSTA's clock arrival at
``vid0_clk`` was 1.524 ns early and 1.686 ns late (rise) and 1.568 to
1.735 ns (fall). OpenSTA reads the rewritten view without a warning.
