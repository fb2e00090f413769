Block top: four-state reset simulation
======================================

This run simulates the RTL of the block top ``depkt``, with its four channel
partitions, in Icarus Verilog 13.0 and checks that no output is unknown or
floating after reset. The SRAM wrappers keep the kit's macros, simulated by
the kit's behavioural models (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and their common core, compiled with
``FUNCTIONAL``). Their arrays and read registers start unknown, as the
macros do at power-up, so an unknown coverage bit can reach the conceal
decision and the bank pick unless the coverage clear after ``rst_core_n``
removes it (finding DR-6 of the design review). The clock gate, clock
multiplexer and delay cells are the kit's standard-cell models.

You run it from the repository root with

.. code-block:: text

   scripts/reset_sim.sh

It needs ``iverilog``, ``vvp`` and ``$PDK_ROOT``, and takes about 5 s. The
script copies ``rtl/`` to ``build/reset_sim/run_rtl/``, compiles it with the
bench in ``tb/reset/``, runs it and prints the bench's progress. It exits with
1 on a compile error, a compiler message that it does not know, a time-out, a
line of the run log that it cannot read, an RTL assertion that fails after
reset, a missing result line, or any unknown value. You can give it another
RTL folder as its only argument.

Sequence
--------

Every input is driven to a known value from time 0. Both resets fall at
0.1 ns, before the first clock edge, so that no register leaves its unknown
power-up state through its functional path. They are held for the
specification's minimum length, 16 periods of ``clk_video`` (215.7 ns), and
released together. The bench then waits for ``s_axis_tready`` to rise, which
marks the end of the coverage clear, idles for 200 cycles, reads ``ID``, and
enables channel 2 in 720p (``CTRL`` = 3). It offers the first six datagrams
of channel 2 from the ``reset_both`` case back to back (816 beats). The block
discards the first datagram after reset, locks on the next segment of row 0
and plays rows 0 and 1, concealing the start of row 0 with black and the
following rows from the row before. The run ends after ``vid2_data`` has
shown four active lines, seven register reads and 200 more cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - Signals
     - Sampled
     - Check
   * - ``s_axis_tready``, ``reg_ack``, ``scan_out``
     - falling edge of ``clk_core``, from reset assertion to the end
     - 0 or 1; ``s_axis_tready`` and ``reg_ack`` are 0 while ``rst_core_n``
       is low
   * - ``reg_rdata``
     - as above, while ``reg_ack`` is high
     - 0 or 1 in every bit
   * - ``vid0_clk`` to ``vid3_clk``, ``vid0_data`` to ``vid3_data``
     - a quarter period after each edge of ``clk_video``, from its first
       rising edge in reset to the end
     - 0 or 1 in every bit; during reset every ``vidN_clk`` is 0 and every
       ``vidN_data`` is blanking (0x10200)
   * - in each partition: ``concealed``, ``reader_valid``,
       ``reader_grant``, ``grant_word0``, ``grant_word1``, ``set_push``,
       ``locked``, ``credit_return``
     - falling edge of ``clk_core``, from the rise of ``s_axis_tready``
     - 0 or 1
   * - in each partition: ``A_MEN`` of the five SRAMs, with ``A_WEN`` and
       ``A_ADDR`` while ``A_MEN`` is 1 and ``A_BM`` on a write
     - as above
     - 0 or 1
   * - coverage SRAM words of all four channels
     - at reset assertion and at the rise of ``s_axis_tready``
     - all 256 unknown at first, none after the clear

``reg_rdata`` is not checked while ``reg_ack`` is low, because the
specification makes it valid only while ``reg_ack`` is high. Every bit of
``vidN_data`` is checked, timing references included, because the
specification fixes every sample (blanking, EAV and SAV, a received word, a
concealed word or black), so no sample is left free. The SRAM pins are
checked in the bench because the kit's model takes an unknown ``A_MEN`` or
``A_WEN`` as no access and would hide it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - resets asserted, released
     - 0.1 ns and 215.8 ns (``clk_core`` cycles 0 and 25)
   * - ``s_axis_tready`` high after release
     - 72 cycles, against 100
   * - core outputs checked
     - ``clk_core`` cycles 0 to 12,677 (105.6 us)
   * - video outputs checked
     - ``clk_video`` cycles 0 to 7,835
   * - partition signals and SRAM pins checked
     - ``clk_core`` cycles 97 to 12,677
   * - unknown or floating values
     - 0
   * - outputs away from their reset values during reset
     - 0
   * - coverage words unknown, at start and after the clear
     - 256 and 0
   * - channel 2 line bank words unknown, at start and at the end
     - 2,048 and 848 (never written, never played)
   * - ``vid2_data`` timing references, active lines
     - 10 and 4; the other outputs stay stopped with ``ENABLE`` at 0
   * - RTL assertion failures after reset
     - 0
   * - run time, compile and simulation
     - 5 s

Failing on a bad input
----------------------

To see the check fail, a copy of the RTL had the reset of the coverage clear
state removed from ``channel_control.sv``:

.. code-block:: text

   cp -r rtl build/reset_sim/bad_rtl
   (delete "clear_state <= CLEAR_START;" from the reset branch of
    build/reset_sim/bad_rtl/channel/channel_control.sv)
   scripts/reset_sim.sh build/reset_sim/bad_rtl

After release the unknown state takes the ``default`` arm of its ``case``
and goes straight to done, so the coverage store is never cleared and
``s_axis_tready`` rises 7 cycles after release. The script exits with 1:

.. code-block:: text

   reset_sim: resets released at 215.8 ns, core cycle 25
   RESET_SIM ERROR 270.9 ns 256 coverage words unknown after the clear
   reset_sim: s_axis_tready rose 7 cycles after release, core cycle 32
   X-CHECK FAIL 22343.5 ns channel 2 concealed = 000000000000000X
   X-CHECK FAIL 22343.5 ns channel 2 reader_valid = 000000000000000X
   X-CHECK FAIL 22343.5 ns channel 2 reader_grant = 000000000000000X
   RESET_SIM ERROR 509036.6 ns vid2 showed only 1 active lines
   RESULT coverage_unknown_words 256 256
   RESULT unknown 6615
   RESET_SIM FAIL 3 errors
   reset_sim: FAIL unknown or floating values on checked signals

Note that the unknown coverage bits reached the conceal decision and the
bank pick but not the top's outputs, because the channel underran after one
line and unlocked (``STATUS`` read 0x2). A check of the top's outputs alone
would have passed this fault on unknown values and caught it only by the
missing lines, which is why the partition signals and the coverage words are
checked too.

A second copy had the reset of ``reg_ack`` removed from ``config_regs.sv``.
The script failed on it with ``X-CHECK FAIL 8.3 ns reg_ack = 0000000X`` and
``RESET-CHECK FAIL 8.3 ns s_axis_tready 0 reg_ack x during reset``, 28
unknown values in all, because ``reg_ack`` stays unknown until the register
block leaves reset. A syntax error in a copy, a missing ``$PDK_ROOT``,
a time limit of 1 s and a bench without one result line each made the script
exit with 1 too.

Icarus limits
-------------

Icarus 13.0 could not compile two constructs of the RTL on the first run.
Both were changed in the RTL, without changing the logic, and the script
now compiles the RTL as it stands.

.. list-table::
   :header-rows: 1

   * - Place
     - Message
     - Change made to the RTL
   * - ``rtl/channel/word_converter.sv``, ``buffer <= next_buffer;``
     - the type of the variable 'next_buffer' doesn't match the context type
     - the array is assigned in a ``for`` loop, element by element
   * - ``rtl/channel/video_fifo.sv``, the write-side assertion,
       ``write_valid |-> (...)``
     - syntax error, Error in property_spec of concurrent assertion item
     - written as ``!write_valid || (...)``, which means the same in a
       one-cycle property

The compiler also prints 86 lines of messages that the script accepts by
pattern. They cover the kit cells' ``ifnone`` timing paths, which a
zero-delay run does not use, constant selects in ``always_comb`` blocks of
``rtp_parser.sv`` and ``loss_counter.sv``, for which Icarus widens the
sensitivity without changing the result, and ``$error`` in ``always_ff``. With ``-gsupported-assertions``
Icarus skips the twelve concurrent assertions of the partition, so only the
immediate assertions of the top run here.

Open points
-----------

* Only one reset sequence is simulated, both resets together from power-up.
  Each reset alone and in mid-traffic runs in the two-state bench only.
* Icarus follows the language's X rules, so an unknown ``if`` condition takes
  the ``else`` arm and an unknown ``case`` selector takes ``default``. Such
  a fault can pass here unless it reaches a checked signal, as the bad input
  above shows. The gate-level simulation of sign-off, which starts from
  random and all-ones values in place of unknowns, covers that case.
* Only channel 2 is enabled and carries traffic. The other three outputs are
  checked only while stopped.
* Outputs are sampled twice per ``clk_video`` cycle and once per
  ``clk_core`` cycle. A glitch between samples is not seen.
* The partition probes use the partitions' internal net names, so a rename
  breaks the compile, which the script reports as a failure.
* The script is not called from the Makefile or from CI yet.
