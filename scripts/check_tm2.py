# ============================================================================
# check_tm2.py
# TopMetal2 spacing beside wide lines (TM2.bR) on a GDS
# ============================================================================

# Usage: $PYTHON_EXE scripts/check_tm2.py FILE.gds
import sys

import klayout.db as db


def finish(status, detail):
    print(f"{status:<5} {'tm2_spacing':<14} {detail}")
    sys.exit(0 if status == "PASS" else 1)


if len(sys.argv) != 2:
    finish("FAIL", "usage: check_tm2.py FILE.gds")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    finish("FAIL", f"{sys.argv[1]} cannot be read: {error}")
if len(layout.top_cells()) != 1:
    finish("FAIL", f"{len(layout.top_cells())} top cells")
top = layout.top_cell()
scale = 1.0 / layout.dbu

# TopMetal2 drawing is layer 134/0. A line wider than 5 um keeps 5 um from
# any TopMetal2 that runs beside it for more than 50 um.
metal = db.Region(top.begin_shapes_rec(layout.layer(134, 0)))
metal.merge()
if metal.is_empty():
    finish("FAIL", "no TopMetal2 in the layout")
half = int(round(2.5 * scale)) + 1
wide = metal.sized(-half).sized(half)
pairs = metal.space_check(int(round(5.0 * scale)), False, db.Metrics.Projection, None,
                          int(round(50.0 * scale)) + 1)
faults = pairs.polygons().interacting(wide)
detail = f"{metal.count()} TopMetal2 polygons, {wide.count()} wider than 5 um"
if faults.is_empty():
    finish("PASS", f"{detail}, none closer than 5 um over 50 um")
places = ", ".join(f"({box.left / scale:.1f}, {box.bottom / scale:.1f})"
                   for box in [polygon.bbox() for polygon in faults.each()][:4])
finish("FAIL", f"{detail}, {faults.count()} places below 5 um: {places}")
