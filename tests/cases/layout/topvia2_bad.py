#!/usr/bin/env python3
# ============================================================================
# topvia2_bad.py
# Test input of scripts/kit_drc_clips.py
# ============================================================================

"""Copy a chip GDS with one TopVia2 added in the top cell, 0.5 um to the
left of the lowest via of the leftmost column in the bond pad of the first
core supply pad (sg13g2_IOPadVdd), which breaks TV2.b against that via.
The check must fail on it.

Usage (KLayout Python module): topvia2_bad.py IN.gds OUT.gds
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    pads = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell.name == "sg13g2_IOPadVdd"),
                  key=lambda box: (box.left, box.bottom))
    if not pads:
        sys.exit("topvia2_bad: no sg13g2_IOPadVdd in the GDS")
    bonds = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("bondpad")
             and inst.dbbox().enlarged(1.0, 1.0).overlaps(pads[0])]
    if not bonds:
        sys.exit("topvia2_bad: the first supply pad has no bond pad")
    via = layout.layer(133, 0)
    vias = sorted((shape for shape in db.Region(top.begin_shapes_rec_overlapping(via, bonds[0].to_itype(layout.dbu)))
                   .each()), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
    if not vias:
        sys.exit("topvia2_bad: the bond pad has no TopVia2")
    first = vias[0].bbox().to_dtype(layout.dbu)
    added = first.moved(-(first.width() + 0.5), 0.0)
    top.shapes(via).insert(added)
    layout.write(sys.argv[2])
    print(f"topvia2_bad: TopVia2 added at ({added.left:.3f}, {added.bottom:.3f}) um")


if __name__ == "__main__":
    main()
