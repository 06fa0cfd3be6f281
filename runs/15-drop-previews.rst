Drop layout previews
====================

The drop's flow (``make drop-flow``: the base's stages after a floorplan taken from the base's final database) was
run twice ahead of the base's sign-off, from eco-base2's final database, to find what the drop needs before its
real run from the signed-off base. Both are previews and no sign-off: eco-base2 is not the signed-off base, and
neither reached GDS. The floorplan script takes the outline, rows, pins and macro places from that database,
and the grid script builds the base's grid.

- drop1, commit b088c6e: the first channel-power RTL (unit 5,644 cells).
- drop2, commit aef92fd: the rebuilt unit (4,040 cells, see the drop plan, Synthesis against the budget).

==============  ==========================  ==========================
stage           drop1 setup / hold, area    drop2 setup / hold, area
==============  ==========================  ==========================
placement       -, 54,195 cells, 49.4%      -, 52,539 cells, 48.5%
clock tree      -0.705 / +0.063, 57.4%      +0.011 / +0.073, 56.0%
global route    -1.034 / +0.017, 57.9%      -0.146 / +0.080, 56.4%
detailed route  -0.784 / +0.020, 57.9%      stopped
final repair    -0.024 / -0.354, 58.3%      -
==============  ==========================  ==========================

Setup is clk_core at the slow corner and hold the fast corner's, in ns, from the flow's own reports; utilization
is by the specification's definition. drop1's first global route overflowed by one track in seven gcells
(Metal3 and Metal5, ``5_grt_congestion.rpt``)::

    violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (1576.8000, 568.8000) - (1584.0000, 576.0000) on Layer -

All of them lie in the 80 um channel between persistence banks 6 and 7 (y = 523.6 to 603.6 um), where bank 7's
read logic sits. The drop now takes 0.35 off Metal3 and 0.1 off Metal5 in global routing (``DROP_ROUTE_ADJUSTMENT``
in ``eco/drop.mk``) instead of the base's 0.4 and 0.15. Both previews then routed globally without overflow, and
drop1 routed in detail with no marker and no antenna net after one round.

drop1's worst path after global routing ran through a size-1 gate of the first twiddle multiplier driving a long
net (1.32 ns), and its final repair left hold at -0.354 ns at the fast corner (TNS -26.2 ns) before the ECO, which
was stopped unfinished. drop2 came out of the tree with setup met and 1.4 points less utilization. Its global
route repair took 4,705 s, and it was stopped in detailed routing to give the base's sign-off the machine.

The drop's real run starts from the base's signed-off database (``make signoff`` runs it after the base). It
was not made here.
