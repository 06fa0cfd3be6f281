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

The routed base revision in the frozen outline (run rel14a, signed off in rel14c): the 16 macros with their Metal5
straps, the main region in the north, the capture buffers in the south-west, and the persistence banks and FFT
delays in the south-east. The drop's layout (rel14b) is `runs/layout-drop-rel14.png`.

## Antenna diodes after release 1.4

The stricter antenna reading, in which a driver or a diode protects a gate only from the metal layer that joins it,
finds gates inside the counts SRAMs over the ratio of 200 in release 1.4's base, up to 243 on Metal4 at persistence
bank 1's `A_BIST_ADDR[4]`. Sign-off's antenna check and the kit's own reading pass them, because both count a
driver that only a higher metal joins. The flow now places diodes for this reading, but no layout of the current
flow has a sign-off run yet.

- Repairs after global routing put buffers in front of SRAM inputs, and the diode stayed on the net before the
  buffer. `flow/diodes.tcl` now runs after each stage that edits the netlist and adds a diode wherever an SRAM
  input, or a gate that an SRAM output drives, has none on its net within 80 um (fefc271).
- Tied SRAM inputs had no diode. A tie cell drives up to eight SRAM pins, in up to four SRAMs and at times from one
  bank to the next, and every marker inside an SRAM that run rel15a left lies beside such a net's pins (bank 1's
  `A_BIST_ADDR[4]` among them). Tied inputs now get diodes too (f737d40, 574 more diodes on rel15a's base).
- A standard-cell gate a hair under the limit in the router's reading can be over it in the stricter one (a clock
  gate at 199.3 against 200.5, a nand3 at 199.6 against 200.2). The last ECO pass now puts a diode beside every gate
  at 90% of its limit or more by the router's reading and routes its net again, until none is left (a60bad1).
- The ECO on the extracted database holds its SRAM buffers through setup repair only, since `repair_hold` stops
  on a driver whose only load is a held cell (2e9762e).
- `make signoff` and `make drop-signoff` run the probe (`scripts/antenna_probe.py`) on each final GDS, and its
  miss stands in `signoff/pending` as `antenna_probe`.

Run rel15b is `make signoff` at a60bad1, with every change above but the last, in a fresh clone with an empty
build folder. The base was laid out with 0 router violations and 0 antenna nets, and the margin pass left no gate
within 10% of a limit (flow's timing: setup +0.293 ns, hold +0.050 ns, 945,921 um2, 51.9%). The probe, run by hand on its GDS, passes. The base's sign-off run had passed every check group it had finished (26, DRC among those not finished) when this was written, and the run was stopped unfinished at the landing, so the base is not signed off. The drop's
ECO stopped in `repair_hold` (RSZ-3009), because a driver's only load was an SRAM buffer that the ECO held with
`set_dont_touch`. The buffers are now held through setup repair alone (2e9762e), and `make drop-eco` at 2e9762e on a
copy of rel15b's drop flow folder (trial-hold) finished with setup +0.050 ns and hold +0.061 ns (1,027,168 um2,
56.4%). The probe passes on its GDS, and the floorplan comparison and checks pass. The drop's sign-off run fails `electrical`: bank 2's counts SRAM output `A_DOUT[30]` drives 67.22 fF at the slow corner against its 64 fF, because sign-off counts the new antenna diodes as capacitance. It was stopped unfinished at the landing. Both layouts therefore come from two commits, and no single `make signoff` has run at 2e9762e.
Release 1.4 below remains the signed-off release (record "Antenna diodes after every repair and on tied SRAM
inputs").

## Release 1.4

This is version 1.4. Release 1.4 mends the core reset and the CI floorplan check, and corrects the documents in the
places where they said something false about the design or left it open. Both revisions were laid out again with
the new RTL and signed off (run rel14c, below).

- Core reset. A core reset cleared every core register at once, so the registers that drive the enables, writes,
  address selects and data selects of the window, mask and count memories could switch those inputs inside a
  macro's setup window, and a count, mask or window word could be corrupted. The reset now reaches the core in two
  steps (Desman-RTSA specification, Resets). The port flops and the bridge's handshake still clear at once. Every
  other core register takes the reset from a second two-flop synchronizer, just after a clock edge, and the
  registers before the kept memories' inputs take it synchronously, like data, with an asynchronous clear only in
  test mode. `scripts/memory_reset_check.py` walks the netlist back from every input of those ten macros and fails
  on a register with an asynchronous clear in operation. It fails on the previous RTL's netlist (52 registers) and
  passes on this one, in `make checks` (CI), in `make check-faults` with a planted fault, and on both final layouts
  in `make signoff` (design review DR21, record "Core reset at a clock edge and release run rel14").
- Scan in CI. The CI floorplan check now traces the placed database's scan chains: eight chains from `scan_in[i]`
  to `scan_out[i]`, every scan flop but the 38 spare flops in exactly one chain, lengths within one flop, each chain
  in one clock domain but the one that crosses from `hclk` to `clk_core` through the lockup latch, and no chain
  ending on a synchronizer's first stage. `make check-faults` plants seven chains, an unstitched flop and a bypassed
  lockup latch, and each is caught.
- The drop's placement pads the cells of any main-region bin over 69% after legalization and legalizes them again,
  because the new netlist put two bins of `u_chanpower` flops at 73.0% and 72.4%. The densest bin is now 71.5%.
- Documents. The ERROR window of an AHB access met by a core reset, `STREAM_IDLE` on a dropped or cut frame, the
  cycles in which `PERSIST_CFG`, `BURST_CFG` and `FRAME_COUNT` take effect, the ERROR answer right after `hresetn`
  while the core is in reset, and the edge at which the bridge loads its held read data are stated as the design
  behaves, and one timing exception's written reason is corrected.

The outline stays frozen at 4,608 sites by 366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um,
3,217,976 um2), and rows, pins, pin order, macro places, spare cells and supply grid are as released.

| revision | verdict | run, commit |
|---|---|---|
| base | `SIGNOFF PASS desman_rtsa-base`, own scripts pass | rel14c: `make signoff` at 04c616e |
| drop | `SIGNOFF PASS desman_rtsa-drop`, own scripts, floorplan comparison (192 pins, 16 macros, 608 spare cells) and floorplan checks (71.5%) pass | rel14c, the same run |

How the verdicts were made: `make signoff` from an empty build folder at e36f616 (rel14a) laid out the base through
its final stage. Its drop failed the floorplan check at placement, so it was stopped, the placement fix went in
(f32d5b2), and the drop was laid out again in the same build folder (rel14b, 1 hour 58 minutes). The recorded
figures were renewed from the base's and the drop's final databases (`signoff run --record`), and `make signoff`
then ran at 04c616e in that build folder (rel14c, 1 hour 26 minutes), whose every stage was current by content, so
it ran both sign-offs and the own scripts on those databases. No single `make signoff` from an empty build folder
has run at 04c616e itself: the base's databases come from e36f616, whose layout inputs are the same as 04c616e's.
`make views` then wrote and checked both revisions' hand-off views in that build folder (`CHECK VIEWS PASS` for
each, 13 minutes). Excerpt: `runs/release-1.4-signoff.txt`.

| figure (sign-off) | base, release 1.3 (rel13b) | base, release 1.4 (rel14c) | drop, release 1.3 (rel13b) | drop, release 1.4 (rel14c) |
|---|---|---|---|---|
| setup func slow / typical / fast | +0.251 / +1.539 / +2.157 ns | +0.298 / +1.551 / +2.176 ns | +0.219 / +1.554 / +2.177 ns | +0.078 / +1.536 / +2.159 ns |
| setup shift slow / typical / fast | +23.09 / +23.24 / +23.33 ns | +23.09 / +23.25 / +23.34 ns | +23.09 / +23.25 / +23.34 ns | +23.05 / +23.22 / +23.32 ns |
| hold func slow / typical / fast | +0.209 / +0.144 / +0.062 ns | +0.197 / +0.126 / +0.060 ns | +0.121 / +0.092 / +0.060 ns | +0.069 / +0.090 / +0.061 ns |
| hold shift slow / typical / fast | +0.209 / +0.135 / +0.062 ns | +0.197 / +0.121 / +0.060 ns | +0.120 / +0.092 / +0.060 ns | +0.069 / +0.090 / +0.061 ns |
| recovery / removal of the core reset, func slow / fast | not listed | +1.142 / +0.285 ns | not listed | +0.969 / +0.266 ns |
| power on the workload (clock) | 35.54 mW (20.05 mW) | 36.50 mW (20.97 mW) | 37.50 mW (21.62 mW) | 37.30 mW (21.44 mW) |
| standard-cell area, cells placed | 925,812 um2, 55,106 | 934,581 um2, 55,385 | 1,018,187 um2, 60,092 | 1,019,992 um2, 60,662 |
| utilization (layout figures) | 50.8% | 51.3% | 55.9% | 56.0% |
| clk_core latency, skew over all registers | 2.545 ns, 0.864 ns | 2.537 ns, 1.011 ns | 2.501 ns, 1.349 ns | 2.595 ns, 1.316 ns |
| port registers (clk_core, hclk, shift) | 0.254, 0.010, 0.457 ns | 0.255, 0.124, 0.668 ns | 0.290, 0.120, 0.661 ns | 0.265, 0.131, 0.479 ns |
| antenna diodes (scripted and the router's) | 847 and 164 | 1,032 in all, 5,617 um2 | 847 and 197 | 1,023 in all, 5,568 um2 |
| stricter antenna probe, highest ratio | 202.0, 10 markers | 241.9, 51 markers | 215.6, 54 markers | no marker |
| IR drop VDD / VSS | 0.112% / 0.112% | 0.178% / 0.089% | 0.176% / 0.110% | 0.203% / 0.084% |
| synthesized cells | 41,671 | 41,223 | 45,185 | 45,649 |

## What release 1.3 added


- Spare cells. The floorplan places 19 groups of 32 spare cells at fixed sites (608 cells, 7,033 um2): per group
  four `nand2_1`, four `nor2_1`, four `inv_1`, two each of `buf_2`, `a21oi_1`, `o21ai_1`, `mux2_1` and `sdfrbpq_1`,
  and ten tie cells. Ten groups stand in the main region, one at the east pins, one in each capture channel, one in
  each persistence column of both bank channels and two in the strip. The drop's floorplan copies them from the
  base's grid database, and the floorplan comparison compares them. Inputs are tied, outputs open, the flops are out
  of the scan chains and on the free-running core clock. Each group is split into eight pieces one density bin
  apart, in the lower third of the main region, because whole groups pushed the drop's densest bin to between 72.0%
  and 78.5%. The farthest register from a spare of each kind is 515 to 649 um away (Manhattan, `make spares`), on
  the north edge of the main region.
- Antenna diodes. Global routing starts with a diode beside each of the 736 SRAM inputs that logic drives and each
  of the 111 input ports (4,610 um2). The probe that counts diffusion only where the metal up to each layer joins it
  (`make antenna-probe`) found gates inside counts SRAMs up to a ratio of 240.8 in release 1.2's base; it now finds
  one gate at 202.0 in the base and six up to 215.6 in the drop (see the open items). Input ports get diodes because
  their gate area (0.11 to 1.45 um2) allows only 22 to 290 um2 of the chip's metal before the ratio of 200 (Desman-
  RTSA integration notes, Hand-off views).
- Decap. The rows get `sg13g2_decap_8` and `sg13g2_decap_4` wherever they fit, plain fill elsewhere. The old
  comment's rule is M1.b, and no neighbour cell or routed shape breaks it on this block. The fill step still gives a
  decap within 0.18 um of a routed Metal1 shape back to plain fill. The base carries 52,782 decaps (610,879 um2 of
  the 684,733 um2 of fill, 89%) and the drop 44,957 (512,138 um2, 86%).
- LEF. `write_abstract_lef` wrote no antenna figures. Every signal pin now carries its partial metal and cut areas,
  its gate area (inputs) and diffusion area (outputs and diode inputs), and the views check compares them with the
  database and is seen to fail on a pin without them.
- The drop's ECO repairs setup to 0.25 ns, as the base's does (0.1 ns gave release 1.2's drop +0.200 ns exactly).

The spares and diodes count in the utilization (standard cells), decap does not (Desman-RTSA floorplan and clocking,
Floorplan). Release 1.3 itself (run rel13b, at 39c098c) was not signed off, because its record check failed on
figures that its changes had moved (records "Spare cells and antenna diodes" and "Decap fill after routing").

What is open: the rows of `signoff/pending` (`antenna_probe`, the drop's SRAM output capacitance), then the items that have no row there:

- The drop's setup slack at the slow corner is +0.078 ns (release 1.3: +0.219 ns). Its ECO repairs to 0.25 ns but
  stopped on the first twiddle multiplier's final adder (`u_fft.u_twiddle_0.upper_carry_re_reg[0]` to
  `out_re_reg[0]`), a path that was not traced further. The target (no negative slack) is met; the
  margin of 0.2 ns that release 1.3 aimed at is not.
- The base's clock power rose from 20.05 to 20.97 mW and its skew over all registers from 0.864 to 1.011 ns with
  the new netlist's tree (port registers 0.255 ns, within 0.5 ns). The tree was not traced further.
- The stricter antenna probe finds 51 markers in release 1.4's base GDS, up to 241.9 at (1120.01, 293.2) inside
  persistence bank 1, and none in the drop's. The flow's answer (above, "Antenna diodes after release 1.4") has no
  sign-off run yet, and its trials by hand end with the probe passing (`signoff/pending`, `antenna_probe`).
  Sign-off's antenna check and the kit's own reading pass every gate.
- The scan balance of one flop holds for this placement (886 to 887 flops in the base, 976 to 977 in the drop), but
  `flow/scan.tcl` keeps a synchronizer's two stages together, so a split that falls between them can give two
  flops of difference, which the CI check would then fail.
- The drop's floorplan stage names the base's grid database by its absolute path, so a checkout in another folder
  lays the drop out again from its floorplan (with the same result, since placement repeats at four threads).
- The farthest register from a spare of each kind is 515 to 649 um away, on the north edge of the main region.
- Hold at the fast corner is +0.060 ns in the base and +0.061 ns in the drop, the margin that repair aims at.
- The frozen check for a metal-only change on the spares (Desman-RTSA integration notes, Spare cells) has not been
  run, since no such change has been made.
- Sign-off's DRC runs no density rule, so the decap's effect on Activ and poly density was not measured.
- The locked limits plan `cells = 60000` against the requirements' 30,000 cells (unchanged).

Figures name the run in `runs/` that gave them.

## Targets and results

Figures of run rel14c (release 1.4, signed off in both revisions, as above).

| target | required | base (rel14c) | drop (rel14c) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.298 ns (sign-off; func slow, typical, fast +0.298, +1.551, +2.176 ns; shift +23.09, +23.25, +23.34 ns) | +0.078 ns (sign-off; func slow, typical, fast +0.078, +1.536, +2.159 ns; shift +23.05, +23.22, +23.32 ns) |
| hold | >= 0 with 50 ps uncertainty | +0.060 ns at the fast corner (func and shift; func slow +0.197, typical +0.126 ns) | +0.061 ns at the fast corner (func and shift; func slow +0.069, typical +0.090 ns) |
| port registers | within 500 ps of the mean clock arrival | 0.255 ns at the slow corner, 0 of 107 over (`hclk` 0.124 ns, 0 of 89; 0.668 ns over the 1,749 port registers of shift, against 1.5 ns). The layout figures' widest spread is 0.448 ns | 0.265 ns at the slow corner, 0 of 107 over (`hclk` 0.131 ns, 0 of 89; 0.479 ns over the 2,438 port registers of shift, against 1.5 ns). The layout figures' widest spread is 0.393 ns |
| clock | insertion about 2.5 ns at the slow corner; sink slew at most 150 ps at typical | latency 2.537 ns, skew over all registers 1.011 ns; sink slew 68.36 ps, 0 of 7,131 pins over | latency 2.595 ns, skew over all registers 1.316 ns; sink slew 88.51 ps, 0 of 7,852 pins over |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off, both modes, three corners) | no pin over (sign-off, both modes, three corners) |
| scan shift | 20 MHz, eight chains | eight chains of 886 to 887 flops, shift simulation passes and the CI check traces them; the 38 spare flops are in no chain | eight chains of 976 to 977 flops, shift simulation passes and the floorplan check traces them; the 38 spare flops are in no chain |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (trigger latency simulation of the final netlist) | 6 cycles (trigger latency simulation of the final netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | `spectrum_cycles` 256 |
| kept memories' inputs on a core reset | no change between clock edges (specification, Resets) | 0 of 518 registers before them with an asynchronous clear in operation (final netlist) | 0 of 518 (final netlist) |
| static IR drop | 3% per rail | 0.178% (VDD), 0.089% (VSS) with chip straps every 100 um as sources | 0.203% (VDD), 0.084% (VSS) with the same sources |
| utilization | 52% (base) and near 56% (drop) in the frozen outline | 51.3% (layout figures; spares and diodes counted, decap not) | 56.0% (1,019,992 um2 against the budget of 1,020,200 um2; spares and diodes counted, decap not) |
| size | corrected planned size about 41,700 cells (base), about 45,100 (drop) | 41,223 cells synthesized flat | 45,649 cells synthesized flat |
| die area | at most 3,218,000 um2 | 3,217,976 um2 | 3,217,976 um2, outline, pins, macros and 608 spare cells identical (floorplan comparison) |
| placed density | no main-region bin above 72% (design review DR4) | 67.3% (placed) | 71.5% (placed, `make drop-checks` in `make signoff`) |
| routing | no overflow, no DRC | overflow 0, 0 router violations, 0 antenna nets | overflow 0, 0 router violations, 0 antenna nets |
| DRC, LVS | clean | clean, decap included (SRAMs as black boxes in LVS) | clean, decap included (SRAMs as black boxes in LVS) |
| antenna, stricter reading | no gate over the ratio of 200 (release 1.3 goal) | 51 markers, up to 241.9 (open item) | no marker |
| power | reported | 36.50 mW on the workload (clock 20.97 mW) | 37.30 mW on the workload (clock 21.44 mW) |
| bench coverage | 90% lines and branches | 100% and 100% | 100% and 100% (4 points of the unreachable ratio clamp excluded, design review DR19) |
| mutants | 26 of 30, 14 of 20 | pass, the same three survivors as release 1.3 (record "Surviving mutants") | pass, the same survivors |

## Own checks

Five scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or an
OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and the
check must then end in FAIL. The last runs of the simulations' faults, on the clock-tree database cts-t12-sdc, are in
the run record "Own checks on the clock-tree database" in `runs/`. In rel14c, on the base's final database, all five
pass: scan shift through 8 chains of 886 to 887 flops, no unknown control output after reset, trigger latency 6
cycles, no register before a kept memory's input with an asynchronous clear in operation, and the layout figures
(utilization 51.3%, inside 52% +-2). On the drop's final database all five pass too (8 chains of 976 to 977 flops, trigger latency 6 cycles, 0 of 518 registers, utilization 56.0%), and so does
`make drop-checks` on the placed drop (71.5% against the 72% bar, and its eight chains traced).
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
| `scripts/memory_reset_check.py` | no register before an input of the window, mask or count memories with an asynchronous clear or set in operation (netlist or database; in CI on the synthesized netlist) | the previous RTL's netlist (52 registers), `--fault test_mode` (`make check-faults`) |
| `scripts/layout_figures.tcl` | utilization, clock insertion and skew at the port registers from the routed database | the placed database, which has no clock tree (in the record) |
| `scripts/outline.py` | the core and die for 52% from the routed base netlist's cell area | a report without cell or macro area |
| `flow/check_floorplan.tcl` (CI) | utilization, outline, macros, orientation, halos, pin sides, routing layers, density by bin, and the eight scan chains traced from port to port | `make check-faults`: one planted fault for each (`seven_chains`, `unstitched` and `lockup` for the chains) |
| `scripts/compare_floorplans.tcl` | outline, rows, every pin, every macro and every spare cell (place and ties) of two databases | a copy with one macro moved one site, a copy with one pin moved one track, a copy with one spare flop moved one site (`FLOORPLAN_FAULT`) |
| `scripts/spare_report.tcl` | spare cells present, `FIRM`, dont_touch on all but the flops, every input driven and every supply pin on its net | `SPARE_FAULT=open` (a spare input disconnected), `SPARE_FAULT=placed` (a spare cell `PLACED`), a database without spares |
| `scripts/antenna_probe.py` (`make antenna-probe`) | the kit's antenna deck with diffusion counted only where the metal up to each layer joins it; any marker fails (in `make signoff` for both revisions, about 20 minutes a revision) | release 1.2's base GDS (26 markers, highest 240.8); a run that left no report (exit code 0 from the deck) |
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
