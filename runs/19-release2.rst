Release run release2
====================

release2 is ``make signoff`` at commit 9d1e547 in a clean worktree with an empty build folder, on a machine that
held none of the earlier build folders. It builds the base from the RTL to GDS, runs the base's whole sign-off and
the project's own scripts while the drop is laid out from the base's final database, and then signs off the drop.

The base
--------

The base took 2 hours 16 minutes to GDS (synthesis 50 s, placement 253 s, tree 214 s, global route 3,413 s,
detailed route 2,424 s, final repair 865 s, the flow's ECO 753 s, extractions and final timing 190 s, GDS and
picture 17 s) and its sign-off 55 minutes, 3,320 s of it in DRC.

Sign-off ended ``SIGNOFF PASS desman_rtsa-base`` with 30 checks passed (excerpt ``runs/release2-signoff.txt``),
the same checks as release1's, and its record check found all 16 recorded figures unchanged. The own scripts
passed with release1's lines::

    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)

release1's databases were not on this machine, so the two runs' files were not compared byte for byte. The
figures that release1's record and the record check give are equal: setup +0.30307 ns and hold +0.038697 ns (the
worst of both modes and three corners), 41,671 cells synthesized, 55,715 placed, 947,068 um2 of cells, 40.27 mW,
static IR drop 0.146%, clock latency 2.633 ns, skew over all registers 0.778 ns and sink slew 68.65 ps. The slack table is release1's:

=====================  ===============  ===============  ===============
sign-off, ns           slow             typical          fast
=====================  ===============  ===============  ===============
setup, func            +0.303           +1.609           +2.233
setup, shift           +23.066          +23.238          +23.327
hold, func             +0.179           +0.133           +0.039
hold, shift            +0.179           +0.105           +0.039
=====================  ===============  ===============  ===============

The base's hand-off views
-------------------------

``make views REVISION=base VIEW_RUN_base=release2`` wrote the base's views from this final database, and their
check ended ``CHECK VIEWS PASS`` (each Liberty model in a session with only its corner loaded; the models' arcs
within 0.0011 ns of the block's own timing at every corner in both modes). ``make views-faults`` then caught both
planted faults::

    check_views caught truncated_liberty: FAIL liberty func fast: the file ends inside a group or carries text after the library
    check_views caught missing_spef: FAIL spef typical: .../desman_rtsa_typical.spef is missing or empty

A stricter antenna reading of the base
--------------------------------------

Sign-off's antenna check reads the routed database with the kit's antenna rules and found 0 nets over a rule. As
a probe, the kit's antenna deck was run once on the base's GDS in a stricter reading: a gate counts as protected
only by a diode of over 0.16 um2 on its net, and never by the driver's own junction. It took 1,124 s and reports
three nets, all SRAM inputs, over the cumulative metal-to-gate ratio of 200:

==========================================================  ===========================
SRAM input pin (nearest pin to the reported gate)           cumulative ratio, Metal3 up
==========================================================  ===========================
``u_capture.u_buf0.u_macro/A_DIN[15]``                      209.4
``u_persist.gen_bank[6].u_bank.u_counts.u_macro/A_ADDR[2]``  210.0
``u_persist.gen_bank[7].u_bank.u_counts.u_macro/A_ADDR[2]``  204.0
==========================================================  ===========================

Each net uses Metal2 and Metal3 only (ratios 81 to 85 on Metal2 and 121 to 127 on Metal3), so its driver is joined
by the same metals as the gate; the kit's own reading, which counts that driver, passes them. The pins were matched
to the reported gate shapes by the nearest pin inside the macro, not traced through the macro's layout. The three
nets stand as a listed weakness of the base: a diode beside each of these SRAM pins would clear them in the
stricter reading too, and the frozen base was not changed for it.

The drop
--------

The drop's part of release2 had not finished at this record: the whole run, from an empty build folder, is longer
than one working session on this machine (the base 2.3 hours to GDS, the drop's flow 2.7 hours after it, the
drop's ECO 23 minutes and the drop's sign-off about 1.6 hours, as drop3's took). ``make signoff`` in the same build
folder goes on from the first stage whose inputs are not current. The drop's stages so far give the same
figures as drop4's (record "Drop placement density"), which started from eco-base3's final database with the
same flow scripts (38ef92d):

==================  ==========================  ======================  ==========  ================
stage               setup slow / hold fast, ns  cells, utilization      time        drop4 (rows)
==================  ==========================  ======================  ==========  ================
clock tree          +0.039 / -0.134             59,788, 56.2%           232 s       the same (54)
global route        -0.500 / +0.041             60,275, 56.6%           3,866 s     the same (55)
detailed route      -0.721 / +0.021             60,335, 56.6%           2,243 s     the same (56)
final repair, ECO   -0.207 / +0.053             60,771, 57.0%           2,673 s     the same (57)
drop's ECO          +0.102 / +0.053             60,781, 57.0%           1,406 s     (58: +0.094)
==================  ==========================  ======================  ==========  ================

The stages up to the flow's ECO gave drop4's figures in every column (the drop's synthesis 56 s, floorplan and
grid 9 s, placement 238 s; 3,488 s of the global-route stage went to ``repair_design`` with incremental routing).
The drop's ECO at 9d1e547 ran both of its passes for the first time on this layout:

- Functional pass: four nets buffered at their driver with a ``buf_8``, three over the SRAM input threshold
  (capture buffers 0 to 2 ``A_DIN[2]`` at 0.74 ns behind a hold delay cell, and ``A_ADDR[7]`` of persistence
  banks 1 and 5 at 0.451 and 0.454 ns) and ``fanout28860``'s net at 2.96 ns against its 2.51 ns limit; three cells
  resized; 17 nets routed again, 0 router violations, 0 antenna nets.
- Shift pass, on the extracted result of the first: shift hold read -0.176 ns at the fast corner and -0.011 ns at
  the slow corner before it (the first register of chain 6, from ``scan_in[6]``), two cells added, four nets routed
  again, 0 router violations, 0 antenna nets.

The final timing after both passes (the flow's report on the extracted layout, not sign-off's):

=====================  ===============  ===============
final timing, ns       slow             fast
=====================  ===============  ===============
setup, func            +0.102           +2.208
setup, shift           +22.877          +23.258
hold, func             +0.043           +0.053
hold, shift            +0.043           +0.053
=====================  ===============  ===============

No pin is over a slew, capacitance or fanout limit in either mode (both electrical reports list no violator).
``make drop-signoff`` then ran the floorplan comparison, ``PASS floorplans identical: 192 pins, 16 macros``, and
the drop's floorplan checks, ``CHECK FLOORPLAN PASS`` with the main region's densest bin at 71.9% against the bar
of 72% (design review DR4), and started the drop's sign-off run. That run had not ended when this record was
written, so release2 gives no verdict for the drop yet. The drop's layout picture from this ECO is
``runs/layout-drop-release2.png``.
