#!/usr/bin/env python3
"""Structural check that no input of a memory kept through a core reset can switch between clock edges."""

# A core reset keeps the window, mask and count memories, so every register whose output reaches one of their
# inputs through logic must change only at a clock edge: it may have no asynchronous clear or set that is not
# held off in operation (test_mode and scan_en low). The synthesized netlist is read by Yosys against the kit's
# Liberty and walked from each input pin of those macros back to the registers that drive it.

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "netlist"))
import netlist_sim as sim  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib")
             for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
                          "RM_IHPSG13_2P_256x32_c2_bm_bist")]

# Memories whose contents a core reset keeps; the capture buffers and FFT delays are discarded by it
KEPT = [
    ("window", re.compile(r"^u_capture\.u_window\.u_macro$")),
    ("mask", re.compile(r"^u_mask\.u_limits\.u_macro$")),
    ("counts", re.compile(r"^u_persist\.gen_bank\[\d\]\.u_bank\.u_counts\.u_macro$")),
]
KEPT_COUNT = 10
OPERATION = {"test_mode": 0, "scan_en": 0}
CLOCK_PINS = re.compile(r"^[AB]_CLK$")


def fail(message):
    print(f"FAIL memory resets: {message}")
    sys.exit(1)


def liberty_cells(path):
    """Sequential cells with their clear and preset expressions, and the output functions of the rest."""
    sequential = {}
    functions = {}
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                sequential.setdefault(cell, [])
            found = re.match(r"\s*(clear|preset)\s*:\s*\"([^\"]*)\"", line)
            if found:
                sequential.setdefault(cell, []).append(found.group(2))
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin is not None:
                functions.setdefault(cell, {})[pin] = found.group(1)
    return sequential, functions


def evaluate(expression, values):
    """Three-valued value of a Liberty expression (None for unknown)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            result = None if value is None else 1 - value
        elif token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = values.get(token)
        while peek() == "'":
            take()
            result = None if result is None else 1 - result
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            other = primary()
            result = None if result is None or other is None else result ^ other
        return result

    def both():
        result = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            other = exclusive()
            result = 0 if 0 in (result, other) else (None if None in (result, other) else 1)
        return result

    def either():
        result = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            result = 1 if 1 in (result, other) else (None if None in (result, other) else 0)
        return result

    value = either()
    if position != len(tokens):
        raise ValueError(f"unparsed {expression}")
    return value


def read_netlist(netlist, top, work):
    """The netlist as Yosys JSON, with the kit's cells and macros as black boxes that know their pin directions."""
    out = os.path.join(work, "netlist.json")
    script = "; ".join([f"read_liberty -lib {STDCELL_LIB}"] + [f"read_liberty -lib {lib}" for lib in SRAM_LIBS]
                       + [f"read_verilog {netlist}", f"hierarchy -top {top}", f"write_json {out}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    with open(out) as text:
        return json.load(text)["modules"][top]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--top", default="desman_rtsa")
    parser.add_argument("--build", default="build/dft/memory_reset", help="folder for a netlist written here")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--fault", choices=["test_mode"],
                        help="demonstration: judge the netlist with test_mode high, as if the tester's reset path "
                             "were active in operation")
    args = parser.parse_args()
    if args.fault == "test_mode":
        OPERATION["test_mode"] = 1

    for path in [STDCELL_LIB] + SRAM_LIBS:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.build, exist_ok=True)
    try:
        args.netlist = sim.netlist(args.netlist, args.build)
    except sim.SimError as error:
        fail(str(error))
    sequential, functions = liberty_cells(STDCELL_LIB)
    if not sequential or not functions:
        fail(f"no cells read from {STDCELL_LIB}")

    with tempfile.TemporaryDirectory() as work:
        module = read_netlist(args.netlist, args.top, work)

    # Drivers of every bit
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    driver[bit] = ("cell", name)

    # Value of a bit in operation, with the test controls held low as the functional constraints hold them
    values = {}

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if isinstance(bit, str):
            return None
        if bit in values:
            return values[bit]
        values[bit] = None
        source = driver.get(bit)
        result = None
        if source is not None and source[0] == "port":
            result = OPERATION.get(source[1])
        elif source is not None:
            cell = cells[source[1]]
            if cell["type"] not in sequential:
                outputs = [pin for pin, bits in cell["connections"].items() if bit in bits]
                inputs = {pin: value(bits[0]) for pin, bits in cell["connections"].items()
                          if cell["port_directions"][pin] == "input" and len(bits) == 1}
                function = functions.get(cell["type"], {}).get(outputs[0])
                if function is not None:
                    result = evaluate(function, inputs)
        values[bit] = result
        return result

    def fan_in(bits):
        """Registers, ports and undriven bits that reach the given bits through logic alone."""
        registers, ports, undriven = set(), set(), 0
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is None:
                undriven += 1
            elif source[0] == "port":
                ports.add(source[1])
            else:
                cell = cells[source[1]]
                if cell["type"] in sequential:
                    registers.add(source[1])
                elif not any(re.fullmatch(r"[01]", function) for function in functions.get(cell["type"], {}).values()):
                    for pin, pin_bits in cell["connections"].items():
                        if cell["port_directions"][pin] == "input":
                            stack.extend(pin_bits)
        return registers, ports, undriven

    # The kept macros
    kept = []
    for name, cell in cells.items():
        for kind, pattern in KEPT:
            if pattern.match(name):
                kept.append((kind, name))
    if len(kept) != KEPT_COUNT:
        fail(f"found {len(kept)} kept memories, expected {KEPT_COUNT}: {sorted(name for _, name in kept)}")

    lines = []
    findings = []
    total_registers = set()
    for kind, name in sorted(kept, key=lambda item: item[1]):
        cell = cells[name]
        bits = []
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and not CLOCK_PINS.match(pin):
                bits.extend(pin_bits)
        registers, ports, undriven = fan_in(bits)
        if not bits or not registers:
            findings.append(f"{name}: no input bits or no registers found")
        if undriven:
            findings.append(f"{name}: {undriven} input bits have no driver")
        for port in sorted(ports):
            findings.append(f"{name}: port {port} reaches an input through logic")
        offenders = []
        for register in sorted(registers):
            reg_cell = cells[register]
            pins = {pin: value(bits[0]) for pin, bits in reg_cell["connections"].items()
                    if reg_cell["port_directions"][pin] == "input" and len(bits) == 1}
            for expression in sequential[reg_cell["type"]]:
                if evaluate(expression, pins) != 0:
                    names = set(re.findall(r"[A-Za-z_]\w*", expression))
                    pin_bits = [bit for pin in names for bit in reg_cell["connections"].get(pin, [])]
                    sources, source_ports, _ = fan_in(pin_bits)
                    origin = ", ".join(sorted(source_ports) + sorted(sources)) or "no driver"
                    offenders.append(f"{register} ({reg_cell['type']}) {expression} from {origin}")
        total_registers |= registers
        lines.append(f"{kind:6s} {name}: {len(bits)} input bits, {len(registers)} registers, "
                     f"{len(offenders)} with an asynchronous clear or set in operation")
        findings += [f"{name}: {offender}" for offender in offenders]

    summary = (f"{len(kept)} memories, {len(total_registers)} registers in the logic before their inputs, "
               f"{len(findings)} findings")
    text = "\n".join([f"memory resets of {args.netlist}"] + lines + [f"FINDING {item}" for item in findings]
                     + [summary]) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write(text)
    print(text, end="")
    if findings:
        fail(summary)
    print(f"PASS memory resets: {summary}")


if __name__ == "__main__":
    main()
