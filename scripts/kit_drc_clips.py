#!/usr/bin/env python3
# ============================================================================
# kit_drc_clips.py
# The kit's full DRC decks on windows cut out of a chip GDS
# ============================================================================

"""Run the kit's ihp-sg13g2.drc and sg13g2_maximal.drc on windows of a GDS.

Sign-off reads the kit's pad cells as black boxes and leaves the extra
rules out of a large design, so shapes that the flow adds inside or over a
pad are judged by neither. This check cuts a window around every core
supply pad with its bond pad, one around the first pad of each other
master, and one around each corner cell, and runs both decks on each.

Each window is cut 10 um larger than the window that is judged, so that a
marker which the cut itself makes (a shape cut short at the edge, or a
density window larger than the cut) lies at the outer edge. A marker
counts where its box meets the judged window and stays at least 1 um
inside the cut. Markers at the cut's edge are printed and not counted.

Each window is also cut with the kit's pad, bond pad, filler and corner
cells alone. A marker that this copy gives too, with the same rule at the
same place, belongs to the kit's cells by themselves and is printed, not
counted; every other marker comes from what the flow added, alone or
against a kit cell, and counts.

The check fails on a counted marker, on a deck that does not finish or
leaves no report, and on a GDS in which no window is found.

Usage: kit_drc_clips.py GDS TOPCELL OUTDIR [JOBS [PATTERN]]
PATTERN, a regular expression, keeps the windows whose names match it.
CLIP_DECKS=platform runs the flow platform's copy of the kit's maximal deck
in place of the kit's decks (see PLATFORM_DECK below).
Run with the KLayout Python module ($PYTHON_EXE).
"""

import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MARGIN = 40.0      # um around a pad, its bond pad and a corner cell
CUT = 10.0         # um more cut than judged
EDGE = 1.0         # um: markers this near the cut's edge are the cut's
TIMEOUT = 3600     # s for one deck on one window

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc")
PLATFORM_DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/ihp-sg13g2/drc/sg13g2_maximal.lydrc")
# CLIP_DECKS=platform runs, in place of the kit's two decks, the copy of the
# kit's maximal deck that the flow's platform holds, with its density rules
# off (a window is smaller than a density window). It stands in where the
# kit's decks cannot be read, and the check's verdict then names it.
DECK_SET = os.environ.get("CLIP_DECKS", "kit")
if DECK_SET == "kit":
    DECKS = {
        "main": os.path.join(DECK_DIR, "ihp-sg13g2.drc"),
        "maximal": os.path.join(DECK_DIR, "rule_decks/sg13g2_maximal.drc"),
    }
elif DECK_SET == "platform":
    DECKS = {"platform_maximal": PLATFORM_DECK}
else:
    sys.exit(f"kit_drc_clips: FAIL: CLIP_DECKS={DECK_SET} is neither kit nor platform")


def windows(layout, top):
    """Judged windows in um: (name, DBox)."""
    dbu = layout.dbu
    pads, bonds, corners = [], [], []
    for inst in top.each_inst():
        name = inst.cell.name
        box = inst.dbbox()
        if name.startswith("sg13g2_IOPad"):
            pads.append((name, box))
        elif name.startswith("bondpad"):
            bonds.append(box)
        elif name.startswith("sg13g2_Corner"):
            corners.append(box)
    found = []
    seen = set()
    for index, (name, box) in enumerate(sorted(pads, key=lambda p: (p[1].left, p[1].bottom))):
        if name not in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss") and name in seen:
            continue
        seen.add(name)
        window = db.DBox(box)
        for bond in bonds:
            if bond.enlarged(1.0, 1.0).overlaps(box):
                window += bond
        found.append((f"{name}_{index:02d}", window.enlarged(MARGIN, MARGIN)))
    for index, box in enumerate(corners):
        found.append((f"corner_{index}", box.enlarged(MARGIN, MARGIN)))
    del dbu
    return found


KIT_CELLS = ("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad")


def cut(layout, top, name, window, folder, kit_only):
    """Write the window, cut CUT um larger, flat, as its own GDS; with
    kit_only, with the shapes of the kit's pad, bond pad, filler and corner
    cells alone."""
    outer = window.enlarged(CUT, CUT)
    outer_box = outer.to_itype(layout.dbu)
    clip = db.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(name)
    kit_cells = set()
    for cell in layout.each_cell():
        if cell.name.startswith(KIT_CELLS):
            kit_cells.add(cell.cell_index())
            kit_cells.update(cell.called_cells())
    kit_cells = sorted(kit_cells)
    for layer_index in layout.layer_indexes():
        iterator = top.begin_shapes_rec_touching(layer_index, outer_box)
        if kit_only:
            iterator.unselect_all_cells()
            iterator.select_cells(kit_cells)
        region = db.Region()
        texts = []
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                if outer_box.contains(text.position()):
                    texts.append(text)
            elif shape.is_polygon() or shape.is_box() or shape.is_path():
                region.insert(shape.polygon.transformed(iterator.trans()))
            iterator.next()
        if region.is_empty() and not texts:
            continue
        target = clip.layer(layout.get_info(layer_index))
        clip_top.shapes(target).insert(region & db.Region(outer_box))
        for text in texts:
            clip_top.shapes(target).insert(text)
    path = os.path.join(folder, f"{name}{'.kit' if kit_only else ''}.gds")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    clip.write(path, options)
    return path, outer


def run_deck(deck, gds, name, folder):
    stem = os.path.basename(gds)[:-len(".gds")]
    report = os.path.join(folder, f"{stem}.{deck}.lyrdb")
    log = os.path.join(folder, f"{stem}.{deck}.log")
    if deck == "platform_maximal":
        command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"in_gds={gds}", "-rd", f"cell={name}",
                   "-rd", f"report_file={report}", "-rd", "threads=1", "-rd", "densityRules=false",
                   "-rd", f"log_file={log}"]
    else:
        command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={gds}", "-rd", f"topcell={name}",
                   "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", "threads=1",
                   "-rd", f"log={log}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT, text=True)
    except subprocess.TimeoutExpired:
        return report, f"timed out after {TIMEOUT} s"
    with open(log + ".out", "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        return report, f"exit status {result.returncode}"
    if not os.path.isfile(report):
        return report, "no report written"
    return report, None


NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def markers(report):
    """(rule, DBox) of each item of a KLayout report."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report}: no items section")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        points = [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(values)]
        if not rule or not points:
            raise ValueError(f"{report}: an item without a rule or a place: {values[:80]}")
        box = db.DBox()
        for x, y in points:
            box += db.DPoint(x, y)
        found.append((rule, box))
    return found


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    gds, topcell, folder = sys.argv[1:4]
    jobs = int(sys.argv[4]) if len(sys.argv) >= 5 else 4
    pattern = re.compile(sys.argv[5]) if len(sys.argv) == 6 else None
    for deck in DECKS.values():
        if not os.path.isfile(deck):
            sys.exit(f"kit_drc_clips: FAIL: no deck {deck}")
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        sys.exit(f"kit_drc_clips: FAIL: no cell {topcell} in {gds}")
    found = windows(layout, top)
    if pattern:
        found = [(name, window) for name, window in found if pattern.search(name)]
    if not found:
        sys.exit(f"kit_drc_clips: FAIL: no pad or corner cell in {gds}")
    clips = []
    for name, window in found:
        path, outer = cut(layout, top, name, window, folder, False)
        kit_path, _ = cut(layout, top, name, window, folder, True)
        clips.append((name, window, outer, path, kit_path))
    print(f"kit_drc_clips: {len(clips)} windows cut from {gds}")

    failures = 0
    counted = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for name, window, outer, path, kit_path in clips:
            for deck in DECKS:
                futures[pool.submit(run_deck, deck, path, name, folder)] = (name, deck, "chip")
                futures[pool.submit(run_deck, deck, kit_path, name, folder)] = (name, deck, "kit")
        results = {}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    def near(first, second):
        return all(abs(a - b) <= 0.005 for a, b in zip(
            (first.left, first.bottom, first.right, first.top),
            (second.left, second.bottom, second.right, second.top)))

    for name, window, outer, path, kit_path in clips:
        for deck in DECKS:
            lists = {}
            for kind in ("chip", "kit"):
                report, error = results[(name, deck, kind)]
                if error:
                    print(f"FAIL {name} {deck} ({kind} cut): {error}")
                    break
                try:
                    lists[kind] = markers(report)
                except (ValueError, ElementTree.ParseError) as problem:
                    print(f"FAIL {name} {deck} ({kind} cut): {problem}")
                    break
            if len(lists) != 2:
                failures += 1
                continue
            inner_edge = outer.enlarged(-EDGE, -EDGE)
            inside = [(rule, box) for rule, box in lists["chip"]
                      if box.overlaps(window) and inner_edge.contains(box.p1)
                      and inner_edge.contains(box.p2)]
            edge = len(lists["chip"]) - len(inside)
            own = [(rule, box) for rule, box in inside
                   if any(rule == kit_rule and near(box, kit_box) for kit_rule, kit_box in lists["kit"])]
            added = [(rule, box) for rule, box in inside if (rule, box) not in own]
            own_rules = ", ".join(sorted({rule for rule, _ in own})) or "none"
            if added:
                failures += 1
                counted += len(added)
                first = added[0][1]
                rules = ", ".join(sorted({rule for rule, _ in added}))
                print(f"FAIL {name} {deck}: {len(added)} markers ({rules}), first at "
                      f"({first.center().x:.3f}, {first.center().y:.3f}) um; "
                      f"{len(own)} of the kit cells alone ({own_rules}); {edge} at the cut's edge")
            else:
                print(f"PASS {name} {deck}: window ({window.left:.1f}, {window.bottom:.1f}; "
                      f"{window.right:.1f}, {window.top:.1f}) um, no added marker; "
                      f"{len(own)} of the kit cells alone ({own_rules}); {edge} at the cut's edge")
    verdict = "FAIL" if failures else "PASS"
    deck_names = ", ".join(os.path.basename(path) for path in DECKS.values())
    print(f"KIT DRC CLIPS {verdict}: {len(clips)} windows, {len(DECKS)} decks ({deck_names}), {counted} markers, "
          f"{failures} failed runs or windows")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
