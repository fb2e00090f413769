Layout checks of the project's own
==================================

Three scripts measure the layout targets that ``signoff`` does not judge:
the TopMetal2 wide-line spacing (the kit's rule TM2.bR), the current density
of the supply grid against the technology LEF, and the partition's
utilization with the channel widths at the top. Each prints its figures as it
runs, ends with a ``PASS`` or ``FAIL`` line, and exits with 1 on a violation
and with 2 when it cannot judge (a missing or unreadable input, or a line or
rule it does not read).

.. list-table::
   :header-rows: 1

   * - Script
     - Command
     - Reads
   * - ``scripts/tm2_spacing.py``
     - ``python3 scripts/tm2_spacing.py GDS TOPCELL``
     - a GDS and its top cell, the kit's KLayout DRC deck
   * - ``scripts/current_density.py``
     - ``openroad -python -no_splash -exit scripts/current_density.py
       --db ODB --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
       IR_FOLDER``
     - sign-off's ``ir/NET.current.csv`` files, the database they were
       computed on, the LEF's ``DCCURRENTDENSITY``
   * - ``scripts/partition_report.tcl``
     - ``openroad -no_init -no_splash -exit scripts/partition_report.tcl``
     - ``build/depkt_channel/place.odb`` and ``build/depkt/place.odb``, or
       ``CHANNEL_DB`` and ``TOP_DB``, and the flow settings of both levels

The databases are only read. No GDS and no sign-off IR run exist yet, so
only the utilization and the channel widths are measured on the design
itself. The other two scripts are shown on inputs written for the purpose
and on the placed databases.

TopMetal2 spacing
-----------------

The script takes the layer (134/0), the values (``TM2_bR`` 5.0 um,
``TM2_bR_w`` 5.0 um, ``TM2_bR_cr`` 50.0 um) and the rule's text from the
kit's deck at run time. It flattens TopMetal2 under the top cell, removes
inductor areas as the deck does, keeps the lines wider than 5 um by shrinking
and growing by 2.5 um, and runs a separation check from all of TopMetal2
against those wide lines at 5 um, counting only edges that project onto each
other over more than 50 um. Power straps and rings are judged like any other
line. The worst spacing is the nearest such neighbour of a wide line within
20 um, so that a passing layout reports its margin too.

The check runs without shielding. The deck's own code shields, and then a
wide line's edge shields itself on the second input, so two wide lines that
break the rule are missed. The kit's runner shows this on two of the drawn
cases below (timestamps removed):

.. code-block:: text

   $ python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=gap4_run60.gds \
       --table=topmetal2 --run_dir=kit_gap4_run60 --topcell=lines --no_density --no_feol --mp=1
   Executing rule TM2.bR
   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅
   $ python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=narrow_gap4_run60.gds \
       --table=topmetal2 --run_dir=kit_narrow_gap4_run60 --topcell=lines --no_density --no_feol --mp=1
   Executing rule TM2.bR
   ERROR   | Violated rules are : {'TM2.bR'}

Without shielding an edge can be measured through a line between two
others, but such a distance is at least 6 um on a layout that meets TM2.a
and TM2.b (2 um width and space), so no false violation results.

The cases were drawn in ``build/layout_scripts/tm2`` by this script:

.. code-block:: python

   import klayout.db as kdb
   cases = {"gap4_run60": (6.0, 6.0, 4.0, 60.0), "gap5_run60": (6.0, 6.0, 5.0, 60.0),
            "gap4_run40": (6.0, 6.0, 4.0, 40.0), "narrow_gap4_run60": (6.0, 3.0, 4.0, 60.0),
            "both5_gap4_run60": (5.0, 5.0, 4.0, 60.0), "gap4_run50": (6.0, 6.0, 4.0, 50.0)}
   for name, (first, second, gap, run) in cases.items():
       layout = kdb.Layout()
       layout.dbu = 0.001
       top = layout.create_cell("lines")
       tm2 = layout.layer(134, 0)
       top.shapes(tm2).insert(kdb.DBox(0, 0, run, first))
       top.shapes(tm2).insert(kdb.DBox(0, first + gap, run, first + gap + second))
       layout.write(f"{name}.gds")

.. list-table::
   :header-rows: 1

   * - Case
     - Lines (um)
     - Gap (um)
     - Run (um)
     - Result
     - Exit
   * - ``gap4_run60``
     - 6 and 6
     - 4
     - 60
     - FAIL, 1 violation, worst 4.000 um
     - 1
   * - ``gap5_run60``
     - 6 and 6
     - 5
     - 60
     - PASS, worst 5.000 um
     - 0
   * - ``gap4_run40``
     - 6 and 6
     - 4
     - 40
     - PASS, no neighbour over 50 um
     - 0
   * - ``narrow_gap4_run60``
     - 6 and 3
     - 4
     - 60
     - FAIL, 1 violation, worst 4.000 um
     - 1
   * - ``both5_gap4_run60``
     - 5 and 5
     - 4
     - 60
     - PASS, no line wider than 5 um
     - 0
   * - ``gap4_run50``
     - 6 and 6
     - 4
     - 50
     - PASS, run not over 50 um
     - 0

.. code-block:: text

   $ python3 scripts/tm2_spacing.py gap4_run60.gds lines
   tm2_spacing: rule TM2.bR from the kit's deck: Rule TM2.bR: Min. space of TopMetal2 lines if, at least one line is wider than 5.0 µm and the parallel run is more than 50.0 µm is 5.00 um
   tm2_spacing: layer 134/0, wider than 5 um, space 5 um, parallel run over 50 um
   tm2_spacing: gap4_run60.gds cell lines: 2 merged TopMetal2 polygons
   tm2_spacing: 2 polygons with lines wider than 5 um
   tm2_spacing: violation 4.000 um over 60.0 um at (30.00, 8.00)
   tm2_spacing: worst spacing 4.000 um over 60.0 um at (30.00, 8.00), limit 5 um
   FIGURE tm2_worst_spacing_um 4.000
   FIGURE tm2_spacing_violations 1
   tm2_spacing: FAIL 1 TM2.bR violation
   $ python3 scripts/tm2_spacing.py missing.gds lines
   tm2_spacing: cannot run: no GDS at missing.gds

A missing GDS, a missing top cell, a truncated GDS, a cell without
TopMetal2 and an unset ``PDK_ROOT`` each stop the script with exit 2.

With no GDS of the block yet, the placed top was written as DEF
(``write_def`` on ``build/depkt/place.odb``) and read into KLayout with the
platform's ``sg13g2.map`` and the technology, cell and partition LEFs. All 84
TopMetal2 straps are wider than 5 um, and the nearest parallel neighbour is
10.000 um away over the full 6,800 um, with no violation. The top's power
grid stage already measures its straps on the database as it builds them.
This script is the check on the GDS, which also holds whatever routing and
fill add later.

Current density
---------------

Sign-off's ``ir`` check runs OpenROAD's ``analyze_power_grid`` with
``-enable_em -em_outfile`` on each supply net, which writes
``ir/NET.current.csv`` in its output folder. Each row is one resistor of the
solver's grid: the layer and position of both nodes in um and the current in
amperes. A row with two layers is a via. The solver leaves out the
connections to instance pins and block pins, and the file gives neither
widths nor cut counts, so the script takes them from the database that sign-off
analysed.

* A segment on one layer is measured across its direction at a quarter, half
  and three quarters of its length, over the net's wires, via pads, block
  pins and instance pins, and the narrowest cross-section is kept. Where only
  a line crossing the segment holds a point, that line's width is used.
* A via connection is matched to the nearest via of the net that joins the
  same layers within 5 um of either node, because the solver moves nodes
  when it merges them. When the solver splits a via into one connection per
  cut, each connection gets its share of the via's cuts.
* A segment or via with no metal found is judged at the layer's minimum width
  or at one cut, and counted in a line of its own.

The limits are read from ``sg13g2_tech.lef`` in mA per um of width for
routing layers and in mA per cut for cut layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The pass and fail inputs were written in ``build/layout_scripts/current``
with the solver's header line, a Metal1 rail segment of the partition and
the two-cut TopVia1 via at (737.08, 305.98):

.. code-block:: text

   $ printf '%s\n%s\n%s\n' "$H" 'Metal1,6.5150,563.2200,Metal1,8.9100,563.2200,6.000e-04' \
       'Metal5,737.0800,305.9800,TopMetal1,737.0800,305.9800,4.000e-03' > fail/VDD.current.csv
   $ openroad -python -no_splash -exit scripts/current_density.py --db build/depkt_channel/place.odb \
       --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef build/layout_scripts/current/fail
   current_density: build/layout_scripts/current/fail/VDD.current.csv: 2 segments of VDD
   current_density: VDD: 113704 metal shapes on 6 layers, 15598 vias
     VDD    layer      worst ratio  current (mA)  width or cuts  limit (mA)  location (um)
            Metal1           1.364        0.6000        0.44 um       0.440  (7.71, 563.22)
            TopVia1          1.429        4.0000         2 cuts       2.800  (737.08, 305.98)
   FIGURE current_density_worst_ratio 1.4286
   current_density: FAIL worst ratio 1.429 is above 1.0

.. list-table::
   :header-rows: 1

   * - Input
     - Currents
     - Result
     - Exit
   * - ``pass/VDD.current.csv``
     - 0.3 mA on the rail, 2.0 mA in the via
     - PASS, ratios 0.682 and 0.714
     - 0
   * - ``fail/VDD.current.csv``
     - 0.6 mA on the rail, 4.0 mA in the via
     - FAIL, ratios 1.364 and 1.429
     - 1
   * - ``unparsed/VDD.current.csv``
     - second row cut to five fields
     - cannot run: ``VDD.current.csv:3: 5 fields, expected 7``
     - 2
   * - a folder that does not exist
     -
     - cannot run
     - 2

The parser and the matching were tried on the solver's real output.
``analyze_power_grid -net VDD -enable_em`` was run on the placed partition in
a separate OpenROAD session, with every cell given 3 uW and every SRAM 4 mW
(91 mW in all), because no power figure exists yet. All 142,125 segments were
matched to metal or to a via, none fell back to a minimum width, and the
worst ratio was 0.366 on Metal1, where the solver carries rail current
through a cell's 0.26 um pin stub. The load is assumed, so these ratios are
not a result.

The real check runs after ``signoff run`` has analysed the routed
database of a level, on that database and that run's ``ir`` folder, at both
levels.

Utilization and channel widths
------------------------------

The partition's utilization is the area of its standard cells and macros over
its core area. This is the same sum that the floorplan check in CI makes on
the placed partition, except that spacer cells (fill and decap) are left out
so that the figure stays the same on the filled database. The limit is taken
from the partition's flow settings, 52% with the floorplan check's tolerance
of 4%, so both scripts judge against one figure.

At the top the partitions are found by their master ``depkt_channel`` and
sorted west to east. The script measures the gap from the west edge of the
die to the first partition, between each pair of neighbours and from the last
partition to the east edge, against the 40 um of the top's flow settings. It
counts the cells in each gap over the partitions' height, as the top's
placement checks do, and fails on any cell in a channel between partitions.
The edge margins keep their rows for repeaters. The placement checks already
fail on a cell in a channel, and the macro placement prints the widths, but
nothing held the widths to the limit until now.

.. code-block:: text

   $ openroad -no_init -no_splash -threads 2 -exit scripts/partition_report.tcl
   partition_report: depkt_channel from build/depkt_channel/place.odb
     item                               measured
     core area (um2)                     2131485
     standard cells (um2, 23774)          453743
     macros (um2, 5)                      650899
     spacer cells left out                     0
     utilization                           51.8%   limit 48% to 56%   PASS
   FIGURE partition_utilization_pct 51.83
   partition_report: depkt from build/depkt/place.odb
     channel                         width (um)   cells   limit (um) result
     west edge to u_channel0              40.32       1        40.00 FAIL
     u_channel0 to u_channel1             39.60       0        40.00 PASS
     u_channel1 to u_channel2             39.60       0        40.00 PASS
     u_channel2 to u_channel3             39.60       0        40.00 PASS
     u_channel3 to east edge              40.88       0        40.00 FAIL
   FIGURE partition_channel_max_um 40.88
   partition_report: FAIL 2 items over their limits

The west and east margins are over the limit. The macro placement rounds the
partition pitch down to the 0.48 um Metal4 track pitch (1,689.60 um), which
gives 39.60 um channels, and with 1,650 um partitions the row then leaves
81.20 um for the two margins, so one of them is over 40 um however the row is
centred. With the same rounding, a partition die 1,650.48 um wide (a whole
number of 0.48 um sites) gives 39.60 um channels and margins of 39.36 and
39.92 um. The alternative, which was taken, holds only the channels between
partitions to 40 um, as the specification states the limit, and reports the
edge margins, which hold repeaters. On the routed top of the first full pass
the script passes: channels 39.60 um, margins 40.32 and 40.88 um reported.
The failing examples below were run before that change.

To see the script fail on the channels and the utilization, copies of both
databases were changed in ``build/layout_scripts/partition`` by an OpenROAD
script: ``u_channel2`` moved 10 um east, one standard cell moved into the
channel east of ``u_channel0``, and every fifth standard cell of the
partition removed.

.. code-block:: text

   $ CHANNEL_DB=build/layout_scripts/partition/bad_channel.odb TOP_DB=build/layout_scripts/partition/bad_top.odb \
       openroad -no_init -no_splash -threads 2 -exit scripts/partition_report.tcl
     utilization                           47.6%   limit 48% to 56%   FAIL
     west edge to u_channel0              40.32       1        40.00 FAIL
     u_channel0 to u_channel1             39.60       1        40.00 FAIL
     u_channel1 to u_channel2             49.60       0        40.00 FAIL
     u_channel2 to u_channel3             29.60       0        40.00 PASS
     u_channel3 to east edge              40.88       0        40.00 FAIL
   partition_report: FAIL 5 items over their limits
   $ CHANNEL_DB=build/layout_scripts/partition/missing.odb openroad -no_init -no_splash -exit scripts/partition_report.tcl
   partition_report: cannot run: cannot read build/layout_scripts/partition/missing.odb
   $ CHANNEL_DB=build/depkt/place.odb openroad -no_init -no_splash -exit scripts/partition_report.tcl
   partition_report: cannot run: build/depkt/place.odb holds depkt, not depkt_channel

Open points
-----------

* No GDS of either level exists, so TopMetal2 spacing has been measured only
  on the placed top converted from DEF.
* No sign-off IR run exists, so the current density of the design is not
  measured. The width of a segment is rebuilt from the database, because the
  solver's file does not carry it, and where the solver merged nodes the
  match is by distance.
* The LEF reference defines a cut layer's ``DCCURRENTDENSITY`` per um² of
  cut area, while the script reads the kit's figures per cut, as sign-off's
  notes state. Read per um², the limits of the 0.19 um cuts (Via1 to Via4)
  would be about 28 times tighter. The kit's process specification should
  settle which reading applies.
* Metal1 ratios include current that the solver carries through the cells'
  own pin shapes, which is the conservative reading.
* The west and east margins of the top are 40.32 and 40.88 um against 40 um.
* None of the three scripts is called from the Makefile yet.
