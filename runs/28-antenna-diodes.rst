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

Not run
-------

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
The picture of rel15a's routed base is ``runs/layout-rel15a.png``, written by ``flow/layout_image.py``.
Excerpt of the run and the probes: ``runs/rel15a-antenna.txt``.
