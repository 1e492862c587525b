# ============================================================================
# wires.py
# Shapes of routed wires for the ECO scripts
# ============================================================================

import odb


def shapes(wire):
    """Segments and vias of a wire, as (shape, names of the metal layers)."""
    walk = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield shape, [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                yield shape, [shape.getTechLayer().getName()]


# The path iterator leaves out the router's patches. A patch is stored as an
# opcode and three operands that hold four offsets from the last point,
# which dbShape does not decode.
def patches(wire):
    """Patches of a wire, as (layer, offsets, box)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            offsets = [wire.getData(index + operand) for operand in range(4)]
            if offsets[0] >= offsets[2] or offsets[1] >= offsets[3]:
                raise ValueError(f"{wire.getNet().getName()} has an unreadable patch at {index}")
            box = (point[0] + offsets[0], point[1] + offsets[1], point[0] + offsets[2], point[1] + offsets[3])
            yield decoder.getLayer(), offsets, box


def write_boxes(listing, name, wire):
    """One line for each metal layer of each segment, via and patch."""
    for shape, layers in shapes(wire):
        for layer in layers:
            listing.write(f"{name} {layer} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}\n")
    for layer, _, box in patches(wire):
        listing.write(f"{name} {layer.getName()} {box[0]} {box[1]} {box[2]} {box[3]}\n")
