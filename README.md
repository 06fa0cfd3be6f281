# Desman-RTSA

Desman-RTSA is the real-time spectrum and burst analyzer of a TDMA transmitter-tester chip. It takes complex
baseband at 70 MS/s on an AXI4-Stream, computes a 256-point spectrum every 256 cycles of a 140 MHz clock, checks
every bin against a spectral mask and pulses a trigger pin on a violation, keeps per-bin level histograms, and
measures burst rise and fall times. Bin power and flags leave on a second stream, and software reaches registers
and memories over AHB-Lite. The block is one flat hardened level, `desman_rtsa`, in IHP SG13G2 with 16 SRAM macros.

![layout](runs/layout.png)

The routed base revision in the frozen outline (run eco-base1): the 16 macros with their Metal5 straps, the main
region in the north, the capture buffers in the south-west, and the persistence banks and FFT delays in the
south-east.

## Status

The RTL is frozen, and the outline is frozen at 4,608 sites by 366 rows (core 2,211.84 x 1,383.48 um, die
2,252.16 x 1,428.84 um, 3,217,976 um2). The base revision is **not signed off**. Its latest whole run, eco-base1
(commit f845a11, built by `make signoff` from an empty build folder), ended `SIGNOFF FAIL`: 27 checks passed,
among them slack in both modes at all three corners, port skew, DRC, LVS, IR drop, equivalence and mutants. Open
are the clock-pin slew at the typical corner (13 pins, worst 209.77 ps against 150 ps), the slew at one SRAM input
(0.6759 ns against 0.5952 ns), and the check of the recorded figures, whose reference run was eco-t12-count. The
causes lie in the final ECO, and its fixes are in `flow/eco_final.tcl` and `flow/cts.tcl` but not yet in a whole
run (record "Closure of the base in the frozen outline"). A second run, eco-base2 (commit 8ff9c1b), with the
global-route capacitance fitted to extraction, routed within 3 ps of its global-route timing and ended the same
way (setup +0.394 ns, hold +0.045 ns, the same three checks open). `signoff/pending` lists every open item.

The drop revision (channel power over four bin bands) is specified, reviewed, modelled and written as patches in
`eco/`; its function checks pass on the patched copy, and `make drop-flow` builds it in the base's floorplan. Its
layout has not been built yet, and its first synthesis is about twice the planned size of the new unit.

Figures name the run in `runs/` that gave them.

## Targets and results

| target | required | base (eco-base1, commit f845a11) | drop |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.364 ns (sign-off; func slow, typical, fast +0.364, +1.612, +2.225 ns; shift +23.07 ns) | not built |
| hold | >= 0 with 50 ps uncertainty | +0.036 ns at the fast corner (func and shift; slow +0.147, typical +0.102 ns) | not built |
| port registers | within 500 ps of the mean clock arrival | 0.278 ns at the slow corner, 0 of 107 over (0.405 ns worst over the corners) | not built |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.547 ns, skew 0.835 ns; slew 209.77 ps, 13 pins over (open) | not built |
| slew, capacitance, fanout | Liberty and SDC limits | one SRAM input at 0.6759 ns against 0.5952 ns (open) | not built |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes | not built |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (bench assertion, netlist simulation) | 6 cycles (netlist of the first drop synthesis) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | 256 (bench of the patched copy) |
| static IR drop | 3% per rail | 0.131% with chip straps every 100 um as sources | not built |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 49.2% (outline frozen for the netlist of eco-t12-count, 51.9%) | not built |
| size | corrected planned size about 41,700 cells (base), about 44,000 (drop) | 41,671 cells synthesized flat | 46,521 cells synthesized flat (first synthesis) |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | same outline |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | not built |
| DRC, LVS | clean | clean (SRAMs as black boxes) | not built |
| power | reported | 33.2 mW on the workload | not built |
| bench coverage | 90% lines and branches | 100% and 100% | 99.92% and 99.67% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (sign-off run of eco-base1, seed 0) | 28 of 30, 20 of 20 |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or
an OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and
the check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in
the run record "Own checks on the clock-tree database" in `runs/`. On the final database eco-base1 three pass
(scan shift through 8 chains of 886 to 887 flops, no unknown control output after reset, trigger latency 6
cycles), and the layout figures fail on utilization (49.2% against 52% +-2, listed in `signoff/pending`).
`scripts/compare_floorplans.tcl` compares the outline, rows, pins and macros of two databases (the base and the
drop), and is seen to fail on a macro moved by one site and a pin moved by one track.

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
(everything from a clean checkout: the base to GDS, its whole sign-off run and the project's own scripts, then
the same for the drop). The drop's targets are `make drop-src` (a copy of the sources with the patches of
`eco/`), `make drop-function`, `make drop-flow` (the base's stages in the base's floorplan, from the base's final
database), `make drop-compare` and `make drop-signoff`. `build/` may be a link to a cache folder; stages restart
from the one whose inputs changed.

The flow's last stage, after detailed routing, repairs on extracted parasitics and reroutes the nets it touched
(`flow/final.tcl`), and then runs an ECO on the extracted final database (`flow/eco_final.tcl`) for the SRAM pins,
slow clock nets and the port registers' clocks. From an empty build folder the base takes about three hours to
GDS on this machine (stage times in the run records), and a whole sign-off run about an hour.
