Release sign-off runs release2s and release2k
=============================================

Two ``make signoff`` runs on the databases of release2 gave the verdicts of release 1.0. release2s read sign-off's
default standard-cell Liberty; reading its report against the flow's showed that this is an older copy of the
kit's library than the one the flow closes on, so sign-off was set to read the kit's own files and release2k
signed both revisions off again with them. release2k's verdicts are the release's.

release2s
---------

release2s is ``make signoff`` at commit 5a394cf in the worktree and build folder of release2 (record "Release run
release2"), which ``make signoff`` at 9d1e547 had filled from an empty build folder: the base to GDS and signed
off, the drop laid out and through its own ECO, and the drop's sign-off cut short by the end of that session.
Between 9d1e547 and 5a394cf only the records, the README, the open list and the recorded sign-off figures of the
drop changed, so every stage of both revisions was found current by content and nothing was laid out again
(``build/views/logs/drop_flow.log`` shows no stage started). The run took 1 hour 17 minutes: the base's sign-off
35 minutes (DRC 2,086 s), the base's own scripts 4 minutes, the drop's comparison, floorplan checks and sign-off
34 minutes (DRC 2,012 s) and the drop's own scripts 4 minutes. Its lines are below; the excerpt file now holds
release2k's.

Before the run
--------------

The drop's recorded sign-off figures in ``runs/signoff.csv`` were drop3's. The drop of release2 has 4.9% more wire
(3,705,374 um against drop3's 3,533,000 um), over the record check's 2%, so its figures were recorded first:
``signoff run signoff/desman_rtsa-drop.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on release2's drop at 2b6130c (its own output folder), with all eight groups passing (commit 7db502e). The open
list lost its ``drop_density`` row, since the drop's placement since 38ef92d meets the 72% bar (71.9%, last
session's ``make drop-checks`` on the same database), and ``drop_size`` took release2's figures (commit 5a394cf).
A separate probe of the drop's DRC, gate-level simulation, clocks, IR, SDC, macros and crossings on the same
database, in its own output folder beside the base's sign-off, passed all seven, 30 minutes before the run below
reached them.

The verdicts
------------

::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)
    drop compare          pass | PASS floorplans identical: 192 pins, 16 macros
    drop floorplan        pass | CHECK FLOORPLAN PASS
    drop signoff          pass | SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift       pass | PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures   pass | PASS layout figures: utilization 57.0%, widest port register spread 0.281 ns (clk_core slow)

``make signoff`` ended with status 0. The base's record check found its 16 figures unchanged, and the drop's found
its 16 equal to those recorded before the run. The drop's floorplan checks read 71.9% in the densest main-region
bin of 40.22 x 37.39 um against the 72% bar, the main region at 56.8% and the strip at 57.6%.

Sign-off figures of release2s, with sign-off's default Liberty, in ns (setup and hold at the slow, typical and
fast corners):

=====================  ===============================  ===============================
sign-off               base                             drop
=====================  ===============================  ===============================
setup, func            +0.303 / +1.609 / +2.233         +0.241 / +1.669 / +2.270
setup, shift           +23.066 / +23.238 / +23.327      +22.887 / +23.127 / +23.263
hold, func             +0.179 / +0.133 / +0.039         +0.086 / +0.091 / +0.065
hold, shift            +0.179 / +0.105 / +0.039         +0.086 / +0.091 / +0.065
cells, synthesized     41,671                           45,185
cells, placed          55,715                           60,781
cell area              947,068 um2                      1,038,927 um2
utilization            52.0% (layout figures)           57.0% (layout figures)
die                    3,217,976 um2                    3,217,976 um2
clock latency, skew    2.633 ns, 0.778 ns               2.586 ns, 1.257 ns
clock sink slew        68.65 ps, 0 of 7,091 over        69.02 ps, 0 of 7,812 over
port registers, slow   0.293 (clk_core), 0.011 (hclk)   0.241 (clk_core), 0.142 (hclk)
power, workload        40.27 mW                         41.75 mW
static IR drop         0.146% (VSS), 0.117% (VDD)       0.147% (VSS), 0.111% (VDD)
DRC, LVS               clean, 862 rules                 clean, 862 rules
coverage               100% lines, 100% branches        100% lines, 100% branches (4 points excluded, DR19)
mutants                28 of 30, 19 of 20               28 of 30, 19 of 20
=====================  ===============================  ===============================

Two Liberty files
-----------------

release2s's worst setup path of the drop at the slow corner ends at a clock gate's enable
(``u_capture.step_pipe_reg[4]`` to ``u_fft.u_clock_gate``), +0.241 ns. The flow's own final timing and the
hand-off views give +0.102 ns on the same database, on another path (``u_persist.access_addr_reg[8]`` to
``u_persist.count_rdata_reg[12]``), which release2s read at +0.251 ns. Read side by side, the two reports of that
path differ as follows: the flow's SPEF at the slow corner and sign-off's own hold the same 60,656 nets and the
same total capacitance (639.364 pF before the 1.12 scaling), the launch and capture clock paths agree within
0.02 ns, and the flow's timer gives 1 to 2% more delay on most of the 20 stages of the data path (arrival 8.74
against 8.60 ns). drop3 showed the same kind of gap (+0.282 against +0.165 ns).

The cause is the standard-cell Liberty. Sign-off's timing script (``sta.tcl`` in its output folder) reads
``sg13g2_stdcell_slow_1p08V_125C.lib`` from the OpenROAD flow scripts' platform folder, revision 0.1.3 of June
2025, while ``flow/config.tcl`` reads the kit's own file under ``libs.ref``, revision 0.1.4 of November 2025;
the two differ in some delay tables and in pin and range capacitances. One OpenROAD session on the drop's final
database and the flow's slow SPEF with ``constraints/func.sdc`` read each file in turn: the kit's gave the
worst setup slack +0.10 ns (+0.10 ns on the path above), the platform's +0.24 ns (+0.25 ns), as the two timers
had. Sign-off's configuration then named the kit's files for all three corners (``[[corner]]`` with ``lib``,
which its help offers; commit 7e459dd), and a probe with them on both final layouts (slack, electrical limits
and clocks, in folders of their own) passed before the figures were recorded again and release2k ran.

release2k
---------

release2k is ``make signoff`` at 7e459dd in the same worktree and build folder. Before it, the figures were
recorded with the kit's Liberty (``signoff run --record`` with bench, size, placement, routing, power, slack,
constrained, exceptions and corners on both final layouts, all nine groups passing on each; commit 7e459dd).
The drop's sources' copy was made again (``eco/drop.mk`` changed), and every stage was current. The run took
1 hour 9 minutes (base sign-off 30 minutes with DRC 1,772 s, drop sign-off 33 minutes with DRC 1,820 s). Excerpt:
``runs/release-1.0-signoff.txt``::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan_shift       pass | PASS scan_shift: 8 chains of 886 to 887 flops, 7238 output bits and every flop as described
    xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    layout_figures   pass | PASS layout figures: utilization 52.0%, widest port register spread 0.769 ns (clk_core slow)
    drop compare          pass | PASS floorplans identical: 192 pins, 16 macros
    drop floorplan        pass | CHECK FLOORPLAN PASS
    drop signoff          pass | SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift       pass | PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures   pass | PASS layout figures: utilization 57.0%, widest port register spread 0.281 ns (clk_core slow)

Both record checks found their 16 figures equal to those recorded. Sign-off figures of release2k, in ns (setup
and hold at the slow, typical and fast corners):

=====================  ===============================  ===============================
sign-off (release2k)   base                             drop
=====================  ===============================  ===============================
setup, func            +0.220 / +1.546 / +2.171         +0.102 / +1.593 / +2.208
setup, shift           +23.062 / +23.236 / +23.325      +22.877 / +23.120 / +23.258
hold, func             +0.131 / +0.102 / +0.013         +0.043 / +0.059 / +0.053
hold, shift            +0.131 / +0.069 / +0.013         +0.043 / +0.059 / +0.053
clock latency, skew    2.633 ns, 0.778 ns               2.586 ns, 1.257 ns
clock sink slew        70.27 ps, 0 of 7,091 over        70.64 ps, 0 of 7,812 over
port registers, slow   0.293 (clk_core), 0.011 (hclk)   0.241 (clk_core), 0.142 (hclk)
power, workload        40.86 mW                         42.37 mW
static IR drop         0.148% (VSS), 0.118% (VDD)       0.148% (VSS), 0.112% (VDD)
=====================  ===============================  ===============================

The cells, areas, utilization, die, DRC, LVS, coverage and mutants are as in release2s. The base's hold at the
fast corner is now +0.013 ns, on ``u_persist.gen_bank[5].u_bank.addr_s6_reg[2]`` to its counts SRAM's
``A_ADDR[2]`` (+0.039 ns with the older Liberty); the drop's worst setup path is the flow's
(``u_persist.access_addr_reg[8]`` to ``u_persist.count_rdata_reg[12]``), and the flow, the hand-off views and
sign-off now agree on it.

The drop's hand-off views
-------------------------

``make views REVISION=drop VIEW_RUN_drop=release2`` at 2b6130c wrote the drop's views from this final database and
their check ended ``CHECK VIEWS PASS`` (the models' arcs within 0.8 ps of the block's own timing at every corner in
both modes, the hand-off constraints' port slack within 1.3 ps of the block's own constraints); ``make
views-faults`` caught both planted faults (a Liberty model cut in half, a missing SPEF). At 5a394cf, ``make views``
for both revisions found both sets current and both checks' passes standing. The integration notes take their
drop figures from these views. The views were written by the flow's sessions, which read the kit's Liberty, so
the change of sign-off's Liberty does not touch them.

What this run is and is not
---------------------------

Both verdicts come from one ``make signoff`` at one commit (release2k, 7e459dd), on databases that ``make
signoff`` built from an empty build folder at 9d1e547 with the same flow inputs. One uninterrupted ``make
signoff`` from an empty build folder at one commit, the whole 6 to 8 hours, has not been run: it is longer than
one working session on this machine.
