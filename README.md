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

The routed base revision in the frozen outline (run eco-base3): the 16 macros with their Metal5 straps, the main
region in the north, the capture buffers in the south-west, and the persistence banks and FFT delays in the
south-east. The drop's layout (run drop3) is `runs/layout-drop.png`.

## Release 1.0

Release 1.0 is to be the commit after which `make signoff`, from a clean checkout with an empty build folder,
gives the verdicts below for both revisions, with the project's own scripts passing on both. The RTL of the base
is frozen, the drop's RTL, bench and constraints are patches in `eco/`, and the outline is frozen at 4,608 sites
by 366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um, 3,217,976 um2). Version 1.0 is not yet
marked, because the drop's part of that run is still open (below).

| revision | verdict | layout run, built at commit | sign-off run at commit |
|---|---|---|---|
| base | **signed off**: `SIGNOFF PASS desman_rtsa-base`, 30 checks passed; own scripts pass | release1: `make signoff` from an empty build folder at 38ef92d, the same databases as eco-base3; release2: the same at 9d1e547 on a machine with no earlier build, the same figures | 38ef92d (release1), 9d1e547 (release2) |
| drop | **signed off** as drop3: `SIGNOFF PASS desman_rtsa-drop`, 31 checks passed; own scripts pass, except the density bar of the placed drop (open) | drop3: `make drop-flow` from eco-base3's final database, flow at c86570b, the drop's ECO at c291899 | e63cb7c |

The base: release1 (record "Release run release1") built the base from the RTL in 2 hours 48 minutes and signed
it off in 52 minutes: `SIGNOFF PASS desman_rtsa-base` with 30 checks passed (excerpt `runs/release1-signoff.txt`),
and scan shift, four-state reset, trigger latency (6 cycles) and layout figures (52.0%) pass. Every database of
release1 is the same, byte for byte, as eco-base3's, which was signed off before at 6523848 (record "Base sign-off
run base3"); the GDS differs only in its time stamps. release2 (record "Release run release2") repeated
`make signoff` at 9d1e547 from an empty build folder on a machine that held no earlier build: the base took 2
hours 16 minutes to GDS and 55 minutes to sign off, with the same verdict, 30 checks, the record check's 16
figures unchanged and the own scripts' lines unchanged (excerpt `runs/release2-signoff.txt`); its hand-off views
pass their check.

The drop: drop3 was built by `make drop-flow` in a worktree whose build folder held eco-base3, and signed off by
`make drop-signoff` at e63cb7c (`SIGNOFF PASS desman_rtsa-drop`, 31 checks, excerpt `runs/drop3-signoff.txt`,
record "Drop run drop3"). Its floorplan comparison (outline, 192 pins and 16 macros identical to eco-base3), scan
shift, four-state reset, trigger latency and layout figures (56.8%) pass, and its placed design misses the density
bar (72.8% against 72%). Since then the drop's placement takes global placement on to 5% overflow (38ef92d), which
meets the bar (71.9%), the drop's ECO repairs setup with buffering (30a9191), and a second pass of it repairs
hold in shift mode. The layout that these give, drop4 (record "Drop placement density"), meets setup and hold in
both modes in the flow's final timing (func setup +0.094 ns at the slow corner, hold +0.043 ns slow and +0.053 ns
fast in both modes; the last change, which buffers one net over its slew limit, was run for the functional pass
only), but has no sign-off run yet, and the drop's part of release1 had not finished.

release2 (`make signoff` at 9d1e547, record "Release run release2") laid the drop out again from its own base and
gave drop4's figures stage by stage, then ran the drop's ECO in both modes for the first time: final timing (the
flow's, on the extracted layout) setup +0.102 ns at the slow corner, hold +0.043 ns slow and +0.053 ns fast in
func and in shift, no pin over a slew, capacitance or fanout limit, 60,781 cells, 57.0%. Its floorplan comparison
passes (outline, 192 pins and 16 macros identical) and so does the density bar (71.9% against 72%). The drop's
sign-off run of release2 had not ended at this commit: the whole `make signoff` from an empty build folder takes
7 to 8 hours (below), and `make signoff` in the same build folder goes on from the first stage that is not
current. The drop's verdict above is
therefore still drop3's, and `make signoff` at this commit has not yet given one for the drop.

What is open: the rows of `signoff/pending`, each with its figure, then the items that have no row there:

- `drop_size`: 45,185 cells synthesized against the corrected planned size of about 44,000; 1,035,400 um2 of cells
  routed in drop3, 56.8% of the outline against the drop's budget of 56.0% (1,020,200 um2); drop4 57.0%.
- `drop_density`: drop3's placed design reaches 72.8% in one main-region bin against the 72% bar of design review
  DR4 (`make drop-checks` fails on it); the placement of 38ef92d gives 71.9%, in drop4 and in release2's drop,
  whose check passes, but neither layout is signed off yet.
- The drop's layout of 9d1e547 (release2): its sign-off run had not ended at this commit (above).
- A probe of the base's GDS with a stricter reading of the kit's antenna rule (only explicit diodes protect a
  gate) finds three SRAM input nets at cumulative ratios of 204 to 210 against 200; sign-off's antenna check
  passes them, and the frozen base was not changed (record "Release run release2").

Figures name the run in `runs/` that gave them.

## Targets and results

| target | required | base (release1, the same layout as eco-base3) | drop (drop3) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.303 ns (sign-off; func slow, typical, fast +0.303, +1.609, +2.233 ns; shift +23.07 ns) | +0.282 ns (sign-off; func slow, typical, fast +0.282, +1.719, +2.299 ns; shift +22.61 ns) |
| hold | >= 0 with 50 ps uncertainty | +0.039 ns at the fast corner (func and shift; slow +0.179, typical +0.133 ns func, +0.105 ns shift) | +0.026 ns at the fast corner (func and shift; slow +0.112, typical +0.074 ns) |
| port registers | within 500 ps of the mean clock arrival | 0.293 ns at the slow corner, 0 of 107 over (0.439 ns over the 1,749 port registers of shift, against 1.5 ns) | 0.318 ns at the slow corner, 0 of 107 over (`hclk` 0.127 ns, 0 of 89; 0.325 ns over the 2,441 port registers of shift, against 1.5 ns) |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.633 ns, skew over all registers 0.778 ns; sink slew 68.65 ps, 0 of 7,091 pins over | latency 2.522 ns, skew over all registers 1.085 ns; sink slew 65.52 ps, 0 of 7,812 pins over (sign-off) |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off, both modes, three corners) | no pin over (sign-off, both modes, three corners) |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes | eight chains of 976 to 977 flops, shift simulation passes |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (trigger latency simulation of the final netlist, release1) | 6 cycles (trigger latency simulation of the final netlist, drop3) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | `spectrum_cycles` 256 |
| static IR drop | 3% per rail | 0.146% (VSS), 0.117% (VDD) with chip straps every 100 um as sources | 0.111% (VDD), 0.085% (VSS) with the same sources |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 52.0% (layout figures, release1) | 56.8% (layout figures, drop3; open against the 56% budget, `drop_size`) |
| size | corrected planned size about 41,700 cells (base), about 44,000 (drop) | 41,671 cells synthesized flat | 45,185 cells synthesized flat (open, `drop_size`) |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | 3,217,976 um2, outline, pins and macros identical (floorplan comparison) |
| placed density | no main-region bin above 72% (design review DR4) | 67.2% (placed, as `make ci` builds it) | 72.8% (open, `drop_density`; 71.9% with the placement of 38ef92d, run drop4) |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | overflow 0, 0 router violations, 0 antenna nets |
| DRC, LVS | clean | clean, 862 rules (SRAMs as black boxes in LVS) | clean, 862 rules (SRAMs as black boxes in LVS) |
| power | reported | 40.3 mW on the workload | 40.9 mW on the workload |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% (4 points of the unreachable ratio clamp excluded, design review DR19) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors listed in the record "Surviving mutants") | 28 of 30, 19 of 20 (same survivors) |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or an
OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and the
check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in the run
record "Own checks on the clock-tree database" in `runs/`. On the final database of release1 (the same as eco-base3's) all four pass: scan shift
through 8 chains of 886 to 887 flops, no unknown control output after reset, trigger latency 6 cycles, and the
layout figures (utilization 52.0%, inside 52% +-2). On the drop's final database drop3 all four pass too (8 chains of 976 to 977 flops, trigger latency 6
cycles, utilization 56.8%), and `make drop-checks` fails on the placed drop's density bar (72.8% against 72%). `scripts/compare_floorplans.tcl` compares the outline, rows,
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
sign-off run about an hour. The drop's flow starts from the base's final database and takes 2.7 (release2) to 3.5
hours (drop3) more, its ECO about 25 minutes and its sign-off about 1.6 hours, so `make signoff` from an empty
build folder takes 7 to 8 hours; interrupted, it goes on from the first stage whose inputs are not current.
