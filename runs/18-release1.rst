Release run release1
====================

release1 is ``make signoff`` at commit 38ef92d in a clean worktree with an empty build folder. It builds the base
from the RTL to GDS, then runs the base's whole sign-off and the project's own scripts while the drop is laid out
from the base's final database, and then signs off the drop.

The base
--------

The base took 2 hours 48 minutes to GDS (synthesis 63 s, placement 304 s, tree 289 s, global route 4,007 s,
detailed route 3,027 s, final stage with the ECO 1,303 s) and its sign-off 52 minutes, most of it in DRC. Every
stage's database is the same, byte for byte, as eco-base3's (``3_place`` to ``6_final``, the final netlist and the
scan chain description). The GDS differs from eco-base3's only in the time stamps of its records: KLayout's layout
comparison of the two files finds them identical in content.

Sign-off ended ``SIGNOFF PASS desman_rtsa-base`` with 30 checks passed (excerpt ``runs/release1-signoff.txt``),
and its record check found every recorded figure unchanged. The own scripts passed::

    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)

=====================  ===============  ===============  ===============
sign-off, ns           slow             typical          fast
=====================  ===============  ===============  ===============
setup, func            +0.303           +1.609           +2.233
setup, shift           +23.066          +23.238          +23.327
hold, func             +0.179           +0.133           +0.039
hold, shift            +0.179           +0.105           +0.039
=====================  ===============  ===============  ===============

Clock latency 2.633 ns at the slow corner, skew over all registers 0.778 ns, sink slew 68.65 ps; 55,715 cells
placed and 41,671 synthesized, 947,068 um2 of cells, 52.0% of the frozen outline; die 2,252.16 x 1,428.84 um
(3,217,976 um2); power 40.3 mW; static IR drop 0.146%; DRC and LVS clean.

The drop
--------

The drop's part had not finished at this record: the drop's ECO changed after 38ef92d (commit 30a9191), and its
layout at 38ef92d is drop4's (record "Drop placement density"), whose shift hold is still open.
