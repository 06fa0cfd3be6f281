#!/usr/bin/env python3
"""Stricter antenna reading of a GDS with the kit's antenna deck.

The kit's deck takes a net as protected when any diffusion is joined to it, even by a metal above the layer being
counted. The run-time copy made here counts diffusion (a driver or a diode) only where the metal up to that layer
joins it. Any marker fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Edits to the kit's deck, each of which must match exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(pdk, out):
    source = os.path.join(pdk, DECK)
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"FAIL probe: the kit's antenna deck has {text.count(old)} matches of '{old}', expected 1")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(source)}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL probe: the kit's antenna deck sets script_dir {count} times, expected 1")
    with open(out, "w") as handle:
        handle.write(text)


# The cumulative ratio that each metal rule compares with its limit
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def markers(report):
    """(rule, ratio or None, place) of every marker in a KLayout report database."""
    found = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        place = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.match(r"\[#(\w+)\]\s*float:\s*([-+0-9.eE]+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon:") and not place:
                place = text.split("(")[1].split(";")[0]
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        if rule.startswith("Ant.b_") or rule.startswith("Ant.e_"):
            ratio = values.get(CUMULATIVE.get(layer, ""))
        else:
            ratio = max((number for tag, number in values.items() if "ratio" in tag), default=None)
        found.append((rule, ratio, place))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="desman_rtsa")
    parser.add_argument("--out", required=True, help="folder for the deck, the report and the summary")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--report", help="summarize this report database instead of running the deck")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    report = args.report
    if report is None:
        if not os.path.isfile(args.gds):
            sys.exit(f"FAIL probe: no GDS {args.gds}")
        deck = os.path.join(args.out, "antenna_strict.drc")
        strict_deck(args.pdk, deck)
        # The deck takes a relative report path from the GDS's folder
        report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(args.out, "antenna_strict.log"), "w") as log:
            result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                                     "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.isfile(report):
            sys.exit(f"FAIL probe: klayout stopped with exit code {result.returncode} and no report")

    found = markers(report)
    lines = [f"# Stricter antenna reading of {args.gds} ({report})"]
    for rule in sorted(set(rule for rule, ratio, place in found)):
        ratios = [(ratio, place) for name, ratio, place in found if name == rule and ratio is not None]
        worst = max(ratios) if ratios else None
        lines.append(f"{rule:<16} {sum(name == rule for name, ratio, place in found):5d} markers, highest ratio "
                     + (f"{worst[0]:.1f} at ({worst[1]})" if worst else "not given"))
    unread = [rule for rule, ratio, place in found if ratio is None]
    if unread:
        lines.append(f"FAIL probe: {len(unread)} markers without a readable ratio, e.g. {unread[0]}")
    if found:
        lines.append(f"FAIL probe: {len(found)} markers")
    else:
        lines.append("PASS probe: no gate over the limits")
    with open(os.path.join(args.out, "antenna_strict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
