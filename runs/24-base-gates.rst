Base clock-gate groups, hold margin and release run rel12a
==========================================================

Release 1.1 built its two revisions' clock trees two ways. The drop's gate copies drive groups of up to 150 um
through a ``sg13g2_buf_8``, stay out of the far-sink pass, and late leaves move up their branch by at most 0.15 ns
more than they need. The base kept release 1.0's groups of 60 um through a ``sg13g2_buf_4``, with the far-sink
pass and no bound on the move: 1,683 copies and as many buffers (76,341 um2) for 7,091 flip-flops. The base also
repaired hold to 30 ps in its final stage and ECO, and signed off at +0.013 ns at the fast corner, on a
persistence bank's address register into its counts SRAM's ``A_ADDR[2]``. This record covers the trials of the
drop's structure on the base's own placed database, the trial that took it to a signed-off layout, and the release
run of release 1.2.

Every trial started from rel11d's placed base (``3_place.odb``, the same as release 1.0's), in a clone of its own,
at 4 threads up to global routing and 8 for detailed routing and the final stage.

Clock tree and global route
---------------------------

Four settings were tried at the tree stage:

==========  ========================================================
trial       gate groups
==========  ========================================================
rel11d      60 um, ``sg13g2_buf_4``, far-sink pass, no bound on the late-leaf move (as released)
gates-a     150 um, ``sg13g2_buf_8``, no far-sink pass, late leaves moved by at most 0.15 ns more than needed (the drop's)
gates-b     as gates-a, with no bound on the late-leaf move
gates-c     as gates-a, with a bound of 0.10 ns
gates-d     as gates-a, with groups of up to 100 um
==========  ========================================================

Before reading the figures we checked where the base's late and early registers sit, since the 0.15 ns bound
came from the drop's placement. At the slow corner, after the tree and before repair, gates-a's earliest 2% of
``clk_core`` registers are the register file, mask and stream units on the free-running branch in the
north-east, and its latest 2% the burst unit, the capture unit and the persistence banks in the south. There
the tree builder's leaves find no net on their branch that is early enough with a load to spare (11 leaves and
11 gate copies, against 8 leaves and 14 copies in rel11d's drop). Without the bound (gates-b), 51
leaves moved instead of 40, several of them far up their branch, which took hold before repair from -0.205 to
-0.688 ns at the slow corner and stretched the late tail (the 99th percentile of register arrivals from 3.274 to
3.404 ns). A bound of 0.10 ns (gates-c) moved 36 leaves and came out within 100 um2 of gates-a. So the drop's
bound serves the base as well.

At the tree stage (after repair, placement estimates):

=====================================  ============  ============  ============  ============  ============
figure                                 rel11d        gates-a       gates-b       gates-c       gates-d
=====================================  ============  ============  ============  ============  ============
gate copies (gates and clones)         1,683         942           942           942           1,197
gates and copies, um2                  51,912        29,056        29,056        29,056        36,921
gate buffers, um2                      24,429        22,219        22,219        22,219        28,234
tree buffers, um2                      27,550        23,471        23,471        23,471        25,070
hold cells                             743           713           971           708           716
standard-cell area, um2                936,118       905,418       909,167       905,346       921,490
leaves moved late                      5             40            51            36            41
register median, slow                  2.951 ns      2.941 ns      2.940 ns      -             -
register arrivals, 1st to 99th pct.    2.612-3.173   2.633-3.274   2.626-3.404   -             -
setup slow (WNS)                       +0.106 ns     +0.058 ns     +0.028 ns     +0.058 ns     +0.059 ns
hold fast (WNS)                        +0.079 ns     +0.076 ns     +0.077 ns     +0.052 ns     +0.060 ns
=====================================  ============  ============  ============  ============  ============

gates-a and gates-b went on to global routing:

=====================================  ============  ============  ============
figure                                 rel11d        gates-a       gates-b
=====================================  ============  ============  ============
setup slow before repair               -2.526 ns     -2.193 ns     -1.710 ns
hold fast before repair                -0.102 ns     -0.221 ns     -0.161 ns
setup slow after repair                -0.017 ns     +0.014 ns     -0.055 ns
hold fast after repair                 +0.078 ns     +0.069 ns     -0.082 ns
hold cells                             839           1,153         1,187
standard-cell area, um2                941,289       915,610       916,401
overflow                               0             0             0
repair_design at global route          2,158 s       968 s         800 s
=====================================  ============  ============  ============

gates-a is 25,679 um2 smaller than release 1.1's base at global route, meets setup where release 1.1 had
-0.017 ns there, and its global-route stage took 26 minutes against 39. It has 314 more hold cells, because its
late-leaf moves leave more registers early against their neighbours. gates-b misses hold after repair and was not
taken further.

Detailed routing and the final stage
------------------------------------

gates-a went on through ``make final`` in its own clone, with the final stage and the flow's ECO repairing hold to
60 ps (``FINAL_HOLD_MARGIN``) in place of 30. Detailed routing took 17 minutes against 29 (0 violations, 0
antenna nets). The final timing on extracted parasitics read:

::

    slow  setup WNS   0.161 TNS     0.000   hold WNS   0.135 TNS     0.000
    fast  setup WNS   2.152 TNS     0.000   hold WNS   0.007 TNS     0.000
    cells 54213, cell area 921918 um2, utilization 50.6%

and three SRAM data inputs over their slew limit:

::

    u_capture.u_buf3.u_macro/A_DIN[12]      0.60    0.95   -0.35 (VIOLATED)
    u_capture.u_buf2.u_macro/A_DIN[0]       0.60    0.66   -0.06 (VIOLATED)
    u_capture.u_buf3.u_macro/A_DIN[0]       0.60    0.66   -0.06 (VIOLATED)

This is the fault that the drop met in drop3. The flow's ECO moves 49 port registers under 23 new clock buffers,
turns the hold cells in front of them into plain buffers and repairs hold again, but the nets that it creates have
no extracted parasitics in that session (``EST-0027 no estimated parasitics. Using wire load models``). It
reported hold repaired to +0.061 ns, and the extraction afterwards found capture buffer 3's ``A_DIN[2]``, behind a
moved capture register, at +0.007 ns, and two of its new hold cells driving capture-buffer inputs over long wires.
Raising the margin of that repair cannot help, because the repair does not see the wires. The drop has solved this
since drop3 with an ECO stage on the extracted database (SRAM input nets over 0.45 ns get a ``sg13g2_buf_8`` at
their driver, setup is repaired with buffering, then hold to 60 ps, in func mode and, after another extraction,
in shift mode for hold). That script is now ``flow/eco_extracted.tcl``, and the base's final stage runs it on its
own database after the flow's ECO. The drop runs it as before, in its own stage and folder.

==================================  ==============  ==============  ==============  ==============
figure (flow's final timing)        rel11d base     gates-a         gates-e1        gates-e
==================================  ==============  ==============  ==============  ==============
ECO on the extracted database       none            none            setup 0.1 ns    setup 0.25 ns
setup func slow                     +0.219 ns       +0.161 ns       +0.163 ns       +0.355 ns
hold func / shift fast              +0.013 ns       +0.007 ns       +0.062 ns       +0.063 ns
SRAM inputs over the slew limit     0               3               0               0
cells placed                        55,715          54,213          54,223          54,223
standard-cell area                  947,068 um2     921,918 um2     922,100 um2     922,107 um2
utilization                         52.0%           50.6%           50.6%           50.6%
==================================  ==============  ==============  ==============  ==============

With the drop's setup margin of 0.1 ns (gates-e1), the worst setup path stayed ``s_iq_tvalid`` into the capture
unit's ``gate_open_reg`` at +0.16 ns, behind the ``sg13g2_buf_1`` port buffer (0.44 ns at the slow corner). The
base's margin is 0.25 ns (``FINAL_ECO_SETUP_MARGIN``), which resized 2 cells on that path and took setup to
+0.355 ns (gates-e). Its functional pass buffered 4 SRAM input nets at their drivers and added 4 hold cells, and
the shift pass 2 hold cells, with 22 and 4 nets routed again and 0 router violations. The two passes took 413 s and
320 s.

So hold was repaired to 60 ps in the final stage, the flow's ECO and the ECO on the extracted database, and not
at its cause (the SRAM clock arrival against the address registers'). The thinnest hold endpoints at the fast
corner are now capture buffer 3's address inputs and the counts SRAMs of persistence banks 1 and 2, behind their
address registers, all at +0.06 ns, the margin that the repair aims at.

The area by class of the final databases (``scripts/area_by_class.tcl``), in um2:

==========================  ============  ============
class                       rel11d base   gates-e
==========================  ============  ============
flip-flops                  450,314       450,318
other logic                 302,794       302,834
clock gates and copies      51,912        29,056
gate buffers                24,429        22,219
clock-tree buffers          27,927        24,014
hold cells                  12,447        17,433
repair buffers              67,846        66,579
ECO buffers                 653           675
antenna diodes              936           1,170
tie cells                   7,809         7,809
total                       947,068       922,107
==========================  ============  ============

Recorded figures
----------------

Sign-off's recording run on gates-e (``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, 8 groups passed, 482 s) wrote the base's
figures, committed at 2962443, the release commit:

::

    figures: bench_spectrum_cycles=256 synth_cells=41671 die_area_um2=3.218e+06 core_area_um2=3.06e+06
    cell_area_um2=9.2211e+05 wire_length_um=3.1916e+06 power_mw=36.072 period_ns=7.142 setup_slack_ns=0.35452
    hold_slack_ns=0.062521 timed_endpoints=35201 exceptions=24 excepted_endpoints=973 max_delays_ns=7

A whole sign-off run on gates-e (``signoff run signoff/desman_rtsa.toml -j 6``, beside the recording run) gave
``SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 38 minutes, and
``make views`` on its database passed (``CHECK VIEWS PASS``). Its figures against release 1.1's base:

==================================  =============================  =============================
figure (sign-off)                   rel11d base                    gates-e
==================================  =============================  =============================
setup func slow / typ / fast        +0.220 / +1.546 / +2.171       +0.355 / +1.506 / +2.145
setup shift slow / typ / fast       +23.062 / +23.236 / +23.325    +23.067 / +23.238 / +23.327
hold func slow / typ / fast         +0.131 / +0.102 / +0.013       +0.216 / +0.140 / +0.063
hold shift slow / typ / fast        +0.131 / +0.069 / +0.013       +0.216 / +0.140 / +0.063
clk_core latency, slow              2.632 ns                       2.621 ns
skew over all registers             0.778 ns                       0.944 ns
port registers, slow (func)         0.293 ns, 0 of 107 over        0.353 ns, 0 of 107 over
port registers, hclk (func)         0.011 ns, 0 of 89 over         0.007 ns, 0 of 89 over
port registers, shift               0.439 ns, 0 of 1,749 over      0.592 ns, 0 of 1,749 over
sink slew, typical                  70.27 ps                       66.30 ps
cells placed                        55,715                         54,223
standard-cell area                  947,068 um2 (52.0%)            922,107 um2 (50.6%)
power on the workload               40.86 mW                       36.07 mW
  of which clock                    25.63 mW                       20.83 mW
static IR drop VDD / VSS            0.118% / 0.148%                0.105% / 0.100%
wire length                         3.240 m                        3.192 m
==================================  =============================  =============================

The power falls by 4.79 mW, 4.81 of it in the clock network. The skew over all registers widens by 0.17 ns,
which we put down to a gate copy's registers lying up to 150 um apart and to the 22 late leaves and copies that
found no net to move to (not traced register by register), and the port registers spread further (the widest in func is capture register ``sample_reg[15]``, 0.353 ns
early). Both stay inside their limits, and the drop has had the same structure and a skew of 0.937 ns since
release 1.1.

The stricter antenna probe
--------------------------

The kit's antenna deck in the stricter reading (only a diode of over 0.16 um2 protects a gate) ran on gates-e's
GDS in 695 s. It reports two gates inside counts SRAMs, each in two shapes, over the cumulative ratio of 200:
at (1142.5, 292.2) um in persistence bank 1's macro, 236.2 up to Metal3 and 240.8 up to Metal4, and at (1603.1 to
1604.7, 245.2 to 247.5) um in bank 5's, 207.9 up to Metal4. The nearest input pins are bank 1's ``A_ADDR[2]``
(52.8 um away, so not a reliable match) and bank 5's ``A_BM[4]`` and ``A_BIST_BM[4]`` (6.5 um). Which pin feeds
each gate was not traced through the macros' layout. Release 1.1's base had three such gates at 204.0 to 210.0.
Sign-off's antenna check passes gates-e with 0 nets over a rule. We expect the router's antenna repair to leave
these nets alone, because it reads the LEF's antenna figures, by which they pass, but that was not tried, and
neither were diodes placed by script beside these inputs.

rel12a: the release run
-----------------------

``make signoff`` at 2962443, in a fresh clone with an empty build folder, ran uninterrupted for 2 hours 50 minutes (10,226 s) and
ended with exit status 0. gates-e's whole sign-off run and ``make views``, the antenna probe and a ``make ci`` on a
fresh clone of 2962443 (5 passed, 0 failed, 289 s) overlapped its first 40 minutes, and its own ``make views``,
``make views-faults`` and ``make area`` ran beside its sign-off runs. Stage times:

==========================  ===========================  ===========================
stage                       base (s)                     drop (s)
==========================  ===========================  ===========================
synthesis                   35                           40
placement                   161                          182
clock tree                  150                          163
global route                2,030                        2,498
detailed route              1,159                        1,330
final                       662                          1,027
flow's ECO                  600                          657
ECO on the extracted data   520 (func 296, shift 224)    646 (func 366, shift 280)
==========================  ===========================  ===========================

The base reached GDS 91 minutes in (1 hour 23 minutes in rel11b, 1 hour 41 in rel11d) and the drop's ECO ended at
114 minutes. The stage digests of the base's synthesis, floorplan and grid (``build/flow/stamps/``) and their
databases equal rel11d's, and so does the base's placed database. The base's later databases equal gates-e's, and
every database of the drop equals rel11d's (SHA-256, first 16 digits):

================================  ==================  ==================
database                          rel12a              rel11d
================================  ==================  ==================
base ``synth.v``                  ef445a9fd7e6d47e    ef445a9fd7e6d47e
base ``1_floorplan.odb``          3f78f974271ad804    3f78f974271ad804
base ``2_pdn.odb``                d3f8413e17dded9f    d3f8413e17dded9f
base ``3_place.odb``              fba1b16e455cd2a2    fba1b16e455cd2a2
drop ``synth.v``                  55550faa64d2ecf9    55550faa64d2ecf9
drop ``1_floorplan.odb``          5a9ab06f5f6bb309    5a9ab06f5f6bb309
drop ``2_pdn.odb``                c096fe0a1f141b7d    c096fe0a1f141b7d
drop ``3_place.odb``              1effe211609f386d    1effe211609f386d
drop ``4_cts.odb``                b7dd4d8775e190b5    b7dd4d8775e190b5
drop ``5_grt.odb``                99e92564c203ab7c    99e92564c203ab7c
drop ``5_route.odb``              b2a4a7669b5418fc    b2a4a7669b5418fc
drop ``6_final.odb`` (flow)       0abb066dc196befc    0abb066dc196befc
drop ``6_final.odb`` (its ECO)    2d5689b9f5cfb64e    2d5689b9f5cfb64e
drop ``6_final.v`` (its ECO)      ba4b1aa19f828662    ba4b1aa19f828662
================================  ==================  ==================

The base's ``4_cts.odb`` to ``6_final.odb`` and ``6_final.v`` equal gates-e's (``6_final.odb`` fc86ea212475ada9).
The GDS files differ from the earlier runs' only in their time stamps: KLayout's ``strmcmp`` finds the base's
equal to gates-e's, and the drop's equal to rel11d's.

The summary lines of both revisions:

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 50.6%, widest port register spread 0.997 ns (clk_core slow)
    drop compare          PASS floorplans identical: 192 pins, 16 macros
    drop floorplan        CHECK FLOORPLAN PASS
    drop signoff          SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift       PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck           PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency  PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures   PASS layout figures: utilization 55.0%, widest port register spread 0.301 ns (clk_core slow)

Every sign-off figure of the base equals gates-e's (the table above), and every figure of the drop equals
rel11d's. The base's sign-off took 32 minutes and the drop's 36. The record check found the base's 14
figures as recorded from gates-e and the drop's 16 as recorded from exp12. The layout figures' widest spread comes
from one of the eight scan chains' last flops, 0.771 ns after the mean in late arrivals at the slow corner
(0.439 ns in rel11d); sign-off holds the 1,749 port registers of shift to 1.5 ns and reads 0.592 ns.

``make views`` then wrote and checked both revisions' hand-off views in rel12a's build folder in 821 s (``CHECK
VIEWS PASS`` on both; the reports equal gates-e's for the base and rel11d's for the drop, run name and path
aside), and ``make views-faults`` caught the truncated Liberty and the missing SPEF on each revision (174 s).
``make area`` gave the area by class at every stage of both revisions (``runs/area-rel12a.csv``); the drop's
columns equal rel11d's.

Not run in rel12a: the stricter antenna probe (it ran on gates-e's GDS, which KLayout's ``strmcmp`` finds equal
to rel12a's), and the views' faults beyond the two that ``make views-faults`` plants.
