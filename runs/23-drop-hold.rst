Drop hold margin and release run rel11d
=======================================

Release 1.1's first release run (rel11b) signed the drop off with a hold margin of +0.040 ns at the fast corner,
3 ps under release 1.0's +0.043 ns. The drop's own ECO repaired hold to 30 ps, and the worst endpoint, a data input
of capture buffer 2, met that with 10 ps to spare, so no pass touched it. This record covers the reproduction of
rel11b on a new machine (rel11c), the trial of a 60 ps hold margin in the drop's ECO on rel11c's routed drop
(exp12), and the release run at the commit that took it (rel11d).

rel11c: rel11b on a new machine
-------------------------------

The machine was replaced after rel11b, so no build folder survived. ``make signoff`` at 60db751 (rel11b's
layout scripts) ran from an empty build folder in a fresh clone. The base reached GDS 1 hour 15 minutes in, and
its ``6_final.odb`` has release2's SHA-256 (20735f6b7426815b...). The base's sign-off and own scripts passed:

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)

The drop's ECO ended 1 hour 42 minutes in with rel11b's figures (58,546 cells, 1,002,705 um2, flow hold +0.049 ns
slow and +0.040 ns fast). The run was stopped during the drop's sign-off, once exp12 had shown the better margin,
so rel11c has no verdict for the drop. ``make views`` for the base on rel11c's databases passed (``CHECK VIEWS
PASS``, 428 s).

exp12: hold to 60 ps in the drop's ECO
--------------------------------------

The flow repairs hold to 80 ps at the tree and at global routing, and to 30 ps in its final stage and ECO on the
extracted parasitics, which take some endpoints well below 80 ps. Both passes of the drop's ECO
(``eco/drop_eco.tcl``) repaired hold to 30 ps as well. The base's scripts stay as released. With a margin of 60 ps, in a copy of rel11c's drop flow
folder, the functional pass found 10 endpoints under the margin and the shift pass the same single scan input as
before:

::

    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    setup and hold repair: 11 cells added (SRAM buffers included), 0 resized, 0 removed
    ...
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.

The 22 nets of the functional pass were routed again with 0 router violations and 0 antenna nets. Sign-off's
timing groups on the result (``signoff run --only timing,record``, 9 of 9 passed) read:

==========================  ====================  ====================
figure                      rel11b (30 ps)        exp12 (60 ps)
==========================  ====================  ====================
setup func slow             +0.200 ns             +0.200 ns
hold func slow / typ / fast +0.049 / +0.063 /     +0.064 / +0.067 /
                            +0.040 ns             +0.061 ns
hold shift slow / typ /     +0.049 / +0.063 /     +0.064 / +0.067 /
fast                        +0.040 ns             +0.061 ns
cells placed                58,546                58,556
standard-cell area          1,002,705 um2         1,002,850 um2
power on the workload       36.73 mW              36.73 mW
==========================  ====================  ====================

The worst hold endpoint is now ``A_DIN[26]`` of capture buffer 0 at the fast corner (+0.061 ns), and at the
slow corner an FFT delay register to the scan data input of a capture read register (+0.064 ns). No other
timing, clock or electrical figure moved by more than 1 ps. The drop's sign-off figures were recorded from exp12
(``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``, 8 groups
passed) and committed with the new margin at c385b42. The stricter antenna probe (the kit's deck with only
explicit diodes protecting a gate) on exp12's drop GDS found the same three gates inside counts SRAMs as on
rel11's, at 218.1, 201.3 and 201.2 against 200 (959 s).

rel11d: the release run
-----------------------

``make signoff`` at c385b42, in a fresh clone with an empty build folder, ran uninterrupted for 3 hours 19 minutes (11,951 s) and ended
with exit status 0. It shared the machine for its first 40 minutes with exp12's views, the antenna probe and
rel11c's base views, and ``make views``, ``make views-faults`` and ``make area`` of its own build folder ran beside
its base sign-off, so its stage times are longer than rel11b's:

==============  ===========  ===========
stage           base (s)     drop (s)
==============  ===========  ===========
synthesis       45           53
placement       224          227
clock tree      175          200
global route    2,322        2,863
detailed route  1,761        1,330
final           699          1,235
flow's ECO      697          795
drop's ECO                   715 (func 361, shift 354)
==============  ===========  ===========

The base reached GDS 1 hour 41 minutes in and the drop's ECO ended at 2 hours 11 minutes. The base's sign-off took
42 minutes and the drop's 48. Every database that the run shares with an earlier one is byte-identical to it:
the base's ``6_final.odb`` has release2's SHA-256 (20735f6b7426815b...), the global-route databases of both
revisions equal rel11c's, and the drop's flow and ECO databases equal exp12's (``6_final.odb`` of the ECO
2d5689b9f5cfb64...).

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)
    drop compare          PASS floorplans identical: 192 pins, 16 macros
    drop floorplan        CHECK FLOORPLAN PASS
    drop signoff          SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift       PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck           PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency  PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures   PASS layout figures: utilization 55.0%, widest port register spread 0.301 ns (clk_core slow)

The record check found the drop's 16 figures as recorded from exp12, and the base's as release 1.0's. ``make
views`` then wrote and checked both revisions' hand-off views in rel11d's build folder in 952 s (``CHECK VIEWS
PASS`` on both; the reports equal rel11c's for the base and exp12's for the drop, run name and path aside), and
``make views-faults`` caught the truncated Liberty and the missing SPEF on each revision. ``make area`` gave the
area by class at every stage (``runs/area-rel11d.csv``); the drop's final column is release 1.1's table in the
record "Release runs rel11 and rel11b" with 10 more hold cells (19,066 um2 against 18,921 um2).

The drop's figures in rel11d, by sign-off and the project's layout figures:

==================================  ===============================
figure                              rel11d
==================================  ===============================
cells synthesized, placed           45,185 / 58,556
standard-cell area                  1,002,850 um2 (55.0%)
setup func slow / typ / fast        +0.200 / +1.627 / +2.241 ns
setup shift slow / typ / fast       +22.903 / +23.135 / +23.267 ns
hold func slow / typ / fast         +0.064 / +0.067 / +0.061 ns
hold shift slow / typ / fast        +0.064 / +0.067 / +0.061 ns
clk_core latency, slow              2.522 ns
port registers, slow (func)         0.229 ns, 0 of 107 over
port registers, hclk (func)         0.143 ns, 0 of 89 over
port registers, shift               0.407 ns, 0 of 2,441 over
sink slew, typical                  67.83 ps, 0 of 7,812 over
power on the workload               36.73 mW (clock 21.11 mW)
static IR drop VDD / VSS            0.112% / 0.167%
==================================  ===============================

Not run in rel11d: the stricter antenna probe (it ran on exp12's GDS, whose database rel11d rebuilt byte for byte),
and the views' faults beyond the two that ``make views-faults`` plants.
