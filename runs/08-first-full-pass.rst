First full pass
===============

The netlist of place-t12-sdc went through the clock tree, global and detailed routing, the final repair, fill and
GDS, and then through a whole sign-off run. The build folder started empty, and every stage ran from ``make``.

Clock tree
----------

The tree builder treated the 727 gate copies as the sinks of one tree and the 1,203 free-running registers as
another, and balanced the two with nine ``sg13g2_buf_8`` at the root of the register tree::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 727 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1203 sinks.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 13.

The registers arrive at 3.3 to 4.0 ns at the slow corner. Before repair the slow corner showed setup WNS
-32.9 ns, which came from the enables of the gate copies (one enable net fed 550 copies across the block).
Electrical repair buffered them, and the tree stage ended at -0.013 ns setup and +0.060 ns hold (fast corner).
A trial that left the gated nets without a tree of their own (``-clk_nets``) cut the median arrival to 3.07 ns but
spread the registers from 2.76 to 4.81 ns, so the stock arrangement stayed.

Global routing
--------------

The capacity settings of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 still had overflow after 64 extra
iterations. Trial routes of the same database reached no overflow with 0.5, 0.4, 0.15, 0.15 (16 extra iterations)
and with 0.3 on every layer (8), and the first was taken because it leaves more of Metal2 and Metal3 to the
detailed router::

    Metal2          242943        115595           47.58%             0 /  0 /  0
    Metal3          357373        189737           53.09%             0 /  0 /  0
    Metal4          420091         44608           10.62%             0 /  0 /  0
    Metal5          516640         83236           16.11%             0 /  0 /  0

With routed parasitics the slow corner fell to -1.619 ns before repair and came back to -0.200 ns (TNS -1.57 ns)
after it. The worst path was the count read from the persistence banks into the register read data: the bank
select decoded an 8-to-1 multiplexer at the banks, and the word crossed the block in the same cycle. That path
led to the RTL change of the next run. The next worst were ``m_spec_tready`` paths that repair had given sd2 hold
cells on the shared input.

Detailed routing and the final stage
------------------------------------

Detailed routing took 1,815 s on 8 threads and ended with no violations; one round of diodes cleared 11 antenna
nets. Extraction then showed far worse timing than global routing had::

    slow  setup WNS  -2.150 TNS   -35.456   hold WNS   0.003
    3.61    9.03 ^ _40208_/Y (sg13g2_o21ai_1)     (0.32 pF, 4.79 ns of slew)

The router had taken a few nets far round the SRAM stacks: this one carried 0.32 pF where global routing had
estimated 0.16 pF, while the sum over 400 sampled nets was 11% below the estimate. The first final stage
buffered every driver over 0.5 ns of slew (1,464 nets), and its setup repair, which rebuffers, stopped advancing
(``makeBufferedNet failed``) and was stopped after 17 minutes. The stage now puts a ``sg13g2_buf_8`` after every
driver over 1.0 ns, and after every SRAM driver over 0.5 ns (194 nets), repairs setup by sizing only, and routes the
1,494 changed nets again. Two rounds of diodes cleared 38 and then 2 antenna nets.

================  ======  =======  ==========  ========  =======  ============
run               WNS     TNS      hold (ns)   overflow  DRC      area (um2)
================  ======  =======  ==========  ========  =======  ============
cts-t12-sdc       -0.013  -0.019   +0.060      -         -        927,115
grt-t12-sdc       -0.200  -1.571   +0.070      0         -        936,865
route-t12-sdc     -2.150  -35.456  +0.033      0         0        -
final-t12-sdc     +0.034  0.000    +0.032      0         0        942,690
================  ======  =======  ==========  ========  =======  ============

WNS and TNS are ``clk_core`` setup at the slow corner in func, hold is the fast corner's. final-t12-sdc has 55,160
cells at 53.7% utilization. In shift the fast corner's hold was -0.004 ns. The stages took 340 s (tree), 931 s
(global route with repair), 2,405 s (detailed route) and 2,289 s (final repair and reroute).

Sign-off of final-t12-sdc
-------------------------

The whole run passed slack in both modes at all three corners, and grid, antenna, placement, routing, macros,
parasitics, corners, constraints, exceptions, sdc, LVS, bench and coverage. Four groups of findings remained:

- The netlist did not read (``Failed to detect width for identifier \tie_split_6``). The split tie cells and the
  scan input delays had nets named like their cells, which Verilog does not allow. rtl, structure, crossings,
  equiv, power and ir could not run. The nets are now named apart, and the ECO renames any such net.
- Port skew: ``0.69217 ns (at most 0.5), u_stream.control_reg[16]/CLK at 4.029, mean 3.336; 11 of 107 port
  registers over``. The port registers hang on the free-running branch, which the balancing buffers and the long
  way to the east edge make late.
- Clock slew at the typical corner: 186.63 ps against 150 ps at five sinks of widely spread leaf nets.
- Six SRAM data inputs slewed 0.61 to 0.70 ns against 0.6 ns, and six SRAM outputs drove 67 to 76 fF against
  64 fF.

Each has a step in the ECO stage (``flow/eco_final.tcl``), described in the next record. The sign-off's pending
rows that no longer failed were removed.
