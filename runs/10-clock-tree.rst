Clock tree and port registers
=============================

The base run eco-t12-count failed sign-off's port skew: ``u_capture.sample_reg[28]/CLK`` arrived at 3.81 ns
against a block mean of 3.132 ns at the slow corner, 3 of 107 port registers over the 500 ps bar. Two causes
lay under it.

The IQ sample register was clocked by the capture unit's gated clock, although the specification keeps every port
register on the free-running clock (design review DR1). A trace of every register that launches to or captures
from a port, on the final database of eco-t12-count, found it the only one: the 32 ``sample_reg`` flops behind
``u_capture.u_clock_gate`` and five gate copies. The other gated registers on that list are the first flops of
scan chains, whose ``scan_in`` ports carry no functional budget. The register now takes ``s_iq_tdata`` on the
free-running clock every cycle, and the bench passes.

The tree itself was long. The clock-tree log of eco-t12-count shows why::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 727 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1405.7 um.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 13.
    ...
    727 x [INFO CTS-0018]     Created 3 clock buffers.

The tree builder takes the 727 gate copies for macros, clusters them by 4 over the whole core, and then builds
a two-level tree of three buffers below each copy although each drives at most eight registers. Gated registers
thus sat 13 buffers, a gate and two more buffers from the port, and the register tree got a chain of balancing
buffers at its root. The fix in ``flow/cts.tcl``:

- the tree builder gets the two root nets alone (``-clk_nets {clk_core hclk}``), so it builds nothing below a
  gate copy;
- each gate copy drives its group of at most eight registers through one ``sg13g2_buf_4`` placed with it, since
  the size-1 gate would slew about 0.2 ns into eight clock pins at the typical corner (limit 150 ps);
- gate copies are clustered like registers (by 8 within 60 um);
- buffers stand every 200 um instead of 100 um.

Trials on the placed netlist of the frozen outline (tree only, before repair, placement parasitics, slow corner,
``scripts/layout_figures.tcl``):

=====================  =============  =============  ============  =================  ====================
buffer distance        port to leaf   delay buffers  median (ns)   port regs (ns)     port regs off mean
=====================  =============  =============  ============  =================  ====================
100 um (cts-tree100)   13 to 14       3              3.278         2.978 to 3.538     0.447 ns
200 um (cts-tree200)   9 to 10        2              2.925         2.621 to 3.120     0.365 ns
300 um (cts-tree300)   7 to 8         -              2.773         2.646 to 4.118     1.380 ns
400 um (cts-tree400)   5 to 6         2              -             -                  -
=====================  =============  =============  ============  =================  ====================

At 300 um the port registers at the ends of the west and east edges came 0.9 ns late, and at 400 um the SRAM
clock step found no tree net early enough near one persistence bank and stopped. The flow takes 200 um.

Figures before and after, all registers of ``clk_core`` at the slow corner, late arrival (``scripts/layout_figures.tcl``):

==========================  ===========  ============  ======================  ===========================
database                    mean (ns)    all registers port registers          port registers off the mean
==========================  ===========  ============  ======================  ===========================
eco-t12-count (final)       3.132        2.905 to 4.084 2.905 to 4.023         0.891 ns
cts-base1                   2.755        2.494 to 3.256 2.620 to 3.120         0.365 ns
eco-base1 (final)           2.546        2.344 to 3.225 2.395 to 3.055         0.508 ns
==========================  ===========  ============  ======================  ===========================

The mean is sign-off's (midway between the early and late arrival); the other columns are late arrivals, so the
last column overstates sign-off's own port-skew figure by the early-to-late spread. Sign-off's own figures for
eco-base1: clock latency 2.547 ns (3.13 ns on eco-t12-count), skew across all registers 0.835 ns, port skew
0.278 ns at the slow corner with 0 of 107 port registers over the bar (0.677 ns on eco-t12-count). At the fast
corner the registers arrive at 0.942 to 1.334 ns (mean 1.043 ns).

The aim of about 2.5 ns of insertion at the slow corner is met. The port registers come within the bar at every
corner, but not yet straight from the tree: the final ECO still moved 39 port registers that were more than
0.2 ns (its own threshold) off the mean onto seven new clock buffers, and one of those groups broke the clock
slew limit (record "Closure of the base in the frozen outline").
