#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# The kit's antenna deck, with a diode counted only from the metal that
# joins it, on a chip GDS
# ============================================================================

"""Run a strict copy of the kit's antenna.drc on a GDS and judge its report.

The kit's deck takes a net as protected at every metal layer once a diode
lies anywhere on it, so a diode or a driver that only a higher metal joins
protects the gate below. The copy, written at run time from the kit's deck
into OUTDIR, counts a layer's metal as protected only where a diode of
more than 0.16 um2 is joined to the gate by that layer and those below it,
and it judges every gate against the limit without a diode. The metal and
gates inside macros and pad cells are read with the rest, which the flow's
antenna check does not see.

A gate on a metal rule (Ant.b) counts as a fault where its cumulative
ratio at that layer exceeds ACCEPT (220, against the technology LEF's 200:
the strict copy's own estimate lets a ratio up to 220 stand). A marker of
any other rule, and one whose ratio the report does not give, counts as a
fault. Every marker is printed with its place, its rule and
its ratio. The check fails on a fault, on a substitution that no longer
matches the kit's deck, on a deck that does not finish or leaves no report,
and on a report without its items.

Usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
ACCEPT = 220.0
TIMEOUT = 3 * 3600

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The substitutions, each of which must match the kit's deck.
SUBSTITUTIONS = [
    # No net-wide diode flag: every gate is judged against the limit
    # without a diode.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's evaluation also sees the diodes joined by that stage.
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # A layer's metal counts unless such a diode is joined at that stage.
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    # The rule files are read from the kit's folder.
    (r"(?m)^ *script_dir = .*$", f"  script_dir = '{DECK_DIR}'"),
]


def strict_deck(folder):
    kit = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(kit):
        sys.exit(f"antenna_strict: FAIL: no deck {kit}")
    text = open(kit).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda _match, new=replacement: new, text)
        if count == 0:
            sys.exit(f"antenna_strict: FAIL: '{pattern}' no longer matches the kit's antenna.drc")
    path = os.path.join(folder, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Each metal rule's cumulative ratio, by its value in the report or as the
# sum of the layers' own ratios.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OWN = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
CUMULATIVE = {metal: (SUMS[index], OWN[:index + 1]) for index, metal in enumerate(METALS)}

NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def judge(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("the report has no items section")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in values for x, y in NUMBER_PAIR.findall(text)
                  if text.startswith(("polygon", "box", "edge"))]
        if not rule or not points:
            raise ValueError(f"an item without a rule or a place: {' '.join(values)[:80]}")
        named = {}
        for text in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                named[match.group(1)] = float(match.group(2))
        ratios = []
        layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
        if layer in CUMULATIVE:
            key, parts = CUMULATIVE[layer]
            if key in named:
                ratios.append(named[key])
            elif all(part in named for part in parts):
                ratios.append(sum(named[part] for part in parts))
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        found.append((rule, x, y, ratios, " ".join(values)))
    return found


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, topcell, folder = sys.argv[1:4]
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        sys.exit(f"antenna_strict: FAIL: no GDS {gds}")
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    deck = strict_deck(folder)
    report = os.path.join(folder, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={topcell}", "-rd", f"report={report}", "-rd", f"threads={threads}",
               "-rd", f"log={os.path.join(folder, 'antenna.log')}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"antenna_strict: FAIL: the deck did not finish in {TIMEOUT} s")
    with open(os.path.join(folder, "antenna.out"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(report):
        sys.exit(f"antenna_strict: FAIL: the deck stopped (status {result.returncode}) "
                 f"or wrote no report; see {folder}/antenna.out")
    try:
        markers = judge(report)
    except (ValueError, ElementTree.ParseError) as problem:
        sys.exit(f"antenna_strict: FAIL: {report}: {problem}")
    faults = 0
    for rule, x, y, ratios, text in sorted(markers, key=lambda m: (m[0], m[1], m[2])):
        ratio = max(ratios) if ratios else None
        if ratio is None or ratio > ACCEPT:
            verdict = "FAULT"
            faults += 1
        else:
            verdict = "stands"
        shown = f"{ratio:.1f}" if ratio is not None else "not given"
        print(f"{verdict} {rule} at ({x:.3f}, {y:.3f}) um, ratio {shown} against {LIMIT:.0f}")
    print(f"ANTENNA STRICT {'FAIL' if faults else 'PASS'}: {len(markers)} markers, {faults} over "
          f"{ACCEPT:.0f} or without a ratio, on {gds}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
