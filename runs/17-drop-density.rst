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
