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
persistence banks and FFT delays in the south-east. The drop's layout (run release2) is
`runs/layout-drop-release2.png`.

## Release 1.0

This is version 1.0: both revisions are signed off by `make signoff`, with the project's own scripts passing on
both. The RTL of the base is frozen, the drop's RTL, bench and constraints are patches in `eco/`, and the outline
is frozen at 4,608 sites by 366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um, 3,217,976 um2).

| revision | verdict | layout run, built at commit | sign-off run at commit |
|---|---|---|---|
| base | **signed off**: `SIGNOFF PASS desman_rtsa-base`, 30 checks passed; own scripts pass | release2: `make signoff` from an empty build folder at 9d1e547 on a machine with no earlier build (the same figures as release1 at 38ef92d and eco-base3) | 7e459dd (release2k); before it 5a394cf (release2s), 9d1e547 (release2) and 38ef92d (release1), with sign-off's older default Liberty |
| drop | **signed off**: `SIGNOFF PASS desman_rtsa-drop`, 31 checks passed; own scripts, floorplan comparison and floorplan checks pass | release2: the same `make signoff` at 9d1e547, the drop laid out from the base's final database and through its own ECO in both modes | 7e459dd (release2k); before it 5a394cf (release2s), with sign-off's older default Liberty |

How the verdicts were made: `make signoff` at 9d1e547 (record "Release run release2") started from an empty build
folder, built the base to GDS in 2 hours 16 minutes and signed it off (`SIGNOFF PASS desman_rtsa-base`), laid the
drop out from the base's final database and ran the drop's ECO, and was cut short by the end of a working session
during the drop's sign-off. `make signoff` then ran twice more in the same build folder (record "Release
sign-off runs release2s and release2k"); between these commits only records, the README, the open list, the
recorded sign-off figures and sign-off's configuration changed, so every stage of both revisions was current by
content and nothing was laid out again. release2s (5a394cf) passed both revisions with sign-off's default
standard-cell Liberty, which is an older copy (revision 0.1.3) of the kit's library than the one that synthesis,
the flow and the hand-off models read (revision 0.1.4); sign-off now reads the kit's files (`[[corner]]` in
`signoff/*.toml`), and release2k (7e459dd) took 1 hour 9 minutes and gave the verdicts above:
`SIGNOFF PASS desman_rtsa-base` (30 checks) and `SIGNOFF PASS desman_rtsa-drop` (31 checks, including the
frozen outline, ports, pins and pin order), each with its record check's 16 figures as recorded, and every own
step passed: scan shift, four-state reset, trigger latency (6 cycles) and layout figures on both, and for the drop
the floorplan comparison (outline, 192 pins and 16 macros identical to the base) and the floorplan checks
(densest main-region bin 71.9% against 72%). Excerpt: `runs/release-1.0-signoff.txt`. `make views` writes and checks both revisions' hand-off views (`CHECK VIEWS
PASS` on both, run release2; `make views-faults` caught both planted faults on each).

Not run: one uninterrupted `make signoff` from an empty build folder at a single commit. It takes 6 to 8 hours
on this machine (below), longer than one working session, so the release rests on release2's build and
release2k's sign-off.

The drop's earlier signed-off layout, drop3 (`SIGNOFF PASS desman_rtsa-drop` at e63cb7c, record "Drop run
drop3"), is replaced by release2's: drop3's placed design missed the density bar (72.8%), and its flow has since
changed (global placement to 5% overflow, 38ef92d; the drop's ECO with setup buffering, 30a9191, and a second pass
for hold in shift mode, 70c2649 and 9d1e547).

What is open: the rows of `signoff/pending`, each with its figure, then the items that have no row there:

- `drop_size`: 45,185 cells synthesized against the corrected planned size of about 44,000; 1,038,927 um2 of cells
  routed in release2's drop, 57.0% of the outline against the drop's budget of 56.0% (1,020,200 um2). The
  channel-power unit alone synthesizes to 4,040 cells (713 flip-flops and 3,327 logic cells against the plan's
  721 and 1,770).
- A probe of the base's GDS with a stricter reading of the kit's antenna rule (only explicit diodes protect a
  gate) finds three SRAM input nets at cumulative ratios of 204 to 210 against 200; sign-off's antenna check
  passes them, and the frozen base was not changed (record "Release run release2"). The drop's GDS was not probed
  this way.
- The smallest timing margins: the base's hold at the fast corner is +0.013 ns (a persistence bank's address
  register to its counts SRAM's `A_ADDR[2]`), and the drop's setup at the slow corner +0.102 ns. Both met; a
  chip that adds clock uncertainty beyond the block's 50 ps of hold should look at the first.

Figures name the run in `runs/` that gave them.

## Targets and results

| target | required | base (release2k sign-off of release2's layout, the same layout figures as eco-base3) | drop (release2k sign-off of release2's layout) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.220 ns (sign-off; func slow, typical, fast +0.220, +1.546, +2.171 ns; shift +23.06, +23.24, +23.33 ns) | +0.102 ns (sign-off; func slow, typical, fast +0.102, +1.593, +2.208 ns; shift +22.88, +23.12, +23.26 ns) |
| hold | >= 0 with 50 ps uncertainty | +0.013 ns at the fast corner (func and shift; slow +0.131, typical +0.102 ns func, +0.069 ns shift) | +0.043 ns at the slow corner (func and shift; typical +0.059, fast +0.053 ns) |
| port registers | within 500 ps of the mean clock arrival | 0.293 ns at the slow corner, 0 of 107 over (`hclk` 0.011 ns, 0 of 89; 0.439 ns over the 1,749 port registers of shift, against 1.5 ns) | 0.241 ns at the slow corner, 0 of 107 over (`hclk` 0.142 ns, 0 of 89; 0.591 ns over the 2,441 port registers of shift, against 1.5 ns) |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.633 ns, skew over all registers 0.778 ns; sink slew 70.27 ps, 0 of 7,091 pins over | latency 2.586 ns, skew over all registers 1.257 ns; sink slew 70.64 ps, 0 of 7,812 pins over |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off, both modes, three corners) | no pin over (sign-off, both modes, three corners) |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes | eight chains of 976 to 977 flops, shift simulation passes |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (trigger latency simulation of the final netlist) | 6 cycles (trigger latency simulation of the final netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | `spectrum_cycles` 256 |
| static IR drop | 3% per rail | 0.148% (VSS), 0.118% (VDD) with chip straps every 100 um as sources | 0.148% (VSS), 0.112% (VDD) with the same sources |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 52.0% (layout figures) | 57.0% (layout figures; open against the 56% budget, `drop_size`) |
| size | corrected planned size about 41,700 cells (base), about 44,000 (drop) | 41,671 cells synthesized flat | 45,185 cells synthesized flat (open, `drop_size`) |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | 3,217,976 um2, outline, pins and macros identical (floorplan comparison) |
| placed density | no main-region bin above 72% (design review DR4) | 67.2% (placed, as `make ci` builds it) | 71.9% (placed, `make drop-checks` in `make signoff`) |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | overflow 0, 0 router violations, 0 antenna nets |
| DRC, LVS | clean | clean, 862 rules (SRAMs as black boxes in LVS) | clean, 862 rules (SRAMs as black boxes in LVS) |
| power | reported | 40.9 mW on the workload | 42.4 mW on the workload |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% (4 points of the unreachable ratio clamp excluded, design review DR19) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed in the record "Surviving mutants") | 28 of 30, 19 of 20 (same survivors) |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or an
OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and the
check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in the run
record "Own checks on the clock-tree database" in `runs/`. In release2k, on the base's final database of release2
(the same figures as eco-base3's), all four pass: scan shift through 8 chains of 886 to 887 flops, no unknown
control output after reset, trigger latency 6 cycles, and the layout figures (utilization 52.0%, inside 52% +-2).
On the drop's final database of release2 all four pass too (8 chains of 976 to 977 flops, trigger latency 6
cycles, utilization 57.0%), and so does `make drop-checks` on the placed drop (71.9% against the 72% bar).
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
(everything from a clean checkout: the base to GDS, then its whole sign-off run and the project's own scripts
while the drop is laid out from the base's final database, then the same checks for the drop). The drop's targets are `make drop-src` (a copy of the sources with the patches of
`eco/`), `make drop-function`, `make drop-flow` (the base's stages in the base's floorplan, from the base's final
database, then the drop's own ECO stage, `make drop-eco`, whose result in `build/drop/eco` is the drop's final
layout), `make drop-compare`, `make drop-checks` (the floorplan checks and density map on the drop's placed
design) and `make drop-signoff`. `build/` may be a link to a cache folder; stages restart
from the one whose inputs changed.

The flow's last stage, after detailed routing, repairs on extracted parasitics and reroutes the nets it touched
(`flow/final.tcl`), and then runs an ECO on the extracted final database (`flow/eco_final.tcl`) for the SRAM pins,
slow clock nets and the port registers' clocks. From an empty build folder the base takes 2 hours 16 minutes
(release2) to 2 hours 48 minutes (release1) to GDS on this machine (stage times in the run records), and a whole
sign-off run 35 minutes (release2s) to an hour. The drop's flow starts from the base's final database and takes 2.7
(release2) to 3.5 hours (drop3) more, beside the base's sign-off, its ECO about 25 minutes and its sign-off 35
minutes (release2s) to 1.6 hours (drop3), so `make signoff` from an empty build folder takes 6 to 8 hours;
interrupted, it goes on from the first stage whose inputs are not current.
