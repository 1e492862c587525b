# ============================================================================
# fill_seal.py
# Seal ring and density fill in the top cell
# ============================================================================

# Run: klayout -n sg13g2 -zz -r flow/fill_seal.py -rd input=IN.gds -rd output=OUT.gds
# with KLAYOUT_PATH at the kit's libs.tech/klayout and PDK=ihp-sg13g2.

import sys
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


die = top.bbox()

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The kit's PCell is made for the die and its shapes are copied into the
# top cell, so that the GDS holds no cell that the database lacks.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("fill_seal: the SG13_dev PCell library is not loaded (klayout -n sg13g2)")
declaration = library.layout().pcell_declaration("sealring")
edge_box = 25.0
width = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
seal_index = layout.add_pcell_variant(library, declaration.id(),
                                      {"w": f"{width}u", "l": f"{height}u"})
seal = layout.cell(seal_index)
for index in layout.layer_indexes():
    shapes = pya.Region(seal.begin_shapes_rec(index))
    if not shapes.is_empty():
        top.shapes(index).insert(shapes.moved(die.left, die.bottom))
seal_metal = pya.Region(seal.begin_shapes_rec(layer(8))).moved(die.left, die.bottom)
inner = seal_metal.holes().bbox()
layout.delete_cell_rec(seal_index)
print(f"fill_seal: seal ring inner edge at {inner.left * dbu:.1f} um from the die edge")

# Fill stays 10 um inside the seal ring.
fill_area = pya.Region(inner.enlarged(-um(10.0), -um(10.0)))

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Pad cells and bond pads carry their own dense metal on every layer, and the
# SRAM macros on Metal1 to Metal4 and in the front end. Fill keeps out of
# their outlines by the layer's fill spacing, since their shapes reach the
# outline. The macros hold nothing on Metal5, so Metal5 fill goes over them
# and keeps only from the stripes of their grid. Front-end fill also keeps
# out of every standard cell.
pad_cells = []
macro_cells = []
cell_boxes = pya.Region()
pad_boxes = pya.Region()
macro_boxes = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    cell_boxes.insert(box)
    if cell.name.startswith("RM_IHPSG13"):
        macro_boxes.insert(box)
        macro_cells.append(cell.cell_index())
    elif cell.name.startswith(("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pad_boxes.insert(box)
        pad_cells.append(cell.cell_index())
cell_boxes.merge()
pad_boxes.merge()
macro_boxes.merge()


def drawn(number, skipped):
    """Flat shapes of a layer, without the cells listed."""
    iterator = top.begin_shapes_rec(layer(number))
    iterator.unselect_cells(skipped)
    return pya.Region(iterator)


def grid(box_width, box_height, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    boxes = pya.Region()
    x0 = inner.left + um(offset_x)
    y0 = inner.bottom + um(offset_y)
    y = y0
    while y + um(box_height) < inner.top:
        x = x0
        while x + um(box_width) < inner.right:
            boxes.insert(pya.Box(x, y, x + um(box_width), y + um(box_height)))
            x += um(pitch_x)
        y += um(pitch_y)
    return boxes


def place(number, boxes, allowed, label=""):
    fill = boxes.inside(allowed)
    top.shapes(layer(number, 22)).insert(fill)
    print(f"fill_seal: layer {number}{label}: {fill.count()} fill shapes, "
          f"{fill.area() * dbu * dbu / 1e6:.3f} mm2")
    return fill


# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# Squares of 4 um at 5.2 um, 1 um from drawn metal (MFil.c asks 0.42 um).
# Metal2 stood at 31% against the global minimum of 35% with that pattern,
# so it takes squares of 4.5 um at 5 um, 0.6 um from drawn metal, and then
# squares of 1.2 um at 1.7 um in the gaps that are left. Metal3 takes the
# same pattern: the 800 um window over the twiddle and replica macros held
# 23.1% with the first one (run 015), against the minimum of 25%. Metal5
# missed 25% in 800 um windows that hold macros, which it now fills over. The top
# metals take squares of 8 um at 11 um, 3 um from drawn metal (TM1Fil.c,
# TM2Fil.c).
for number in (8, 10, 30, 50, 67):
    dense = number in (10, 30)
    over_macros = number == 67
    space = 0.6 if dense else 1.0
    skipped = pad_cells + ([] if over_macros else macro_cells)
    blocked = pad_boxes if over_macros else pad_boxes + macro_boxes
    allowed = fill_area - blocked.sized(um(space)) - drawn(number, skipped).sized(um(space))
    if not dense:
        place(number, grid(4.0, 4.0, 5.2, 5.2), allowed)
        continue
    large = place(number, grid(4.5, 4.5, 5.0, 5.0), allowed, " large")
    place(number, grid(1.2, 1.2, 1.7, 1.7), allowed - large.sized(um(0.6)), " small")
for number in (126, 134):
    allowed = fill_area - pad_boxes.sized(um(3.0)) - macro_boxes - drawn(number, pad_cells).sized(um(3.0))
    place(number, grid(8.0, 8.0, 11.0, 11.0), allowed)

# ----------------------------------------------------------------------------
# Front-end fill
# ----------------------------------------------------------------------------

# Outside every cell, a unit of 5 by 7 um holds an Activ square of 3.4 um
# and three GatPoly bars 4.2 um long (AFil.c, GFil.c, GFil.d). Two bars
# cross the Activ square with 0.4 um end caps (GFil.j asks 0.18 um), and the
# third lies above it. With one bar above the square alone, GatPoly stood at
# 12% against the global minimum of 15%.
front_allowed = fill_area - cell_boxes.sized(um(1.2))
place(1, grid(3.4, 3.4, 5.0, 7.0, 0.4, 0.6), front_allowed)
place(5, grid(4.2, 1.1, 5.0, 7.0, 0.0, 0.8), front_allowed, " lower bar")
place(5, grid(4.2, 1.1, 5.0, 7.0, 0.0, 2.7), front_allowed, " upper bar")
place(5, grid(4.2, 1.4, 5.0, 7.0, 0.0, 4.8), front_allowed, " top bar")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill_seal: wrote {output}")  # noqa: F821
