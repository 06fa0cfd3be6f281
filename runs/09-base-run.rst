Base run and the final ECO
==========================

The count read path of the first pass led to one RTL change: the persistence unit registers the selected count
word at the banks, and the acknowledge follows a cycle later (the bench passes all 13 items). The netlist with
that register (t12-count, 41,687 cells flat) went through the whole flow in a build folder of its own, beside
the first pass, and is the base revision's layout.

=================  ======  =======  ==========  ========  =======  ============
run                WNS     TNS      hold (ns)   overflow  DRC      area (um2)
=================  ======  =======  ==========  ========  =======  ============
place-t12-count    -0.391  -0.485   -           -         -        -
cts-t12-count      +0.080  0.000    +0.079      -         -        926,460
grt-t12-count      -0.211  -0.575   +0.040      0         -        937,707
route-t12-count    -3.286  -28.626  +0.006      0         0        -
final-t12-count    -0.830  -0.830   -0.059      0         0        944,990
eco-t12-count      -0.011  -0.011   +0.035      0         0        946,112
=================  ======  =======  ==========  ========  =======  ============

The new register first sat where the placer put it, away from the banks, and the bank select still crossed to it
(-0.39 ns at placement, -0.83 ns with extracted parasitics before the ECO, on ``u_persist.count_rdata_reg[31]``).
Detailed routing again detoured a few nets round the SRAM stacks (-3.29 ns before the final repair), and the
final stage's buffers and sizing recovered all but this path. Sizing in the ECO brought it to +0.032 ns on its
estimate. The final row is the ECO on extracted parasitics: one
endpoint misses by 11 ps at the slow corner in func (flow timing, both corners in one session). In shift the fast
corner's hold is +0.001 ns. The stages took 274 s (tree), 1,955 s (global route), 2,462 s (detailed route), 2,387 s
(final repair and reroute) and 1,412 s (ECO).

The ECO
-------

The ECO (``flow/eco_final.tcl``) runs on the extracted final database and routes only the nets it touched::

    port registers more than 0.2 ns off the mean: 71, new clock buffers 12
    SRAM inputs buffered 29
    SRAM outputs buffered 5
    router violations 0
    antenna nets 0
    nets routed again 409

Three trials on a copy of final-t12-sdc shaped it. The first moved the port registers onto earlier clock nets and
brought their worst offset from the mean from 0.915 ns to 0.384 ns, but setup fell to -0.583 ns: the sd2 hold cells
on the ``m_spec_tready`` input had been sized for the old, late clock. Removing every hold cell in front of the
moved registers (115) left 600 hold misses to repair, and removing cells during the incremental global route
stopped it (GRT-0703). Editing the netlist before the global route left pins without guides, and detailed
routing stopped (DRT-0222). The stage now starts the incremental route first, and turns only the hold cells
between the data inputs and the moved registers (22) into plain ``sg13g2_buf_1`` in place.

A further lesson cost one run of the final stage: OpenROAD reads its script as it goes, so a script edited while
it runs is read shifted (``detailed_route -vererbose``). Scripts are not edited while a stage runs.

Sign-off
--------

The whole run (``signoff run signoff/desman_rtsa.toml -j 8 --record``, 62 minutes, of which DRC took most) ended::

    SIGNOFF FAIL desman_rtsa-base (not signed off): 27 passed; failed: clocks; open: electrical
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.67733 ns (at most 0.5), u_capture.sample_reg[28]/CLK at 3.81,
      mean 3.132; 3 of 107 port registers over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_buf2.u_macro/A_DIN[22] 0.6013 ns (at most 0.5952)

Slack passed in both modes at all three corners (setup +0.179 ns, hold +0.033 ns), as did DRC, LVS, routing,
antenna, grid, IR (0.14% static drop), equivalence, crossings, gate simulation, power (33.9 mW), coverage and
mutants. The ECO brought the port skew from 0.692 ns (11 registers over) to 0.677 ns (3 over) and the clock slew at
the typical corner from 187 ps to 148 ps. The three registers left are capture sample registers behind the capture
unit's clock gate, which the ECO leaves alone because it moves only registers of the free-running tree. The SRAM
input was 0.61 ns in the flow's timing and was listed before the run; the clocks row was added after it, so the
verdict is FAIL rather than OPEN. Both stand in ``signoff/pending``. ``runs/eco-t12-count-signoff.txt`` holds the
run's verdict lines.
