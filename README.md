# Desman-RTSA

Desman-RTSA is the real-time spectrum and burst analyzer of a TDMA transmitter-tester chip. It takes complex
baseband at 70 MS/s on an AXI4-Stream, computes a 256-point spectrum every 256 cycles of a 140 MHz clock, checks
every bin against a spectral mask and pulses a trigger pin on a violation, keeps per-bin level histograms, and
measures burst rise and fall times. Bin power and flags leave on a second stream, and software reaches registers
and memories over AHB-Lite. The block is one flat hardened level, `desman_rtsa`, in IHP SG13G2 with 16 SRAM macros.
It comes in two revisions with the same outline, pins, macros and supply grid: the base, and the drop, which adds
channel power over four programmable bin bands in the reserved register range (Desman-RTSA specification, Channel
power).

![layout](runs/layout.png)

The routed base revision in the frozen outline (run eco-base3, rebuilt by release1 and release2): the 16 macros
with their Metal5 straps, the main region in the north, the capture buffers in the south-west, and the
persistence banks and FFT delays in the south-east. The drop's layout (run rel11d) is
`runs/layout-drop-rel11d.png`.

## Release 1.1

This is version 1.1: both revisions are signed off by one uninterrupted `make signoff` from a clean checkout with
an empty build folder, with the project's own scripts passing on both. The base is release 1.0's, database for
database; the drop has a new clock-gate structure that takes it from 57.0% to 55.0% of the frozen outline, within
its 56% budget. The RTL of the base is frozen, the drop's RTL, bench and constraints are patches in `eco/`, and
the outline is frozen at 4,608 sites by 366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um,
3,217,976 um2).

| revision | verdict | run, commit |
|---|---|---|
| base | **signed off**: `SIGNOFF PASS desman_rtsa-base`, 30 checks passed; own scripts pass | rel11d: `make signoff` from an empty build folder at c385b42; every database as in release 1.0 (release2) |
| drop | **signed off**: `SIGNOFF PASS desman_rtsa-drop`, 31 checks passed; own scripts, floorplan comparison and floorplan checks pass | rel11d, the same run; the drop laid out beside the base from the base's grid database |

How the verdicts were made (records "Release runs rel11 and rel11b" and "Drop hold margin and release run
rel11d"): `make signoff` at 5d765b6 (rel11) built both revisions side by side from an empty build folder, the
drop's new figures were recorded (5fea3b2), and `make signoff` at that commit (rel11b) signed both off in 2 hours
32 minutes. Its drop held hold to +0.040 ns, 3 ps under release 1.0's margin, so the drop's ECO now repairs hold
to 60 ps in place of 30 ps. On a copy of the routed drop (trial exp12) that added 10 hold cells and lifted the
drop's hold to +0.061 ns, and the drop's figures were recorded from it (c385b42). `make signoff` at c385b42 then
ran from an empty build folder on this machine (rel11d): 3 hours 19 minutes (11,951 s) on a shared machine, exit status 0. The base's databases equal
release2's byte for byte, and the drop's equal exp12's. `SIGNOFF PASS desman_rtsa-base` (30 checks) and `SIGNOFF
PASS desman_rtsa-drop` (31 checks, the record check's 16 figures as recorded, the frozen outline, ports, pins and
pin order included), and every own step passed on both: scan shift, four-state reset, trigger latency (6 cycles)
and layout figures, and for the drop the floorplan comparison (outline, 192 pins and 16 macros identical) and the
floorplan checks (densest main-region bin 71.9% against 72%). `make views` then wrote and checked both
revisions' hand-off views in rel11d's build folder (`CHECK VIEWS PASS` on both), and `make views-faults` caught
both planted faults on each. Excerpt: `runs/release-1.1-signoff.txt`.

The drop's area (records "Drop area by class and the clock-gate groups" and "Release runs rel11 and rel11b"): the
tree stage gave every clock gate one copy and one `sg13g2_buf_4` per group of at most 8 registers within 60 um,
1,809 copies in release2's drop, more than half of them for one or two registers. The drop's groups now span up
to 150 um through a `sg13g2_buf_8`, stay out of the far-sink pass, and late leaves move up their branch by at
most 0.15 ns more than they need. That gives 946 copies, saves 36,077 um2 against release2 (1,002,850 um2 of
cells, 55.0%), narrows the skew over all registers from 1.257 to 0.937 ns, lifts setup from +0.102 to +0.200 ns
and cuts the workload power from 42.4 to 36.7 mW. The base keeps its 60 um groups (the new parameters default to
release 1.0's values).

What is open: the rows of `signoff/pending` (none), then the items that have no row there:

- The smallest margin of the block stays the base's hold at the fast corner, +0.013 ns (a persistence bank's
  address register to its counts SRAM's `A_ADDR[2]`). A chip that adds clock uncertainty beyond the block's 50 ps
  of hold should look at it first. The base is frozen as released, so its ECO's 30 ps margin was not raised.
- A probe with a stricter reading of the kit's antenna rule (only explicit diodes protect a gate) finds three
  gates inside counts SRAMs over the cumulative ratio of 200 in each revision: 204 to 210 in the base (release2)
  and 201.2, 201.3 and 218.1 in the drop (rel11 and exp12). Sign-off's antenna check and the kit's own reading
  pass them.

Figures name the run in `runs/` that gave them.

## Targets and results

| target | required | base (rel11d; the same layout and figures as release 1.0 and eco-base3) | drop (rel11d) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.220 ns (sign-off; func slow, typical, fast +0.220, +1.546, +2.171 ns; shift +23.06, +23.24, +23.33 ns) | +0.200 ns (sign-off; func slow, typical, fast +0.200, +1.627, +2.241 ns; shift +22.90, +23.14, +23.27 ns; release 1.0 +0.102 ns) |
| hold | >= 0 with 50 ps uncertainty | +0.013 ns at the fast corner (func and shift; slow +0.131, typical +0.102 ns func, +0.069 ns shift) | +0.061 ns at the fast corner (func and shift; slow +0.064, typical +0.067 ns; release 1.0 +0.043 ns, rel11b +0.040 ns) |
| port registers | within 500 ps of the mean clock arrival | 0.293 ns at the slow corner, 0 of 107 over (`hclk` 0.011 ns, 0 of 89; 0.439 ns over the 1,749 port registers of shift, against 1.5 ns). The layout figures count 115 (widest spread 0.769 ns in late arrivals): the 107 and the eight scan chains' last flops, because they take every port with a `clk_core` delay while sign-off takes only the ports that func still times, and `scan_out` is a false path in func. No chip budget rests on the eight; the latest, chain 7's tail at 0.439 ns off the mean, is the register that sign-off's shift figure names | 0.229 ns at the slow corner, 0 of 107 over (`hclk` 0.143 ns, 0 of 89; 0.407 ns over the 2,441 port registers of shift, against 1.5 ns). The layout figures count the same 115 (widest spread 0.301 ns), the eight chain tails lying inside the range of the 107 |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.633 ns, skew over all registers 0.778 ns; sink slew 70.27 ps, 0 of 7,091 pins over | latency 2.522 ns, skew over all registers 0.937 ns (release 1.0 1.257 ns); sink slew 67.83 ps, 0 of 7,812 pins over |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off, both modes, three corners) | no pin over (sign-off, both modes, three corners) |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes | eight chains of 976 to 977 flops, shift simulation passes |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (trigger latency simulation of the final netlist) | 6 cycles (trigger latency simulation of the final netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | `spectrum_cycles` 256 |
| static IR drop | 3% per rail | 0.148% (VSS), 0.118% (VDD) with chip straps every 100 um as sources | 0.167% (VSS), 0.112% (VDD) with the same sources |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 52.0% (layout figures) | 55.0% (layout figures; 1,002,850 um2 against the budget of 1,020,200 um2) |
| size | corrected planned size about 41,700 cells (base), about 45,100 (drop) | 41,671 cells synthesized flat | 45,185 cells synthesized flat |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | 3,217,976 um2, outline, pins and macros identical (floorplan comparison) |
| placed density | no main-region bin above 72% (design review DR4) | 67.2% (placed, as `make ci` builds it) | 71.9% (placed, `make drop-checks` in `make signoff`) |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | overflow 0, 0 router violations, 0 antenna nets |
| DRC, LVS | clean | clean, 862 rules (SRAMs as black boxes in LVS) | clean, 862 rules (SRAMs as black boxes in LVS) |
| power | reported | 40.9 mW on the workload | 36.7 mW on the workload (release 1.0 42.4 mW) |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% (4 points of the unreachable ratio clamp excluded, design review DR19) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed in the record "Surviving mutants") | 28 of 30, 19 of 20 (same survivors) |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or an
OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and the
check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in the run
record "Own checks on the clock-tree database" in `runs/`. In rel11d, on the base's final database (the same as
release2's and eco-base3's), all four pass: scan shift through 8 chains of 886 to 887 flops, no unknown control
output after reset, trigger latency 6 cycles, and the layout figures (utilization 52.0%, inside 52% +-2). On the
drop's final database all four pass too (8 chains of 976 to 977 flops, trigger latency 6 cycles, utilization
55.0%), and so does `make drop-checks` on the placed drop (71.9% against the 72% bar).
`scripts/area_by_class.tcl` (`make area`) sorts the cells of both revisions' databases by class at every stage, and
fails on a missing database or on a cell that no class takes.
`scripts/compare_floorplans.tcl` compares the outline, rows,
pins and macros of two databases (the base and the drop), and is seen to fail on a macro moved by one site and a pin
moved by one track.

| script | checks | seen to fail with |
|---|---|---|
| `scripts/scan_shift.py` | shift through all eight chains, and every scan flop at its place in the chain description | `--fault swap` (two flops of chain 0 swapped in the description), `--fault cut` (scan input of a flop in chain 3 tied low) |
| `scripts/xcheck.py` | no control output unknown after both resets (four-state simulation) | `--fault no_reset` (resets unknown and never released), `--fault x_input` (`ahb_hsel` and `ahb_htrans` unknown) |
| `scripts/trigger_latency.py` | 6 cycles from the FFT output register to the trigger pin (bound 7) | `--fault late_trigger` (one more flop ahead of the pin), `--fault no_violation` (a mask that no bin violates) |
| `scripts/layout_figures.tcl` | utilization, clock insertion and skew at the port registers from the routed database | the placed database, which has no clock tree (in the record) |
| `scripts/outline.py` | the core and die for 52% from the routed base netlist's cell area | a report without cell or macro area |
| `scripts/compare_floorplans.tcl` | outline, rows, every pin and every macro of two databases | a copy with one macro moved one site, a copy with one pin moved one track (`FLOORPLAN_FAULT`) |
| `flow/check_views.py` | every hand-off view read back with the tools alone, the models' arcs and the hand-off SDC against the block's own timing | `make views-faults` (a truncated Liberty, a missing SPEF) |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; `rtl/gen/` generates the twiddle ROM |
| model/ | bit-exact reference model in Python |
| tb/, tests/ | the self-checking top-level bench, its generated cases, and the netlist simulations |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final repair, ECO and view scripts |
| scripts/ | the project's own checks (scan shift, four-state, trigger latency, layout figures) and the outline derivation |
| signoff/ | sign-off configurations of both revisions, locked limits and the list of open items |
| eco/ | the drop revision: RTL and bench patches, its floorplan script and make targets |
| runs/ | table of runs, records, layout picture |

## Building and testing

The flow needs the tools of the machine image: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff` (in `/opt/signoff`), which
is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's self-test, checks that the bench cases are current, runs sign-off's function checks (lock,
design, bench, coverage and mutants), takes the flow through global placement with the project's floorplan and
constraint checks, and runs sign-off's early check on the placed database. The last line gives the count of
passed and failed steps.

Other targets: `make synth`, `make place`, `make flow` (through GDS), `make views` (hand-off views of each
revision whose final database exists, with their check), `make sims` (the netlist simulations) and `make signoff`
(everything from a clean checkout: both revisions laid out side by side, the drop from the base's grid database,
then the base's whole sign-off run and the project's own scripts, then the same checks for the drop). The drop's targets are `make drop-src` (a copy of the sources with the patches of
`eco/`), `make drop-function`, `make drop-flow` (the base's stages in the base's floorplan, from the base's grid
database, then the drop's own ECO stage, `make drop-eco`, whose result in `build/drop/eco` is the drop's final
layout), `make drop-compare`, `make drop-checks` (the floorplan checks and density map on the drop's placed
design) and `make drop-signoff`. `build/` may be a link to a cache folder; stages restart
from the one whose inputs changed.

The flow's last stage, after detailed routing, repairs on extracted parasitics and reroutes the nets it touched
(`flow/final.tcl`), and then runs an ECO on the extracted final database (`flow/eco_final.tcl`) for the SRAM pins,
slow clock nets and the port registers' clocks. `make signoff` from an empty build folder took 2 hours 32 minutes
in rel11b, which shared the machine with other work for part of its first hour: the base reached GDS in 1 hour 23 minutes and the drop, laid out beside it, in
1 hour 44 minutes; the base's sign-off then took 28 minutes and the drop's 33. rel11d, which shared the machine
with other runs for part of its time, took 3 hours 19 minutes. Interrupted, it goes on from the
first stage whose inputs are not current. Release 1.0 laid the drop out after the base's final database, and the
6 to 8 hours given for it came from runs that shared the machine with other work.
