# Desman-RTSA

Desman-RTSA is the real-time spectrum and burst analyzer of a TDMA transmitter-tester chip. It takes complex
baseband at 70 MS/s on an AXI4-Stream, computes a 256-point spectrum every 256 cycles of a 140 MHz clock, checks
every bin against a spectral mask and pulses a trigger pin on a violation, keeps per-bin level histograms, and
measures burst rise and fall times. Bin power and flags leave on a second stream, and software reaches registers
and memories over AHB-Lite. The block is one flat hardened level, `desman_rtsa`, in IHP SG13G2 with 16 SRAM macros.

![layout](runs/layout.png)

The routed base revision (run eco-t12-count): the 16 macros with their Metal5 straps, the main region in the
north, the capture buffers in the south-west, and the persistence banks and FFT delays in the south-east.

## Status

The RTL is frozen. The base revision has been taken through the whole flow to GDS (run eco-t12-count) and through
a whole sign-off run, whose verdict and misses are listed below and in `signoff/pending`. The outline is frozen at
4,608 sites by 366 rows (core 2,211.84 x 1,383.48 um, die 2,252.16 x 1,428.84 um, 3,217,976 um2), derived in the
floorplan document from the routed base netlist. The base run itself was built in the automatic outline of 4,564
sites by 363 rows, so the next run is the first in the frozen outline. Figures name the run in `runs/` that gave
them.

The whole sign-off run on eco-t12-count (`signoff run signoff/desman_rtsa.toml --record`, figures in
`runs/signoff.csv`) ended `SIGNOFF FAIL`: 27 checks passed, among them slack in both modes at all three corners,
DRC, LVS, routing, antenna, grid, IR, equivalence, crossings, gate simulation, coverage and mutants. Two remain:

- clocks: port skew 0.677 ns against 0.5 ns at the slow corner (3 of 107 port registers, behind the capture
  unit's clock gate), now listed in `signoff/pending`;
- electrical: one SRAM data input slews 0.6013 ns against 0.5952 ns (listed).

The clocks row was added after the run, so the verdict is FAIL and not OPEN.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 3% uncertainty | 140 MHz, WNS >= 0 | +0.179 ns (sign-off, worst of both modes and three corners); flow timing -0.011 ns on one endpoint | eco-t12-count |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.033 ns (sign-off); flow timing +0.035 ns in func, +0.001 ns in shift | eco-t12-count |
| port registers | within 500 ps of the mean clock arrival | 0.677 ns at the slow corner, 3 of 107 over (open); clock latency 3.13 ns, clock slew 148 ps at typical | eco-t12-count |
| scan shift | 20 MHz, eight chains | eight chains of 882 to 883 flops, shift simulation passes | eco-t12-count (netlist) |
| FFT output to trigger pin | at most 7 cycles | 6 cycles (bench assertion, netlist simulation) | bench, eco-t12-count (netlist) |
| throughput | one spectrum per 256 cycles | `spectrum_cycles` 256 | bench `workload` |
| static IR drop | 3% per rail | 0.14% static drop with the chip straps every 100 um as sources | eco-t12-count |
| utilization | 52% at the frozen outline | 51.9% for the base netlist in the frozen outline (derived); 53.5% in the automatic outline of the base run | eco-t12-count |
| size | about 30,000 cells | 41,687 cells flat with 12-bit twiddles (planned size corrected) | synth of t12-count |
| routing | no overflow, no DRC | overflow 0 at global route, 0 router violations, 0 antenna nets | grt-t12-count, eco-t12-count |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | eco-t12-count |
| bench coverage | 90% lines and branches | 100% and 100% | bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (seed 0) | bench |

## Own checks

Four scripts of our own run beside sign-off in `make sims` and `make signoff`. The simulations take a netlist or
an OpenROAD database and end in a PASS or FAIL line with the figure. Each `--fault` option plants a bad input, and
the check must then end in FAIL. The last runs of all the faults, on the clock-tree database cts-t12-sdc, are in
the run record "Own checks on the clock-tree database" in `runs/`. On the final database eco-t12-count:
all four pass (scan shift through 8 chains of 886 to 887 flops, no unknown control output after reset,
trigger latency 6 cycles, layout figures measured), and `scripts/outline.py` gives the frozen outline.

| script | checks | seen to fail with |
|---|---|---|
| `scripts/scan_shift.py` | shift through all eight chains, and every scan flop at its place in the chain description | `--fault swap` (two flops of chain 0 swapped in the description), `--fault cut` (scan input of a flop in chain 3 tied low) |
| `scripts/xcheck.py` | no control output unknown after both resets (four-state simulation) | `--fault no_reset` (resets unknown and never released), `--fault x_input` (`ahb_hsel` and `ahb_htrans` unknown) |
| `scripts/trigger_latency.py` | 6 cycles from the FFT output register to the trigger pin (bound 7) | `--fault late_trigger` (one more flop ahead of the pin), `--fault no_violation` (a mask that no bin violates) |
| `scripts/layout_figures.tcl` | utilization, clock insertion and skew at the port registers from the routed database | the placed database, which has no clock tree (in the record) |
| `scripts/outline.py` | the core and die for 52% from the routed base netlist's cell area | a report without cell or macro area |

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

The flow's last stage, after detailed routing, repairs on extracted parasitics and reroutes the nets it touched
(`flow/final.tcl`), and then runs an ECO on the extracted final database (`flow/eco_final.tcl`) for the SRAM pins,
slow clock nets and the port registers' clocks. From an empty build folder the flow takes about three and a half
hours to GDS on this machine (stage times in the run records), and a whole sign-off run about an hour.
