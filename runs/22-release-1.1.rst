Release runs rel11 and rel11b
=============================

Release 1.1 takes the drop's new clock-gate groups (record "Drop area by class and the clock-gate groups") through
two runs of ``make signoff`` from a clean checkout with an empty build folder, each alone on this machine apart
from the probes named below. rel11 built and signed off the new layout at the commit that brought the change. Its
drop differed from the recorded sign-off figures, as it had to, so its figures were recorded and rel11b repeated
the whole run at the commit that holds them. rel11b is the release run.

rel11
-----

``make signoff`` at 5d765b6 ran uninterrupted for 2 hours 48 minutes (10,063 s). The drop's floorplan started
1.5 minutes in, from the base's grid database, and both revisions were laid out side by side at four threads
each (eight in detailed routing and sign-off). For the first 40 minutes a global route of the tree-stage trial
s150b8L ran beside it, the drop's recording run and a stricter antenna probe of the drop's GDS overlapped the
last hour.

==============  ===========  ===========
stage           base (s)     drop (s)
==============  ===========  ===========
synthesis       28           28 (+28 by unit)
placement       121          144
clock tree      125          142
global route    1,949        2,501
detailed route  1,954        1,564
final           660          1,036
flow's ECO      559          622
drop's ECO                   563 (func 315, shift 248)
==============  ===========  ===========

The base reached GDS 1 hour 32 minutes in and the drop's ECO ended at 1 hour 56 minutes. The base's sign-off
took 32 minutes, and the drop's 45 (DRC alone 2,153 s).

The base's databases are those of release 1.0. Every database of the base in rel11 has the same SHA-256 as
release2's (``synth.v``, ``1_floorplan.odb`` to ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``scan_chains.json``, for example ``6_final.odb`` 20735f6b7426815b...). The SPEF files differ only in their
``*DATE`` line, and the GDS files only in the time stamps of their library and structure records (equal SHA-256
with those fields zeroed). The stage digests are equal too, except the clock tree's, whose settings line gains
the new parameters at their base values (``60.0 sg13g2_buf_4 1`` and an empty overshoot) and whose script
checksum changes.

rel11's verdicts, from ``make signoff``'s summary and the drop's step logs:

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)
    drop compare        PASS floorplans identical: 192 pins, 16 macros
    drop floorplan      CHECK FLOORPLAN PASS
    drop signoff        SIGNOFF FAIL desman_rtsa-drop (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    drop scan_shift     PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck         PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures PASS layout figures: utilization 55.0%, widest port register spread 0.301 ns (clk_core slow)

The drop's record check failed on the four figures that the new tree moves, against release2's recorded ones:

::

    fail cell_area_um2: 1.0027e+06, recorded as 1.0389e+06 (within 2.08e+04)
    fail power_mw: 36.731, recorded as 42.367 (within 0.847)
    fail timed_endpoints: 39483, recorded as 41209 (within 824)
    fail wire_length_um: 3.6067e+06, recorded as 3.7054e+06 (within 7.41e+04)

Every other check of the drop passed. The figures were recorded from rel11's drop with ``signoff run
signoff/desman_rtsa-drop.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
in a checkout of 5d765b6 whose build folder was rel11's, with its own output folder, after the drop's ECO had
ended and beside rel11's own drop sign-off (8 groups passed, 430 s), and committed at 5fea3b2 with the closed
``drop_size`` row.

rel11b
------

``make signoff`` at 5fea3b2, in a fresh clone with an empty build folder, ran uninterrupted for 2 hours 32 minutes
(9,097 s) and ended with exit status 0. For its first 38 minutes rel11's drop sign-off and the antenna probe were
still running, and ``make views`` on rel11's databases overlapped the next 15. The base reached GDS 1 hour
23 minutes in and the drop's ECO ended at 1 hour 44 minutes (global route 2,009 and 2,397 s, detailed route 1,511
and 1,174 s, final 511 and 842 s, flow's ECO 484 and 594 s, drop's ECO 535 s). The base's sign-off took 28 minutes
and the drop's 33 (DRC 1,917 s).

All 23 databases, netlists and DEF files of both revisions (synthesis to the drop's ECO) have the same SHA-256 as
rel11's, so the base's are release2's as well, and the GDS files are equal with their time stamps zeroed.

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)
    drop compare        PASS floorplans identical: 192 pins, 16 macros
    drop floorplan      CHECK FLOORPLAN PASS
    drop signoff        SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift     PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck         PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures PASS layout figures: utilization 55.0%, widest port register spread 0.301 ns (clk_core slow)

The drop's record check found its 16 figures as recorded from rel11. The base's sign-off figures are release
1.0's: setup +0.220 ns and hold +0.013 ns, 40.86 mW. The hand-off views were written and checked on rel11's
databases, which rel11b rebuilt identically (``CHECK VIEWS PASS`` for both; the base's figures report equals
release2's line for line, the database path aside). Not run: ``make views`` on rel11b's own build folder, and
``make views-faults`` in this release.

The drop's figures
------------------

The drop's final layout of rel11 and rel11b, by sign-off and the project's layout figures:

==================================  ===============================  ===============================
figure                              release2 (release 1.0)           rel11b
==================================  ===============================  ===============================
cells synthesized, placed           45,185 / 60,781                  45,185 / 58,546
standard-cell area                  1,038,927 um2 (57.0%)            1,002,705 um2 (55.0%)
setup func slow / typ / fast        +0.102 / +1.593 / +2.208 ns      +0.200 / +1.626 / +2.241 ns
setup shift slow / typ / fast       +22.877 / +23.120 / +23.258 ns   +22.903 / +23.135 / +23.267 ns
hold (both modes) slow / typ / fast +0.043 / +0.059 / +0.053 ns      +0.049 / +0.063 / +0.040 ns
clk_core latency, slow              2.586 ns                         2.522 ns
skew over all registers, slow       1.257 ns                         0.937 ns
port registers, slow (func)         0.241 ns, 0 of 107 over          0.229 ns, 0 of 107 over
port registers, hclk (func)         0.142 ns, 0 of 89 over           0.143 ns, 0 of 89 over
port registers, shift               0.591 ns, 0 of 2,441 over        0.407 ns, 0 of 2,441 over
sink slew, typical                  70.64 ps, 0 of 7,812 over        67.83 ps, 0 of 7,812 over
power on the workload               42.37 mW                         36.73 mW (clock 21.11 mW)
static IR drop VDD / VSS            0.112% / 0.148%                  0.112% / 0.167%
wire                                3,705,374 um                     3,606,688 um
==================================  ===============================  ===============================

Cell area by class, ``make area`` on rel11's databases (rel11b's are identical), in um2:

======================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =========  =========
class                   b place   b tree    b grt  b route  b final  d place   d tree    d grt  d route    d final      d eco
======================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =========  =========
flip-flops              450,305  450,305  450,314  450,314  450,314  496,093  496,102  496,142  496,142    496,144    496,144
channel-power logic           0        0        0        0        0   20,178   20,241   20,421   20,421     20,421     20,421
other logic             302,560  302,607  302,787  302,787  302,794  308,729  308,807  309,241  309,241    309,263    309,263
clock gates and copies    2,097   51,912   51,912   51,912   51,912    2,684   29,179   29,179   29,179     29,179     29,179
gate copies' buffers          0   24,429   24,429   24,429   24,429        0   22,313   22,313   22,313     22,313     22,313
tree buffers                  0   27,550   27,550   27,550   27,927        0   23,736   23,736   23,736     23,972     23,972
hold cells                    0   10,785   12,178   12,178   12,447        0   13,339   18,144   18,144     18,906     18,921
repair buffers           43,399   60,721   63,635   63,635   67,846   48,214   63,422   67,953   67,953     72,877     72,877
ECO buffers                   0        0        0        0      653        0        0        0        0        464        488
diodes                        0        0      675      800      936        0        0      887    1,045      1,295      1,295
ties                      7,809    7,809    7,809    7,809    7,809    7,831    7,831    7,831    7,831      7,831      7,831
total                   806,171  936,118  941,289  941,414  947,068  883,729  984,972  995,848  996,006  1,002,666  1,002,705
utilization (%)            44.3     51.4     51.7     51.7     52.0     48.5     54.1     54.7     54.7       55.0       55.0
======================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =========  =========

The final stage and the ECO passes split as their logs count them: the flow's final repair took the drop from
996,006 to 1,001,353 um2 (273 cells), the flow's ECO to 1,002,666 um2 (105 cells), and the drop's own ECO added one
SRAM input buffer in func (1,002,690 um2) and one hold buffer in shift (1,002,705 um2).

Against release2's drop the new groups save 30,564 um2 of gate copies and their buffers (946 copies and 946
``sg13g2_buf_8`` against 1,809 each) and 4,745 um2 of tree buffers, and the repair after the tree needs 1,860 um2
less. The hold cells grow by 1,539 um2 (1,320 against 1,215), so the narrower skew did not bring hold cells down:
the drop's hold repair still works to its 30 ps margin, and most of the hold cells sit at SRAM data and address
inputs, whose hold needs delay whatever the clock skew. The drop now lies 17,500 um2 under its budget of
1,020,200 um2.

The hold margin is 3 ps under release 1.0's: +0.040 ns at the fast corner from ``u_capture.sample_reg[25]`` to
``A_DIN[25]`` of capture buffer 2 (release 1.0: +0.043 ns at the slow corner, an FFT delay register to a scan
input). The drop's ECO and the flow's repair hold to a margin of 30 ps, which this endpoint meets with 10 ps to
spare. A higher margin for the drop's ECO was not tried, because any change to the layout needs a new recording
and a new release run, and two full runs filled this session. The setup margin rose from +0.102 to +0.200 ns.

A stricter antenna probe
------------------------

The stricter reading of the kit's antenna deck (only a diode of over 0.16 um2 protects a gate) ran once on rel11's
drop GDS in 784 s. It reports three gates inside persistence counts SRAMs, each in two shapes, over the
cumulative ratio of 200: at (1856.2, 291.2) um in bank 5's macro, 218.1 on Metal1 and Metal2; at (1905.7, 650.9) um
in bank 7's, 201.3 up to Metal3; and at (899.0, 147.5) um in bank 0's, 201.2 up to Metal3. The gates lie under the
macros' data input pins (``A_DIN[15]`` and ``A_DIN[16]`` and their neighbours), and which pin feeds each was not
traced through the macros' layout. Sign-off's antenna check passes the drop with 0 nets over a rule, as the kit's
own reading does.
