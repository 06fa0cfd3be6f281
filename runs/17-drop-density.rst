Drop placement density
======================

Design review DR4 asks for no main-region bin above 72% in the placed design, repeated with the drop netlist. The
placed drop of drop3 failed it (``make drop-checks``): one bin of 40 x 37 um at (523, 1309) reached 72.8%. The
main region as a whole is at 56.8% of its rows against the base's 52%, and the bins over 70% hold tight groups of
scan flops, for example 16 flops of ``u_burst`` (1,016 um2 of 1,094 um2 of cells) in the worst bin. The base's
placement script stops global placement at the placer's default overflow of 10%, and at the drop's density that
leaves such groups unspread.

Each attempt below repeats the drop's placement from drop3's synthesized netlist and floorplan (placement only,
at commit 481911f with the one change named) and runs the drop's floorplan check on the result. The densest bin
is the main region's, and the count of bins over 70% takes every region.

==============================================  ==============  ==================  =====================
placement                                       densest bin     bins over 70%       setup at placement
==============================================  ==============  ==================  =====================
drop3 (target density 0.55, overflow 0.10)      72.8%           7                   -0.448 ns
target density 0.50, 0.52 or 0.60               72.8%           7                   -0.448 ns
1 site of padding on each side of a scan flop   72.6%           4                   -0.413 ns
overflow 0.05 (drop4)                           71.9%           7                   -0.624 ns
overflow 0.03                                   placer diverged (GPL-0305)
==============================================  ==============  ==================  =====================

The three target densities gave the same database, since the placer raises any target under 0.60 to 0.60 in this
outline::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density 0.6000.

The base's own placement gets the same raise, so its setting of 0.55 is in effect 0.60 too. Padding set with
``set_placement_padding`` reaches only legalization, which moved the flops apart by a site and left the groups
where global placement had put them. At an overflow of 0.03 the placer's overflow stayed between 0.049 and 0.050
for several hundred iterations and then diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
    (Inf or NaN). This is often caused by numerical instability or high placement density.

An overflow of 0.05 converged and passed the check with 0.1 points to spare::

    main region peak bin density 71.9% at (402, 1234) (bins of 40.22 x 37.39 um)
    main                      1065438     604982    56.8%
    strip                      270049     155651    57.6%
    CHECK FLOORPLAN PASS

It costs 0.18 ns of setup at placement with ideal clocks (-0.624 against -0.448 ns, TNS -18.0 against -7.9 ns),
which the tree stage's repair has to take back. The drop therefore places with the base's script and this one
change (``eco/drop_place.tcl``, commit 38ef92d). The base's placement stage reads the same inputs as before, so
the base is not placed again. The placement of ``make drop-flow`` at 38ef92d (run drop4) is the same database,
byte for byte, as the trial's.

Layout of drop4
---------------

drop4 is ``make drop-flow`` at 38ef92d in a worktree whose build folder held eco-base3, as for drop3, so only the
drop's stages ran. Its placement is the trial's above. Stage by stage, against drop3 (flow timing, ``clk_core``
setup at the slow corner and hold at the fast corner, in ns):

==============  ======================  ======================  ==================
stage           drop3                   drop4                   drop4 cells, util.
==============  ======================  ======================  ==================
placement       -0.448                  -0.624                  52,539, 48.5%
clock tree      +0.011 / +0.073         +0.039 / -0.134         59,788, 56.2%
global route    -0.146 / +0.080         -0.500 / +0.041         60,275, 56.6%
detailed route  +0.016 / -0.006         -0.721 / +0.021         60,335, 56.6%
final repair    -0.833 / +0.007         -0.735 / -0.027         60,653, 56.9%
flow's ECO      +0.166 / +0.022         -0.207 / +0.053         60,771, 57.0%
drop's ECO      +0.166 / +0.022         +0.094 / +0.053         60,774, 57.0%
==============  ======================  ======================  ==================

The spread placement costs wire on the count read of the persistence unit (``u_persist.access_addr_reg[8]`` to
``u_persist.count_rdata_reg[12]``), whose address reaches the eight banks through a chain of eight buffers, three
of them buf_1. The final stage and the flow's ECO repair setup without buffering and left that path at -0.207 ns::

    0.28    4.80 ^ fanout28859/X (sg13g2_buf_1)
    0.22    5.02 ^ fanout28858/X (sg13g2_buf_1)
    0.24    5.25 ^ fanout28857/X (sg13g2_buf_1)
    ...
   -0.21   slack (VIOLATED)

The drop's ECO (``eco/drop_eco.tcl``) now repairs setup on the extracted parasitics with buffering allowed, and
hold after it, legalizes only the cells that it adds or resizes, and routes again the nets whose pins changed or
moved. On drop4's flow database (run dropeco-drop4, the ECO of 30a9191) it resized three cells, buffered three
SRAM inputs and routed 15 nets again, with no router violation and no antenna net, and took setup to +0.094 ns. The first trial of that ECO read the
constraints before the parasitics, as the flow's ECO does, and so computed the port budgets from a clock tree
without wires: it saw 0.200 ns of hold miss on ``m_spec_tvalid`` and ``m_spec_tdata`` that the final timing does
not have, and put 70 hold buffers on them. The ECO now reads the constraints after the parasitics, as the final
timing does, and then starts from the same figures as the final timing.

drop4 then missed shift hold at the fast corner by 0.176 ns (slow 0.011 ns) from ``scan_in[6]`` to the first
register of chain 6, ``u_persist.gen_bank[0].u_bank.addr_s7_reg[7]/SCD``, whose clock comes 0.49 ns after the
port's reference register through a far leaf buffer. The flow gives each scan input one fixed delay cell, and
neither the flow nor the functional pass repairs hold in shift mode. The drop's ECO therefore runs a second
pass, in shift mode with the drop's shift constraints, on its own extracted result, for hold alone. On drop4 it
found that one endpoint, added two delay cells and routed four nets again, with no router violation and no antenna
net. After the second extraction the flow's final timing reads:

==========================  ====================  ====================
drop4 after the drop's ECO  slow                  fast
==========================  ====================  ====================
func setup / hold           +0.094 / +0.043       +2.208 / +0.053
shift setup / hold          +22.877 / +0.043      +23.258 / +0.053
==========================  ====================  ====================

That shift pass was run by hand, with the committed script and the recipe's settings, on a copy of the
functional pass's result. drop4 has 60,776 cells at 57.0%, 0.2 points above drop3, and no sign-off run yet.

``make drop-eco`` at 70c2649 (in drop4's worktree) then gave the same figures and 60,776 cells, but its final
timing also lists ten pins over their slew limit, on one net: ``fanout28860`` (buf_1), which the flow's ECO had put
in while splitting a net without its parasitics, drives eight loads at 2.96 ns against the Liberty limit of
2.51 ns. The functional pass now also gives every net with a pin over its slew limit a buf_8 beside its driver.
Run by hand with the committed script on drop4's flow database (functional pass, extraction and functional timing
only), it buffered that net with the three SRAM nets and routed 17 nets again, with no router violation and no
antenna net left after one round of antenna repair. The functional timing then lists no pin over a limit, with
setup +0.102 ns at the slow corner and hold +0.043 and +0.053 ns. The shift pass was not repeated after it.
