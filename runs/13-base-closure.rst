Closure of the base in the frozen outline
=========================================

The first runs in the frozen outline (4,608 sites by 366 rows) were started by ``make signoff`` in clean worktrees
with empty build folders, 4 threads a stage (8 for detailed routing and the final stages):

- base1, commit f845a11: the IQ sample register on the free-running clock, the new clock tree (record "Clock tree
  and port registers"), the narrowed shift exception (record "Hold exceptions in shift"), repair 20% under the slew
  and 15% under the capacitance limits, and the IR feed points of the frozen outline;
- base2, commit 8ff9c1b: base1 with the Metal3 to Metal5 capacitance fitted to extraction (record "Detours round
  the SRAM stacks").

Stage by stage (flow timing, clk_core setup at the slow corner and hold at the fast corner, ns):

==============  ===================  ===================  =======  ============
stage           base1 setup / hold   base2 setup / hold   cells    area (um2)
==============  ===================  ===================  =======  ============
placement       -0.069 / -           same netlist         48,378   806,171
clock tree      +0.035 / +0.075      identical            52,451   883,878
global route    +0.012 / +0.028      +0.030 / +0.072      52,843   888,838
detailed route  -2.011 / -0.060      +0.027 / +0.022      -        -
final and ECO   +0.217 / +0.017      +0.224 / +0.024      53,259   895,882
==============  ===================  ===================  =======  ============

base1 took 2.76 h to GDS (place 305 s, tree 305 s, global route 2,597 s, detailed route 2,922 s, final 2,015 s,
ECO 1,499 s) and its whole sign-off run 72 minutes, most of it DRC.

Sign-off of base1
-----------------

``signoff run signoff/desman_rtsa.toml -j 8`` on base1 ended ``SIGNOFF FAIL``: 27 checks passed, ``record``
failed and ``clocks`` and ``electrical`` were open::

    fail slew/func/typ_1p20V_25C: 209.77 ps (at most 150), u_capture.sample_reg[27]/CLK; 13 of 7091 pins over
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_persist.gen_bank[1].u_bank.u_counts.u_macro/A_ADDR[7]
         0.6759 ns (at most 0.5952)
    fail cell_area_um2: 8.9588e+05, recorded as 9.4611e+05 (within 1.89e+04)

==============  ==========  ==========  ==========  ==========  ==========  ==========
mode            setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
==============  ==========  ==========  ==========  ==========  ==========  ==========
func            +0.364      +1.612      +2.225      +0.147      +0.102      +0.036
shift           +23.067     +23.239     +23.328     +0.147      +0.102      +0.036
==============  ==========  ==========  ==========  ==========  ==========  ==========

Clock latency 2.547 ns (eco-t12-count 3.13 ns), clock skew 0.835 ns, port skew 0.278 ns at the slow corner with 0
of 107 port registers over (0.405 ns worst over the corners; eco-t12-count 0.677 ns), power 33.2 mW, static IR drop
0.131%, DRC and LVS clean. The lockup latch's hold into ``clk_core`` in shift at the fast corner is +24.205 ns
(flow extraction, one corner loaded). The own scripts on base1: scan shift, four-state and trigger latency (6
cycles) pass. The layout figures give 49.2% utilization, outside the 52% +-2 window (below).

Causes of the misses
--------------------

Clock slew. The 13 pins over 150 ps sit on three kinds of net, all made after the tree:

- ``clk_port_6``, a buf_8 of the ECO's port-register moves, drives seven registers from the capture unit in the
  west to the stream unit in the east (234 ps). The ECO groups the moved registers by count alone.
- Leaf nets of the register tree at the persistence banks' read flops (up to 210 ps); the ECO's check, which
  stood before the port moves and took 0.19 ns at the slow corner, let them pass.
- A few gate-copy buffers whose group of registers spreads far (a buf_4 with four loads at 204 ps), because
  the gate copies are also grouped by count alone.

SRAM input slew. The ECO's own repair (``repair_electrical`` after its edits) split a net of the persistence
address broadcast with a new ``sg13g2_buf_1`` (``wire25633``), which drives ``A_ADDR[7]`` of bank 1 through 80 fF
at 0.68 ns. The SRAM input pass of the ECO had run before that repair. The flow's own final report lists the
pin (``6_final_func_electrical.txt``).

Record. The committed ``runs/signoff.csv`` holds the figures of eco-t12-count; the new tree takes 50,000 um2 of
buffers out, so area, wire length and power moved beyond 2%. It is rewritten from the next whole run with
``--record``.

Utilization. The outline was frozen for 51.9% of the cell area of eco-t12-count (946,112 um2). The new tree
removes about 2,200 clock buffers, so the same netlist now fills 49.2% of the frozen outline (895,882 um2). The
project's layout figures hold the base to 52% +-2 and report it. The outline stays frozen; the drop's larger
netlist will fill it closer to the planned 56%.

Fixes for the next run
----------------------

- ``flow/eco_final.tcl``: the SRAM input pass runs before and again after the ECO's repairs, at 0.45 ns; the port
  registers are regrouped at most 6 within 100 um (``compact_groups`` in ``flow/setup.tcl``); the clock slew
  check comes after every clock edit and takes 0.15 ns at the slow corner.
- ``flow/cts.tcl``: the gate copies' groups of at most 8 registers also stay within 60 um.

Two trials of the new ECO ran on copies of base1's final database, each a second ECO pass over the first (the
new cells' names changed to avoid the first pass's), followed by extraction and ``signoff run --only timing``:

==========================================  ==============  =================  =============================
ECO                                         electrical      clock-pin slew     slack
==========================================  ==============  =================  =============================
base1's own (one SRAM pass, check first)    1 SRAM pin      209.77 ps, 13      all pass (+0.364 / +0.036)
trial 1 (as committed)                      clean           246.93 ps, 6       all pass (+0.330 / +0.024)
trial 2 (slew loads by 8 within 50 um)      clean           177.38 ps, 4       hold -0.181 ns, 37 endpoints
==========================================  ==============  =================  =============================

Trial 1 buffered 25 SRAM inputs, split 145 clock nets and moved 5 port registers (894 nets routed again). Trial 2
split 611 clock nets into groups of at most 8 within 50 um and moved one driver to its loads; the clock pins
improved, but the copies shifted arrivals between neighbouring flops of the FFT delay lines, and 37 scan paths
missed hold. The committed ECO is trial 1's. The clock pins that stay over 150 ps in trial 1 are the read flops
along the edge of persistence bank 5 (``rdata_reg``), whose leaf net spans the bank's pin row; they need a
tree that clusters those flops by the bank's edge, which no run has tried yet.

Correlation of the flow with sign-off
-------------------------------------

The flow's last timing (both corners in one session, its own extraction with the 1.12 and 0.88 capacitance
spread) gave +0.217 ns of setup and +0.017 ns of hold on base1, where sign-off gave +0.364 ns and +0.036 ns. The
flow is thus pessimistic by about 0.15 ns in setup and 0.02 ns in hold on this layout (eco-t12-count: -0.011 ns in
the flow against +0.179 ns at sign-off, 0.19 ns). The flow repairs setup to 0.02 ns and hold to 0.03 ns after
routing, so a flow result at or above zero leaves sign-off about 0.15 ns of setup room.

Not done
--------

- No whole run with the fixes above has been made, so the base is not signed off. The trials ran over an ECO'd
  database and are no whole run.
- base2's whole sign-off run ended like base1's: ``SIGNOFF FAIL``, 27 checks passed, ``record`` failed, clocks
  and electrical open. Setup +0.394 ns and hold +0.045 ns (func slow, typical, fast setup +0.394, +1.629,
  +2.238 ns; hold +0.098, +0.069, +0.045 ns; shift setup +23.066 ns, hold +0.045 ns), clock latency 2.540 ns,
  port skew 0.399 ns, IR 0.131%, 33.2 mW, DRC and LVS clean. Clock-pin slew 238.52 ps on 14 pins (the ECO's
  port-register group again), and nine SRAM data inputs over 0.595 ns, worst
  ``u_capture.u_buf3.u_macro/A_DIN[12]`` at 1.063 ns: the ECO's hold repair put a ``dlygate4sd2_1`` at the far
  end of a 270 um net to the pin, after the ECO's SRAM pass. The committed ECO runs that pass again after its
  repairs, which is the case trial 1 showed on base1.
