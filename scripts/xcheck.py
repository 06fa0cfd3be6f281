#!/usr/bin/env python3
"""Four-state reset check of a desman_rtsa netlist in Icarus."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "netlist"))
import netlist_sim as sim  # noqa: E402

NAME = "xcheck"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--build", default="build/dft/xcheck", help="folder for models, logs and images")
    parser.add_argument("--fault", choices=["no_reset", "x_input"],
                        help="demonstration: resets left unknown and never released, or ahb_hsel and ahb_htrans "
                             "left unknown")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    netlist = sim.netlist(args.netlist, args.build)
    bench = os.path.join(sim.HERE, "xcheck_tb.sv")
    sim.dut_ports(netlist, "desman_rtsa", os.path.join(args.build, "dut_ports.vh"), bench)
    sources = sim.combinational_models(args.build) + sim.SRAM_MODELS
    sources += [netlist, bench]
    plusargs = [f"+fault={args.fault}"] if args.fault else []
    output, compile_time, run_time = sim.icarus(sources, "xcheck_tb", args.build, "xcheck", plusargs=plusargs,
                                                includes=[args.build])
    print(output, end="")
    print(f"icarus: compile {compile_time:.0f} s, run {run_time:.0f} s")

    samples = re.search(r"^samples: (\d+) clk_core, (\d+) hclk", output, re.M)
    if not samples or not re.search(r"^done$", output, re.M):
        return sim.verdict(NAME, False, "the simulation did not finish")
    core_samples, bus_samples = (int(value) for value in samples.groups())
    if not core_samples or not bus_samples:
        return sim.verdict(NAME, False, "no outputs were sampled")
    unknown = re.findall(r"^unknown: (\w+) in (\d+) samples", output, re.M)
    if unknown:
        return sim.verdict(NAME, False, "unknown after reset: " + ", ".join(f"{name} ({count} samples)"
                                                                          for name, count in unknown))
    return sim.verdict(NAME, True, f"no control output unknown in {core_samples} clk_core and {bus_samples} hclk "
                       "cycles after reset")

if __name__ == "__main__":
    sim.main_guard(NAME, main)
