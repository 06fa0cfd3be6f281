# Desman-RTSA

Desman-RTSA is the real-time spectrum and burst analyzer of a TDMA transmitter-tester chip. It takes complex
baseband at 70 MS/s on an AXI4-Stream, computes a 256-point spectrum every 256 cycles of a 140 MHz clock, checks
every bin against a spectral mask and pulses a trigger pin on a violation, keeps per-bin level histograms, and
measures burst rise and fall times. Bin power and flags leave on a second stream, and software reaches registers
and memories over AHB-Lite. The block is one flat hardened level, `desman_rtsa`, in IHP SG13G2 with 16 SRAM macros.

![layout](runs/layout.png)

The placement density of the base revision after global placement (run place-t12-sdc): the 16 macros in grey, the
main region above the FFT delays and the persistence banks.

## Targets and results

The base revision is not signed off. The flow has reached global routing, and the open items stand in
`signoff/pending`. Figures name the run in `runs/` that gave them.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | -0.055 ns after placement; +0.037 ns after the clock tree and -1.460 ns after global routing on the netlist before the last RTL changes | place-t12-sdc, cts-t12, grt-t12 |
| hclk setup, slow corner | 100 MHz, WNS >= 0 | +3.43 ns after placement | place-t12-sdc |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.026 ns after global routing and repair | grt-t12 |
| scan shift | 20 MHz, eight chains | eight chains of 874 to 875 flops, shift simulation passes | cts-t12 (netlist) |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (bench assertion, netlist simulation) | bench, cts-t12 (netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | bench `workload` |
| port budgets (IQ 3.2, stream 3.6, trigger 3.9, AHB 4.0 ns) | met | in the SDC; met after the clock tree | cts-t12 |
| static IR drop | 3% per rail | not measured yet | |
| utilization | 52% on the base netlist | 52.1% after the clock tree (outline not yet frozen); densest main-region bin 67.2% at placement | cts-t12, place-t12-sdc |
| size | about 30,000 cells | 41,078 cells flat with 12-bit twiddles (planned size corrected) | synth-t12 |
| DRC, LVS | clean | not run yet | |
| bench coverage | 90% lines and branches | 100% and 100% | bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (seed 0) | bench |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or
an OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and
the check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-bus, are in
the run record "Own checks on the clock-tree database" in `runs/`.

| script | checks | seen to fail with |
|---|---|---|
| `scripts/scan_shift.py` | shift through all eight chains, and every scan flop at its place in the chain description | `--fault swap` (two flops of chain 0 swapped in the description), `--fault cut` (scan input of a flop in chain 3 tied low) |
| `scripts/xcheck.py` | no control output unknown after both resets (four-state simulation) | `--fault no_reset` (resets unknown and never released), `--fault x_input` (`ahb_hsel` and `ahb_htrans` unknown) |
| `scripts/trigger_latency.py` | 6 cycles from the FFT output register to the trigger pin (bound 7) | `--fault late_trigger` (one more flop ahead of the pin), `--fault no_violation` (a mask that no bin violates) |
| `scripts/layout_figures.tcl` | utilization, clock insertion and skew at the port registers from the routed database | the placed database, which has no clock tree (in the record) |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; `rtl/gen/` generates the twiddle ROM |
| model/ | bit-exact reference model in Python |
| tb/, tests/ | the self-checking top-level bench, its generated cases, and the netlist simulations |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | synthesis, floorplan, power grid, placement, scan, clock tree, routing and view scripts |
| scripts/ | the project's own netlist checks (scan shift, four-state, trigger latency) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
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

Other targets: `make synth`, `make place`, `make flow` (through GDS), `make views` (hand-off views), `make sims`
(the netlist simulations) and `make signoff` (everything from a clean checkout, then the whole sign-off run and the
project's own scripts). `build/` may be a link to a cache folder; stages restart from the one whose inputs changed.
