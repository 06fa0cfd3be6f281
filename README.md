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

The routed base revision in the frozen outline (run rel12a): the 16 macros with their Metal5 straps, the main
region in the north, the capture buffers in the south-west, and the persistence banks and FFT delays in the
south-east. The drop's layout (run rel11d, which rel12a rebuilt byte for byte) is `runs/layout-drop-rel11d.png`.

## Release 1.2

This is version 1.2: both revisions are signed off by one uninterrupted `make signoff` from a clean checkout with
an empty build folder (run rel12a, at 2962443), with the project's own scripts passing on both. Both revisions now
build their clock trees the same way, and the base's final stage ends with the ECO on the extracted database that
the drop has had since release 1.1. The drop is release 1.1's, database for database. The RTL of the base is
frozen, the drop's RTL, bench and constraints are patches in `eco/`, and the outline is frozen at 4,608 sites by
366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um, 3,217,976 um2).

| revision | verdict | run, commit |
|---|---|---|
| base | **signed off**: `SIGNOFF PASS desman_rtsa-base`, 30 checks passed; own scripts pass | rel12a: `make signoff` from an empty build folder at 2962443 |
| drop | **signed off**: `SIGNOFF PASS desman_rtsa-drop`, 31 checks passed; own scripts, floorplan comparison and floorplan checks pass | rel12a, the same run; every database of the drop equal to rel11d's (release 1.1) |

What changed in the base (record "Base clock-gate groups, hold margin and release run rel12a"):

- Clock gates. Each gate copy now drives a group of up to 150 um through a `sg13g2_buf_8`, the groups stay out of
  the far-sink pass, and late leaves move up their branch by at most 0.15 ns more than they need, as in the drop.
  The four parameters that kept the base on release 1.0's groups (60 um through a `sg13g2_buf_4`) are gone. The
  base has 942 copies against 1,683, and gates, copies and their buffers take 51,275 um2 against 76,341.
  Trials on the base's own placement: without the 0.15 ns bound, hold before repair fell from -0.205 to
  -0.688 ns and global route missed hold; a bound of 0.10 ns changed nothing of note; 100 um groups cost 16,000
  um2 more.
- Hold. The final stage and the flow's ECO repair hold to 60 ps (30 ps before), and the base's final stage then
  runs the drop's ECO on the extracted database (`flow/eco_extracted.tcl`), in func mode with a setup margin of
  0.25 ns and in shift mode for hold. Without it (trial gates-a) the flow's ECO left capture buffer 3's `A_DIN[2]`
  at +0.007 ns of hold and three capture-buffer data inputs at up to 0.95 ns of slew against 0.60, because its
  hold cells are new nets with no extracted parasitics. Hold was raised by repair, not at its cause.

| base figure (sign-off) | release 1.1 (rel11d) | release 1.2 (rel12a) |
|---|---|---|
| setup func slow / typical / fast | +0.220 / +1.546 / +2.171 ns | +0.355 / +1.506 / +2.145 ns |
| hold func slow / typical / fast | +0.131 / +0.102 / +0.013 ns | +0.216 / +0.140 / +0.063 ns |
| power on the workload (clock) | 40.86 mW (25.63 mW) | 36.07 mW (20.83 mW) |
| standard-cell area, cells placed | 947,068 um2, 55,715 | 922,107 um2, 54,223 |
| utilization (layout figures) | 52.0% | 50.6% |
| clk_core latency, skew over all registers | 2.632 ns, 0.778 ns | 2.621 ns, 0.944 ns |
| port registers (clk_core, hclk, shift) | 0.293, 0.011, 0.439 ns | 0.353, 0.007, 0.592 ns |

The outline stays as frozen from the base netlist at RTL freeze for 52%, and the base now fills 50.6% of it.

How the verdicts were made: the base's new structure was judged at the tree stage and at global route on the
base's own placed database (trials gates-a to gates-d), taken through the final stage (gates-a, then gates-e1 and
gates-e with the ECO on the extracted database), and sign-off ran on gates-e: `SIGNOFF PASS desman_rtsa-base`,
and a recording run whose figures were committed at 2962443. `make signoff` at that commit then ran from an empty
build folder (rel12a): 2 hours 50 minutes (10,226 s), exit status 0. Its base databases equal gates-e's, its base synthesis,
floorplan and grid databases equal rel11d's, and every database of the drop equals rel11d's. `SIGNOFF PASS
desman_rtsa-base` (30 checks) and `SIGNOFF PASS desman_rtsa-drop` (31 checks, the record check's 16 figures as
recorded, the frozen outline, ports, pins and pin order included), and every own step passed on both: scan shift,
four-state reset, trigger latency (6 cycles) and layout figures, and for the drop the floorplan comparison
(outline, 192 pins and 16 macros identical) and the floorplan checks (densest main-region bin 71.9% against 72%).
`make views` then wrote and checked both revisions' hand-off views in rel12a's build folder (`CHECK VIEWS PASS` on
both), and `make views-faults` caught both planted faults on each. Excerpt: `runs/release-1.2-signoff.txt`.

What is open: the rows of `signoff/pending` (none), then the items that have no row there:

- The base's skew over all registers widened from 0.778 to 0.944 ns, and its port registers in func from 0.293 to
  0.353 ns at the slow corner (limit 0.5 ns). The record puts it down to the wider groups, whose registers may
  lie up to 150 um apart, and to the 11 leaves and 11 copies that the late-leaf bound leaves late. The drop has had the same structure since
  release 1.1 (0.937 ns).
- One scan chain's last flop is clocked 0.771 ns after the mean at the slow corner (layout figures, late
  arrivals; sign-off's shift figure is 0.592 ns against 1.5 ns), among the latest registers of the block. It
  drives `scan_out`, which only shift times.
- Hold at the fast corner is +0.063 ns in the base and +0.061 ns in the drop, the margin that repair aims at, on
  capture buffer 3's inputs and the counts SRAMs of persistence banks 1 and 2 in the base. The SRAM clock
  arrival against the address registers' was left as it is.
- A probe with a stricter reading of the kit's antenna rule (only explicit diodes protect a gate) finds two gates
  inside counts SRAMs over the cumulative ratio of 200 in the base, at 240.8 (bank 1) and 207.9 (bank 5) on the
  gates-e GDS (204 to 210 in release 1.1's base), and three in the drop, at 201.2 to 218.1. Sign-off's antenna
  check and the kit's own reading pass them. Diodes on those inputs were not tried.

Figures name the run in `runs/` that gave them.

## Targets and results

| target | required | base (rel12a) | drop (rel12a; rel11d's databases) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.355 ns (sign-off; func slow, typical, fast +0.355, +1.506, +2.145 ns; shift +23.07, +23.24, +23.33 ns; release 1.1 +0.220 ns) | +0.200 ns (sign-off; func slow, typical, fast +0.200, +1.627, +2.241 ns; shift +22.90, +23.14, +23.27 ns) |
| hold | >= 0 with 50 ps uncertainty | +0.063 ns at the fast corner (func and shift; slow +0.216, typical +0.140 ns; release 1.1 +0.013 ns) | +0.061 ns at the fast corner (func and shift; slow +0.064, typical +0.067 ns) |
| port registers | within 500 ps of the mean clock arrival | 0.353 ns at the slow corner, 0 of 107 over (`hclk` 0.007 ns, 0 of 89; 0.592 ns over the 1,749 port registers of shift, against 1.5 ns). The layout figures count 115 (widest spread 0.997 ns in late arrivals): the 107 and the eight scan chains' last flops, because they take every port with a `clk_core` delay while sign-off takes only the ports that func still times. The latest of them is a chain tail 0.771 ns after the mean, a port register of shift only (1.5 ns; 0.439 ns in release 1.1) | 0.229 ns at the slow corner, 0 of 107 over (`hclk` 0.143 ns, 0 of 89; 0.407 ns over the 2,441 port registers of shift, against 1.5 ns). The layout figures count the same 115 (widest spread 0.301 ns), the eight chain tails lying inside the range of the 107 |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.621 ns, skew over all registers 0.944 ns; sink slew 66.30 ps, 0 of 7,091 pins over | latency 2.522 ns, skew over all registers 0.937 ns; sink slew 67.83 ps, 0 of 7,812 pins over |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off, both modes, three corners) | no pin over (sign-off, both modes, three corners) |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes | eight chains of 976 to 977 flops, shift simulation passes |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (trigger latency simulation of the final netlist) | 6 cycles (trigger latency simulation of the final netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | `spectrum_cycles` 256 |
| static IR drop | 3% per rail | 0.100% (VSS), 0.105% (VDD) with chip straps every 100 um as sources | 0.167% (VSS), 0.112% (VDD) with the same sources |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 50.6% (layout figures; 52.0% in release 1.1, the outline frozen at RTL freeze) | 55.0% (layout figures; 1,002,850 um2 against the budget of 1,020,200 um2) |
| size | corrected planned size about 41,700 cells (base), about 45,100 (drop) | 41,671 cells synthesized flat | 45,185 cells synthesized flat |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | 3,217,976 um2, outline, pins and macros identical (floorplan comparison) |
| placed density | no main-region bin above 72% (design review DR4) | 67.2% (placed, as `make ci` builds it) | 71.9% (placed, `make drop-checks` in `make signoff`) |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | overflow 0, 0 router violations, 0 antenna nets |
| DRC, LVS | clean | clean, 862 rules (SRAMs as black boxes in LVS) | clean, 862 rules (SRAMs as black boxes in LVS) |
| power | reported | 36.1 mW on the workload (release 1.1 40.9 mW) | 36.7 mW on the workload |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% (4 points of the unreachable ratio clamp excluded, design review DR19) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed in the record "Surviving mutants") | 28 of 30, 19 of 20 (same survivors) |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or an
OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and the
check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in the run
record "Own checks on the clock-tree database" in `runs/`. In rel12a, on the base's final database, all four
pass: scan shift through 8 chains of 886 to 887 flops, no unknown control output after reset, trigger latency 6
cycles, and the layout figures (utilization 50.6%, inside 52% +-2). On the drop's final database all four pass too (8 chains of 976 to 977 flops, trigger latency 6 cycles, utilization
55.0%), and so does `make drop-checks` on the placed drop (71.9% against the 72% bar).
`scripts/area_by_class.tcl` (`make area`) sorts the cells of both revisions' databases by class at every stage, the
spare cells in a class of their own, and fails on a missing database or on a cell that no class takes.
`scripts/compare_floorplans.tcl` compares the outline, rows,
pins, macros and spare cells of two databases (the base and the drop), and is seen to fail on a macro moved by one
site, a pin moved by one track and a spare flop moved by one site. `scripts/spare_report.tcl` (`make spares`) lists
the spare cells by group and kind with their distance from the registers.

| script | checks | seen to fail with |
|---|---|---|
| `scripts/scan_shift.py` | shift through all eight chains, and every scan flop at its place in the chain description | `--fault swap` (two flops of chain 0 swapped in the description), `--fault cut` (scan input of a flop in chain 3 tied low) |
| `scripts/xcheck.py` | no control output unknown after both resets (four-state simulation) | `--fault no_reset` (resets unknown and never released), `--fault x_input` (`ahb_hsel` and `ahb_htrans` unknown) |
| `scripts/trigger_latency.py` | 6 cycles from the FFT output register to the trigger pin (bound 7) | `--fault late_trigger` (one more flop ahead of the pin), `--fault no_violation` (a mask that no bin violates) |
| `scripts/layout_figures.tcl` | utilization, clock insertion and skew at the port registers from the routed database | the placed database, which has no clock tree (in the record) |
| `scripts/outline.py` | the core and die for 52% from the routed base netlist's cell area | a report without cell or macro area |
| `scripts/compare_floorplans.tcl` | outline, rows, every pin, every macro and every spare cell (place and ties) of two databases | a copy with one macro moved one site, a copy with one pin moved one track, a copy with one spare flop moved one site (`FLOORPLAN_FAULT`) |
| `scripts/spare_report.tcl` | spare cells present, `FIRM`, dont_touch on all but the flops, every input driven and every supply pin on its net | `SPARE_FAULT=open` (a spare input disconnected), `SPARE_FAULT=placed` (a spare cell `PLACED`), a database without spares |
| `flow/check_views.py` | every hand-off view read back with the tools alone, the models' arcs and the hand-off SDC against the block's own timing, the LEF's antenna figures against the database | `make views-faults` (a truncated Liberty, a missing SPEF, an input pin without its antenna figures) |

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
design) and `make drop-signoff`. `make spares` reports the spare cells of each revision's final database. `build/` may be a link to a cache folder; stages restart
from the one whose inputs changed.

The flow's last stage, after detailed routing, repairs on extracted parasitics and reroutes the nets it touched
(`flow/final.tcl`), then runs an ECO on the extracted final database (`flow/eco_final.tcl`) for the SRAM pins,
slow clock nets and the port registers' clocks, and in the base an ECO on its extracted result in each mode
(`flow/eco_extracted.tcl`: SRAM input slew, setup, hold to 60 ps), which the drop runs as a stage of its own.
`make signoff` from an empty build folder took 2 hours 50 minutes in rel12a, which shared the machine with other
work for its first 40 minutes: the base reached GDS in 1 hour 31 minutes and the drop, laid out beside it, in 1
hour 54 minutes; the base's sign-off then took 32 minutes and the drop's 36. rel11b took
2 hours 32 minutes and rel11d, which shared the machine with other runs, 3 hours 19 minutes. Interrupted, it goes on from the
first stage whose inputs are not current. Release 1.0 laid the drop out after the base's final database, and the
6 to 8 hours given for it came from runs that shared the machine with other work.
