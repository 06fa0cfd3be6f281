Detours round the SRAM stacks
=============================

After detailed routing, route-t12-count lost 3.1 ns of setup against its global route (-0.211 ns at
grt-t12-count, -3.286 ns with extracted parasitics), and long nets across the SRAM stacks carried about twice the
capacitance that global routing had estimated for them. The earlier records put this down to the detailed router
taking those nets round the stacks. We compared every routed net of route-t12-count with its own guides, and the
router turned out not to detour at all. The nets are just as long in the global route. What global routing gets
wrong is the capacitance of Metal5. The comparison is made by ``scripts/route_detours.tcl``, which runs from the
repository root with the flow's environment (``BUILD_DIR``, ``FLOW_HOME``, ``FLOW_SDC``), reads
``5_route.odb`` and both SPEF files of the build folder and writes ``route_detours.txt`` and
``route_detours.csv`` to ``REPORT_DIR``. It took 5 minutes on 2 threads.

Routed length against the guides
--------------------------------

The guides are the ones that the router read (459,356 of them in the routed database). A guide's length is taken
between the centres of its end gcells (7.2 um), so that the totals match the router's own reports::

    length         guides     routed
    total         3160768    3217882 um
    Metal2         836336     884084 um
    Metal3        1364921    1361624 um
    Metal4         334147     348431 um
    Metal5         625365     623744 um
    macro           11931        606 um

    Routed beyond the guides (or the pins' box) by 50 um and 1.5x or more: 0 of 55125 nets

The routed total is 1.8% over the guides. The largest excess of any net is 34 um (``net20181``, 223 um of guides,
257 um routed), and the 50 largest gained 26 to 34 um each, mostly as Metal2 and Metal3 jogs among the cells and in
the channels. Nothing is routed over a macro. The 11.9 mm of guides "over" macros are gcells that straddle a macro
edge, and the 606 um of routed Metal2 are the SRAM pin stubs. Pin access at the SRAM edges costs little. The SRAM
pins lie off the Metal2 track grid (DRT-0418, over 1,000 of them before the message limit) and all got planar
access points (4,952, none by via), and the 1,646 nets with an SRAM pin are 4.5 mm longer than their guides in all,
2.8 um a net.

Where the long nets go
----------------------

Against the pins' box, 211 nets are routed at least twice their half perimeter and 300 um beyond it. Their guides
already take them round (210.9 mm of guides, 210.6 mm routed, 83.0 mm of pins' boxes), and 210 of them have a macro
row between their pins. Most run between the two channels of one stack.

=======================================  ====
pins of the net                          nets
=======================================  ====
persistence channel 0 and channel 1       107
persistence channel and elsewhere          46
capture channel 0 and channel 1            42
capture channel and elsewhere              11
other                                       5
=======================================  ====

Their vertical runs lie in the strip between the capture and persistence columns (102 nets), in the 60 um gap
between the persistence columns (83), or at the east (16) and west (7) edges. A typical one is ``_02905_``, the
count read path's ``_36405_`` output, which drives from channel 1 of the right persistence column to channel 0
straight below it (353 um of pins' box). Global routing sends it 470 um west on Metal5 along channel 1, 300 um down
the column gap on Metal4 and 430 um back east along channel 0, 1,282 um in all, and the router follows within a
micron.

Nothing vertical crosses a bank. The SRAM views obstruct Metal3 over the whole macro, and the Metal4 obstructions
and supply pins leave no gap wider than 0.26 um, so not one Metal4 track runs the full height. Global routing agrees
and keeps every gcell over every SRAM full on Metal2 to Metal4. It also keeps Metal5 over the SRAMs almost full,
with at most 7.2% free over the dual-port banks and none over the capture buffers, although the SRAM views leave
Metal5 open. Only the supply straps take Metal5 there. A pair of 2 um straps every 20 um, with 0.24 um of spacing
to a wide wire, blocks 12.7 of the 47.7 Metal5 tracks, so 35.0 tracks per 20 um are really free (29.7 after the
flow's 0.15 adjustment), where global routing counts about 3.4. Global routing thus sees less Metal5 over the
macros than there is, not more, and the router never finds a route that global routing has missed. The free Metal5
over the macros would not help these nets anyway, because they need a vertical path.

The capacitance
---------------

The lengths agree, but the capacitance per micron does not. A least-squares fit of the extracted wire capacitance
of the 1,204 signal nets of 400 um or more (slow corner, median error of the fit 13%) against their routed
length on each layer gives:

=======  ====================  =====================
layer    flow RC (fF/um)       extracted (fF/um)
=======  ====================  =====================
Metal2   0.189                 0.189
Metal3   0.205                 0.178
Metal4   0.186                 0.208
Metal5   0.096                 0.212
=======  ====================  =====================

The flow takes its values from the platform's RC table, whose Metal5 figure is less than half of what extraction
finds on this block, where Metal5 runs as dense parallel buses along the channels. The 211 long nets have 48% of
their length on Metal5. The two-pin nets between channels come out at about 0.15 pF where the extraction has about
0.30 pF (0.161 and 0.295 pF for ``_02905_``), and the 211 nets together at 31.3 pF against 45.5 pF. The 178 long
nets with more than 80% of their length on Metal5 are extracted at 1.83 times their estimate on average, and nets
mostly on Metal2, Metal3 or Metal4 at 0.78 to 0.92 times. On route-t12-count's worst path the o21ai_1 on
``_02905_`` then drives 0.298 pF with 4.39 ns of slew::

    1    0.298    4.390    3.391    8.260 ^ _36405_/Y (sg13g2_o21ai_1)
    1    0.267    3.586    2.887   12.285 v _36408_/Y (sg13g2_nand3_1)
                                    -3.286   slack (VIOLATED)

Proposal and trials
-------------------

We propose to override the Metal5 capacitance in ``set_parasitics`` of ``flow/setup.tcl`` with the value measured
here, before the corner spread, and to leave the global-route capacities as they are::

    set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {1.9e-4 * $scale}]

The script estimates the parasitics of route-t12-count's own guides with the flow's RC and again with the
correction (``ESTIMATE_CAPACITANCE``, default ``Metal5 1.9e-4``), so the route is the same in both and only the
estimate moves. It comes close to the extracted timing. Global route alone on cts-t12-count's database with the
flow's adjustments (2 threads, 122 s) shows the same move before any repair.

==============================  ==================  ==================  ==================
parasitics                      route-t12-count     cts-t12-count       211 nets on
                                guides, WNS / TNS   global route,       route-t12-count
                                (ns)                WNS / TNS (ns)      guides (pF)
==============================  ==================  ==================  ==================
flow RC                         -0.210 / -0.556     -1.724 / -24.832    31.3
Metal5 at 1.9e-4 pF/um          -2.549 / -43.821    -3.559 / -84.296    43.2
Metal3 to Metal5 as fitted      -2.727 / -33.849    not run             43.7
extracted                       -3.286 / -28.626    -                   45.5
==============================  ==================  ==================  ==================

With the correction, the worst endpoint on grt-t12-count's guides is the one the extraction shows
(``u_persist.count_rdata_reg[26]``, -2.548 ns), so repair at global routing would see these nets before detailed
routing does. The fit also puts Metal3 at 1.59e-4
and Metal4 at 1.85e-4 pF/um, which moves the slack less and can follow later.

Three global routes of cts-t12-count tested the capacity side, each after the flow's layer adjustments. The
second added a region adjustment over each macro and its 2 um grid halo, the third made TopMetal1 a routing layer
with no capacity::

    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal5 -adjustment 0.28
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0

Each ended with no overflow. The last column sums the guides of the 210 detoured nets that exist before repair.

=====================================================  ================  ==================  ==================
global route                                           Metal5 resource   Metal5 free over    guides of the
                                                                         the banks           detoured nets (um)
=====================================================  ================  ==================  ==================
flow adjustments                                       521,539           6.9 to 7.2%         210,462
plus Metal5 region adjustment 0.28 over each macro     27,828,641        4.7 to 4.8%         209,781
plus TopMetal1 in the range with no capacity           657,425           35.7 to 37.4%       210,087
=====================================================  ================  ==================  ==================

The region adjustment was meant to take the straps' share of Metal5. Instead the reported Metal5 resource jumped from
521,539 to 27,828,641, which looks like a capacity counter wrapping over gcells that global routing had already
blocked, so this setting must not be used. With TopMetal1 in the range, Metal5 is no longer the top routing layer,
and global routing opens Metal5 over the macros to about a third. The detoured nets shrink by 0.2% only, so neither
setting is proposed.

Result in the flow
------------------

The flow took the fitted values for Metal3 to Metal5 (``layer_capacitance`` in ``flow/setup.tcl``), and two
runs of the frozen outline from the same netlist and tree compare them. base1 kept the platform's figures and
base2 has the fitted ones. Setup at the slow corner in ns, flow timing:

================================  ==========  ==========
stage                             base1       base2
================================  ==========  ==========
global route, before repair       -1.073      -2.535
global route, after repair        +0.012      +0.030
detailed route, extracted         -2.011      +0.027
final repair, extracted           -0.031      (record of the run)
================================  ==========  ==========

With the fitted values, global route's repair sees the long nets between the channels (95 slew and 16
capacitance misses repaired with 118 buffers, against 67 and 1 with 39 buffers in base1), and detailed routing
lands within 3 ps of global route. In base1 the final stage had to buffer 220 nets and route 1,704 nets again;
in base2 it starts from positive slack. The cost is time: repair at global route on global-route parasitics
reroutes every net that it changes, and the stage took 4,510 s in base2 against 2,015 s in base1 (repair_design
alone 3,368 s against 2,155 s).
Global routing's capacity over the SRAMs was left as it is, because the nets that cross the stacks need a vertical
path, which no setting of Metal5 gives them.

Not done
--------

- The grt stage with repair was not run with the correction, so its effect on route-t12-count's -3.286 ns is
  estimated, not measured.
- One Metal5 value fits the dense channel buses. The other 1,061 nets of 400 um or more are then estimated 8% over
  their extraction (120.9 pF against 111.7 pF), and nets under 400 um were not checked. Wire resistance was not
  compared.
- The detours themselves stay. They come from logic on both sides of a bank pair (the count read path among them)
  and can only be shortened in placement, by keeping each pair's logic in one channel, or in the floorplan.
- Why global routing blocks Metal5 over the SRAMs is read from its gcell map, not from its source.
- The layer fit, the 1,061-net comparison and the cts-t12-count trials were run by hand in a session of their own,
  not by the script.
- The statements that the router takes nets round the stacks, in the records of the first full pass and the base
  run and in the comments of ``flow/final.tcl``, do not hold for route-t12-count.
