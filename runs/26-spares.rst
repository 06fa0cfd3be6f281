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
0.18 to 0.73 um2 of gate, so without a diode the chip could run only about 36 to 145 um2 of metal to it before its
cumulative ratio passed 200, less than the few hundred microns of wire from the down-converter or the AHB fabric.
With the diode each input pin shows ``ANTENNADIFFAREA`` 2.0154 in the LEF, and the chip's router sees it protected.
The 847 diodes add 4,610 um2, which counts in the utilization.

At global routing t1 met setup by -0.080 ns and hold at the fast corner by -0.009 ns in the base (gates-a +0.014
and +0.069) and by -0.029 and +0.049 ns in the drop (rel12a -0.067 and +0.045), with no overflow, 923,437 and
1,006,821 um2. The base's worst path is the 32-bit stall counter of the register file, 5.8 ns of carry chain, which
the final stage's repair and the ECO on the extracted database have met before. The drop's ECO now repairs setup to
0.25 ns as the base's does, since at 0.1 ns release 1.2's drop signed off at +0.200 ns, on the edge of its goal.
