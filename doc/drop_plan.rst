Desman-RTSA channel-power plan
==============================

The drop revision adds one unit, ``rtsa_chanpower``, beside the detector. It sums the linear power of four bands
in every frame, converts the four sums with one shared log converter, forms ratios and limit checks, and publishes
the results in cycle 20 after the frame's last bin. Its behaviour is defined in Desman-RTSA specification
(Channel power) and its registers in Desman-RTSA interface (Channel-power registers). This note gives the
structure that the RTL patch is expected to follow and the size we expect from it.

Connections
-----------

The unit adds no port to ``desman_rtsa``. It takes ``y_valid`` and ``y_pos`` at cycle 0 for the frame start, the
frame end and the band membership, and ``p_valid``, ``p_pos``, ``p_seq`` and ``p_power`` from the detector at
cycle 2. It hangs off these nets as one more load and leaves the mask, trigger and stream path as they are. The
register file sends it the settings writes and result reads of 0x0100 to 0x01FF, and the unit returns its
interrupt request, which the register file ORs into ``irq_core``. Three base modules change:

==================  ==================================================================================
module              change
==================  ==================================================================================
``rtsa_ahb_slave``  0x0100 to 0x01FF become legal addresses (``haddr[15:8] = 0x01``)
``rtsa_regs``       decode of ``bus_addr[8]``, so that 0x0180 does not alias the trace, the channel-power
                    registers with all 32 bits of write data (``MAIN_MIN`` is in [31:16]), the read and
                    write holds below, and the OR into ``irq_core``
``desman_rtsa``     the instance and its nets
==================  ==================================================================================

Pipeline
--------

Cycles are counted from the FFT output register, as in the specification.

=====  =============================================================================================
cycle  step
=====  =============================================================================================
0      copy ``BAND_CFG`` at position 0; at position 255 keep the frame's four enables and, if one is
       set, start the publication counter
1      ``k = bitrev8(position)``, eight 8-bit compares, one membership bit per band (registered)
2      each band adds ``P`` if the bin is a member, and position 0 loads instead of adding
3      at position 255 the four sums are final and load the published sum registers, with the
       sequence number, the enables and ``MAIN``
4-7    one band per cycle into the converter, the main band first: band select and leading one
5-8    shift out the mantissa, ``LEVEL`` of one band per cycle
6      main ``LEVEL >= MAIN_MIN``, which gates ``RATIO_VALID`` of every band
6-9    ratio to the main level and the limit compare, one band per cycle with one subtractor
10     a held ``CHAN_CFG`` or ``BAND_LIMIT`` write is taken
20     publication: levels, status and sequence number become visible, interrupt bits set
=====  =============================================================================================

Cycles 1 and 2 run for every frame. Steps 3 to 20 run only for a frame that had a band enabled at its start,
because the publication counter starts only then. The published sums, levels, status, main band, sequence number
and interrupt bits therefore all load only for such a frame, and a frame with no band leaves the previous results
and interrupt bits as they were. The holds below are timed by the same counter, so they too follow only such a
frame.

The converter is the frame log of the burst unit, 40 bits wide with a 10-bit mantissa, built once more in the unit
rather than shared with the burst unit, which converts ``F`` in the same cycles. Because the sums change in cycle 4
and the levels up to cycle 9, reads of the result registers (``CHAN_STATUS``, ``BAND_SUM_LO``, ``BAND_LEVEL``) that
the register file takes in cycles 4 to 19 are held and answered in cycle 20. This adds at most 16 core cycles of
wait states and saves a second copy of the sums. ``RATIO`` is formed when it is read, from the published levels,
the published main band and ``RATIO_VALID``, so only the limit compare needs the sequential subtractor.

``CHAN_CFG`` and ``BAND_LIMIT`` are not copied at the frame end. The checks read them in place, ``MAIN`` in
cycle 3, ``MAIN_MIN`` in cycle 6 and the limits and roles in cycles 6 to 9, and the register file holds a write to
either that arrives from cycle 0 to cycle 9 and takes it in cycle 10. The checks therefore see the registers as
they stood at the start of cycle 0, which is exactly what a copy at the frame end would hold, and we save the 70
flip-flops of that copy. The cost is up to 10 core cycles of wait states on such a write. The enables still need
their own four flip-flops at position 255, because the next frame can copy new ones in cycle 1.

Size
----

The estimate counts flip-flops from the register list and logic from the burst unit, whose frame power and
converter are the same circuits (runs record, first synthesis, unit table).

==========================================================  ===========  =============
part                                                        flip-flops   logic cells
==========================================================  ===========  =============
settings registers, with ``MAIN_MIN``                       159
copies at the frame start, enables kept at its end          72
membership, eight compares                                  14           130
accumulators, 4 x 40 bits                                   160          680
published sums, levels, status and sequence number          250
converter, ratio, compare, ``MAIN_MIN`` compare, pipeline   30           590
``CHAN_SUM_HI``, interrupt bits, counter and holds          36           50
read multiplexer and decode                                              320
total                                                       721          1,770
==========================================================  ===========  =============

That is about 2,490 cells, close to the 2,500 that the requirements give.

We derive the drop's area once, from the base's own figures, with the cells counted as the per-unit synthesis
report counts them (logic without buffers and ties). The t12-count netlist holds 7,140 flip-flops and 47,984
logic cells in that report, and the routed base (eco-t12-count) covers 946,112 um2. Of this, the flip-flops take
450,500 um2 after scan replacement (63.5 um2 each), and the clock tree with its gate copies (2,922
``sg13g2_buf_8`` and 727 ``sg13g2_slgcp_1``) takes 91,350 um2. We charge the tree to the flip-flops, which gives
75.9 um2 for each synthesized flip-flop. The remaining 404,300 um2 of logic, buffers, hold cells and antenna
diodes comes to 8.4 um2 for each synthesized logic cell. Both rates include everything that placement, the tree
and repair added to the base.

Utilization counts cell area over the 1,821,800 um2 of core that the frozen outline leaves after the macros
(Desman-RTSA floorplan and clocking). The requirements put the drop near 56% in that outline, which cannot grow,
so we hold the drop to 56.0%, that is 1,020,200 um2 of cells. That leaves 74,100 um2 for the unit and for the
changes in the three base modules.

============================================  ==========  ======  ==========  ===========
plan                                          flip-flops  logic   area (um2)  utilization
============================================  ==========  ======  ==========  ===========
as first reviewed                             770         1,700   72,800      55.93%
with ``MAIN_MIN``, frame-end copies kept      791         1,770   74,900      56.05%
with ``MAIN_MIN``, frame-end copies removed   721         1,770   69,600      55.76%
============================================  ==========  ======  ==========  ===========

``MAIN_MIN`` alone would take the drop past 56%, so the frame-end copies go (see Pipeline). The plan then leaves
4,500 um2 of margin, a quarter point, which is about 60 flip-flops or 530 logic cells. The counts are estimates,
so the first synthesis of the drop is read against the budget before the layout run: with the growth of the
per-unit report over the base, flip-flops times 75.9 um2 plus logic cells times 8.4 um2 must stay within
74,100 um2.

Synthesis against the budget
----------------------------

The first synthesis missed the budget by far. The unit took 5,644 cells (760 flip-flops), mostly in four 40-bit
accumulators with Kogge-Stone carries, a priority chain and a long shifter in the converter, a second subtractor
for ``RATIO`` reads and a feedback multiplexer on every settings bit. The unit was then rebuilt with the same
behaviour at its ports (same wait windows, same publication cycle): 32-bit Brent-Kung accumulators whose upper
8 bits count the carries, the settings and levels behind clock gates, a leading-one tree, one subtractor shared
by the checks and the ``RATIO`` reads, and one sum multiplexer for the converter and the reads.

============================  ===========  ==========  ============  ==================
synthesis (per-unit report)   flip-flops   logic       unit (um2)    drop by the rates
============================  ===========  ==========  ============  ==================
first                         760          4,786       79,989        104,230 um2
rebuilt                       713          3,327       64,543        87,391 um2
============================  ===========  ==========  ============  ==================

By the plan's rates the rebuilt drop still exceeds its 74,100 um2 by about 13,300 um2, which puts the drop near
56.7% of the frozen outline against the 56% that the requirements give. The logic count, twice the estimate, is
the main miss, and the adders that the flow's synthesis maps for speed are most of it. The flat drop netlist holds
45,201 cells (46,521 at first synthesis; sign-off counts 45,185). The planned size of the drop is about 45,100
cells, the requirements' 8% more logic than the base (32,500 against 30,000 cells) over the base's 41,671
synthesized cells. An earlier figure of about 44,000 added the requirements' 2,500 cells without scaling them, and
is withdrawn. The cell count therefore meets the plan, and the area is what stays open. The layout gives the
real figure: the drop's run drop3 ends at 1,035,400 um2 of cells, 56.8% of the frozen outline, 15,200 um2 over the
budget of 1,020,200 um2, and the signed-off drop of release 1.0 (run release2) at 1,038,927 um2, 57.0%, 18,700 um2
over.

Layout against the budget
-------------------------

Sorting release2's cells by class (runs record, Drop area by class and the clock-gate groups) showed where the
layout's part went. Release 1.0's flow gave every clock gate one copy and one ``sg13g2_buf_4`` for each group of
at most 8 of its registers within 60 um, and in the drop that made 1,809 copies, 82,056 um2 or 4.5 points of the
outline, more than half of them for one or two registers. The groups now span up to 150 um in both revisions and
are driven by a ``sg13g2_buf_8``, which keeps the sink slew under 70 ps at the typical corner. That gives 946 copies, and the
drop's release run rel11d ends at 1,002,850 um2 of cells, 55.0% of the frozen outline and 17,350 um2 under the
budget, with 45,185 synthesized cells. The unit's logic stayed as synthesized.
