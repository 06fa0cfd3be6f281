Runs
====

One row per run of the flow that decided something. WNS and TNS are the setup slack of ``clk_core`` at the slow
corner in ns, hold is the worst hold slack at the fast corner, overflow is the global router's, DRC counts the
detailed router's markers, and area is the standard-cell area in um2 (fill and taps aside). A dash means that the
run did not reach that stage.

.. csv-table::
   :header: "no.", "run", "stage reached", "WNS", "TNS", "hold", "overflow", "DRC", "area", "record"

   1, synth-t14, synthesis, -, -, -, -, -, "660,638", First synthesis and the twiddle width
   2, place-t14, global placement, -0.541, -147.918, -, -, -, "866,744", First placement on the full RTL
   3, place-t14-fifo, global placement, +0.026, 0.000, -, -, -, "866,744", First placement on the full RTL
   4, synth-t12, synthesis, -, -, -, -, -, "644,850", First synthesis and the twiddle width
   5, place-t12, global placement, +0.028, 0.000, -, -, -, -, Stream TREADY path and the clock tree
   6, cts-t12, clock tree, +0.037, 0.000, +0.079, -, -, "907,937", Stream TREADY path and the clock tree
   7, grt-t12, global routing, -1.460, -10.437, +0.026, 0, -, "915,651", Global routing
   8, place-t12-bus, global placement, -0.454, -1.882, -, -, -, "891,809", Window select and far events
   9, place-t12-reg, global placement, -0.142, -0.207, -, -, -, -, Window select and far events
   10, place-t12-sdc, global placement, -0.055, -0.107, -, -, -, -, Window select and far events
   11, cts-t12-sdc, clock tree, -0.013, -0.019, +0.060, -, -, "927,115", First full pass
   12, grt-t12-sdc, global routing, -0.200, -1.571, +0.070, 0, -, "936,865", First full pass
   13, route-t12-sdc, detailed routing, -2.150, -35.456, +0.033, 0, 0, -, First full pass
   14, final-t12-sdc, GDS and sign-off, +0.034, 0.000, +0.032, 0, 0, "942,690", First full pass
   15, place-t12-count, global placement, -0.391, -0.485, -, -, -, -, Base run and the final ECO
   16, cts-t12-count, clock tree, +0.080, 0.000, +0.079, -, -, "926,460", Base run and the final ECO
   17, grt-t12-count, global routing, -0.211, -0.575, +0.040, 0, -, "937,707", Base run and the final ECO
   18, route-t12-count, detailed routing, -3.286, -28.626, +0.006, 0, 0, -, Base run and the final ECO
   19, final-t12-count, final repair, -0.830, -0.830, -0.059, 0, 0, "944,990", Base run and the final ECO
   20, eco-t12-count, GDS and sign-off, -0.011, -0.011, +0.035, 0, 0, "946,112", Base run and the final ECO
   21, cts-tree100, clock tree (tree only), -, -, -, -, -, -, Clock tree and port registers
   22, cts-tree200, clock tree (tree only), -, -, -, -, -, -, Clock tree and port registers
   23, cts-tree300, clock tree (tree only), -, -, -, -, -, -, Clock tree and port registers
   24, cts-tree400, clock tree (stopped), -, -, -, -, -, -, Clock tree and port registers
   25, place-base1, global placement, -0.069, -0.101, -, -, -, "806,171", Closure of the base
   26, cts-base1, clock tree, +0.035, 0.000, +0.075, -, -, "883,878", Closure of the base
   27, grt-base1, global routing, +0.012, 0.000, +0.028, 0, -, "888,838", Closure of the base
   28, route-base1, detailed routing, -2.011, -6.461, -0.060, 0, 0, -, Closure of the base
   29, eco-base1, GDS and sign-off, +0.217, 0.000, +0.017, 0, 0, "895,882", Closure of the base
   30, grt-base2, global routing, +0.030, 0.000, +0.072, 0, -, "891,988", Detours round the SRAM stacks
   31, route-base2, detailed routing, +0.027, 0.000, +0.022, 0, 0, -, Detours round the SRAM stacks
   32, eco-base2, GDS and sign-off, +0.224, 0.000, +0.024, 0, 0, "897,312", Closure of the base
   33, place-base3, global placement, -0.069, -0.101, -, -, -, "806,171", Base sign-off run base3
   34, cts-base3, clock tree, +0.106, 0.000, +0.079, -, -, "936,118", Base sign-off run base3
   35, grt-base3, global routing, -0.017, -0.028, +0.078, 0, -, "941,289", Base sign-off run base3
   36, route-base3, detailed routing, +0.115, 0.000, -0.053, 0, 0, "941,414", Base sign-off run base3
   37, eco-base3, GDS and sign-off, +0.219, 0.000, +0.013, 0, 0, "947,068", Base sign-off run base3
   38, eco-trial3, ECO on a copy of eco-base1 (sign-off timing only), -, -, -, -, 0, -, Base sign-off run base3
   39, grt-drop1, global routing (overflow), -, -, -, 10, -, -, Drop layout previews
   40, route-drop1, detailed routing, -0.784, -0.784, +0.020, 0, 0, "1,055,467", Drop layout previews
   41, final-drop1, final repair (stopped in the ECO), -0.024, -0.024, -0.354, 0, 0, "1,061,449", Drop layout previews
   42, grt-drop2, global routing, -0.146, -0.585, +0.080, 0, -, "1,028,289", Drop layout previews
   43, place-drop3, global placement, -0.448, -7.872, -, -, -, "883,615", Drop run drop3
   44, cts-drop3, clock tree, +0.011, 0.000, +0.073, -, -, "1,020,469", Drop run drop3
   45, grt-drop3, global routing, -0.146, -0.585, +0.080, 0, -, "1,028,289", Drop run drop3
   46, route-drop3, detailed routing, +0.016, 0.000, -0.006, 0, 0, "1,028,464", Drop run drop3
   47, final-drop3, final repair, -0.833, -0.833, +0.007, 0, 0, "1,034,063", Drop run drop3
   48, eco-drop3, flow's ECO, +0.166, 0.000, +0.022, 0, 0, "1,035,329", Drop run drop3
   49, dropeco-drop3, drop's ECO, GDS and sign-off, +0.166, 0.000, +0.022, 0, 0, "1,035,400", Drop run drop3
   50, place-dens-target, placement (drop3's netlist; target density 0.50 / 0.52 / 0.60), -0.448, -7.872, -, -, -, "883,615", Drop placement density
   51, place-dens-pad, placement (one site of padding beside each scan flop), -0.413, -7.520, -, -, -, "883,615", Drop placement density
   52, place-dens-o05, placement (overflow 0.05; densest bin 71.9%), -0.624, -18.017, -, -, -, "883,729", Drop placement density
   53, place-dens-o03, placement (overflow 0.03; placer diverged), -, -, -, -, -, -, Drop placement density
   54, cts-drop4, clock tree (placement of row 52), +0.039, 0.000, -0.134, -, -, "1,024,153", Drop placement density
   55, grt-drop4, global routing, -0.500, -0.774, +0.041, 0, -, "1,031,432", Drop placement density
   56, route-drop4, detailed routing, -0.721, -2.163, +0.021, 0, 0, "1,031,759", Drop placement density
   57, eco-drop4, final repair and flow's ECO, -0.207, -0.255, +0.053, 0, 0, "1,038,771", Drop placement density
   58, dropeco-drop4, drop's ECO with setup repair (shift hold -0.176 at the fast corner open), +0.094, 0.000, +0.053, 0, 0, "1,038,853", Drop placement density
   59, release1, make signoff from an empty build folder: base to GDS and sign-off (drop part not finished), +0.303, 0.000, +0.039, 0, 0, "947,068", Release run release1
   60, release2, make signoff from an empty build folder on a machine with no earlier build: base to GDS and sign-off, +0.303, 0.000, +0.039, 0, 0, "947,068", Release run release2
   61, dropeco-release2, drop's ECO in both modes (release2; drop sign-off not finished), +0.102, 0.000, +0.053, 0, 0, "1,038,927", Release run release2
   62, release2s, "make signoff at 5a394cf on release2's build: both sign-offs (SIGNOFF PASS base and drop), own scripts of both; figures of the drop, sign-off's default Liberty", +0.241, 0.000, +0.065, 0, 0, "1,038,927", Release sign-off runs release2s and release2k
   63, release2k, "make signoff at 7e459dd on release2's build, sign-off reading the kit's Liberty: both sign-offs (SIGNOFF PASS base and drop), own scripts of both; figures of the drop", +0.102, 0.000, +0.053, 0, 0, "1,038,927", Release sign-off runs release2s and release2k
   64, cts-s150b8L, clock tree (release2's placed drop; gate groups within 150 um through buf_8; eight other settings in the record), +0.018, 0.000, +0.065, -, -, "984,972", Drop area by class and the clock-gate groups
   65, grt-s150b8L, global routing, -0.067, -0.234, +0.045, 0, -, "995,848", Drop area by class and the clock-gate groups
   66, rel11, "make signoff at 5d765b6 from an empty build folder, both revisions side by side: base SIGNOFF PASS, drop passes all but the record check; figures of the drop", +0.200, 0.000, +0.040, 0, 0, "1,002,705", Release runs rel11 and rel11b
   67, rel11b, "make signoff at 5fea3b2 from an empty build folder, both revisions side by side (2 h 32 min): SIGNOFF PASS base and drop, own scripts of both; figures of the drop", +0.200, 0.000, +0.040, 0, 0, "1,002,705", Release runs rel11 and rel11b
   68, rel11c, "make signoff at 60db751 from an empty build folder on a new machine: base SIGNOFF PASS and own scripts, its databases release2's; drop through its ECO with rel11b's figures (flow's timing), stopped before the drop's sign-off", +0.200, 0.000, +0.040, 0, 0, "1,002,705", Drop hold margin and release run rel11d
   69, dropeco-exp12, "drop's ECO with a hold margin of 60 ps on rel11c's routed drop; sign-off's timing groups and the recording run", +0.200, 0.000, +0.061, 0, 0, "1,002,850", Drop hold margin and release run rel11d
   70, rel11d, "make signoff at c385b42 from an empty build folder, both revisions side by side: SIGNOFF PASS base and drop, own scripts of both; then make views and views-faults in its build folder; figures of the drop", +0.200, 0.000, +0.061, 0, 0, "1,002,850", Drop hold margin and release run rel11d
   71, cts-gates-a, "clock tree on rel11d's placed base with the drop's gate groups (150 um, buf_8, no far-sink pass, late leaves within 0.15 ns); gates-b without that bound, gates-c with 0.10 ns, gates-d with 100 um in the record", +0.058, 0.000, +0.076, -, -, "905,418", "Base clock-gate groups, hold margin and release run rel12a"
   72, grt-gates-a, global routing, +0.014, 0.000, +0.069, 0, -, "915,610", "Base clock-gate groups, hold margin and release run rel12a"
   73, grt-gates-b, "global routing without the late-leaf bound", -0.055, -0.078, -0.082, 0, -, "916,401", "Base clock-gate groups, hold margin and release run rel12a"
   74, final-gates-a, "final stage and the flow's ECO with hold to 60 ps; three SRAM inputs over their slew limit", +0.161, 0.000, +0.007, 0, 0, "921,918", "Base clock-gate groups, hold margin and release run rel12a"
   75, final-gates-e1, "gates-a with the ECO on the extracted database, setup margin 0.1 ns", +0.163, 0.000, +0.062, 0, 0, "922,100", "Base clock-gate groups, hold margin and release run rel12a"
   76, final-gates-e, "gates-a with the ECO on the extracted database, setup margin 0.25 ns; sign-off's recording run and a whole sign-off run", +0.355, 0.000, +0.063, 0, 0, "922,107", "Base clock-gate groups, hold margin and release run rel12a"
   77, rel12a, "make signoff at 2962443 from an empty build folder, both revisions side by side: SIGNOFF PASS base and drop, own scripts of both; then make views, views-faults and area in its build folder; figures of the base", +0.355, 0.000, +0.063, 0, 0, "922,107", "Base clock-gate groups, hold margin and release run rel12a"
   78, place-s1, "base placement with whole spare groups: flow and floorplan checks pass (densest bin 67.3%) once the spare flops are clocked", -0.252, -0.682, -, -, -, "812,427", "Spare cells and antenna diodes"
   79, cts-t1, clock tree of the base with spares, +0.069, 0.000, +0.073, -, -, "912,308", "Spare cells and antenna diodes"
   80, grt-t1, "global routing of the base with diodes at 736 SRAM inputs and 111 input ports", -0.080, -0.220, -0.009, 0, -, "923,437", "Spare cells and antenna diodes"
   81, grt-t1-drop, "global routing of the drop; its placement's densest main-region bin 73.7%", -0.029, -0.127, +0.049, 0, -, "1,006,821", "Spare cells and antenna diodes"
   82, place-v5-drop, "drop placement with spare groups in pieces at 2% and 22% of the main region (densest bin 71.5%; v1 to v6 in the record)", -1.289, -12.519, -, -, -, "891,003", "Spare cells and antenna diodes"
   83, rel13a, "make signoff at e0f7757 from an empty build folder: both revisions routed clean and stopped in the final stage, where the scan-input step took the input ports' diodes for buffers (global-route figures of the base)", +0.015, 0.000, +0.047, 0, 0, "919,607", "Spare cells and antenna diodes"
   84, rel13b, "make signoff at 39c098c from an empty build folder (2 h 57 min): base 29 of 30 sign-off checks, record failed (excepted endpoints), own scripts pass; views and views-faults pass; figures of the base", +0.251, 0.000, +0.062, 0, 0, "925,812", "Spare cells and antenna diodes"
   85, rel13b-drop, "the drop of rel13b: 30 of 31 sign-off checks, record failed (excepted endpoints, power 37.50 mW, +2.08%), own scripts, floorplan comparison with spares and floorplan checks pass", +0.219, 0.000, +0.060, 0, 0, "1,018,187", "Spare cells and antenna diodes"
   86, rel14a, "make signoff at e36f616 from an empty build folder: the base through its final stage and the base's record run (flow's timing); the drop's placement failed the floorplan check (densest main-region bin 73.0%), so its layout and the run were stopped", +0.298, 0.000, +0.060, 0, 0, "934,581", "Core reset at a clock edge and release run rel14"
   87, place-E1-drop, "drop placement, cells of main-region bins over 69% padded by 2 sites and legalized again: densest bin 71.5%, check passes (taken)", -0.452, -5.051, -, -, -, "893,387", "Core reset at a clock edge and release run rel14"
   88, place-E2-drop, "drop placement, 3 sites over 67%: densest bin 70.9%, more cells moved", -0.452, -5.379, -, -, -, "893,387", "Core reset at a clock edge and release run rel14"
   89, rel14b, "make drop-layout at f32d5b2 in rel14a's build folder (1 h 58 min), then the drop's record run (flow's timing after the drop's ECO)", +0.078, 0.000, +0.061, 0, 0, "1,019,992", "Core reset at a clock edge and release run rel14"
   90, rel14c, "make signoff at 04c616e in rel14a's build folder, every stage current (1 h 26 min): SIGNOFF PASS base, own scripts pass; figures of the base", +0.298, 0.000, +0.060, 0, 0, "934,581", "Core reset at a clock edge and release run rel14"
   91, rel14c-drop, "the drop of rel14c: SIGNOFF PASS drop, own scripts, floorplan comparison with spares and floorplan checks (71.5%) pass", +0.078, 0.000, +0.061, 0, 0, "1,019,992", "Core reset at a clock edge and release run rel14"
   92, rel15a, "make signoff at fefc271, layouts built by make from an empty build folder with diodes after every repair: SIGNOFF PASS base, own scripts pass but the stricter antenna probe (50 markers, up to 242.2 at tied SRAM inputs); stopped before the drop's sign-off", +0.341, 0.000, +0.067, 0, 0, "939,350", "Antenna diodes after every repair and on tied SRAM inputs"
   93, rel15a-drop, "the drop of rel15a, laid out (flow's final timing: setup +0.167 ns, hold +0.060 ns fast); no sign-off run; the probe by hand marks one standard cell (200.2)", +0.167, 0.000, +0.060, 0, 0, "1,024,261", "Antenna diodes after every repair and on tied SRAM inputs"
   94, trial-tie, "by hand: flow/eco_extracted.tcl with diodes on tied SRAM inputs on a copy of rel15a's base (574 diodes, 483 nets routed again, 0 violations); the probe marks no SRAM gate, 8 markers at one standard cell (200.5)", -, -, -, -, 0, "942,474", "Antenna diodes after every repair and on tied SRAM inputs"
   95, trial-margin2, "by hand: the shift pass of flow/eco_extracted.tcl with diodes at gates within 10% of an antenna limit, on a copy of trial-tie's database (33 diodes in two rounds, 0 router violations, 0 antenna nets); the probe passes", -, -, -, -, 0, "942,719", "Antenna diodes after every repair and on tied SRAM inputs"
   96, rel15b, "make signoff at a60bad1 from an empty build folder, tied-input diodes and the margin pass (23 diodes, none left): base laid out, flow's final timing; the probe by hand on its GDS passes; base sign-off stopped unfinished with every finished group passing", +0.293, 0.000, +0.050, 0, 0, "945,921", "Antenna diodes after every repair and on tied SRAM inputs"
   97, rel15b-drop, "the drop of rel15b: its ECO stopped in repair_hold (RSZ-3009) on a driver whose only load was a held SRAM buffer", -, -, -, 0, -, -, "Antenna diodes after every repair and on tied SRAM inputs"
   98, trial-hold, "make drop-eco at 2e9762e (SRAM buffers held through setup repair only) on a copy of rel15b's drop flow folder: hold cells 35, margin pass 28 diodes; floorplan comparison and checks pass, the probe passes; sign-off fails electrical (bank 2 A_DOUT[30] 67.22 fF against 64 fF, diodes counted)", +0.050, 0.000, +0.061, 0, 0, "1,027,168", "Antenna diodes after every repair and on tied SRAM inputs"
