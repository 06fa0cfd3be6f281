Desman-RTSA integration notes
=============================

Desman-RTSA is delivered as one flat hardened block, ``desman_rtsa``, in IHP SG13G2 with 16 SRAM macros inside. The
chip places it as a macro, drives its two clocks and two resets, connects its AXI4-Stream, AHB-Lite and test ports,
and feeds its supply straps from the chip's TopMetal2 grid. The ports and registers are described in Desman-RTSA
interface, and the floorplan and clock trees in Desman-RTSA floorplan and clocking.

Every figure below is read from the routed final database of a revision by ``make views`` (the figures and views
reports in ``VIEWS/REVISION/reports/``), unless a sign-off run is named. Both revisions' figures come from run
rel12a, ``make signoff`` at 2962443, with the views written in that run's build folder. For the drop that is its
final layout after its own ECO (``build/drop/eco``), whose databases equal run rel11d's (release 1.1) byte for
byte. Release 1.2's base has a new clock tree, the drop's structure, and release 1.0's drop (run release2) had
another one too, so views of earlier releases must not be mixed with these. The
drop adds no port, and the floorplan comparison (``make drop-compare``) found its outline, rows, pins and macros
identical to the base's, so "same" in a drop column means equal to the base's figure.

Outline and pins
----------------

================================  ========================  ================
item                              base (rel12a)             drop (rel12a)  
================================  ========================  ================
die                               2,252.16 x 1,428.84 um    same
core, inside the die              2,211.84 x 1,383.48 um    same
margin left and right             20.16 um                  same
margin bottom and top             22.68 um                  same
================================  ========================  ================

Every signal pin sits on the die edge, 0.2 um wide and 0.72 um deep, on Metal2 on the north and south edges and on
Metal3 on the west and east edges. Positions are measured along the edge from the die's lower left corner (x on the
north and south edges, y on the west and east edges), run rel12a.

==============  ====  ====  =====  ======  ======================  ================
pins            dir   bits  edge   layer   position (um)           drop
==============  ====  ====  =====  ======  ======================  ================
clk_core        in    1     west   Metal3  1,287.30                same
rst_core_n      in    1     west   Metal3  879.90                  same
s_iq_tvalid     in    1     west   Metal3  877.80                  same
s_iq_tready     out   1     west   Metal3  875.70                  same
s_iq_tdata      in    32    west   Metal3  808.50 to 873.60        same
m_spec_tvalid   out   1     east   Metal3  913.50                  same
m_spec_tready   in    1     east   Metal3  932.40                  same
m_spec_tdata    out   32    east   Metal3  898.80 to 972.30        same
m_spec_tlast    out   1     east   Metal3  915.60                  same
trigger         out   1     east   Metal3  957.60                  same
hclk            in    1     north  Metal2  1,203.36                same
hresetn         in    1     north  Metal2  1,234.56                same
ahb_hsel        in    1     north  Metal2  1,049.76                same
ahb_haddr       in    16    north  Metal2  1,016.16 to 1,145.76    same
ahb_htrans      in    2     north  Metal2  1,090.56 (bit 1),       same
                                           1,786.56 (bit 0)
ahb_hwrite      in    1     north  Metal2  1,210.56                same
ahb_hsize       in    3     north  Metal2  1,092.96 to 1,208.16    same
ahb_hburst      in    3     north  Metal2  1,798.56 to 1,803.36    same
ahb_hprot       in    4     north  Metal2  1,788.96 to 1,796.16    same
ahb_hwdata      in    32    north  Metal2  1,028.16 to 1,232.16    same
ahb_hready      in    1     north  Metal2  1,160.16                same
ahb_hreadyout   out   1     north  Metal2  1,176.96                same
ahb_hresp       out   1     north  Metal2  1,205.76                same
ahb_hrdata      out   32    north  Metal2  1,023.36 to 1,200.96    same
irq             out   1     north  Metal2  1,071.36                same
scan_in         in    8     south  Metal2  447.36 to 464.16        same
scan_en         in    1     south  Metal2  732.96                  same
test_mode       in    1     south  Metal2  735.36                  same
scan_out        out   8     south  Metal2  737.76 to 754.56        same
==============  ====  ====  =====  ======  ======================  ================

The inputs that the block does not read (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) lie apart from the
AHB group, further east on the north edge. They must still be driven.

Clocks
------

``clk_core`` (7.142 ns, 140 MHz) and ``hclk`` (10 ns, 100 MHz) are asynchronous to each other. Every crossing between
them is inside the block. In scan shift both clock ports run at 20 MHz (50 ns) from the tester, in phase.

Each clock has a built tree inside the block, so the chip sees a long clock latency from the clock pin to the
registers. The chip must balance the registers that talk to the block's ports to the mean of this latency. The
table gives the mean arrival at the block's registers after the clock pin, with no driver in front of the pin, and
the means of the early and late arrivals under the 5% derates (hand-off constraints), first for the base (run
rel12a):

========  ========  =====  =====  =====  =========================
clock     corner    mean   early  late   model tree path min / max
========  ========  =====  =====  =====  =========================
clk_core  slow      2.383  2.243  2.522  1.628 / 2.992
clk_core  typical   1.499  1.408  1.589  1.036 / 1.898
clk_core  fast      1.002  0.940  1.065  0.694 / 1.298
hclk      slow      0.485  0.455  0.515  0.495 / 0.516
hclk      typical   0.306  0.286  0.325  0.315 / 0.331
hclk      fast      0.208  0.195  0.222  0.211 / 0.224
========  ========  =====  =====  =====  =========================

The drop revision (run rel12a) has its own tree, built by the same flow and the same clock-gate groups on its own
placement (Desman-RTSA floorplan and clocking):

========  ========  =====  =====  =====  =========================
clock     corner    mean   early  late   model tree path min / max
========  ========  =====  =====  =====  =========================
clk_core  slow      2.321  2.185  2.458  1.759 / 3.008
clk_core  typical   1.457  1.368  1.545  1.103 / 1.839
clk_core  fast      0.971  0.910  1.032  0.731 / 1.252
hclk      slow      0.321  0.300  0.343  0.293 / 0.471
hclk      typical   0.205  0.190  0.220  0.185 / 0.298
hclk      fast      0.139  0.129  0.149  0.123 / 0.200
========  ========  =====  =====  =====  =========================

A chip that takes both revisions balances each to its own figures: the drop's ``clk_core`` mean is 62 ps earlier
and its ``hclk`` mean 164 ps earlier than the base's at the slow corner.

All figures are in ns and are the same in both modes. The Liberty models also carry the clock tree path of their
earliest and latest register (the last column), which is not the point to balance to. A clock tree tool that takes
a macro's insertion delay from these arcs must be given the mean instead.

The block was closed with ``sg13g2_buf_4`` driving every input, the clock ports included. That driver added about
0.24 ns in front of the ``clk_core`` tree at the slow corner of eco-t12-count (3.132 ns mean arrival in its sign-off
run). The hand-off figures leave it out, because the chip drives the pins with its own cells.

Resets
------

``rst_core_n`` is asynchronous. It holds ``s_iq_tready``, ``m_spec_tvalid``, ``m_spec_tlast`` and ``trigger`` low at
once and is released through a two-flop synchronizer, so the ports leave reset on the second rising edge of
``clk_core`` after ``rst_core_n`` rises. The rest of the core takes the reset from a second synchronizer, two
edges later on both assertion and release, so that no memory input switches between clock edges (Desman-RTSA
specification, Resets). ``clk_core`` must therefore run for four cycles after ``rst_core_n`` falls for the reset to
reach every core register. Its path to the first synchronizer is bounded to 7.0 ns and has no hold check. AHB accesses get ERROR while the core is in reset and for up to 12 ``hclk``
cycles after ``rst_core_n`` rises (see Desman-RTSA interface, Where requests meet).

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite fabrics do. The block uses it without a
synchronizer and times it like an AHB input, with the 4.0 ns budget below. Either reset may be asserted alone.

Port budgets
------------

The block was closed with the budgets below outside it. Each counts from the mean clock arrival at the block's
registers. An input budget is the time from that clock edge until the input arrives at the pin, and an output budget
is the time that the chip needs from the pin to its capturing register, counted back from the next edge. Every
output carries 20 fF, and every minimum budget is 0 ns, which is what the hold checks assume.

===========================  ========  ===========  ============
ports                        clock     input (ns)   output (ns)
===========================  ========  ===========  ============
s_iq_tvalid, s_iq_tdata      clk_core  3.2
s_iq_tready                  clk_core               3.2
m_spec_tready                clk_core  3.6
m_spec_tvalid, m_spec_tdata  clk_core               3.6
m_spec_tlast                 clk_core               3.6
trigger                      clk_core               3.9
ahb_* inputs, hresetn        hclk      4.0
ahb_* outputs, irq           hclk                   4.0
every port, scan shift       its own   10.0         10.0
===========================  ========  ===========  ============

In operation ``rst_core_n`` and ``scan_in`` carry no budget. Both are bounded to 7.0 ns to their first flop, and
``scan_out`` is not timed, because scan data moves only in shift.

The hand-off constraints write each budget against the block's clock port, moved by the latency above. A maximum
input delay is the budget plus the late latency, and a maximum output delay is the budget less it. The minimum
delays use the early latency. For example, at the slow corner ``s_iq_tdata`` gets an input delay of
3.2 + 2.522 = 5.722 ns (maximum) and 0 + 2.243 = 2.243 ns (minimum) against ``clk_core``, and ``trigger`` an output
delay of 3.9 - 2.522 = 1.378 ns (maximum) and -2.243 ns (minimum). A chip whose interface registers are off the
balance point loses the difference from the budget.

With the hand-off constraints the block's own timing at the pins is, in ns (run rel12a):

======  ========  =============  ===========  ==================  =================
mode    corner    setup slack    hold slack   drop setup slack    drop hold slack
======  ========  =============  ===========  ==================  =================
func    slow      +0.354         +0.217       +0.201              +0.065
func    typical   +1.533         +0.141       +1.657              +0.068
func    fast      +2.161         +0.062       +2.256              +0.061
shift   slow      +23.080        +0.217       +22.925             +0.065
shift   typical   +23.246        +0.141       +23.149             +0.068
shift   fast      +23.331        +0.062       +23.274             +0.060
======  ========  =============  ===========  ==================  =================

Test
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, which hold all 7,090 flip-flops of the block
(run rel12a):

=======  =======  ========  ======  ===========================
chain    flops    clk_core  hclk    lockup latch
=======  =======  ========  ======  ===========================
0, 3     887      887       0
1, 2, 4  886      886       0
5        886      776       110     after the 110th flop
6, 7     886      886       0
=======  =======  ========  ======  ===========================

The drop's chains hold its 7,811 flip-flops (run rel12a), on the same ports and with the same lockup latch:

==========  =======  ========  ======  ===========================
chain       flops    clk_core  hclk    lockup latch
==========  =======  ========  ======  ===========================
0, 3, 6     977      977       0
1, 2, 4, 7  976      976       0
5           976      866       110     after the 110th flop
==========  =======  ========  ======  ===========================

Chain 5 starts with every ``hclk`` flop and passes into ``clk_core`` through ``scan_lockup_latch``
(``sg13g2_dllrq_1``), which is open while ``hclk`` is low. The tester must therefore pulse both clocks in phase at
20 MHz. ``scan_en`` high selects shift and opens every clock gate. ``test_mode`` high bypasses both core reset
synchronizers, so that the tester drives the core reset straight from ``rst_core_n``. In operation both must be held
low. The shift constraints leave hold from ``hclk`` into ``clk_core`` untimed, because the lockup latch holds its
bit while ``hclk`` is high, for half a shift cycle (25 ns). The chip's skew between the two clock pins in shift must
stay well inside that, less the block's own difference between the two trees (1.898 ns at the slow corner).

Power
-----

The standard cells take their supply from Metal1 followpins. Vertical TopMetal1 straps cross the whole block from
the bottom edge to the top edge and are its supply pins. Each SRAM gets horizontal Metal5 straps over its own supply
pins, which meet the TopMetal1 straps above. TopMetal2 is left entirely to the chip (run rel12a):

=====  ======  ======  =======  ==============================  ================
net    straps  width   pitch    first strap from the left edge  drop
=====  ======  ======  =======  ==============================  ================
VDD    29      2.2 um  75.6 um  70.46 um                        same
VSS    30      2.2 um  75.6 um  32.66 um                        same
=====  ======  ======  =======  ==============================  ================

The chip feeds the block from horizontal TopMetal2 straps, with a via wherever a strap crosses a TopMetal1 strap of
its net. The block's static IR-drop analysis assumes one VDD and one VSS strap every 100 um, the first VDD strap 25
um above the block's lower edge and each VSS strap 50 um above a VDD strap, so the chip's grid over the block must
be at least that dense. With ideal supplies at those crossings (435 for VDD and 420 for VSS, as sign-off reads
``signoff/desman_rtsa.power.toml``), sign-off in run rel12a gave a static drop of 1.26 mV (0.105%) on VDD and
1.20 mV (0.100%) on VSS on the base's final layout, and on the drop's (the same as rel11d's), 1.34 mV (0.112%) and
2.00 mV (0.167%). These figures are estimates. The power behind them comes from a workload simulation
at the typical corner only, and the SRAMs are represented by their Liberty power and their abstract views, without
their inner grid. The chip's own drop comes on top and must fit the chip's budget.

Keep-outs
---------

* TopMetal2 over the whole block belongs to the chip. The block draws nothing on it.
* TopMetal1 carries only the block's supply straps. The abstract leaves the space between them open, and chip wiring
  there must keep the TopMetal1 spacing to the straps.
* Metal1 to Metal5 are obstructed over the whole outline. The chip reaches a signal pin only at its shape on the die
  edge.
* The block has no placement blockage or halo that the chip must keep. The margin between die and core holds only
  the pin wiring.

Spare cells
-----------

Both revisions carry the same 608 spare cells, in 19 groups of 32 at the same sites, for changes that are made in
the metal layers alone (Desman-RTSA floorplan and clocking, Spare cells). Each group is eight short pieces in two
rows of four, about 142 x 42 um in all: four ``nand2_1``, four ``nor2_1``, four ``inv_1``, two each of ``buf_2``,
``a21oi_1``, ``o21ai_1``, ``mux2_1`` and ``sdfrbpq_1``, and the ten tie cells that hold their inputs. The places
are the lower left corners of the groups in core coordinates, from the floorplan stage of run rel13a:

===================  ========================  ==========================================  =====
region               groups                    place (um)                                  cells
===================  ========================  ==========================================  =====
main, lower row      ``main_0`` to ``main_4``  x 140.16, 582.72, 1,025.28, 1,467.36 and    160
                                               1,909.92 at y 884.52
main, upper row      ``main_5`` to ``main_9``  the same x at y 986.58                      160
east pins            ``east_0``                (2,050.56, 1,152.90)                        32
capture channels     ``capture_0``,            (85.92, 132.30), (85.92, 457.38)            64
                     ``capture_1``
persistence          ``persistence_0`` to      (1,016.16, 147.42), (1,779.36, 147.42),     128
channels             ``persistence_3``         (1,016.16, 514.08), (1,779.36, 514.08)
strip                ``strip_0``, ``strip_1``  (500.16, 298.62), (500.16, 559.44)          64
===================  ========================  ==========================================  =====

A cell is named ``spare_GROUP_KIND_N`` (for example ``spare_main_3_nand2_1_2``), its tie cells
``spare_GROUP_tie_N`` and their nets ``spare_GROUP_low_N`` and ``spare_GROUP_high_N``. Every spare cell is placed
``FIRM`` and its outputs are open. The spare flops are in no scan chain and are clocked by the free-running core
clock, with their data and scan inputs tied low. They add no timing arc, port or scan bit to the views.

A metal-only change starts from the released final database. The inputs of the spare cells that it uses leave
their tie nets and join the logic, and their outputs drive the changed loads. A spare flop already has its clock.
OpenDB refuses to disconnect a dont_touch cell or net, so the change lifts those marks on what it rewires. No cell
is added, removed or moved, fill included, and the change is routed on the metal and via layers only. Sign-off
then compares the changed layout with the released one in its frozen check:

.. code-block:: toml

   [frozen]
   start = "RELEASED/6_final.odb"
   keep = ["base_layers", "netlist", "pins", "pin_order", "outline"]
   except = ["spare_*", "CELLS_REWIRED"]
   reason = "metal-only change on the spare cells"

``base_layers`` holds every cell at its master and place, so the base layers of the masks are unchanged.
``netlist`` then lists every cell whose inputs changed. The spare cells are excepted by name, and the existing cells
that the change rewires must be named in ``except`` as well, so that no other connection can change unnoticed. A
chip that takes such a change keeps the block's outline, pins and abstract and reads its new netlist, SPEF, SDC and
Liberty models. No metal-only change has been made yet, so this configuration has not been run.

What differs between the revisions
----------------------------------

The drop revision is the base with the channel-power unit (``rtsa_chanpower``, Desman-RTSA specification, Channel
power) and its register decoding. Ports, pins, outline, macros, supply grid, clocks, resets, port budgets and test
ports are the same. Software sees the differences below; the figures are from the final databases and sign-off of
run rel12a.

==================================  ==============================  ======================================
item                                base (rel12a)                   drop (rel12a)  
==================================  ==============================  ======================================
registers 0x0100 to 0x01FF          every access answered ERROR     channel-power registers (Desman-RTSA
                                                                    interface, Channel-power registers);
                                                                    unused offsets read 0, writes ignored
interrupt sources on ``irq``        ``IRQ_STATUS & IRQ_ENABLE``     also ``CHAN_IRQ_STATUS &
                                                                    CHAN_IRQ_ENABLE`` (band limits, result)
cells synthesized (flat)            41,671                          45,185
cells placed, with tree and fill    54,223                          58,556
  aside
standard-cell area                  922,107 um2                     1,002,850 um2
utilization (specification's        50.6%                           55.0%
  definition)
flip-flops in the scan chains       7,090                           7,811
power on the workload               36.1 mW                         36.7 mW
clk_core mean latency, slow         2.383 ns                        2.321 ns
==================================  ==============================  ======================================

A chip that is built for one revision and takes the other keeps the same floorplan, pins and straps, but must read
the other revision's Liberty models, SDC and clock latency, because each revision has its own clock tree and port
timing.

Hand-off views
--------------

``make views`` builds the views of each revision from its final database and GDS into ``VIEWS/REVISION`` (for
example ``make views VIEWS=build/views_h``). Without ``REVISION`` it builds the base, and the drop as soon as
``build/drop/eco/6_final.odb`` (the drop's final layout, after its own ECO) exists. ``make views REVISION=drop`` builds the drop alone. ``VIEW_BUILD_drop``
moves its build folder and ``VIEW_RUN_drop`` names its run, as ``VIEW_BUILD_base`` and ``VIEW_RUN_base`` do for the
base. The views follow the database's date and the content of their scripts, and never start the flow. On
eco-base3 the whole build took 12.9 minutes on a shared machine: 6.5 for the hand-off constraints (six sessions of
58 to 76 s), 3.2 for the Liberty models (27 to 37 s each), 1.9 for the check, 43 s for the extraction and 37 s for
the LEF, the netlist and the figures.

======================================  =======================================================================
file                                    contents
======================================  =======================================================================
``desman_rtsa.gds``                     copy of the final GDS
``desman_rtsa.lef``                     abstract: pins with antenna figures, TopMetal1 supply pins, obstructions
                                        on Metal1 to Metal5
``desman_rtsa.v``                       gate-level netlist without supply ports and fill cells
``desman_rtsa_CORNER.spef``             parasitics at slow, typical and fast (capacitance 1.12, 1.0 and 0.88
                                        times the kit's extraction)
``desman_rtsa_MODE_CORNER.sdc``         hand-off constraints of func and shift at each corner
``desman_rtsa_MODE_CORNER.lib``         Liberty timing model of func and shift at each corner
``reports/figures.txt``                 outline, pins, straps, layers and scan chains
``reports/views.txt``                   the views check
======================================  =======================================================================

Every signal pin in the LEF carries the antenna figures of its net inside the block. The block's own antenna check
covers only the block's wires, so the chip's router must check its own wire to each pin with these figures. They are
computed from the final database when the LEF is written:

===========================  ==========================================================================
statement                    figure
===========================  ==========================================================================
``ANTENNAPARTIALMETALAREA``  metal area of the net on each layer from Metal1 to Metal5
``ANTENNAPARTIALCUTAREA``    cut area of the net on each via layer
``ANTENNAGATEAREA``          sum of the gate areas of the cell inputs on the net, under
                             ``ANTENNAMODEL OXIDE1``
``ANTENNADIFFAREA``          sum of the diffusion areas of the driving cell output and of any antenna
                             diode on the net
===========================  ==========================================================================

The metal and cut areas are the union of the net's routed wire, via and pin shapes on each layer. Every piece of the
net on a layer is counted, including pieces that reach the gate only through a higher layer, so the figures err on
the safe side. Gate and diffusion areas are summed from the kit's cell figures and stated on the pin's layer. Every
input port has an antenna diode (``sg13g2_antennanp``) beside its pin inside the block, so inputs carry a diffusion
area of 2.0154 um2 beside their gate area, and outputs the diffusion area of their driver. The inputs that the block
does not read reach no gate and carry the diode alone. The largest figures are (run rel13b):

===============================  =================================  =================================
figure                           base (rel13b)                      drop (rel13b)
===============================  =================================  =================================
pins with a gate area            103                                103
pins with a diffusion area       190 (every signal pin)             190
largest gate area                1.4508 um2 (``hclk``)              1.4508 um2 (``hclk``)
smallest gate area               0.1092 um2 (``s_iq_tdata[0]``)     0.1807 um2 (``ahb_haddr[0]``)
largest diffusion area           2.0154 um2 (each input's diode)    same
largest partial metal area       118.84 um2 (``clk_core``, Metal3)  111.80 um2 (``clk_core``, Metal5)
===============================  =================================  =================================

The diodes are there because an input's gate area alone protects very little of the chip's wire. A gate area of
0.11 to 1.45 um2 (``hclk`` and ``clk_core`` the largest) allows 22 to 290 um2 of metal before the cumulative ratio
reaches 200, the kit's limit for metal without diffusion, while the wires that reach these pins from the
down-converter and the AHB fabric run for hundreds of microns. With the diode the chip's router sees each input
protected, and needs no diode of its own on the wire. In release 1.2 ``clk_core`` alone carried about 173 um2 of
the block's own metal on 0.7254 um2 of gate (a ratio of about 238 by the summed figures). The outputs are driven
from inside the block, so their drivers' diffusion protects the chip's wire and they need no diode.

The hand-off constraints stand alone. They read no file and call no procedure, and name every port, cell and clock
directly. Because the latency moves with the corner, each mode has one file for each corner, to be used with the
Liberty model of the same corner. Each Liberty model is written by ``write_timing_model`` in an OpenROAD session with
only its corner loaded, from the hand-off constraints of its mode and corner. With several corners loaded, the fast
model would get the slow clock-to-output and hide hold misses at the chip. The hand-off constraints carry no driving
cell, because the timer would add the clock port's driver to every arc.

The views check (``flow/check_views.py``) reads every view back with the tools alone and fails on a missing or
unreadable view. OpenROAD reads the LEF with the kit's technology LEF, KLayout reads the GDS, and OpenSTA links the
netlist with the kit's libraries, reads the SPEF and the hand-off constraints of each mode and corner, and reads each
Liberty model in a session of its own. The check then compares, port by port, the model's setup, hold and
clock-to-output with the block's own timing under the model's conditions (no derates, no uncertainty, every port at
0 ns against its clock), within 10 ps. It also compares the port slack under the hand-off constraints with the slack
under the block's own constraints, within 10 ps. Finally it reads the antenna figures back from the LEF, fails on a
signal pin without the figures that its direction needs, and compares every figure with its own computation from
the database, within 0.001 um2 or 0.1%. On rel12a's base and rel11's drop every view passed (``CHECK
VIEWS PASS``; the drop column gives model error, port slacks and constraint error):

=====  =======  ====  ===========  ===========  ================  ================
mode   corner   arcs  model error  port slacks  constraint error  drop
=====  =======  ====  ===========  ===========  ================  ================
func   each     251   1.1 ps       355          1.3 ps            0.9, 355, 2.4 ps
shift  each     275   1.1 ps       380          1.3 ps            0.9, 380, 2.4 ps
=====  =======  ====  ===========  ===========  ================  ================

The check must fail on a bad view. ``make views-faults`` runs it on a copy of the views with the func fast Liberty
cut in half, and on one without the typical SPEF, and requires a FAIL with that view's finding each time. On the
base's views of eco-base3 both were caught::

    FAIL liberty func fast: the file ends inside a group or carries text after the library
    FAIL timing func fast model: sta stopped with exit code 1: Error: 164 ... desman_rtsa_func_fast.lib line 2246,
      syntax error
    FAIL timing func fast: no comparison of the model with the block
    FAIL spef typical: .../missing_spef_views/desman_rtsa_typical.spef is missing or empty
    FAIL timing func typical: no comparison of the model with the block
    FAIL timing shift typical: no comparison of the model with the block

A third copy has the antenna figures of the first input pin with a gate area taken out of the LEF. On the views of
rel12a's base and drop it was caught with the other two::

    FAIL antenna: 1 signal pins without antenna figures, e.g. ahb_haddr[0] (input, no ANTENNAPARTIALMETALAREA or
      ANTENNAGATEAREA)

Weaknesses of the views
-----------------------

* The Liberty models carry no derates and no clock uncertainty. The chip applies its own.
* With ideal clocks, OpenSTA moves the model's arcs by its clock tree paths (earliest and latest register), which
  are up to 0.72 ns off the mean at the slow corner. The models are right with propagated clocks, as after the
  chip's tree is built.
* In func the model times ``scan_out``, which the block's constraints leave untimed, and gives ``rst_core_n`` and
  ``scan_in`` setup arcs against ``clk_core`` where the block only bounds them to 7.0 ns. These arcs are not compared
  by the check. The chip's own constraints must treat these ports as the block's do.
* The hand-off constraints have no driving cell, so a re-timing of the block with them sees ideal edges at the
  inputs. The chip's own drivers set the real slew.
* The slow and fast SPEF scale the extracted capacitance by 1.12 and 0.88 and keep the nominal resistance.
* The SRAM views of the fast corner are characterized at -55 C and the standard cells at -40 C.
