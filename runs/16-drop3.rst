Drop run drop3
==============

drop3 is the drop revision's layout from the base's signed-off database. It was started by ``make drop-flow`` at
commit c86570b in a worktree whose build folder held eco-base3, so that every base stage was up to date by the
content of its inputs and only the drop's stages ran: a copy of the sources with the patches of ``eco/``, synthesis
of that copy, and the base's own stages after a floorplan taken from eco-base3's ``6_final.odb`` (outline, rows,
pins and macro places; the grid script builds the base's grid). No stage was run by hand and no digest was written
by hand.

Up to global routing drop3 repeats the preview drop2 exactly (record "Drop layout previews"): eco-base3 has the
same outline, pins and macro places as eco-base2, and every script up to global routing is the same, so placement,
tree and global route give the same databases and the same figures. Detailed routing is drop3's own.

==============  ========================  ==========================  ==========
stage           setup slow / hold fast    cells, utilization          time
==============  ========================  ==========================  ==========
placement       -0.448 (ideal clocks)     52,539 cells, 48.5%         415 s
clock tree      +0.011 / +0.073           59,612 cells, 56.0%         334 s
global route    -0.146 / +0.080           60,126 cells, 56.4%         3,454 s
detailed route  +0.016 / -0.006           60,158 cells, 56.5%         3,971 s
final repair    -0.833 / +0.007           60,460 cells, 56.8%         2,062 s
flow's ECO      +0.166 / +0.022           60,562 cells, 56.8%         1,746 s
drop's ECO      +0.166 / +0.022           60,565 cells, 56.8%         881 s
==============  ========================  ==========================  ==========

Setup is ``clk_core`` at the slow corner and hold the fast corner's, in ns, from the flow's own reports (after the
stage's repair, and for detailed routing on the extracted parasitics before the final stage's repair);
utilization is by the specification's definition. Global routing had no overflow; Metal2 and Metal3 carry 50.1%
and 53.4% of their capacity, Metal4 10.9% and Metal5 15.1%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          251294        125842           50.08%             0 /  0 /  0
    Metal3          404234        215996           53.43%             0 /  0 /  0
    Metal4          434373         47355           10.90%             0 /  0 /  0
    Metal5          573422         86744           15.13%             0 /  0 /  0

Detailed routing ended with no marker and no antenna net after two rounds of antenna repair (18 nets, then 1). Its
timing came out 0.162 ns better than global route's at the slow corner (-0.146 to +0.016 ns), where the base's
eco-base3 gained 0.132 ns (record "Base sign-off run base3"); hold at the slow corner read -0.139 ns before the
final stage's repair.

Density of the placed drop (review row DR4)
-------------------------------------------

``make drop-checks`` runs the floorplan checks and the density map on the drop's placed database against the
drop's planned utilization of 56%. It fails on one finding, kept as ``drop_density`` in ``signoff/pending``::

    utilization 48.5% (52539 cells, 883615 um2 over 1821801 um2 of core without macros)
    main region peak bin density 72.8% at (523, 1309) (bins of 40.22 x 37.39 um)
    region                   rows um2  cells um2  density
    main                      1065438     605538    56.8%
    strip                      270049     154906    57.4%
    FAIL density: the main region reaches 73% at (523, 1309), above 72%
    CHECK FLOORPLAN FAIL (1 findings)

The map (``drop3-density.png``, bins of 40 x 37 um, core coordinates) has three bins above 72%: two in the main
region, 72.8% at (523, 1309) um near the north edge and 72.4% at (965, 1084) um, and one in the strip, 73.1% at
(643, 262) um, which the check does not bound (its bar is the main region's). The base's placement in the same outline (place-base3, as ``make ci`` builds it) peaks at 67.2%, with 44.3% of the core used. The drop adds about 3,300 logic cells to the main
region at the same placement density (0.55), and the drop's flow takes the base's placement script unchanged. The
same placement routed globally without overflow and in detail with no marker, so the bar, which DR4 set against
the first floorplan's spine of 79% to 98%, is missed by 0.8 points without a routing cost seen in this run.

Final stage and the flow's ECO
------------------------------

The final stage's repair on extracted parasitics left one endpoint at -0.833 ns at the slow corner before the
ECO (``6_eco_before.txt``); the base's eco-base3 stood at +0.304 ns there. The flow's ECO then regrouped the clocks
of 38 port registers (12 new clock buffers), buffered 33 SRAM inputs and 5 SRAM outputs, repaired hold at 65
endpoints with 47 cells, and routed 509 nets again with no marker and no antenna net. The flow's final timing::

    func   slow  setup WNS   0.166 TNS     0.000   hold WNS   0.073 TNS     0.000
           fast  setup WNS   2.247 TNS     0.000   hold WNS   0.022 TNS     0.000
    shift  slow  setup WNS  22.600 TNS     0.000   hold WNS  -1.584 TNS  -146.224
           fast  setup WNS  23.167 TNS     0.000   hold WNS  -0.722 TNS   -77.661
    cells 60562, cell area 1035329 um2, utilization 56.8%

Two faults showed in these reports, one of the constraints and one of the flow's ECO.

Shift hold into the channel-power settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing shift path ran from the bridge's held write data (``u_bridge.wdata_hold_reg``, ``hclk``) into the D
pin of a channel-power setting (``u_chanpower.gen_settings[3].low_reg[5]``, ``u_chanpower.main_min_reg[2]``)::

    0.39 ^ u_bridge.wdata_hold_reg[5]/CLK (sg13g2_sdfrbpq_1)
    0.89 v u_chanpower.gen_settings[3].low_reg[5]/D (sg13g2_sdfrbpq_1)
    2.71 ^ u_chanpower.gen_settings[3].low_reg[5]/CLK (sg13g2_sdfrbpq_1)
   -1.58   slack (VIOLATED)

The base's shift constraints take hold from ``hclk`` off the D pins of the core registers that take bus data,
named as the register file's and the request synchronizer's (record "Hold exceptions in shift"); in shift every scan flop
loads its scan input, so these D pins carry nothing. The drop's channel-power settings take the same held write
data, qualified by the core's write strobe, and the base's list does not name them. The drop now has shift
constraints of its own, a patch of the base's (``eco/drop-constraints.patch``), whose list adds
``u_chanpower.*_reg*/D``; the drop's sign-off and views read them. With them the flow's database of drop3 meets
shift hold (worst +0.02 ns, ``u_capture.u_buf3.u_macro/A_DIN[26]``).

SRAM inputs on the flow ECO's hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func report also showed six SRAM data pins over their slew limit, all on capture buffers 2 and 3::

    u_capture.u_buf2.u_macro/A_DIN[13]      0.60    1.23   -0.64 (VIOLATED)
    u_capture.u_buf2.u_macro/A_DIN[14]      0.60    1.08   -0.49 (VIOLATED)
    u_capture.u_buf2.u_macro/A_DIN[0]       0.60    0.77   -0.18 (VIOLATED)

Each net is driven by a hold cell of the flow's ECO (``hold28750``, ``sg13g2_dlygate4sd2_1``) at y = 809 um, and
runs 340 to 460 um down to the two macros (0.146 pF). The ECO repairs hold after its own edits, and in that
session the new nets have no extracted parasitics, so its last SRAM-input pass could not see them; only the
extraction after the ECO did. The base's ECO is frozen with the base, so the drop has an ECO stage of its own
(``eco/drop_eco.tcl``, ``make drop-eco``, run by ``make drop-flow`` after the flow): on the extracted final database
it gives every net with an SRAM input over 0.45 ns a buf_8 beside its driver, so that the hold cell keeps a short
wire and the buffer drives the long one, moves only the new buffers in legalisation, and routes the touched nets
again. Its result in ``build/drop/eco`` is the drop's final layout.

On drop3 the stage found the three nets above and nothing else (``6_drop_eco.txt``)::

    SRAM input nets over 0.45 ns buffered at their driver: 3
      net28745 driven by hold28754/X (sg13g2_dlygate4sd2_1): u_capture.u_buf2.u_macro/A_DIN[14] 1.083, ...
      net28741 driven by hold28750/X (sg13g2_dlygate4sd2_1): u_capture.u_buf2.u_macro/A_DIN[13] 1.231, ...
      net28747 driven by hold28756/X (sg13g2_dlygate4sd2_1): u_capture.u_buf2.u_macro/A_DIN[0] 0.772, ...
    router violations 0
    antenna nets 0

The three buffers moved 17 um at most in legalisation, and the stage took 881 s (extraction 40 s, the timing of
both modes 107 and 91 s). Its final timing, with the drop's shift constraints, has no pin over a slew,
capacitance or fanout limit in either mode::

    func   slow  setup WNS   0.166 TNS     0.000   hold WNS   0.073 TNS     0.000
           fast  setup WNS   2.247 TNS     0.000   hold WNS   0.022 TNS     0.000
    shift  slow  setup WNS  22.600 TNS     0.000   hold WNS   0.073 TNS     0.000
           fast  setup WNS  23.167 TNS     0.000   hold WNS   0.022 TNS     0.000
    cells 60565, cell area 1035400 um2, utilization 56.8%

The base's eco-base3 is not affected: its ECO left no SRAM input over the limit (record "Base sign-off run base3"),
and the base's flow is unchanged. The fault stays in the base's ECO script, frozen with the base, and a later base
run could meet it; the drop's stage would then be the model for a fix.

The views of drop3 (``make views REVISION=drop``) were built and checked: ``CHECK VIEWS PASS``, the Liberty models
within 1.0 ps of the block's own timing and the hand-off constraints' port slack within 3.3 ps of the block's own
constraints. The floorplan comparison with eco-base3 (``make drop-compare``) printed
``PASS floorplans identical: 192 pins, 16 macros``.

Sign-off
--------

The figures were recorded first (``signoff run --record`` with bench, size, placement, routing, power, slack,
constrained and exceptions on drop3's final layout; commit e63cb7c), since the record check fails for a name with
no rows. ``make drop-signoff`` at e63cb7c then found every stage up to date by content (the sources' copy was made
again, with the same RTL) and ran the comparison, the floorplan checks, the whole sign-off run and the own scripts
(excerpt in ``drop3-signoff.txt``)::

    drop compare          pass | PASS floorplans identical: 192 pins, 16 macros
    drop floorplan        FAIL | make[1]: *** [eco/drop.mk:116: drop-checks] Error 1
    drop signoff          pass | SIGNOFF PASS desman_rtsa-drop: 31 passed; not applicable: rebuilt, levels, faults
    drop scan_shift       pass | PASS scan_shift: 8 chains of 976 to 977 flops, 7957 output bits and every flop as described
    drop xcheck           pass | PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    drop trigger_latency  pass | PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)
    drop layout_figures   pass | PASS layout figures: utilization 56.8%, widest port register spread 0.678 ns (clk_core slow)

The floorplan step fails on the density bar above (``drop_density``). The sign-off run took 5,826 s, most of it
in one DRC deck.

==========================  ==========================================  ==========================================
figure (sign-off)           drop3                                       base, eco-base3
==========================  ==========================================  ==========================================
setup, func                 +0.282 / +1.719 / +2.299 ns                 +0.303 / +1.609 / +2.233 ns
setup, shift                +22.614 / +22.972 / +23.174 ns              +23.066 / +23.238 / +23.327 ns
hold, func                  +0.112 / +0.074 / +0.026 ns                 +0.179 / +0.133 / +0.039 ns
hold, shift                 +0.112 / +0.074 / +0.026 ns                 +0.179 / +0.105 / +0.039 ns
clock latency, slow         2.522 ns (registers' mean)                  2.633 ns
port skew, func slow        0.318 ns, 0 of 107 (hclk 0.127, 0 of 89)    0.293 ns, 0 of 107
clock-pin slew, typical     65.52 ps, 0 of 7,812 over 150               68.65 ps, 0 of 7,091
IR drop                     0.111% VDD, 0.085% VSS                      0.117% VDD, 0.146% VSS
cells synthesized           45,185                                      41,671
cell area                   1,035,400 um2                               947,068 um2
power                       40.9 mW (clock 25.4)                        40.3 mW (clock 25.1)
coverage, mutants           100% / 100%, 28 of 30 and 19 of 20          100% / 100%, 28 of 30 and 19 of 20
DRC, LVS                    862 rules clean, LVS clean                  862 rules clean, LVS clean
==========================  ==========================================  ==========================================

Corners are slow / typical / fast. The worst setup path at the slow corner is
``u_persist.access_addr_reg[8]`` to ``u_persist.count_rdata_reg[27]/D`` and the worst hold path
``u_capture.sample_reg[26]`` to ``u_capture.u_buf3.u_macro/A_DIN[26]`` at the fast corner. The drop's views were
built from the same layout (``make views REVISION=drop``, CHECK VIEWS PASS).
