#!/usr/bin/env python3
# ============================================================================
# antenna_strict_case.py
# Test inputs of scripts/antenna_strict.py
# ============================================================================

"""Write two small GDS files: a gate on a long Metal2 wire with no diode
(antenna_bad.gds), which the strict check must fail, and the same gate
with a diode that Metal1 joins to it (antenna_good.gds), which it must
pass. Their top cell is TOP.

Usage (KLayout Python module): antenna_strict_case.py OUTDIR
"""

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def write(path, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # A transistor of 0.13 by 1.0 um (gate area 0.13 um2), its poly led out
    # to a contact and Metal1.
    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.6)
    box(GATPOLY, 0.3, 1.4, 0.7, 1.8)
    box(CONT, 0.41, 1.51, 0.57, 1.67)
    box(METAL1, 0.3, 1.45, 3.0, 1.75)
    # Via1 to a Metal2 wire of 0.2 by 200 um (40 um2, a ratio of about 300).
    box(VIA1, 2.6, 1.5, 2.79, 1.69)
    box(METAL2, 2.5, 1.4, 202.5, 1.8)
    if with_diode:
        # An n+ diode of 1.2 by 1.2 um (1.44 um2), which Metal1 joins.
        box(ACTIV, 0.0, 3.0, 1.2, 4.2)
        box(CONT, 0.52, 3.52, 0.68, 3.68)
        box(METAL1, 0.3, 1.45, 0.9, 3.9)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "antenna_bad.gds"), False)
    write(os.path.join(sys.argv[1], "antenna_good.gds"), True)


if __name__ == "__main__":
    main()
