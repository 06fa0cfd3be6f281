Antenna diodes after every repair and on tied SRAM inputs
=========================================================

The kit's antenna deck counts a gate as protected when any diffusion is joined to its net, even by a metal above
the layer being counted, and sign-off's antenna check passes release 1.4. Read strictly, with a driver or a diode
counted only from the layer that joins it, release 1.4's base has a gate inside a counts SRAM far over the ratio
of 200::

    u_persist.gen_bank[1].u_bank.u_counts.u_macro/A_BIST_ADDR[4] (net net1112): 243 on Metal4, against 200

Our probe (``scripts/antenna_probe.py``) showed the same place on rel14c's GDS as 241.9 at (1120.01, 293.2), among
51 markers. The gates are inside the SRAM, behind its own wire, which takes up to 41% of the ratio, and the
router's antenna check and repair see neither.

Diodes after every repair
-------------------------

The flow placed a diode beside every SRAM input that logic drives once, before global routing. The repairs that
followed put buffers in front of SRAM inputs, and a buffer takes the pin onto a new net while the diode stays on
the net before it. ``flow/diodes.tcl`` (fefc271) now runs before the first global route, again after the global
routing repairs, and after the edits of the final stage, its ECO and the ECO on the extracted database, each time
before legalization and the incremental route. A pass adds a diode wherever an SRAM input, or a gate that an SRAM
output drives, has none on its net within 80 um, which covers the legalizer's move of a diode from its pin (61.2
um at most when the diodes were first placed). An SRAM output's driver joins its pin only through the SRAM's
metal, so those gates get diodes as well.

=====================================  ===============  ===============
diodes added (rel15a)                  base             drop
=====================================  ===============  ===============
before the first global route          733 + 496        733 + 496
after the global routing repairs       71 + 5           32 + 1
final stage                            1                2
final stage's ECO                      52 + 2           61 + 5
ECO on the extracted database          0                1
=====================================  ===============  ===============

The first figure counts SRAM inputs, the second gates that SRAM outputs drive. On rel15a's final base database
every one of the 733 SRAM inputs and 499 gates has a diode on its net, the median 13.8 um and the farthest 77.6 um
away (a count by hand on ``6_final.odb``). The 111 input ports keep their diodes.

Run rel15a is ``make signoff`` at fefc271. Its layouts were built by ``make`` at the same scripts in the same build
folder, from empty (the first attempt's final stage crashed in ``odb::dbInst_create`` because the diode pass was
read before the database and found no master, which fefc271 mends). Every stage was current when the
run started::

    signoff          pass | SIGNOFF PASS desman_rtsa-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    layout_figures   pass | PASS layout figures: utilization 51.6%, widest port register spread 0.460 ns (clk_core slow)
    Ant.b_Metal3         2 markers, highest ratio 205.7 at (1120.01,293.2)
    Ant.b_Metal4        12 markers, highest ratio 242.2 at (1120.01,293.2)
    FAIL probe: 50 markers

The base's scan shift, four-state, trigger latency and memory reset scripts pass too. Setup is +0.341 ns and hold
+0.067 ns (sign-off), cell area 939,350 um2 and power 36.51 mW. The gate at bank 1 is still there, at 242.2.

Tied SRAM inputs
----------------

The pin at that place, ``A_BIST_ADDR[4]``, is tied. ``net1112`` is a tie net, which also reaches ``A_BIST_ADDR[5]``
and data, mask and BIST pins of bank 2, 284 um to the north. The flow left tied inputs without a diode, on the
assumption that a tie net runs a few microns from its tie cell at the pin. It does not: 483 tie nets reach 3,178
SRAM pins, up to eight each, in up to four SRAMs, and some run from one bank to the next (273 x 284 um). The probe
marks ten places inside SRAMs in rel15a (four in bank 1, six in bank 5), and each lies beside pins of such nets.
The two other places belong to a standard cell in the main region at (1610.02, 1130.82), 200.5 on Metal4 and above,
which was not traced.

The diode pass now takes tied inputs as well (f737d40). Pins of one net within 80 um share a diode, which comes to
574 more diodes (about 3,100 um2) on rel15a's base. As a trial, ``flow/eco_extracted.tcl`` with the new pass ran by
hand on a copy of rel15a's final base database (trial-tie). It added the 574 diodes and routed 483 nets again with
0 router violations and 0 antenna nets, and the probe on its GDS gave::

    Ant.b_Metal4         2 markers, highest ratio 200.5 at (1610.02,1132.67)
    FAIL probe: 8 markers

Every marker inside an SRAM is gone, and only the standard cell is left: ``u_fft.u_clock_gate.u_cell_clone_802``
(``sg13g2_slgcp_1``), whose inputs are ordinary logic and clock nets driven by standard cells. The router's check
passes its nets (0 antenna nets), so its repair never runs. ``repair_antennas`` with a margin of 10%, run by hand
on trial-tie's database after a new global route (trial-margin, stopped after the repair), found 0 violations on
those global routes.

Gates near the limit
--------------------

The router's check reads the clock gate's ``GATE`` input at 199.26 on Metal4, and the drop's ``_50211_/C`` at
199.64 on Metal3 (``check_antennas -verbose`` on rel15a's drop), where the probe reads 200.5 and 200.2. The stricter
reading counts slightly more metal at a standard cell's input, about 0.6% here, so a net a hair under the limit in
the router's eyes can be over it in the probe's.

The shift pass of ``flow/eco_extracted.tcl``, the last edit of either revision, now reads every gate's cumulative
ratio from ``check_antennas -verbose`` after its antenna repair, puts a diode beside each gate at 90% of its limit
or more, legalizes the diodes with every other cell held, and routes their nets again (a60bad1). It repeats until
no such gate is left, at most three rounds, and its report gives the count left. Run by hand in shift mode on a
copy of trial-tie's database (trial-margin2)::

    antenna margin: 130351 pins read, 32 within 10% of their limit
    antenna margin: u_burst.gen_result\[15\].u_gate.u_cell_clone_34/GATE at 212.39
    antenna margin: 130351 pins read, 1 within 10% of their limit
    antenna margin: 130351 pins read, 0 within 10% of their limit
    antenna diodes at gates within 10% of a limit: 33, such gates left 0
    PASS probe: no gate over the limits

The second round's gate was over the limit by the router's own reading, after the first round's new routes on its
net, and the loop gave it a diode as well. The trial's last lines (after the database, DEF and netlist were
written) failed, because ``eco_extracted.tcl`` was edited while it ran; GDS and probe were run by hand on the
database it wrote. No timing was read on the trial.

Run rel15b
----------

Run rel15b is ``make signoff`` at a60bad1 (every change above) in a fresh clone with an empty build folder. The
tied-input diodes bring the first pass to 1,301 SRAM inputs in the base (1,306 in the drop), and global routing
took 109 minutes in the base against 50 in rel15a, nearly all of it in ``repair_design`` and ``repair_timing``.

=====================================  ===============  ===============
diodes added (rel15b)                  base             drop
=====================================  ===============  ===============
before the first global route          1,301 + 496      1,306 + 496
after the global routing repairs       101 + 5          38 + 1
final stage                            17               2
final stage's ECO                      40 + 3           58 + 5
ECO on the extracted database, func    1                2
gates within 10% of a limit (shift)    20 + 3 + 0       27 + 1 + 0
=====================================  ===============  ===============

The last row counts the margin pass's rounds, the third of which found no gate left in either revision. The
base's layout ended with 0 router violations and 0 antenna nets, and its flow timing gives +0.293 ns of setup at
the slow corner and +0.050 ns of hold at the fast one, with 945,921 um2 of cells (51.9%).

The drop's own ECO stopped in its func pass::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_42871_/X'.
    Error: eco_extracted.tcl, 176 RSZ-3009

The ECO had put a ``buf_8`` beside ``_42871_``, the mux that drives bank 4's ``B_ADDR[7]`` (0.478 ns of slew), and
held it with ``set_dont_touch`` through setup and hold repair. ``repair_hold`` then picked that driver for a hold
cell, found no load it was allowed to touch, and stopped the script. rel15a's drop had no hold miss behind such a
buffer. The buffers are now held through setup repair alone (2e9762e), and a hold cell in front of one sits on the
driver's short net.

``make drop-eco`` at 2e9762e then ran in a second clone on a copy of rel15b's drop flow folder (trial-hold). The
drop's flow stages do not run the extracted ECO, so their result is the same at both commits. The ECO repaired hold
to +0.060 ns with 35 hold cells and finished in 53 minutes. Flow timing: setup +0.050 ns at the slow corner, hold
+0.061 ns at the fast one, 1,027,168 um2 of cells (56.4%).

The probe ran by hand on both GDS files as soon as they were written, beside make's own steps::

    base (rel15b)       PASS probe: no gate over the limits
    drop (trial-hold)   PASS probe: no gate over the limits
    drop compare        pass | PASS floorplans identical: 192 pins, 16 macros, 608 spare cells
    drop floorplan      pass | CHECK FLOORPLAN PASS

The drop's sign-off run (groups finished by the landing)::

    FAIL  electrical   17 of 19 items passed, 1243 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_persist.gen_bank[2].u_bank.u_counts.u_macro/A_DOUT[30] 67.22 fF (at most 64)
            note: antenna diodes count as capacitance, and not as fanout

Bank 2's ``A_DOUT[30]`` drives its gates and, since this work, a diode beside each, and the diodes' input
capacitance takes it over the SRAM output's limit. The base's sign-off run passed the 26 groups it finished (slack,
electrical, antenna, routing, LVS, IR among them). Both sign-off runs were stopped unfinished to land within the
session, so no verdict line exists for either.
The drop's sign-off run and own scripts ran as the commands of ``make drop-signoff``, by hand in the second clone,
since ``make drop-signoff`` there would have laid out the drop's flow stages again for the changed script.

Not run in rel15b
-----------------

The base's own scripts (scan shift, four-state, trigger latency, memory reset, layout figures) and the end of
both sign-off runs (DRC and the record check among them), the drop's own scripts, ``make views``,
``make views-faults`` and ``make area``. The capacitance miss at the drop's SRAM output has no fix yet: the diodes at
gates that SRAM outputs drive would have to share one per net there, or the output buffered.

Not run in rel15a
-----------------

rel15a was stopped during the base's probe step, before the drop's sign-off run and own scripts, to land within the
session. The base's probe result above comes from the same GDS, run by hand. The probe, run by hand on the drop's
GDS, gave::

    Ant.b_Metal3         2 markers, highest ratio 200.2 at (899.16,1321.65)
    FAIL probe: 10 markers

All ten markers are one standard cell, ``_50211_`` (``sg13g2_nand3_1``) in the main region, whose inputs standard
cells drive. No gate inside an SRAM is marked in the drop.

The drop's flow timing after its ECO is +0.167 ns of setup at the slow corner and +0.060 ns of hold at the fast
one, with 1,024,261 um2 of cells (56.2%, release 1.4: 1,019,992 um2, 56.0%). The diodes on tied inputs will add
about 3,100 um2 more, near 56.4% of the outline.

``make views``, ``make views-faults`` and ``make area`` were not run on rel15a.
The picture of rel15b's routed base is ``runs/layout-rel15b.png``, written by ``flow/layout_image.py``.
Excerpts of the runs and the probes: ``runs/rel15a-antenna.txt`` (rel15a) and ``runs/rel15b-antenna.txt`` (rel15b, trial-hold).
