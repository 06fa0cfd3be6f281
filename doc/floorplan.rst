Desman-RTSA floorplan and clocking
==================================

The block is one flat level with 16 SRAM macros, which cover 1.238 mm2 and block Metal1 to Metal4 wherever they
stand. The arrangement follows the data flow: samples enter on the west edge into the capture buffers, the FFT
delays and the persistence banks sit together at the south-east, and everything that is mostly logic shares one
open region in the north half. The floorplan script (``flow/floorplan.tcl`` with the arrangement in
``flow/plan.tcl``) finds every macro by its instance name and places it by these rules, so a change of the
outline moves the macros with it.

Outline
-------

Utilization is counted as standard-cell area (fill, decap and taps aside) over the core area left after the
macros. The target is 52% on the base netlist. Until RTL freeze the floorplan step sized the core from the cell
area it found after synthesis and scan replacement, added 12% for the clock tree and repair, and kept an aspect
ratio of 1.6:1 in whole sites (0.48 um) and rows (3.78 um). The die adds 20.16 um on the left and right and 22.68
um at the top and bottom, so that the core stays on the site and row grid.

The RTL is frozen, and the outline is fixed from the routed base netlist (run final-t12-count). Its standard
cells, antenna diodes included, cover 946,112 um2 in 55,371 cells, and the 16 macros cover 1,238,236 um2. At 52%
the core needs 946,112 / 0.52 + 1,238,236 = 3,057,682 um2, which at 1.6:1 is 2,211.8 um wide and 1,382.4 um
tall. In whole sites and rows that is:

=============  ===============================  ==================
item           size                             area
=============  ===============================  ==================
core           4,608 sites x 366 rows,          3,060,036 um2
               2,211.84 x 1,383.48 um
die            2,252.16 x 1,428.84 um           3,217,976 um2
free core      after the macros                 1,821,800 um2
=============  ===============================  ==================

The base netlist then sits at 51.9%. The drop adds about 2,500 cells. At the base's mean cell area (17.1 um2)
that is 42,700 um2 and gives 54.3% in the same outline, or 54.6% with the 12% that the tree and repair add. Both
lie below the planned 56%, so the frozen outline leaves the drop about two points of margin. The numbers come
from ``scripts/outline.py`` on the layout figures of final-t12-count, and ``CORE_SITES`` and ``CORE_ROWS`` in the
Makefile hold the result. Every earlier run used the automatic outline (4,564 sites by 363 rows for the frozen
netlist), which ``make CORE_SITES=auto CORE_ROWS=auto`` restores.

Two later results move these figures. The clock tree of the frozen outline (run record "Clock tree and port
registers") takes about 2,200 buffers out, so the base fills 49.2% of the outline in eco-base1 (895,882 um2). The
drop's first synthesis adds 4,834 cells and about 75,000 um2 at synthesis, about twice the estimate above, and the
channel-power plan derives its share from the base's measured figures. At that plan's rates (75.9 um2 for each
added flop and 8.4 um2 for each added logic cell, after scan, tree and repair) the 766 flops and 6,253 logic cells
of the first synthesis come to about 110,700 um2, which puts the drop at about 55.3% on the base of eco-base1
(1,006,600 um2 over 1,821,800 um2). Only the drop's own layout will settle the figure.

The routed base of releases 1.0 and 1.1 filled 52.0% of the outline. Release 1.2 gives the base the drop's
clock-gate groups (see Clocks), which take about 25,000 um2 fewer cells, so the routed base filled 50.6% (run
rel12a). Release 1.3 adds 7,033 um2 of spare cells and 4,610 um2 of antenna diodes, and the base fills 50.8% (run
rel13b), the drop 55.9%. The outline stays as frozen from the base netlist at RTL freeze, since both revisions share one outline,
pin placement and macro placement.

Macros
------

Every macro keeps its pins (Metal2, bottom edge in R0) facing logic, in R0 or MX only. Macros that share a channel
face each other across it, and rows back to back share none. Each macro has a 10 um halo.

==============  ========================================  ===========================  ===================
group           macros                                    place (core coordinates)     pins face
==============  ========================================  ===========================  ===================
capture         u_buf0 to u_buf3, two facing pairs        west edge, from y 0          a 50 um channel in
                                                                                       each pair, open east
window          u_window (MX), back to back with u_buf3   west edge, above capture     north
persistence     eight count banks, four facing pairs in   east edge, from y 0          a 50 um channel in
                two columns 30 um apart                                                each pair
FFT delays      u_delay128, u_delay64 (MX), back to       above the persistence        north
                back with the persistence block           columns
mask            u_limits (R0)                             north-east corner            south
==============  ========================================  ===========================  ===================

The main region is everything above the FFT delays plus their halo. It holds the window multiplier above the
window macro, the first butterflies above the FFT delays, the rest of the FFT, the detector, the mask compare under
the mask macro, the burst unit, the stream output at the east edge and the AHB bridge under the north pins. The
strip between the capture pairs and the persistence block holds the capture read side and the south test pins.
The 30 um gap between the persistence columns continues between the two FFT delays and carries the broadcast and
the count read path down to the bank channels.

The first placement's density map showed no main-region bin above 72% (71.4% along the pin edge of u_delay128)
and a main-region average of 54%. The project's floorplan check holds every placement to this.

Pins
----

=====  ===========================================  ====================================================
edge   ports                                        span
=====  ===========================================  ====================================================
west   clk_core, rst_core_n, s_iq_*                 above the window macro
east   m_spec_*, trigger                            between the FFT delays and the mask macro
north  hclk, hresetn, ahb_*, irq                    west of the mask macro
south  test_mode, scan_en, scan_in*, scan_out*      within the strip
=====  ===========================================  ====================================================

Power grid
----------

The standard cells take their supply from Metal1 followpins (0.44 um). Vertical TopMetal1 straps, 2.2 um wide at
a 75.6 um pitch, cross the whole block and are its supply pins (VDD and VSS). They connect to the rails by stacked
vias. The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4, so each macro gets horizontal Metal5
straps, 2.0 um wide at a 20 um pitch, that cross every one of its pins and meet the TopMetal1 straps above.
TopMetal2 is left to the chip. Signals route on Metal2 to Metal5.

Clocks
------

``clk_core`` and ``hclk`` each get their own tree, with at most 8 loads on any buffer or gate because of the
kit's fanout limit, clock nets included. Each unit's clock gate (``sg13g2_slgcp_1`` behind ``rtsa_clock_gate``)
is copied before the tree is built, one copy beside every group of at most 8 of its registers, so the gates sit at
the ends of the tree and ``scan_en`` drives their test enables. Each copy drives its group through one buffer, a
``sg13g2_buf_8``, and a group spans at most 150 um. That keeps the sink slew under 70 ps at the typical corner
with about half the copies that release 1.0's groups of 60 um behind a ``sg13g2_buf_4`` needed (942 against 1,683
in the base, 946 against 1,809 in the drop). The tree builder then balances the gated branches
against the free-running one with a chain of ``sg13g2_buf_8`` at the root of the free-running branch. The result is
an insertion delay of about 3.3 to 3.8 ns at the slow corner (1.4 to 1.8 ns at the fast corner), which is long but
costs little because the port budgets and the SRAM clocks count from the registers' mean arrival.

The SRAM clock pins leave the clock net before the tree is built. Afterwards each SRAM gets a buffer of the leaf
kind, driven from the nearest tree net that clocks it 0.3 ns ahead of the registers' mean at the slow corner,
which gives the read data (5.0 to 5.3 ns) a little more time and reduces the hold fixes on the SRAM inputs.
Leaf buffers whose registers arrive more than 0.15 ns after the median move up their branch, only to a net that
makes them at most 0.15 ns earlier than needed. Clock nets over the
fanout limit get a copy of their driver beside the extra loads.

After the tree the constraints are read again, so that the port budgets count from the mean clock arrival, and
setup and hold are repaired at the slow and fast corners together. Sign-off holds the registers on port paths to
within 500 ps of the mean. The free-running branch reaches the east edge late (up to 0.9 ns after the mean at the
slow corner), so the ECO at the end of the flow regroups the port registers that lie more than 0.2 ns off the mean
under buffers of their own, fed from tree nets that arrive 0.15 to 0.45 ns ahead of the mean.

Timing budgets
--------------

=====================  =========  =================  ============================================
interface              clock      outside (ns)       inside, after 3% uncertainty (ns)
=====================  =========  =================  ============================================
IQ input               clk_core   3.2                3.73 to the first flop
spectrum stream out    clk_core   3.6                3.33 from the port flop
stream TREADY in       clk_core   3.6                3.33, through two gates and a mux
trigger out            clk_core   3.9                3.03 from the trigger flop
AHB in and out         hclk       4.0                5.70
crossings              both       bound 7.0          held data and synchronizer inputs
=====================  =========  =================  ============================================

Scan
----

Eight chains are stitched by placement after global placement. Seven hold only ``clk_core`` flops. The eighth
holds every ``hclk`` flop, then a lockup latch (``sg13g2_dllrq_1``, open while the hclk clock is low), then
``clk_core`` flops. Each synchronizer's first stage is followed directly by its second stage, and no chain ends on
a first stage. The chains are balanced within one flop (876 or 877 flops in the first stitched placement). The
project's floorplan check traces every chain of the placed database back from its scan output and holds it to this.

Spare cells
-----------

The floorplan places spare cells, so that a late logic change can be made in the metal layers alone. There are 19
groups of 32 cells (608 cells, 7,033 um2, 0.39% of the free core). A group is made of eight pieces, each a short
row of cells behind tie cells of its own:

=====  ==================================  ============================================  ============
piece  cells                               inputs                                        tie cells
=====  ==================================  ============================================  ============
1      four ``nand2_1``                    tied low                                      one tielo
2      four ``nor2_1``                     tied low                                      one tielo
3      four ``inv_1``, two ``buf_2``       tied low                                      one tielo
4      two ``a21oi_1``                     tied low                                      one tielo
5      two ``o21ai_1``                     tied low                                      one tielo
6      two ``mux2_1``                      tied low                                      one tielo
7, 8   one ``sdfrbpq_1`` each              ``D``, ``SCD`` and ``SCE`` tied low,          one tielo,
                                           ``RESET_B`` tied high, ``CLK`` on the core    one tiehi
                                           clock
=====  ==================================  ============================================  ============

A tie cell drives at most eight inputs, the kit's fanout limit. The kinds follow the most used cells of the final
netlist: ``sdfrbpq_1`` (7,065), ``nand2_1`` (6,943), ``buf_1`` (5,422), ``inv_1`` (5,197), ``nor2_1`` (4,801),
``o21ai_1`` (4,399), ``xnor2_1`` (3,510) and ``a21oi_1`` (3,346). The buffer is a ``buf_2`` because a spare
usually drives a longer wire than the cell it stands in for. An ``xnor2_1`` is made from a ``mux2_1`` and an
``inv_1``, and the ``mux2_1`` also gives a new register its load enable. One group is enough for a change of a few
dozen gates in the unit beside it, such as one more read-only register in the register file, and the nearest two
or three groups take a larger one.

The pieces of a group stand in two rows of four, 40.32 um (84 sites) apart along the row and 37.8 um (10 rows)
apart across it, so that each lies in its own bin of the density check. A group spans about 142 x 42 um. The first
trials placed each group whole on one row piece 94 um long, and the cells that it displaced raised the drop's
densest main-region bin to between 72.0% and 78.5%, over the bar of 72% (run record "Spare cells and antenna
diodes").

The groups follow the data flow. The main region gets a grid of five columns, centred at 10% to 90% of the core
width, in two rows of groups at 2% and 22% of its height (from y 884.52 and 986.58 um). That is its lower third,
right above the FFT delays, where the drop's density map is lightest (bins of 38% to 60% in release 1.2). Its upper
rows hold the drop's densest bins, from y 1,160 um up, and spares there pushed them over the bar. Units whose logic
lies outside the main region get groups of their own: one beside the trigger and stream pins at the east edge, one
in each capture channel, one in each persistence column of both bank channels, and two in the strip beside the
capture read side. The places in core coordinates are listed in Desman-RTSA integration notes, Spare cells.

Every spare cell is placed ``FIRM``. The gates, buffers and tie cells and the tie nets are marked dont_touch, so
that placement, the clock tree and repair work around them. The flops are not, because the tree builder cannot
connect a dont_touch sink. The drop's floorplan copies every spare cell, its place and its tie nets from the base's
grid database, so both revisions have them in the same sites. Every input is tied through the piece's own tie
cells, which the flow's tie sharing leaves alone, and every output is left open. The spare flops are left out of
the scan chains. Their clock pins are on the free-running core clock, since a flop with a tied clock is an
unclocked register to timing and a fix that needs a flop needs a clock as well. This costs the tree 38 sinks,
placed among the other leaves. The spare cells count in the utilization, which they raise by 0.39 points.

``scripts/spare_report.tcl`` (``make spares``) lists the spare cells of a database by group, region and kind. For
each kind it gives the largest Manhattan distance, cell center to cell center, from a register (every flip-flop or
latch that is not a spare) to the nearest spare of that kind. It fails on a database without spare cells, on a
spare cell that is not ``FIRM`` or whose dont_touch mark is wrong (set on every spare but the flops), on a spare
input that nothing drives and on a spare supply pin on no net. ``SPARE_FAULT=open`` (input ``B`` of
``spare_main_0_nand2_1_0`` disconnected) and ``SPARE_FAULT=placed`` (the same cell ``PLACED``) plant the two cell
faults, and a database without spare cells (rel12a) the third. The figures of release 1.3 are in the README.

Comparing revisions
-------------------

The base and the drop must share the outline, the pins, the macro placement and the spare cells.
``scripts/compare_floorplans.tcl`` reads two databases and compares them item by item:

.. code-block:: sh

   env FLOORPLAN_A=build/flow/6_final.odb FLOORPLAN_B=build/drop/flow/6_final.odb REPORT=build/compare/floorplans.txt \
     openroad -no_init -exit scripts/compare_floorplans.tcl

=====================  ===============  ==========================================================
item                   matched by       compared
=====================  ===============  ==========================================================
outline                die and core     corner coordinates
rows                   name             site, origin, orientation, site count and spacing, direction
block pins             name             layer, corners, width and height of every shape
macros                 instance name    master, origin, orientation
spare cells            instance name    master, origin, orientation, placement status, the kind of
                       (``spare_*``)    tie cell on each input, the load count of each output
=====================  ===============  ==========================================================

Coordinates are compared in um to three decimals, which is one database unit (1 nm). Supply pins are block pins
too, so the TopMetal1 straps of VDD and VSS are compared shape by shape. A spare input tied low in one database and
high in the other is a difference, and so is a spare output that drives a load on one side only. An input that no
tie cell drives is only marked as driven, because a clock pin on the tree has a driver of its own in each
revision. The other standard
cells, halos, blockages, routing tracks and the rest of the power grid are not compared. Every difference is printed with the value on each side,
and an item that exists on one side only is a difference. The report ends in ``PASS floorplans identical: N pins, M
macros, S spare cells`` or ``FAIL floorplans differ:`` with the number of differences in the outline, rows, pins,
macros and spare cells. The
script exits nonzero on FAIL, and also when a variable is not set or a database cannot be read.

The base runs from eco-base1 on are built in the frozen outline; eco-t12-count was built in the automatic
outline of 4,564 sites by 363 rows and cannot serve as the reference. ``make drop-compare`` compares the two final
databases of a ``make signoff``. The drop's floorplan script takes the outline, rows, pins and macros from the
base's final database, and the base's own grid script builds the grid on them. A trial of that script with the
base netlist against base1's grid database gave ``PASS floorplans identical: 192 pins, 16 macros`` after the grid
stage; it has not yet run on the drop's netlist.

To show that the comparison fails, ``FLOORPLAN_FAULT`` plants a fault instead of comparing. The script then reads
``FLOORPLAN_A``, moves one object and writes the copy to ``FLOORPLAN_B``. With ``macro`` the mask macro
(``u_mask.u_limits.u_macro``) moves one site (0.48 um) east. The macro is locked, so it is unlocked for the move
and locked again. With ``pin`` the ``trigger`` pin is placed again by ``place_pin`` one Metal3 track (0.42 um)
north, on the same layer and with the same size. With ``spare`` the spare flop ``spare_main_0_sdfrbpq_1_1`` moves
one site east, unlocked and locked again in the same way. The runs below, on the final database of eco-t12-count,
predate the spare cells:

===============  ===================  ================================================================
A                B                    result
===============  ===================  ================================================================
6_final          6_final              PASS floorplans identical: 192 pins, 16 macros
6_final          2_pdn                PASS floorplans identical: 192 pins, 16 macros
6_final          1_floorplan          FAIL floorplans differ: outline 0, rows 0, pins 2, macros 0
6_final          macro fault          FAIL floorplans differ: outline 0, rows 0, pins 0, macros 1
6_final          pin fault            FAIL floorplans differ: outline 0, rows 0, pins 1, macros 0
missing file     6_final              FAIL floorplans differ: cannot read A
===============  ===================  ================================================================

The floorplan database differs only in VDD and VSS, which exist from the power grid stage on. Its 190 signal pins,
363 rows, outline and 16 macros match the final database. The macro fault is reported as below, and the pin fault
in the same way:

.. code-block:: text

   macro u_mask.u_limits.u_macro:
     A RM_IHPSG13_1P_256x32_c2_bm_bist (1794.240 1276.040) R0
     B RM_IHPSG13_1P_256x32_c2_bm_bist (1794.720 1276.040) R0
   FAIL floorplans differ: outline 0, rows 0, pins 0, macros 1

On the placed base of run s1, which has the first spare layout (30 cells a group), and on the final databases of
run rel13b, the comparison gave:

===============  ===================  ================================================================================
A                B                    result
===============  ===================  ================================================================================
s1 3_place       s1 3_place           PASS floorplans identical: 192 pins, 16 macros, 570 spare cells
s1 3_place       spare fault          FAIL floorplans differ: outline 0, rows 0, pins 0, macros 0, spare cells 1
rel12a 6_final   s1 3_place           FAIL floorplans differ: outline 0, rows 0, pins 0, macros 0, spare cells 570
rel13b 6_final   rel13b drop 6_final  PASS floorplans identical: 192 pins, 16 macros, 608 spare cells
===============  ===================  ================================================================================

The spare fault is reported as below:

.. code-block:: text

   spare spare_main_0_sdfrbpq_1_1:
     A sg13g2_sdfrbpq_1 (316.320 960.120) R0 FIRM
     B sg13g2_sdfrbpq_1 (316.800 960.120) R0 FIRM
   FAIL floorplans differ: outline 0, rows 0, pins 0, macros 0, spare cells 1
