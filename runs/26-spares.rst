Spare cells and antenna diodes
==============================

Release 1.3 makes both revisions ready for a metal-only change and tightens their antenna margin. The floorplan
now places spare cells at fixed sites, global routing starts with a diode beside every SRAM input that logic
drives and beside every input port, the rows get decap (run record "Decap fill after routing"), and the LEF gives
every signal pin its antenna figures. This record covers the spares and the diodes, the trials that placed them,
and release run rel13a.

Spares and the drop's density
-----------------------------

The first trial (s1, then t1 through global routing) placed 19 groups of 30 cells, each whole on one row piece of
94 um, with the main region's grid at 12% and 50% of the region's height. The base passed its placement checks
(densest main-region bin 67.3%, in the bin of group ``main_7``). The drop did not::

    main region peak bin density 73.7% at (442, 1309) (bins of 40.22 x 37.39 um)

Release 1.2's drop had 71.9% in the same corner, so the 3,556 um2 of spares in the main region were enough to push
the drop's tightest flop groups over the bar of 72% (design review DR4). The densest bins hold flop groups of
``u_burst`` (trace entries) and ``u_chanpower``, as in the record "Drop placement density". The drop's placer
stops at 5% overflow. At 4% it diverged after 419 iterations (GPL-0305), as at 3% before, so the overflow is no
lever. Each trial below repeats the base's floorplan and grid and the drop's placement with one spare layout, and
runs the drop's floorplan check on it:

=====  ============================================  ===============  ======================  ==================
trial  spare layout                                  densest bin      where                   drop setup at
                                                                                              placement (ns)
=====  ============================================  ===============  ======================  ==================
t1     whole groups at 12% and 50%                   73.7%            (442, 1,309)            -1.196
v1     whole groups at 12% and 30%                   72.0%            (1,367, 1,122)          -0.420
v2     whole groups at 12% and 40%                   78.5%            (1,126, 935), a group   -1.833
v3     pieces at 8% and 30%                          74.2%            (1,046, 1,084)          -0.952
v4     pieces at 8% and 20%                          73.1%            (1,086, 935), a group   -0.665
v6     pieces two bins apart, at 8% and 30%          75.5%            (965, 1,084)            -0.528
v5     pieces at 2% and 22% (taken)                  71.5%            (643, 1,234)            -1.289
=====  ============================================  ===============  ======================  ==================

"Pieces" means each group split into eight pieces behind their own tie cells, four to a row, about one density bin
apart. A whole group put up to 151 um2 of fixed cells into one bin, and twice the densest bin was the group's own
(v2, v4). In pieces a bin gets at most 78 um2 (two flops share none). The densest bins of the drop lie in the upper
rows of the main region, where its flop groups sit, and every layout with a row of groups at 30% or more put one
of them over the bar. v5 keeps both rows in the lightest third of the main region, right above the FFT delays,
and passes with 0.5 points to spare. The base's placement of v5 passes its checks (densest bin 65.8%, flow checks
in both modes). The placements repeat exactly at four threads, so the release run's placement is v5's.

The price is distance. The farthest registers from a spare are the FFT delay flops in the north-west corner of the
main region, about 500 um away (the figures of rel13a are in the README).

Spare flops on the clock
------------------------

s1 first tied the spare flops' clock pins low. The flow's constraint check then failed::

    FAIL constrained: Warning: There are 38 unclocked register/latch pins.
    FAIL constrained: spare_capture_0_sdfrbpq_1_0/CLK

The flops now take the free-running core clock, so that a fix that needs a flop has its clock. They are not
dont_touch, because the tree builder cannot connect such a sink, and every other spare is. The same trial found
that global_connect skips dont_touch cells, which left the spares' supply pins on no net; the grid stage now lifts
the marks while it connects. t1's tree stage then met setup by +0.069 ns and hold at the fast corner by +0.073 ns
(gates-a +0.058 and +0.076), with 912,308 um2 (gates-a 905,418, the spares being 6,757 of the difference).

Antenna diodes
--------------

The stricter antenna reading (``scripts/antenna_probe.py``, ``make antenna-probe``) counts a driver's or a diode's
diffusion only where the metal up to the layer in question joins it. On rel12a's base GDS it repeats the record's
figure::

    Ant.b_Metal4         6 markers, highest ratio 240.8 at (1142.45,293.2)
    FAIL probe: 26 markers

The gates over the ratio lie inside the counts SRAMs, on nets whose driver joins them only through a higher metal.
The router's antenna repair cannot see them, because its checker takes the driver's diffusion as protection on
every layer, so a margin on it would change nothing. The flow now places a diode (``sg13g2_antennanp``) beside
every SRAM input that logic drives, before global routing, where the detailed router then joins it on the lowest
layers. On t1 that is 736 diodes (A_DIN 176, A_ADDR 125, A_MEN 16, A_REN 6, A_WEN 6, B_DIN 320, B_ADDR 77, B_MEN
10) and 3,152 tied inputs and 52 clock pins left alone. After legalization the median diode lies 14.7 um from its
pin and the farthest 61.2 um.

The block's 111 input ports get a diode as well, beside the pin. Their LEF figures show why: an input port carries
0.11 to 1.45 um2 of gate, so without a diode the chip could run only about 22 to 290 um2 of metal to it before its
cumulative ratio passed 200, less than the few hundred microns of wire from the down-converter or the AHB fabric.
With the diode each input pin shows ``ANTENNADIFFAREA`` 2.0154 in the LEF, and the chip's router sees it protected.
The 847 diodes add 4,610 um2, which counts in the utilization.

At global routing t1 met setup by -0.080 ns and hold at the fast corner by -0.009 ns in the base (gates-a +0.014
and +0.069) and by -0.029 and +0.049 ns in the drop (rel12a -0.067 and +0.045), with no overflow, 923,437 and
1,006,821 um2. The base's worst path is the 32-bit stall counter of the register file, 5.8 ns of carry chain, which
the final stage's repair and the ECO on the extracted database have met before. The drop's ECO now repairs setup to
0.25 ns as the base's does, since at 0.1 ns release 1.2's drop signed off at +0.200 ns, on the edge of its goal.

Release runs rel13a and rel13b
------------------------------

rel13a was ``make signoff`` at e0f7757 from an empty build folder. Both revisions routed clean, and both stopped in
the final stage at the step that puts a delay cell after each scan input's port buffer::

    Error: final.tcl, 84 invalid command name "NULL"

The step took every cell on a scan input's net for a port buffer, and the input port's new diode has no output.
It now passes over a cell without one (39c098c). rel13a's final stage was then run again with the fix on its own
routed base, and its final base database is the same file as rel13b's (SHA-256 4a60d98c6d607928).

rel13b was ``make signoff`` at 39c098c from an empty build folder: 2 hours 57 minutes (10,603 s), exit status 2. Its placements are the
trials' (the base's equals v5's and t1's, the drop's v5's, byte for byte). Flow timing at each stage of the base,
in ns (setup at the slow corner, hold at the fast corner):

==================  ==================  ==================
stage               release 1.2         rel13b
==================  ==================  ==================
clock tree          +0.058 / +0.076     -0.310 / +0.077
global route        +0.014 / +0.069     +0.015 / +0.047
final ECO, func     +0.355 / +0.063     +0.251 / +0.062
==================  ==================  ==================

The tree stage's worst path is the register file's 32-bit stall counter behind a chain of 26 rebuffer cells, which
global routing removes as before (``rebuffer chain cells removed: 26``). The base's sign-off passed 29 of its 30
checks, DRC and LVS with the decap included, and failed the record check on one figure::

    excepted_endpoints: 991, recorded as 973 (within 0.02)
    SIGNOFF FAIL desman_rtsa-base (not signed off): 29 passed; failed: record

We put the 18 new excepted endpoints and 21 fewer timed ones down to the diodes on the input ports, whose pins
would be endpoints behind the ports' exceptions (scan, test and reset inputs). That was not traced further. The count of excepted endpoints must match
the record exactly. The drop's sign-off passed 30 of its 31 checks and failed the record check on two figures::

    excepted_endpoints: 1507, recorded as 1489 (within 0.02)
    power_mw: 37.496, recorded as 36.732 (within 0.735)

Its excepted endpoints grew by the same 18. Its workload power is 2.08% over release 1.2's, 0.76 mW, of which
0.51 mW is clock power (21.62 against 21.11 mW) and 0.03 mW the decaps' leakage. Its tree has 985 gate copies
against 946 and a skew over all registers of 1.349 ns against 0.937, while the base's clock power fell by 0.78 mW.
The cause in the drop's tree was not traced further. The drop's own scripts, the floorplan comparison with the
spare cells and the floorplan checks passed.

The figures were renewed from rel13b's own databases by ``signoff run --record`` with the groups that give them
(bench, size, placement, routing, power, slack, constrained, exceptions). A whole run with the renewed figures was
not made, so release 1.3 is not signed off.

The stricter probe on rel13b's GDS still finds gates over the ratio of 200::

    base: Ant.b_Metal4         2 markers, highest ratio 202.0 at (1120.01,293.2)
    drop: Ant.b_Metal4        12 markers, highest ratio 215.6 at (1120.01,293.2)

The marker gives a gate's place, not its pin. The base's one gate lies inside persistence bank 1, between the pins
``A_ADDR[5]`` and ``A_ADDR[4]``. The net of ``A_ADDR[4]`` (``sram_input_1925503``) was made by the final stage's ECO
when it put ``sram_input_buffer_1925513`` (``sg13g2_buf_4``) before the pin, and the diode stayed on the net before
the buffer, so the pin's own net has none. The net of ``A_ADDR[5]`` has its diode, which protects it only if the
router joins it below the layer in question. The drop's 54 markers are six gates: the same place in bank 1, two in
capture buffer 2 near its pins (x 23 um), one standard cell in the main region at (1,214, 973) and one near the
west pins at (64, 1,274). Those four were not traced to their nets. The next step is to give every SRAM input a
diode on the net that reaches the pin after each repair that buffers it, and to find what the four others have in
common. That changes the layout, so it needs the next release run.
