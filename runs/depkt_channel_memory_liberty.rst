Channel partition: capacitance limit of the memory outputs
==========================================================

The first placement of the partition stopped in design repair, on the coverage
SRAM's read data:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_coverage/u_sram/u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

Both memories' Liberty files, at every corner, give ``A_DOUT`` a
``max_capacitance`` of ``"6.4e-14"`` in a library whose capacitive load unit
is 1 pF. Their delay tables run to 0.064 pF, so the limit was meant as 64 fF
and was written in farads.

The flow now reads run-time copies of the four views it uses (slow and fast of
both memories) with the limit stated as 0.064. The make rule that writes them
fails if the substitution finds nothing. The kit's own files are not changed.

Sign-off reads the kit's views, so its electrical check will see any load on
``A_DOUT`` as over the limit. Each of these pins drives one capture register
placed under it, which stays far below 64 fF. The pins still need an entry for
a limit that no cell meets in the sign-off configuration, with a matching
``set_max_capacitance`` in the SDC. That has not been done.
