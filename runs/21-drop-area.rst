Drop area by class and the clock-gate groups
============================================

Release 1.0 left the drop at 57.0% of the frozen outline (1,038,927 um2 of cells in release2) against the
channel-power plan's budget of 56.0% (1,020,200 um2). The plan's two syntheses of the channel-power unit were the
first two attempts at the area. This record is the third, which goes after the causes that the layout shows
rather than the unit's logic.

Area by class
-------------

``scripts/area_by_class.tcl`` (``make area``) sorts every instance of a database into one class, by master and
by the names that each stage of the flow gives its cells, and fails if one is left over. It was seen to fail on a
missing database and on a buffer renamed to a name that no stage gives. Synthesis flattens before mapping, so only
registers, clock gates and SRAMs keep their unit in their names; a logic cell counts as the channel-power unit's
when everything that it feeds through logic belongs to the unit. That is a lower bound (2,258 cells, where the
unit's own synthesis has 3,327), and the 790 cells that feed the unit and other units too stay in "other logic".
Its utilization equals the flow's to 0.01 point on every database.

Release2's databases, in um2 (``runs/area-release2.csv`` holds the counts too; "final" is the flow's final
stage with its ECO, and "eco" the drop's own ECO in both modes):

======================  =======  =======  =======  =======  =======  =======  =========  =========  =========  =========  =========
class                   b place   b tree    b grt  b route  b final  d place     d tree      d grt    d route    d final      d eco
======================  =======  =======  =======  =======  =======  =======  =========  =========  =========  =========  =========
flip-flops              450,305  450,305  450,314  450,314  450,314  496,093    496,102    496,128    496,128    496,130    496,130
channel-power logic           0        0        0        0        0   20,178     20,225     20,452     20,452     20,452     20,452
other logic             302,560  302,607  302,787  302,787  302,794  308,729    308,816    309,275    309,275    309,303    309,306
clock gates and copies    2,097   51,912   51,912   51,912   51,912    2,684     55,798     55,798     55,798     55,798     55,798
gate copies' buffers          0   24,429   24,429   24,429   24,429        0     26,258     26,258     26,258     26,258     26,258
tree buffers                  0   27,550   27,550   27,550   27,927        0     28,481     28,481     28,481     28,717     28,717
hold cells                    0   10,785   12,178   12,178   12,447        0     15,212     16,620     16,620     17,353     17,382
repair buffers           43,399   60,721   63,635   63,635   67,846   48,214     65,429     69,735     69,735     74,730     74,737
ECO buffers                   0        0        0        0      653        0          0          0          0        523        617
diodes                        0        0      675      800      936        0          0        855      1,181      1,628      1,649
ties                      7,809    7,809    7,809    7,809    7,809    7,831      7,831      7,831      7,831      7,882      7,882
total                   806,171  936,118  941,289  941,414  947,068  883,729  1,024,153  1,031,432  1,031,759  1,038,771  1,038,927
utilization (%)            44.3     51.4     51.7     51.7     52.0     48.5       56.2       56.6       56.6       57.0       57.0
======================  =======  =======  =======  =======  =======  =======  =========  =========  =========  =========  =========

Of the drop's 91,859 um2 over the base, the synthesized netlist brings 62,232 um2 (721 more flip-flops, 713 of
them in the unit, and 19 more clock gates), about 2,300 um2 less than the unit's own synthesis because flat
synthesis shares some of its logic. The layout adds 29,627 um2 more: the scan versions of the 721 flip-flops
(10,494 um2), repair buffers (6,891), hold cells (4,935), gate copies and their buffers (5,129), tree buffers
(789), diodes (713) and resizing (639). By pass, from the logs (their totals agree with the class counts): the flow's final repair
adds 4,533 um2 to the base and 5,550 um2 to the drop (long-net buffers, repair, diodes, scan input delays), the
flow's ECO 1,121 and 1,462 um2 (SRAM input buffers, port clock buffers, hold buffers), and the drop's own ECO
127 um2 in func (four buffers, four diodes, three resized cells) and 29 um2 in shift (two hold buffers).

The largest single item that the flow adds in both revisions is the clock-gate structure. The tree stage makes
one copy of a gate, with its own ``sg13g2_buf_4``, for every group of at most 8 of its registers within 60 um,
and in the drop that gives 1,809 copies and 1,809 buffers, 82,056 um2 or 4.5 points of utilization. The groups
are small: 1,046 of the 1,809 hold one or two registers. The burst unit's trace and result gates, with 32
registers each spread along the unit, take 19 to 22 copies apiece.

Gate groups at the tree stage
-----------------------------

The tree stage was run on release2's placed drop with the group span, the buffer, the far-sink pass and the
late-leaf moves as parameters (the base's values are the defaults). Figures are the tree stage's own, on
placement parasitics; sink slew and register arrivals come from one corner loaded per session.

============  ====  ======  =====  =========  ======  =========  =======  ======  =========  =========  ========
run           span  buffer  far    overshoot  groups  area um2   util %   setup   hold fast  slew typ   spread
============  ====  ======  =====  =========  ======  =========  =======  ======  =========  =========  ========
release2      60    buf_4   yes    none       1,809   1,024,153  56.2     +0.039  -0.134     69.7       1.434
s120          120   buf_4   yes    none       1,135   992,190    54.5     +0.037  +0.076     112.3      1.028
s200          200   buf_4   yes    none       879     987,718    54.2     +0.049  -0.033     156.2      1.086
s150b8        150   buf_8   yes    none       946     996,530    54.7     +0.032  +0.075     74.1       1.097
s100nf        100   buf_4   no     none       1,265   994,162    54.6     +0.021  +0.079     79.7       1.034
s120nf        120   buf_4   no     none       1,135   987,171    54.2     +0.016  +0.078     100.5      1.097
s150nf        150   buf_4   no     none       946     975,835    53.6     +0.033  +0.079     122.4      1.040
s100L         100   buf_4   no     0.15       1,265   994,420    54.6     -0.008  +0.079     79.7       1.034
s120L         120   buf_4   no     0.15       1,135   987,023    54.2     +0.016  +0.078     100.5      1.075
s150b8L       150   buf_8   no     0.15       946     984,972    54.1     +0.018  +0.065     68.5       1.069
============  ====  ======  =====  =========  ======  =========  =======  ======  =========  =========  ========

(setup at the slow corner and hold at the fast corner in ns after the stage's repair, the highest sink slew at the
typical corner in ps against the 150 ps bar, and the spread of clk_core register arrivals at the slow corner in ns.)

Wider groups alone gave back part of the saving. The far-sink pass, which gives every clock sink more than 80 um
from its driving buffer a leaf buffer of its own, found the outer registers of the wide groups: 251 far sinks at
120 um and 739 at 200 um, against 43 in release2, each behind a second buffer level and late. With the gate groups
left out of that pass (their span bounds them already) it found 53 to 65. A ``sg13g2_buf_4`` then slews up to
122 ps at the typical corner into a group of 150 um, too close to the bar before routing, where a ``sg13g2_buf_8``
stays at 68.5 ps, below release2's 69.7 ps.

The late-leaf moves were the cause of the drop's early registers. A leaf whose registers arrive more than
0.15 ns late moves up its branch to the first net that arrives earlier by that much, and up a long branch that can
be far more: in release2 four leaves 0.18 to 0.23 ns late moved up 0.70 to 0.73 ns, and the 11 read flops of
capture buffer 1 behind them became the earliest registers of the drop (1.98 to 2.03 ns against a mean of
2.59 ns in sign-off's figures). With ``LATE_LEAF_OVERSHOOT`` at 0.15 a leaf moves only where it overshoots by at
most that much, and 8 leaves moved where release2 moved 15.

The drop takes s150b8L: groups within 150 um through a ``sg13g2_buf_8``, gate groups out of the far-sink pass,
and late leaves bounded (``DROP_CLOCK_GATE_SPAN``, ``DROP_CLOCK_GATE_BUFFER``, ``DROP_LATE_LEAF_OVERSHOOT`` in
``eco/drop.mk``). At the tree stage it saves 39,181 um2 (2.1 points) against release2, with setup and hold
repaired and the sink slew a little lower.

The drop's skew in release2
---------------------------

Sign-off gives the drop's register arrivals a spread of 1.257 ns at the slow corner (1.982 to 3.239 ns, mean
2.586 ns) against the base's 0.778 ns (2.327 to 3.105 ns), from one corner loaded per session on the final
databases. The flow's own ``6_final_func_skew.txt`` shows 1.26 and 1.52 ns, but that is a setup skew to an SRAM
clock pin, which the tree clocks 0.3 ns early on purpose, with uncertainty and CRPR added.

The early end is the late-leaf moves above. The late end is the read flops of capture buffers 2 and 3 (3.24 ns),
below a branch net that the moved leaves now load too, and the gate copies of the persistence banks (up to
3.18 ns), whose last tree stage runs 800 to 1,230 um from buffers near y 900 um down to the south edge. The
channel-power unit's 713 registers arrive between 2.25 and 2.66 ns and are not part of either tail. By branch
(midpoints of early and late arrival, in ns):

=========  ======  =========  ========  ========  ======  =========  ========  ========
branch     base n  base mean  base min  base max  drop n  drop mean  drop min  drop max
=========  ======  =========  ========  ========  ======  =========  ========  ========
leaf       1,213   2.601      2.332     3.105     1,262   2.517      2.031     3.239
gate       5,574   2.640      2.426     2.928     6,303   2.600      2.413     3.178
far sink   155     2.660      2.327     3.071     98      2.591      1.982     3.078
port       38      2.471      2.407     2.496     38      2.488      2.390     2.543
=========  ======  =========  ========  ========  ======  =========  ========  ========

The spread costs hold cells. The drop has 1,215 against the base's 881 (334 more for 10% more registers). Per
100 capture registers, those at or before the mean take about 5 hold cells, those 0.1 ns late about 30 and those
0.3 ns or more late 80 to 95. Registers at least 0.25 ns late number 215 in the base with 108 hold cells and 303 in
the drop with 257. Each hold cell was shared equally among the registers that it feeds, with fanout lists cut at
21 endpoints (33 cells in the base and 88 in the drop feed more), so these counts show where the hold cells sit and
do not prove that the skew caused each one.

Port registers in the layout figures
------------------------------------

``scripts/layout_figures.tcl`` counts 115 port registers of clk_core where sign-off counts 107. The eight others
are the last flops of the eight scan chains, which drive ``scan_out[7:0]``:

=====================================================  =============  ===============  ============
register (base)                                        port           arrival (ns)     off mean
=====================================================  =============  ===============  ============
``u_fft.u_twiddle_1.out_re_reg[12]``                   scan_out[0]    2.640            +0.007
``u_burst.gen_result[3].entry_reg[22]``                scan_out[1]    2.576            -0.057
``u_capture.sample_data_reg[20]``                      scan_out[2]    2.655            +0.022
``u_persist.gen_bank[2].u_bank.u_counts.rdata_reg[22]``  scan_out[3]  2.905            +0.273
``u_persist.bin_addr_reg[3]``                          scan_out[4]    2.700            +0.068
``u_burst.gen_trace[6].entry_reg[12]``                 scan_out[5]    2.590            -0.043
``u_detector.sum_s1_reg[15]``                          scan_out[6]    2.673            +0.040
``u_persist.gen_bank[4].u_bank.u_counts.rdata_reg[16]``  scan_out[7]  3.071            +0.439
=====================================================  =============  ===============  ============

(midpoints of early and late arrival at the slow corner, as sign-off takes them, against sign-off's mean of
2.632 ns.) The script takes every port that the func constraints give a clk_core input or output delay, and
``scan_out`` has one. Sign-off takes only the ports that func still times, and ``scan_out`` is a false path in
func, so it leaves them out. None of the eight bears on a port budget that the chip uses in func: the integration
notes ask the chip to treat ``scan_out`` as untimed in func, and shift mode, where sign-off does count them, puts
the chain-7 tail 0.439 ns off the mean against the 1.5 ns bar of shift. The chain-7 tail (late arrival 3.241 ns)
alone makes the script's widest spread of 0.769 ns. The script also reads late arrivals, about 0.13 to 0.17 ns
above sign-off's midpoints. In the drop the eight chain tails lie inside the range of the other 107.

Side by side
------------

The drop's floorplan reads only the outline, rows, pins and macro places of the base, which the base's grid
database holds as its final database does (``scripts/compare_floorplans.tcl``: 366 rows, 192 pins, 16 macros
identical between release2's ``2_pdn.odb`` and ``6_final.odb``). The drop's floorplan and grid stages, run from
either, wrote byte-identical databases, both equal to release2's (SHA-256 ``5a9ab06f...`` for ``1_floorplan.odb``,
``c096fe0a...`` for ``2_pdn.odb``). The drop's floorplan now reads the base's ``2_pdn.odb``, and ``make signoff``
starts the drop's layout as soon as that exists, beside the base's. The floorplan comparison and sign-off's
frozen check still read the base's final database.
