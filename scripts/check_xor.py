# ============================================================================
# check_xor.py
# XOR of the layers that a metal-only ECO keeps
# ============================================================================

# Usage: $PYTHON_EXE scripts/check_xor.py BASE.gds ECO.gds
import multiprocessing
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Metal1 to Metal5 and Via1 to Via4 may change in every datatype, and all
# other layers are compared. The numbers were checked against the kit's
# layer map and layer properties (sg13g2.map, sg13g2.lyp), which put
# TopVia1, TopMetal1, TopVia2 and TopMetal2 on 125, 126, 133 and 134.
METAL1_TO_METAL5 = {8, 19, 10, 29, 30, 49, 50, 66, 67}
PROCESSES = 4


def result(status, name, detail):
    print(f"{status:<5} {name:<14} {detail}", flush=True)


def stop(detail):
    result("FAIL", "xor", detail)
    sys.exit(1)


def layer_keys(layout, indexes):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in indexes}


# Layers holding texts
def text_keys(layout):
    indexes = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty() and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                indexes.add(index)
    return layer_keys(layout, indexes)


# Deep regions keep the XOR on the cell hierarchy, because flat the 20
# million contacts alone take minutes. A text becomes a 2 dbu box that
# carries its string, and a NOT in each direction keeps the boxes whose
# place or string has no match.
def compare(key):
    layer, datatype = key
    store = db.DeepShapeStore()
    polygons = []
    texts = []
    for layout in layouts:
        index = layout.layer(layer, datatype)
        polygons.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        if key in labelled:
            texts.append(db.Texts(layout.top_cell().begin_shapes_rec(index), store).polygons(1, "text"))
    shape_xor = polygons[0] ^ polygons[1]
    text_xor = db.Region()
    if texts:
        same = db.Region.SamePropertiesConstraint
        text_xor = texts[0].not_(texts[1], same) + texts[1].not_(texts[0], same)
    box = (shape_xor + text_xor).bbox()
    return key, shape_xor.count(), text_xor.count(), (box.left, box.bottom, box.right, box.top)


start = time.monotonic()
if len(sys.argv) != 3:
    stop("usage: check_xor.py BASE.gds ECO.gds")

# Layouts
layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
base, eco = layouts
if base.dbu != eco.dbu:
    stop(f"database units differ ({base.dbu} and {eco.dbu} um)")
names = [layout.top_cell().name for layout in layouts]
result("PASS" if names[0] == names[1] else "FAIL", "top_cell", " and ".join(names))

# Layer list
present = [layer_keys(layout, layout.layer_indexes()) for layout in layouts]
kept = sorted(key for key in present[0] | present[1] if key[0] not in METAL1_TO_METAL5)
if not kept:
    stop("no layer outside Metal1 to Metal5 in either layout")
labelled = text_keys(base) | text_keys(eco)

# Comparison
# The workers are forked once the layouts are read, so that they share
# them. A worker that dies stops the check with BrokenProcessPool.
with ProcessPoolExecutor(PROCESSES, mp_context=multiprocessing.get_context("fork")) as pool:
    outcomes = {outcome[0]: outcome[1:] for outcome in pool.map(compare, kept)}

differing = 0
for key in kept:
    shape_count, text_count, box = outcomes[key]
    name = f"gds:{key[0]}/{key[1]}"
    missing = [label for label, keys in zip(("base", "ECO"), present) if key not in keys]
    detail = f"{shape_count + text_count} differing shapes"
    if missing:
        detail += f", layer absent from the {missing[0]} layout"
    if shape_count + text_count == 0:
        result("PASS", name, detail)
        continue
    differing += 1
    corners = ", ".join(f"{value * base.dbu:.3f}" for value in box)
    result("FAIL", name, f"{detail} ({shape_count} polygons, {text_count} texts) in ({corners}) um")

seconds = time.monotonic() - start
status = "PASS" if differing == 0 and names[0] == names[1] else "FAIL"
result(status, "xor_layers", f"{len(kept)} layers compared, {differing} differ, {seconds:.1f} s")
sys.exit(0 if status == "PASS" else 1)
