# Hand-off views of one revision, read back with the tools and held against the database they came from.
# Runs in openroad -python. Any finding fails, and so does a view that is missing or that a tool can't read.
#
# The check must fail on a bad view: --fault truncated_liberty cuts one Liberty file in half, and
# --fault missing_spef leaves out the typical SPEF, each in a copy of the views. 'make views-faults' runs both.
# --fault missing_antenna strips the antenna figures from the first input pin of the LEF that has a gate area.

import argparse
import concurrent.futures
import filecmp
import os
import re
import shutil
import subprocess
import sys

import odb

# Kit corners (volts, degrees C) and the capacitance scale of their SPEF
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

# The model's arcs against the block's own timing, and the hand-off constraints' port slack against the block's
# own constraints (ns)
ARC_TOLERANCE = 0.010
PORT_TOLERANCE = 0.010

# The LEF's antenna figures against the database (um2), absolute or relative, whichever is larger. The LEF
# rounds to 0.0001 um2.
ANTENNA_TOLERANCE = 0.001
ANTENNA_RELATIVE = 0.001

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOOL_TIMEOUT = 1800

# Commands and names that would tie a hand-off SDC to a file or to this machine
SDC_FORBIDDEN = re.compile(r"(^|[;\[])\s*(source|read_\w+|open|exec|file|glob|load|package|cd)\b|::env|\$env|"
                           r"[\w.-]*/[\w./-]*\.(sdc|tcl|lib|v|spef|lef|odb|gds)\b|(^|\s)(/|\./|\.\./|~/)\w", re.M)

findings = []
lines = []


def finding(view, text):
    findings.append(f"FAIL {view}: {text}")


def note(text):
    lines.append(text)


def plain(name):
    return name.replace("\\", "")


def compare_ports(view, found, wanted):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    if missing:
        finding(view, f"{len(missing)} ports missing, e.g. {', '.join(missing[:4])}")
    if extra:
        finding(view, f"{len(extra)} pins that are no port, e.g. {', '.join(extra[:4])}")
    if turned:
        finding(view, f"{len(turned)} pins in the wrong direction, e.g. "
                      + ", ".join(f"{name} {found[name]} for {wanted[name]}" for name in turned[:4]))


def file_size(path):
    size = os.path.getsize(path)
    return f"{size / 1e6:.2f} MB" if size >= 1e5 else f"{size / 1e3:.1f} kB"


def run_tool(view, command, env=None):
    """Output lines of a tool run, or None after a finding when it failed or timed out."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TOOL_TIMEOUT,
                                env=dict(os.environ, **(env or {})))
    except subprocess.TimeoutExpired:
        finding(view, f"{command[0]} did not finish in {TOOL_TIMEOUT} s")
        return None
    output = (result.stdout + result.stderr).splitlines()
    if result.returncode:
        messages = [line for line in output if re.search(r"error|warning", line, re.I)] or output[-3:]
        finding(view, f"{command[0]} stopped with exit code {result.returncode}: {'; '.join(messages[:3])}")
        return None
    return output


# Database
def database_figures(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    signals, supplies, straps, antenna = {}, {}, {}, {}
    for term in block.getBTerms():
        name = plain(term.getName())
        if term.getSigType() in ("POWER", "GROUND"):
            supplies[name] = term.getSigType()
        else:
            signals[name] = term.getIoType()
            antenna[name] = net_antenna(term, units)
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            count = 0
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and box.getDY() > box.getDX():
                        count += 1
            straps[net.getName()] = count
    die = block.getDieArea()
    return block.getName(), signals, supplies, straps, (die.dx() / units, die.dy() / units), antenna


def union_area(rects):
    """Area covered by rectangles that may overlap, on a grid of their own edges."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and rect[2] >= right and rect[1] <= bottom and rect[3] >= top for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def net_antenna(term, units):
    """Gate and diffusion area on the port's net, and its metal and cut area by layer (um2)."""
    net = term.getNet()
    pin_layer = term.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    figures = {"direction": term.getIoType(), "layer": pin_layer, "GATE": 0.0, "DIFF": 0.0}
    for iterm in net.getITerms():
        master_term = iterm.getMTerm()
        if master_term.hasDefaultAntennaModel():
            figures["GATE"] += max([area for area, _ in master_term.getDefaultAntennaModel().getGateArea()] or [0.0])
        figures["DIFF"] += max([area for area, _ in master_term.getDiffArea()] or [0.0])

    shapes = {}
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.setdefault(box.getTechLayer(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = net.getWire()
    if wire:
        iterator, path, item = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(item):
                shape = item.shape
                if not shape.isVia():
                    shapes.setdefault(shape.getTechLayer(), []).append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    shapes.setdefault(box.getTechLayer(), []).append(
                        (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for layer, rects in shapes.items():
        kind = {"ROUTING": "METAL", "CUT": "CUT"}.get(layer.getType())
        if kind:
            figures[(kind, layer.getName())] = union_area(rects) / units ** 2
    return figures


def kit_views(corners):
    """Technology LEF and each corner's libraries, as flow/config.tcl gives them."""
    script = ("source flow/config.tcl\nputs \"tech $tech_lef\"\n"
              + "".join(f"puts \"corner {corner} $cell_lib({corner}) [macro_libs {corner}]\"\n" for corner in corners))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        finding("kit", f"flow/config.tcl does not give the kit's views: {result.stderr.strip()[:200]}")
        return None, {}
    tech, libraries = None, {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "tech":
            tech = words[1]
        elif words[0] == "corner":
            libraries[words[1]] = words[2:]
    missing = [path for path in [tech] + [lib for libs in libraries.values() for lib in libs] if not os.path.isfile(path)]
    if missing:
        finding("kit", f"{len(missing)} kit files missing, e.g. {missing[0]}")
    return tech, libraries


# GDS, read by KLayout
GDS_SCRIPT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, box.left, box.bottom, box.right, box.top)
"""


def check_gds(path, source, python, top, die):
    if not filecmp.cmp(source, path, shallow=False):
        finding("gds", f"not a copy of {source}")
    output = run_tool("gds", [python, "-c", GDS_SCRIPT, path])
    if output is None:
        return
    tops = {}
    for line in output:
        words = line.split()
        if words and words[0] == "top":
            tops[words[1]] = [float(value) for value in words[2:6]]
    if list(tops) != [top]:
        finding("gds", f"top cells {sorted(tops)}, not {top} alone")
        return
    left, bottom, right, upper = tops[top]
    if left < -0.001 or bottom < -0.001 or right > die[0] + 0.001 or upper > die[1] + 0.001:
        finding("gds", f"{top} spans {left} {bottom} {right} {upper} um, beyond the die")
    note(f"gds: top cell {top}, {right - left:.2f} x {upper - bottom:.2f} um, a copy of the database's stream-out")


# LEF abstract, read by OpenROAD with the kit's technology LEF
LEF_SCRIPT = """
read_lef {tech}
read_lef {lef}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "lef: none"
  exit
}}
proc box_line {{kind name box}} {{
  global units
  puts "lef: $kind $name [[$box getTechLayer] getName] [expr {{[$box xMin] / double($units)}}]\\
    [expr {{[$box yMin] / double($units)}}] [expr {{[$box xMax] / double($units)}}] [expr {{[$box yMax] / double($units)}}]"
}}
puts "lef: master [$master getType] [expr {{[$master getWidth] / double($units)}}]\\
  [expr {{[$master getHeight] / double($units)}}]"
foreach term [$master getMTerms] {{
  puts "lef: term [$term getName] [$term getSigType] [$term getIoType]"
  foreach pin [$term getMPins] {{
    foreach box [$pin getGeometry] {{
      box_line pin [$term getName] $box
    }}
  }}
}}
foreach box [$master getObstructions] {{
  box_line obs - $box
}}
"""


def check_lef(path, folder, tech, top, signals, supplies, straps, die):
    script = os.path.join(folder, "lef.tcl")
    with open(script, "w") as out:
        out.write(LEF_SCRIPT.format(tech=tech, lef=os.path.abspath(path), top=top))
    output = run_tool("lef", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script])
    if output is None:
        return
    messages = [line for line in output if re.search(r"\b(WARNING|ERROR)\b", line) and "ODB-0227" not in line]
    if messages:
        finding("lef", f"OpenROAD reads it with messages: {'; '.join(messages[:3])}")
    master, terms, pins, obstructions = None, {}, {}, {}
    for line in output:
        words = line.split()
        if not words or words[0] != "lef:":
            continue
        if words[1] == "none":
            finding("lef", f"no MACRO {top} after reading it with the technology LEF")
            return
        if words[1] == "master":
            master = (words[2], float(words[3]), float(words[4]))
        elif words[1] == "term":
            terms[plain(words[2])] = (words[3], words[4])
        elif words[1] == "pin":
            pins.setdefault(plain(words[2]), []).append((words[3], *map(float, words[4:8])))
        elif words[1] == "obs":
            obstructions.setdefault(words[3], []).append(tuple(map(float, words[4:8])))
    if master is None:
        finding("lef", "OpenROAD printed no master")
        return
    if master[0] != "BLOCK" or abs(master[1] - die[0]) > 0.001 or abs(master[2] - die[1]) > 0.001:
        finding("lef", f"{master[0]} of {master[1]} x {master[2]} um, the die is a BLOCK of {die[0]} x {die[1]} um")

    signal_terms = {name: kind[1] for name, kind in terms.items() if kind[0] not in ("POWER", "GROUND")}
    compare_ports("lef", signal_terms, signals)
    supply_terms = {name: kind[0] for name, kind in terms.items() if kind[0] in ("POWER", "GROUND")}
    if supply_terms != supplies:
        finding("lef", f"supply pins {supply_terms}, the database has {supplies}")
    empty = sorted(name for name in terms if name not in pins)
    if empty:
        finding("lef", f"{len(empty)} pins without a shape, e.g. {', '.join(empty[:4])}")

    pin_layers = sorted({shape[0] for name in signal_terms for shape in pins.get(name, [])})
    off_edge = sorted(name for name in signal_terms for shape in pins.get(name, [])
                      if min(shape[1], shape[2], die[0] - shape[3], die[1] - shape[4]) > 0.001)
    if off_edge:
        finding("lef", f"{len(off_edge)} signal pin shapes off the outline's edge, e.g. {off_edge[0]}")
    if set(pin_layers) - set(SIGNAL_LAYERS[1:]):
        finding("lef", f"signal pins on {pin_layers}, the chip routes to Metal2 to Metal5")
    for name in supply_terms:
        layers = sorted({shape[0] for shape in pins.get(name, [])})
        full = [shape for shape in pins.get(name, []) if shape[2] <= 0.001 and shape[4] >= die[1] - 0.001]
        if layers != ["TopMetal1"]:
            finding("lef", f"supply pin {name} on {layers}, not on TopMetal1 alone")
        if len(full) != straps.get(name):
            finding("lef", f"supply pin {name} has {len(full)} full-height shapes, the database "
                           f"{straps.get(name)} TopMetal1 straps")
    if sorted(obstructions) != SIGNAL_LAYERS:
        finding("lef", f"obstructions on {sorted(obstructions)}, not on {' '.join(SIGNAL_LAYERS)}")
    for layer, boxes in obstructions.items():
        if not any(box[0] <= 0.001 and box[1] <= 0.001 and box[2] >= die[0] - 0.001 and box[3] >= die[1] - 0.001
                   for box in boxes):
            finding("lef", f"the obstruction on {layer} leaves part of the block open")
    used = {shape[0] for shapes in pins.values() for shape in shapes} | set(obstructions)
    if "TopMetal2" in used:
        finding("lef", "TopMetal2 is used, and the chip's straps need it free")
    note(f"lef: {master[1]:.2f} x {master[2]:.2f} um, {len(signal_terms)} signal pins on {' '.join(pin_layers)}, "
         + ", ".join(f"{name} {sum(1 for shape in pins.get(name, []) if shape[0] == 'TopMetal1')} TopMetal1 straps"
                     for name in sorted(supply_terms))
         + f", obstructions on {' '.join(sorted(obstructions))}")


# Antenna figures of the LEF's pins, read from its text, because odb gives scripts no partial areas
ANTENNA_STATEMENT = re.compile(r"^\s*ANTENNA(PARTIALMETAL|PARTIALCUT|DIFF|GATE)AREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;")


def lef_antenna(path):
    pins, pin = {}, None
    with open(path) as text:
        for line in text:
            start = re.match(r"^\s*PIN\s+(\S+)", line)
            if start:
                pin = pins.setdefault(plain(start.group(1)), {"model": None, "unlayered": 0})
            elif pin is None:
                continue
            elif re.match(r"^\s*END\s", line) and not re.match(r"^\s*END\s*$", line):
                pin = None
            elif re.match(r"^\s*ANTENNAMODEL\s+(\S+)", line):
                pin["model"] = line.split()[1]
            else:
                statement = ANTENNA_STATEMENT.match(line)
                if not statement:
                    continue
                kind, area, layer = statement.groups()
                if layer is None:
                    pin["unlayered"] += 1
                    continue
                key = {"PARTIALMETAL": "METAL", "PARTIALCUT": "CUT"}.get(kind)
                if key:
                    pin[(key, layer)] = float(area)
                else:
                    pin[kind] = float(area)
                    pin[kind + " layer"] = layer
                    pin[kind + " model"] = pin["model"]
    return pins


def check_antenna(path, antenna):
    pins = lef_antenna(path)
    lacking, differing, unread = [], [], []
    for name, wanted in sorted(antenna.items()):
        found = pins.get(name, {})
        direction = wanted["direction"].lower()
        needs = ["PARTIALMETAL"]
        if direction == "input" and wanted["GATE"]:
            needs.append("GATE")
        if direction == "output":
            needs.append("DIFF")
        if not wanted["GATE"] and not wanted["DIFF"]:
            unread.append(name)
        present = {"PARTIALMETAL": any(isinstance(key, tuple) and key[0] == "METAL" for key in found),
                   "GATE": "GATE" in found, "DIFF": "DIFF" in found}
        missing = [kind for kind in needs if not present[kind]]
        if missing:
            lacking.append(f"{name} ({direction}, no {' or '.join(f'ANTENNA{kind}AREA' for kind in missing)})")
            continue
        if found.get("unlayered"):
            differing.append(f"{name}: {found['unlayered']} statements without LAYER")
        if "GATE" in found and found.get("GATE model") != "OXIDE1":
            differing.append(f"{name}: ANTENNAGATEAREA under model {found.get('GATE model')}, not OXIDE1")
        for kind in ("GATE", "DIFF"):
            if kind in found and found[kind + " layer"] != wanted["layer"]:
                differing.append(f"{name}: ANTENNA{kind}AREA on {found[kind + ' layer']}, the pin is on "
                                 f"{wanted['layer']}")
        figures = {key for key in set(found) | set(wanted) if isinstance(key, tuple) or key in ("GATE", "DIFF")}
        for key in sorted(figures, key=str):
            mine, theirs = wanted.get(key, 0.0), found.get(key, 0.0)
            if abs(theirs - mine) > max(ANTENNA_TOLERANCE, ANTENNA_RELATIVE * mine):
                label = " ".join(key) if isinstance(key, tuple) else key
                differing.append(f"{name} {label}: LEF {theirs:.4f}, database {mine:.4f} um2")
    if lacking:
        finding("antenna", f"{len(lacking)} signal pins without antenna figures, e.g. {', '.join(lacking[:3])}")
    if differing:
        finding("antenna", f"{len(differing)} figures differ from the database, e.g. {'; '.join(differing[:3])}")

    given = {kind: [(pin[kind], name) for name, pin in pins.items() if kind in pin] for kind in ("GATE", "DIFF")}
    metal = [(area, name, key[1]) for name, pin in pins.items() for key, area in pin.items()
             if isinstance(key, tuple) and key[0] == "METAL"]
    largest_gate = max(given["GATE"], default=(0.0, "none"))
    largest_diff = max(given["DIFF"], default=(0.0, "none"))
    largest_metal = max(metal, default=(0.0, "none", "none"))
    note(f"antenna: {len(given['GATE'])} pins with gate area (largest {largest_gate[0]:.4f} um2, {largest_gate[1]}), "
         f"{len(given['DIFF'])} with diffusion area (largest {largest_diff[0]:.4f} um2, {largest_diff[1]}), largest "
         f"partial metal {largest_metal[0]:.4f} um2 ({largest_metal[1]}, {largest_metal[2]}), tolerance "
         f"{ANTENNA_TOLERANCE} um2 or {ANTENNA_RELATIVE:.1%}")
    if unread:
        note(f"antenna: {len(unread)} inputs reach no gate and no diffusion in the block and carry metal area alone: "
             f"{' '.join(unread)}")


# Liberty, parsed here for its content; OpenSTA reads each file in the model sessions below
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_groups(path):
    """The file as nested groups: (kind, arguments, attributes, subgroups)."""
    with open(path) as text:
        tokens = [token for token in TOKEN.findall(text.read()) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                groups.append((name, arguments) + group_body())
                position += 1
            else:
                attributes.setdefault(name, arguments)
                if tokens[position] == ";":
                    position += 1
        return attributes, groups

    tokens.append("}")
    attributes, groups = group_body()
    if position != len(tokens) - 1:
        raise IndexError
    return groups


def numbers(values):
    return [float(number) for text in values for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def check_liberty(view, corner, path, top, signals, supplies, clocks, die):
    try:
        groups = liberty_groups(path)
    except IndexError:
        finding(view, "the file ends inside a group or carries text after the library")
        return None
    if len(groups) != 1 or groups[0][0] != "library":
        finding(view, "not one library group")
        return None
    library = groups[0]
    volts, celsius = CORNER_CONDITIONS[corner]
    given = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
    if abs(given[0] - volts) > 1e-3 or abs(given[1] - celsius) > 1e-3:
        finding(view, f"written at {given[0]} V and {given[1]} C, the corner is {volts} V and {celsius} C")
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [[top]]:
        finding(view, f"cells {[cell[1] for cell in cells]}, not {top} alone")
        return None
    cell = cells[0]

    pins, arcs, tree = {}, {}, {}
    clock_to_output = 0.0
    members = [group for group in cell[3] if group[0] == "pin"]
    for bus in (group for group in cell[3] if group[0] == "bus"):
        members += [group for group in bus[3] if group[0] == "pin"]
    for pin in members:
        name = plain(pin[1][0])
        pins[name] = pin[2].get("direction", "none").upper()
        for timing in (group for group in pin[3] if group[0] == "timing"):
            related = plain(timing[2].get("related_pin", ""))
            kind = timing[2].get("timing_type", "combinational")
            arcs[(related, kind)] = arcs.get((related, kind), 0) + 1
            # The lightest load of each table
            values = [numbers(table[2].get("values", []))[0] for table in timing[3]
                      if table[0] in ("cell_rise", "cell_fall") and numbers(table[2].get("values", []))]
            if kind in ("rising_edge", "falling_edge"):
                clock_to_output = max([clock_to_output] + values)
            if kind.endswith("clock_tree_path") and values:
                tree[(name, kind.split("_")[0])] = max(values)
        if pin[2].get("clock") == "true":
            pins[name] += " clock"
    supply_pins = {plain(group[1][0]): group[2].get("pg_type") for group in cell[3] if group[0] == "pg_pin"}
    wanted = {name: f"primary_{'power' if kind == 'POWER' else 'ground'}" for name, kind in supplies.items()}
    if supply_pins != wanted:
        finding(view, f"supply pins {supply_pins}, the database has {wanted}")
    with open(path) as text:
        voltage_map = re.findall(r"voltage_map\((\w+),\s*([-\d.]+)\)", text.read())
    voltages = {name: float(level) for name, level in voltage_map}
    wanted = {name: volts if kind == "POWER" else 0.0 for name, kind in supplies.items()}
    if voltages != wanted:
        finding(view, f"voltage map {voltages}, wanted {wanted}")
    compare_ports(view, {name: direction.split()[0] for name, direction in pins.items()}, signals)
    area = float(cell[2].get("area", 0))
    if abs(area - die[0] * die[1]) > 1.0:
        finding(view, f"area {area:.0f} um2, the outline is {die[0] * die[1]:.0f} um2")
    for clock in clocks:
        if "clock" not in pins.get(clock, ""):
            finding(view, f"clock port {clock} is not marked as a clock")
        if not any(related == clock and count for (related, _), count in arcs.items()):
            finding(view, f"no timing arc is related to clock {clock}")
    checks = sum(count for (_, kind), count in arcs.items() if kind.startswith(("setup", "hold")))
    outputs = sum(count for (_, kind), count in arcs.items() if kind in ("rising_edge", "falling_edge"))
    note(f"{view}: {len(pins)} pins, {checks} setup and hold arcs, {outputs} clock-to-output arcs, "
         f"slowest clock-to-output {clock_to_output:.3f} ns at the lightest load")
    return clock_to_output, tree


# Verilog netlist, parsed here for its ports; OpenSTA links it in the block sessions below
def netlist_ports(path, top):
    with open(path) as text:
        netlist = text.read()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        return None, 0, 0
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", module.group(1), re.M)
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", netlist, re.M))
    instances = len(re.findall(r"^\s*[A-Za-z]\w*\s+(?:\\\S+|\w+)\s*\(", module.group(1), re.M))
    return declared, fill, instances


def check_verilog(path, top, signals, supplies):
    declared, fill, instances = netlist_ports(path, top)
    if declared is None:
        finding("verilog", f"no module {top}")
        return {}
    bits = {}
    buses = {}
    for direction, high, low, name in declared:
        name = plain(name)
        members = [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
            if high else [name]
        buses[name] = (direction, high, low, members)
        for member in members:
            bits[member] = direction.upper()
    powered = sorted(set(bits) & set(supplies))
    if powered:
        finding("verilog", f"supply ports {', '.join(powered)} in the netlist")
    compare_ports("verilog", {name: direction for name, direction in bits.items() if name not in supplies}, signals)
    if fill:
        finding("verilog", f"{fill} fill cells in the netlist")
    note(f"verilog: {len(bits)} port bits, {instances} instances")
    return buses


# SPEF header, and its nets; OpenSTA reads the file in the block sessions below
def check_spef(corner, path, top):
    view = f"spef {corner}"
    nets, unit, design = 0, None, None
    with open(path) as text:
        for line in text:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*D_NET"):
                nets += 1
    if design != top:
        finding(view, f"design {design}, not {top}")
    if unit is None or abs(unit - CAPACITANCE_SCALE[corner]) > 1e-6:
        finding(view, f"capacitance unit {unit} pF, the corner wants {CAPACITANCE_SCALE[corner]}")
    if not nets:
        finding(view, "no net")
    note(f"{view}: {nets} nets, capacitance unit {unit} pF")


# Figures report: every scan chain traced from its input to its output, and every scan flop in a chain
def check_figures(path):
    with open(path) as text:
        report = text.read()
    chains = re.findall(r"^(\d+)\s+scan_in\[\d+\]\s+(.*)$", report, re.M)
    broken = [chain for chain, rest in chains if not rest.startswith("scan_out")]
    counted = re.search(r"^scan flops in chains (\d+), scan flops in the block (\d+)", report, re.M)
    if not chains or not counted:
        finding("figures", "no scan chain table")
    elif broken or counted.group(1) != counted.group(2):
        finding("figures", f"chains {', '.join(broken) or 'none'} broken, {counted.group(1)} of {counted.group(2)} "
                           f"scan flops in chains")
    else:
        note(f"figures: {len(chains)} scan chains traced, {counted.group(1)} scan flops")


# Hand-off SDC: it stands alone, states the clock latency, and gives each port its clock
def read_sdc_view(view, path, buses):
    with open(path) as text:
        sdc = text.read()
    body = "\n".join(line for line in sdc.splitlines() if not line.lstrip().startswith("#"))
    tied = sorted({match.group(0).strip() for match in SDC_FORBIDDEN.finditer(body)})
    if tied:
        finding(view, f"reads outside itself: {', '.join(tied[:4])}")
    latency = {}
    for clock, mean, early, late in re.findall(r"^#\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", sdc, re.M):
        latency[clock] = (float(mean), float(early), float(late))
    joined = body.replace("\\\n", " ")
    clocks = re.findall(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", joined, re.M)
    if not clocks:
        finding(view, "no clock on a port")
    missing = [clock for clock, _, _ in clocks if clock not in latency]
    if missing:
        finding(view, f"no latency stated for {', '.join(missing)}")

    def expand(names):
        return [bit for name in names.split() for bit in (buses[name][3] if name in buses else [name])]

    inputs, outputs, loads = {}, {}, {}
    for command, _, clock, ports in re.findall(
            r"^(set_input_delay|set_output_delay) (\S+) -clock (\S+) .*?\[get_ports \{([^}]*)\}\]", joined, re.M):
        for port in expand(ports):
            (inputs if command == "set_input_delay" else outputs)[port] = clock
    for load, ports in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", joined, re.M):
        for port in expand(ports):
            loads[port] = load
    unclocked = sorted(set(expand(" ".join(re.findall(r"^set_input_delay \S+ \[get_ports \{([^}]*)\}\]",
                                                        joined, re.M)))))
    return {"clocks": clocks, "latency": latency, "inputs": inputs, "outputs": outputs, "loads": loads,
            "unclocked": unclocked}


# Timing sessions in OpenSTA: the block from its netlist, SPEF and hand-off SDC, and its Liberty model on a top
# level of its own, each measured by flow/views_arcs.tcl
def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def flat(pairs):
    return [item for key in sorted(pairs) for item in (key, pairs[key])]


def write_wrapper(path, top, buses):
    names = list(buses)
    with open(path, "w") as out:
        out.write(f"module {top}_top ({', '.join(names)});\n")
        for name, (direction, high, low, _) in buses.items():
            out.write(f"  {direction} {'[' + high + ':' + low + '] ' if high else ''}{name};\n")
        out.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def session(case, side, settings, folder, arcs_script):
    path = os.path.join(folder, f"{case}_{side}.tcl")
    with open(path, "w") as out:
        out.write(settings)
    view = f"timing {case.replace('_', ' ')} {side}"
    output = run_tool(view, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", arcs_script],
                      {"ARCS_SETTINGS": path})
    return case, side, output


def parse_session(view, output):
    """slack, arc and worst lines; any other line is a message from a tool that read a view."""
    slack, arcs, worst, messages = {}, {}, {}, []
    for line in output:
        words = line.split()
        if not words:
            continue
        if words[0] != "arcs:":
            messages.append(line.strip())
        elif words[1] == "slack" and len(words) == 5:
            slack[words[2]] = (words[3], words[4])
        elif words[1] == "arc" and len(words) == 5:
            arcs[(words[2], words[3])] = words[4]
        elif words[1] == "worst" and len(words) == 4 and value(words[3]) is not None:
            worst[words[2]] = value(words[3])
        else:
            messages.append(line.strip())
    if messages:
        finding(view, f"{len(messages)} messages, e.g. {'; '.join(messages[:3])}")
    return slack, arcs, worst


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return number if abs(number) < 1e20 else None


def compare_arcs(case, block, model):
    """Largest difference of each kind, the arcs compared, and the ports where only the block is unconstrained."""
    worst = {"setup": 0.0, "hold": 0.0, "output": 0.0}
    compared, excepted = 0, []
    for key, text in sorted(block.items()):
        port, kind = key
        mine, theirs = value(text), value(model.get(key, "none"))
        if mine is None and theirs is None:
            continue
        if mine is None:
            excepted.append(port)
            continue
        if theirs is None:
            finding(f"liberty {case.replace('_', ' ')}", f"no {kind} arc for {port}, which the block times "
                                                          f"with slack {mine:.4f} ns")
            continue
        compared += 1
        difference = theirs - mine
        if abs(difference) > abs(worst[kind]):
            worst[kind] = difference
        if abs(difference) > ARC_TOLERANCE:
            finding(f"liberty {case.replace('_', ' ')}", f"{kind} of {port}: the model gives slack {theirs:.4f} ns, "
                                                          f"the block {mine:.4f} ns")
    return worst, compared, excepted


def compare_ports_slack(case, handed, reference_path):
    """Port slack under the hand-off SDC against the block's own constraints, written when the SDC was."""
    view = f"sdc {case.replace('_', ' ')}"
    if not os.path.isfile(reference_path):
        finding(view, f"no port slack of the block's own constraints in {reference_path}")
        return None, 0
    worst, compared = 0.0, 0
    with open(reference_path) as text:
        for line in text:
            port, *reference = line.split()
            if port not in handed:
                finding(view, f"port {port} is missing from the hand-off timing")
                continue
            for side, (mine, theirs) in zip(("max", "min"), zip(reference, handed[port])):
                mine, theirs = value(mine), value(theirs)
                if (mine is None) != (theirs is None):
                    finding(view, f"{port} ({side}) is constrained under one set of constraints only")
                    continue
                if mine is None:
                    continue
                compared += 1
                if abs(theirs - mine) > abs(worst):
                    worst = theirs - mine
                if abs(theirs - mine) > PORT_TOLERANCE:
                    finding(view, f"{port} {side} slack {theirs:.4f} ns, under the block's own constraints "
                                  f"{mine:.4f} ns")
    return worst, compared


def spoil(views, folder, fault, top):
    """A copy of the views, linked file by file, with one view spoiled."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in os.listdir(views):
        source = os.path.join(os.path.abspath(views), name)
        if name.startswith(top) or name == "work":
            os.symlink(source, os.path.join(folder, name))
    if fault == "truncated_liberty":
        victim = os.path.join(folder, f"{top}_func_fast.lib")
        os.remove(victim)
        with open(os.path.join(views, f"{top}_func_fast.lib")) as text:
            content = text.read()
        with open(victim, "w") as out:
            out.write(content[:len(content) // 2])
    elif fault == "missing_spef":
        os.remove(os.path.join(folder, f"{top}_typical.spef"))
    elif fault == "missing_antenna":
        victim = os.path.join(folder, f"{top}.lef")
        os.remove(victim)
        with open(os.path.join(views, f"{top}.lef")) as text:
            content = text.read()
        pin = re.search(r"^  PIN \S+\n    DIRECTION INPUT ;\n(?:(?!  END).*\n)*?    ANTENNAGATEAREA.*\n", content, re.M)
        stripped = re.sub(r"^\s*ANTENNA.*\n", "", pin.group(0), flags=re.M)
        with open(victim, "w") as out:
            out.write(content[:pin.start()] + stripped + content[pin.end():])
    return folder


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one revision.")
    parser.add_argument("--odb", required=True, help="final database the views were written from")
    parser.add_argument("--gds", required=True, help="the GDS that the views' copy was taken from")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=list(CORNER_CONDITIONS))
    parser.add_argument("--python", required=True, help="Python with the klayout module")
    parser.add_argument("--threads", type=int, default=4, help="OpenSTA sessions at a time, one thread each")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", choices=["truncated_liberty", "missing_spef", "missing_antenna"],
                        help="plant a bad view in a copy of the views; the check must then fail")
    args = parser.parse_args()

    top, signals, supplies, straps, die, antenna = database_figures(args.odb)
    views = args.views
    work = os.path.join(os.path.dirname(os.path.abspath(args.report)), "check")
    if args.fault:
        views = spoil(args.views, os.path.join(os.path.dirname(os.path.abspath(args.report)), f"{args.fault}_views"),
                      args.fault, top)
        work = os.path.join(os.path.dirname(os.path.abspath(args.report)), f"{args.fault}_check")
    os.makedirs(work, exist_ok=True)
    base = os.path.join(views, top)
    cases = [f"{mode}_{corner}" for mode in args.modes for corner in args.corners]
    note(f"# Hand-off views of {top}, revision {args.revision} (run {args.run})")
    note(f"database: {os.path.abspath(args.odb)}")
    if args.fault:
        note(f"planted fault: {args.fault}, in the copy {views}")
    note(f"ports: {len(signals)} signal, supply {' '.join(sorted(supplies))}")

    paths = {"gds": base + ".gds", "lef": base + ".lef", "verilog": base + ".v",
             "figures": os.path.join(args.views, "reports", "figures.txt")}
    for corner in args.corners:
        paths[f"spef {corner}"] = f"{base}_{corner}.spef"
    for case in cases:
        paths[f"sdc {case.replace('_', ' ')}"] = f"{base}_{case}.sdc"
        paths[f"liberty {case.replace('_', ' ')}"] = f"{base}_{case}.lib"
    missing = {view for view, path in paths.items() if not os.path.isfile(path) or not os.path.getsize(path)}
    for view in sorted(missing):
        finding(view, f"{paths[view]} is missing or empty")

    tech, libraries = kit_views(args.corners)
    if "gds" not in missing:
        check_gds(paths["gds"], args.gds, args.python, top, die)
    if "lef" not in missing and tech:
        check_lef(paths["lef"], work, tech, top, signals, supplies, straps, die)
    if "lef" not in missing:
        check_antenna(paths["lef"], antenna)
    buses = {}
    if "verilog" not in missing:
        buses = check_verilog(paths["verilog"], top, signals, supplies)
    for corner in args.corners:
        if f"spef {corner}" not in missing:
            check_spef(corner, paths[f"spef {corner}"], top)
    if "figures" not in missing:
        check_figures(paths["figures"])

    constraints, models = {}, {}
    for case in cases:
        mode, corner = case.split("_")
        name = case.replace("_", " ")
        if f"sdc {name}" not in missing and buses:
            constraints[case] = read_sdc_view(f"sdc {name}", paths[f"sdc {name}"], buses)
        if f"liberty {name}" not in missing:
            clocks = [clock for _, _, clock in constraints.get(case, {}).get("clocks", [])]
            models[case] = check_liberty(f"liberty {name}", corner, paths[f"liberty {name}"], top, signals, supplies,
                                         clocks, die)
    # A view written with several corners loaded takes the slow clock-to-output at every corner
    for mode in args.modes:
        ordered = [models.get(f"{mode}_{corner}") for corner in ("slow", "typical", "fast")]
        if None not in ordered and not ordered[0][0] > ordered[1][0] > ordered[2][0]:
            finding(f"liberty {mode}", "slowest clock-to-output is not ordered slow > typical > fast: "
                    + ", ".join(f"{model[0]:.3f}" for model in ordered))

    # Timing sessions, at most --threads at a time
    wrapper = os.path.join(work, f"{top}_top.v")
    if buses:
        write_wrapper(wrapper, top, buses)
    arcs_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_arcs.tcl")
    jobs = []
    for case, sdc in constraints.items():
        mode, corner = case.split("_")
        name = case.replace("_", " ")
        if {f"spef {corner}", f"liberty {name}"} & missing:
            continue
        ports = (f"set top {top}\nset inputs {tcl_list(flat(sdc['inputs']))}\n"
                 f"set outputs {tcl_list(flat(sdc['outputs']))}\n")
        block = (ports + f"set side block\nset liberty {tcl_list(libraries.get(corner, []))}\n"
                 f"set netlist {os.path.abspath(paths['verilog'])}\nset spef {os.path.abspath(paths[f'spef {corner}'])}\n"
                 f"set sdc {os.path.abspath(paths['sdc ' + name])}\n")
        model = (ports + f"set side model\nset model {os.path.abspath(paths['liberty ' + name])}\n"
                 f"set wrapper {wrapper}\nset clocks {tcl_list(item for clock in sdc['clocks'] for item in clock)}\n"
                 f"set loads {tcl_list(flat(sdc['loads']))}\n")
        jobs += [(case, "block", block), (case, "model", model)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for case, side, output in pool.map(lambda job: session(*job, work, arcs_script), jobs):
            if output is not None:
                results[(case, side)] = parse_session(f"timing {case.replace('_', ' ')} {side}", output)

    note("")
    note("Clock latency after the clock ports (ns): mean, early and late arrival at the registers as the hand-off")
    note("constraints state it, and the model's clock tree paths (earliest and latest register)")
    note(f"{'mode':<6} {'corner':<8} {'clock':<9} {'mean':>7} {'early':>7} {'late':>7} {'tree min':>9} {'tree max':>9}")
    for case, sdc in constraints.items():
        mode, corner = case.split("_")
        tree = models[case][1] if models.get(case) else {}
        for clock, (mean, early, late) in sdc["latency"].items():
            note(f"{mode:<6} {corner:<8} {clock:<9} {mean:7.3f} {early:7.3f} {late:7.3f} "
                 f"{tree.get((clock, 'min'), float('nan')):9.3f} {tree.get((clock, 'max'), float('nan')):9.3f}")

    note("")
    note(f"Block timing under the hand-off constraints, and the hand-off constraints' port slack against the block's")
    note(f"own constraints (ns, tolerance {PORT_TOLERANCE})")
    note(f"{'mode':<6} {'corner':<8} {'setup':>8} {'hold':>8} {'slacks':>7} {'largest difference':>19}")
    for case in constraints:
        if (case, "block") not in results:
            continue
        slack, _, worst = results[(case, "block")]
        difference, compared = compare_ports_slack(case, slack, os.path.join(views, "work", f"{case}_ports.txt"))
        mode, corner = case.split("_")
        note(f"{mode:<6} {corner:<8} {worst.get('setup', float('nan')):8.3f} {worst.get('hold', float('nan')):8.3f} "
             f"{compared:7d} {difference if difference is not None else float('nan'):19.4f}")

    note("")
    note(f"Liberty model against the block's own timing, by port (ns, tolerance {ARC_TOLERANCE}): largest difference")
    note(f"{'mode':<6} {'corner':<8} {'arcs':>5} {'setup':>8} {'hold':>8} {'output':>8}")
    excepted, unclocked = {}, {}
    for case, sdc in constraints.items():
        if (case, "block") not in results or (case, "model") not in results:
            finding(f"timing {case.replace('_', ' ')}", "no comparison of the model with the block")
            continue
        worst, compared, only_model = compare_arcs(case, results[(case, "block")][1], results[(case, "model")][1])
        if not compared:
            finding(f"timing {case.replace('_', ' ')}", "no arc compared")
        mode, corner = case.split("_")
        note(f"{mode:<6} {corner:<8} {compared:5d} {worst['setup']:8.4f} {worst['hold']:8.4f} {worst['output']:8.4f}")
        for port in only_model:
            excepted.setdefault(mode, set()).add(re.sub(r"\[\d+\]$", "", port))
        for port in sdc["unclocked"]:
            unclocked.setdefault(mode, set()).add(re.sub(r"\[\d+\]$", "", port))
    for mode, ports in sorted(excepted.items()):
        note(f"not compared in {mode}: {', '.join(sorted(ports))}, which the block's exceptions leave untimed and "
             f"the model times")
    for mode, ports in sorted(unclocked.items()):
        note(f"not compared in {mode}: {', '.join(sorted(ports))}, whose input delay names no clock")

    note("")
    note(f"{'view':<22} {'size':>10}  file")
    for view, path in paths.items():
        if view not in missing:
            note(f"{view:<22} {file_size(path):>10}  {path}")
    note("")
    lines.extend(findings)
    lines.append(f"CHECK VIEWS {'FAIL' if findings else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if findings else 0


sys.exit(main())
