Own checks on the clock-tree database
=====================================

The three netlist simulations ran on cts-t12-sdc, the clock-tree database of the netlist with whole bus ports
(54,099 cells), with the chains of the last stitching (eight chains, 7,057 scan flops). Each script wrote its own
netlist from the database and built its models in a folder of its own. The runs were single-threaded Icarus
jobs, at most four at a time. All three pass::

    PASS scan_shift: 8 chains of 882 to 883 flops, 7207 output bits and every flop as described
    PASS xcheck: no control output unknown in 200 clk_core and 143 hclk cycles after reset
    PASS trigger_latency: latency 6 cycles in 2 frames (bound 7)

Earlier netlists split every bus port into single bits with escaped names, and the testbench bound them bit by bit.
The scripts as they were also passed on the placed database of the whole-bus netlist, because the testbench signals
carry the bus names. With whole buses a port binds by position, however, so a bus written as ``[0:7]`` or narrower
than the testbench signal would move or pad bits without an error (Icarus only warns about padding). The port list
of the netlist is now compared with the testbench's port declarations before the build, range by range for whole
buses and bit by bit for split ones, and a padding warning in the compile log fails the run as well. A copy of the
netlist with ``scan_in`` declared ``[0:7]`` fails before the build::

    FAIL xcheck: ports of desman_rtsa do not match the testbench: scan_in is [0:7] in the netlist, [7:0] in the testbench

Every planted fault ends in FAIL for the planted reason. The swapped pair shows up only in the flop checks by
name, because the output stream of chain 0 is unchanged by it. The cut scan input breaks only chain 3, and both
unknown-input faults reach the control outputs.

==========================  =======================================================================  ========
run                         last line                                                                time (s)
==========================  =======================================================================  ========
``scan_shift``              PASS (above)                                                             232
``--fault swap``            FAIL scan_shift: 0 of 7207 output bits wrong, 12 of 112912 flop checks     225
                            off the description
``--fault cut``             FAIL scan_shift: 444 of 7207 output bits wrong (chain 3), 3827 of          227
                            112912 flop checks off the description
``xcheck``                  PASS (above)                                                             28
``--fault no_reset``        FAIL xcheck: unknown after reset: s_iq_tready (200 samples),               41
                            m_spec_tvalid (200 samples), m_spec_tlast (200 samples), trigger (200
                            samples), ahb_hreadyout (143 samples), ahb_hresp (143 samples), irq
                            (143 samples)
``--fault x_input``         FAIL xcheck: unknown after reset: s_iq_tready (200 samples),               31
                            ahb_hreadyout (143 samples), ahb_hresp (143 samples), irq (132 samples)
``trigger_latency``         PASS (above)                                                             145
``--fault late_trigger``    FAIL trigger_latency: latency 7, 7 cycles, required 6 (bound 7)          157
``--fault no_violation``    FAIL trigger_latency: 0 trigger cycles follow the bin in cycle 9961      151
==========================  =======================================================================  ========

Times are wall-clock for the whole script, including the netlist from the database and the cell models. Icarus
compiles in 11 to 13 s, and the rest is simulation.

The layout figures (``scripts/layout_figures.tcl``) ran on the same database with parasitics estimated from
placement, and on the placed database, which has no clock tree and must fail::

    PASS layout figures: utilization 52.8%, widest port register spread 0.476 ns (clk_core slow)
    FAIL layout figures: utilization 45.7% is outside 50% to 54% (and 4 more)

The four further findings on the placed database say that the clock ports drive the register clock pins
themselves (1,229 for clk_core and 111 for hclk) at both corners. On cts-t12-sdc the port registers of clk_core
arrive at 3.418 to 3.895 ns at the slow corner (mean 3.713 ns) and at 1.494 to 1.805 ns at the fast corner, and
those of hclk within 14 ps of 0.685 ns. A missing SPEF for a required corner also fails. The script has not yet
run on a routed database with extracted parasitics.

Timing is not covered. The simulations use zero-delay cell models with 0.1 ns clock-to-output at the sequential
cells, and the clock tree's timing stays with static timing analysis. The bit-by-bit binding of split ports was
only tried on a port list made from the testbench, since no split-port netlist of this design is current.
``make sims`` was not run, because it takes the final database and also runs the layout figures.
