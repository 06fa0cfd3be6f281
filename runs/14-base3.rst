Base sign-off run base3
=======================

base3 is the third whole run in the frozen outline, started by ``make signoff`` in a clean worktree with an empty
build folder at commit b088c6e. Before its final stage began, the worktree was moved to commit b10c884, which
changes only ``flow/eco_final.tcl`` among the flow's inputs (and the drop's documents, model and bench patch), so
every stage up to detailed routing has the same inputs at both commits and the final stage ran with b10c884's
ECO. It carries two fixes over base2, each found on the databases of base1 and base2.

Far sinks of the clock tree
---------------------------

The clock pins that stayed over 150 ps after the ECO of base1 (246.93 ps in trial 1 of the record "Closure of
the base in the frozen outline") were read flops of persistence bank 5. The tree builder's level-6 branch buffers
(``clkbuf_6_41__f`` to ``clkbuf_6_47__f``) stand at y = 538 um, above that bank, and besides their leaf buffers
they drive the few sinks that no leaf cluster took, wherever these lie. In base2's tree three of them drove read
flops 320 um below them (nets of 432 to 572 um, four or five loads each)::

    u_persist.gen_bank[5].u_bank.u_counts.rdata_reg[16] at 1942 219  net clknet_6_46__leaf_clk_core_regs
        loads 4  hpwl 572  driver clkbuf_6_46__f_clk_core_regs at 2051 538

The ECO's halving then left one of them alone on the far buffer. ``flow/cts.tcl`` now gives every sink of a
buffer that lies more than 80 um from it a leaf buffer of its own (groups of at most 8 within 60 um, placed among
them, fed from the same net). On base2's placement this buffered 53 sinks on 40 nets with 51 buffers, and every
bank-5 read flop is then clocked from a buffer within 40 um.

The ECO's slew split also moves the driver to the loads that it keeps, except a buffer behind a clock gate. A
trial on a copy of trial 1's database (a third ECO pass) cleared every clock pin and every SRAM input at
sign-off, but moving two gate copies' buffers left the size-1 gates driving the wire to them at 1.08 ns of slew,
and 17 endpoints missed hold by up to 0.500 ns at the slow corner. The ECO now leaves such buffers in place. The
same trial also stopped the ECO once every port register was within 0.2 ns of the mean, because the grouping was
called on an empty list, which the ECO now skips.

==========================================  ==============  =================  ==============================
ECO trial on eco-base1 (extra pass)         electrical      clock-pin slew     slack
==========================================  ==============  =================  ==============================
trial 1 (record "Closure of the base")      clean           246.93 ps, 6       all pass (+0.330 / +0.024)
trial 3 (drivers moved to their loads)      clean           all within 150     hold -0.500 ns, 17 endpoints
==========================================  ==============  =================  ==============================

Stages
------

Stage by stage (flow timing, clk_core setup at the slow corner and hold at the fast corner, ns), against base2:

==============  ===================  ===================  =======  ============
stage           base2 setup / hold   base3 setup / hold   cells    area (um2)
==============  ===================  ===================  =======  ============
placement       -0.069 / -           -0.069 / -           48,378   806,171
clock tree      +0.035 / +0.075      +0.106 / +0.079      55,011   936,118
global route    +0.030 / +0.072      -0.017 / +0.078      55,373   941,289
detailed route  +0.027 / +0.022      +0.115 / -0.053      55,396   941,414
final and ECO   +0.224 / +0.024      +0.219 / +0.013      55,715   947,068
==============  ===================  ===================  =======  ============

The 60 um bound on the gate copies' groups (committed after base2) made 1,615 copies against 655, about 2,000
more cells and 50,000 um2 of tree, which brings the block to 52.0% of the frozen outline (base2 49.3%). The ECO
found no clock net to split (no sink over 0.15 ns at the slow corner), moved 38 port registers onto 16 new
buffers and buffered 42 SRAM inputs and 3 outputs. base3 took 3.7 hours to GDS with other runs on the machine
(place 311 s, tree 285 s, global route 3,955 s of which 3,660 s in repair, detailed route 4,480 s with three
antenna rounds, final 2,163 s, ECO 1,631 s).

Sign-off
--------

``make signoff`` ran the whole sign-off on base3 and ended ``SIGNOFF FAIL`` with 27 checks passed. The three
failures were rows of ``signoff/pending`` under which nothing failed any more::

    fail pending/*: nothing fails under the pending row desman_rtsa:clocks: remove the row
    fail pending/*: nothing fails under the pending row desman_rtsa:electrical: remove the row
    fail pending/*: nothing fails under the pending row desman_rtsa:record: remove the row

The record's figures (16 of 17 items) were within 2% of ``runs/signoff.csv``, which ``signoff run --record`` had
written from base3's final layout while the whole run went on (bench, size, placement, routing, power, slack,
constrained and exceptions). Commit 6523848 took the three rows out and committed that file. A second whole
sign-off run of base3's build at that commit (same layout, read from a second worktree) gave:

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines of both runs are in ``runs/eco-base3-signoff.txt``.

==============  ==========  ==========  ==========  ==========  ==========  ==========
mode            setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
==============  ==========  ==========  ==========  ==========  ==========  ==========
func            +0.303      +1.609      +2.233      +0.179      +0.133      +0.039
shift           +23.066     +23.238     +23.327     +0.179      +0.105      +0.039
==============  ==========  ==========  ==========  ==========  ==========  ==========

Clock latency 2.633 ns at the slow corner (the registers' mean arrival; base1 2.547 ns), skew over all
registers 0.778 ns, port skew 0.293 ns at the slow corner in func with 0 of 107 port registers over (0.439 ns
in shift over 1,749 registers against 1.5 ns), clock-pin slew 68.65 ps at the typical corner (0 of 7,091 pins
over 150 ps; base1 209.77 ps), no SRAM input over its slew limit, static IR drop 0.117% on VDD and 0.146% on
VSS, DRC (862 rules) and LVS clean, 0 router violations, power 40.3 mW on the workload.

The project's own scripts on base3 (``make signoff`` runs them after sign-off): scan shift through all eight chains (886 to 887 flops, 7,238 output bits), the four-state
simulation (no control output unknown after both resets), trigger latency (6 cycles in 2 frames, bound 7)
and the layout figures all pass. ``make signoff`` was stopped after them, before its drop step, which at that
commit would have built the first channel-power RTL.

The layout figures read 52.0% utilization by the specification's definition (947,068 um2 of cells over 1,821,801
um2 of core left by the macros), inside 50% to 54%. At the 115 registers on port paths the clk_core arrivals
spread 0.769 ns at the slow corner (2.472 to 3.241 ns against a mean of 2.632 ns over all registers), a wider set
than sign-off's 107 port registers, whose bar of 0.5 ns around the mean the clocks check holds.

Power is 40.3 mW on the workload against 33.2 mW in base1: the 1,615 gate copies and their buffers toggle every
cycle. No target bounds the power.

Not done
--------

- The record run and the confirming run read base3's build from a second worktree; no further whole run from an
  empty build folder was made at the final commit, whose flow inputs equal base3's.
- Hand-off views were written for base3 (``make views``), but the integration notes still give eco-t12-count's
  figures where they were not read again (see that document).
