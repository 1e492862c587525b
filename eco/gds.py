# ============================================================================
# gds.py
# Release 1.1 GDS on the release 1.0 base layers
# ============================================================================

# Run: klayout -zz -r eco/gds.py -rd base=1.0.gds -rd filled=1.1_filled.gds
#      -rd wires=OLD,NEW -rd output=OUT.gds
# filled is the patched database streamed and filled by flow/fill_seal.py.
# Every layer outside Metal1 to Metal5 and their vias is copied from the
# release 1.0 GDS, because the front-end fill keeps clear of via instances
# and would otherwise follow the new wiring. Metal fill is taken from the
# new fill only near the wires that changed, and from release 1.0 elsewhere.
import sys

import pya

ROUTING = {8, 19, 10, 29, 30, 49, 50, 66, 67}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL = 22
MARGIN_UM = 3.0

release = pya.Layout()
release.read(base)  # noqa: F821
layout = pya.Layout()
layout.read(filled)  # noqa: F821
top = layout.top_cell()
base_top = release.top_cell()
if abs(layout.dbu - release.dbu) > 1e-12 or top.name != base_top.name:
    sys.exit("eco gds: the two GDS files differ in unit or top cell")
dbu = layout.dbu

# ----------------------------------------------------------------------------
# Copied layers
# ----------------------------------------------------------------------------

copied = 0
for source in release.layer_indexes():
    info = release.get_info(source)
    if info.layer in ROUTING:
        continue
    target = layout.layer(info.layer, info.datatype)
    top.shapes(target).clear()
    top.shapes(target).insert(base_top.shapes(source))
    copied += 1
for target in layout.layer_indexes():
    info = layout.get_info(target)
    if info.layer not in ROUTING and release.find_layer(info.layer, info.datatype) is None:
        if not top.shapes(target).is_empty():
            sys.exit(f"eco gds: layer {info.layer}/{info.datatype} is new in release 1.1")
print(f"eco gds: {copied} layers copied from release 1.0")

# ----------------------------------------------------------------------------
# Metal fill near the changed wires
# ----------------------------------------------------------------------------

# The wire files give layer and box in database units of 1 nm.
windows = {number: pya.Region() for number in METALS.values()}
scale = 0.001 / dbu
for name in wires.split(","):  # noqa: F821
    with open(name) as listing:
        for line in listing:
            _, layer_name, x1, y1, x2, y2 = line.split()
            if layer_name in METALS:
                box = pya.Box(int(int(x1) * scale), int(int(y1) * scale), int(int(x2) * scale), int(int(y2) * scale))
                windows[METALS[layer_name]].insert(box)

margin = int(round(MARGIN_UM / dbu))
for number, window in windows.items():
    window = window.merged().sized(margin)
    target = layout.layer(number, FILL)
    source = release.find_layer(number, FILL)
    old = pya.Region(base_top.shapes(source)) if source is not None else pya.Region()
    new = pya.Region(top.shapes(target))
    kept = old.not_interacting(window)
    redone = new.interacting(window)
    top.shapes(target).clear()
    top.shapes(target).insert(kept)
    top.shapes(target).insert(redone)
    print(f"eco gds: layer {number} fill: {old.interacting(window).count()} squares near changed wires "
          f"replaced by {redone.count()}, {kept.count()} kept")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"eco gds: wrote {output}")  # noqa: F821
