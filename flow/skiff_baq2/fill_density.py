# ============================================================================
# fill_density.py
# Density fill of skiff_baq2 in the density deck's windows
# ============================================================================

# Run: klayout -n sg13g2 -zz -r flow/skiff_baq2/fill_density.py -rd input=IN.gds -rd output=OUT.gds
# with KLAYOUT_PATH at the kit's libs.tech/klayout. The input is the output
# of flow/fill_seal.py. -rd threads=N and -rd margin=POINTS may be added.

import json
import os
import re
import sys
import time
import pya

start = time.time()
threads = int(globals().get("threads", 8))
margin = float(globals().get("margin", 1.5)) / 100


# klayout drops the text of sys.exit and ends with status 0, so the message
# is printed and the status given as a number.
def stop(message):
    print(f"fill_density: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Rules of the density deck
# ----------------------------------------------------------------------------

kit = next((path for path in os.environ.get("KLAYOUT_PATH", "").split(":")
            if os.path.isfile(os.path.join(path, "tech/drc/rule_decks/density.drc"))), None)
if kit is None:
    stop("no density deck under KLAYOUT_PATH (tech/drc/rule_decks/density.drc)")
decks = os.path.join(kit, "tech/drc/rule_decks")
with open(os.path.join(decks, "density.drc")) as file:
    deck = file.read()

# The sign-off passes both rule files, and the kit's values override the
# defaults, as in the deck.
with open(os.path.join(decks, "sg13g2_tech_default.json")) as file:
    values = json.load(file)["drc_rules"]
with open(os.path.join(kit, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")) as file:
    values.update(json.load(file)["drc_rules"])


def found(pattern):
    matches = re.findall(pattern, deck, re.M)
    if not matches:
        stop(f"no line of the density deck matches {pattern}")
    return matches


def value(name):
    if name not in numbers or numbers[name] not in values:
        stop(f"the density deck's {name} has no value in the rule files")
    return float(values[numbers[name]])


sources = {name: (int(number), int(datatype))
           for name, number, datatype in found(r"^(\w+) = get_polygons\((\d+), (\d+)\)")}
layers = {name: ([name], []) for name in sources}
for name, first, chain in found(r"^(\w+) = (\w+)((?:\.(?:join|not)\(\w+\))+)$"):
    joined, removed = [first], []
    for operation, operand in re.findall(r"\.(join|not)\((\w+)\)", chain):
        (joined if operation == "join" else removed).append(operand)
    layers[name] = (joined, removed)
numbers = dict(found(r"^\s*(\w+) = drc_rules\['(\w+)'\]\.to_f$"))
areas = dict(found(r"^\s*(\w+) = (\w+)\.area$"))
arrays = {name: re.findall(r"\w+", items) for name, items in found(r"^\s*(\w+) = \[([\w, ]+)\]$")}
loops = {loop: array for array, loop in found(r"(\w+)\.each_with_index do \|(\w+), \w+\|")}
sizes = {prefix: value(name) for prefix, name in found(r"^(\w+)_size = (\w+)\.um$")}
steps = {prefix: float(factor) * sizes[base]
         for prefix, factor, base in found(r"^(\w+)_step = ([\d.]+) \* (\w+)_size$")}

# Global rules, one line each in the deck's closing report
rules = []
labels = {}
for label, area, low, high in found(r"^log_layer_density\(logger, '(\w+)',\s+(\w+),\s+\w+,\s+(\w+)(?:,\s+(\w+))?\)"):
    layer = areas[area]
    labels[layer] = label
    for kind, name in (("min", low), ("max", high)):
        if name and name != "nil":
            rules.append({"layer": layer, "kind": kind, "bound": value(name),
                          "name": numbers[name].replace("_", "."), "window": None})

# Window rules
for subject, low, high, size, step in found(r"(\w+)\.with_density_backup\(([\w.]+)\.\.([\w.]+),"
                                            r"\s*(\w+)_tile_size,\s*(\w+)_tile_step"):
    kind, name = ("min", high) if low == "0.0" else ("max", low)
    for layer in arrays[loops[subject]] if subject in loops else [subject]:
        rules.append({"layer": layer, "kind": kind, "bound": value(name),
                      "name": numbers[name].replace("_", "."),
                      "window": (sizes[size], steps[step])})

for rule in rules:
    if rule["layer"] not in labels:
        stop(f"the density deck's layer {rule['layer']} has no line in its report")
    for name in sum(layers[rule["layer"]], []):
        if name not in sources:
            stop(f"the density deck's layer {name} is not read from the GDS")
print(f"fill_density: {len(rules)} rules of {os.path.join(decks, 'density.drc')}, "
      f"margin {margin * 100:.1f} points, {threads} threads")

# ----------------------------------------------------------------------------
# Layout, boundary and windows
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(length):
    return int(round(length / dbu))


def layer(name):
    return layout.layer(*sources[name])


def flat(name):
    return pya.Region(top.begin_shapes_rec(layer(name)))


# The deck takes the chip area from prBoundary, else from the EdgeSeal
# boundary, else from the layout's extent.
chip = next((region for region in (flat("prboundary_drw"), flat("edgeseal_bound"))
             if not region.is_empty()), pya.Region(top.bbox()))
chip_box = chip.bbox()
chip_area = chip.area()


def window_boxes(size, step):
    """Windows of the deck's with_density_backup, base grid and edge strips."""
    size, step = um(size), um(step)
    width, height = chip_box.width(), chip_box.height()
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    right = chip_box.left + max(width - size, 0)
    upper = chip_box.bottom + max(height - size, 0)
    origins = {(chip_box.left + i * step, chip_box.bottom + j * step)
               for i in range(count_x) for j in range(count_y)}
    top_row = height > size + (count_y - 1) * step
    right_column = width > size + (count_x - 1) * step
    if top_row:
        origins |= {(chip_box.left + i * step, upper) for i in range(max(2, count_x))}
    if right_column:
        origins |= {(right, chip_box.bottom + j * step) for j in range(max(2, count_y))}
    if (top_row and width > size) or (right_column and height > size):
        origins |= {(right, upper), (right, upper + step)}
    boxes = (pya.Box(x, y, x + size, y + size) for x, y in sorted(origins))
    return [box for box in boxes if chip_box.contains(box.p1) and chip_box.contains(box.p2)]


names = list(dict.fromkeys(rule["layer"] for rule in rules))
windows = {name: [] for name in names}
for rule in rules:
    if rule["window"]:
        boxes = windows[rule["layer"]]
        rule["boxes"] = window_boxes(*rule["window"])
        boxes += [box for box in rule["boxes"] if box not in boxes]
window_area = {box: (chip & pya.Region(box)).area() for boxes in windows.values() for box in boxes}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

class Coverage(pya.TileOutputReceiver):
    def __init__(self, boxes):
        self.boxes = boxes
        self.area = dict.fromkeys(boxes, 0.0)
        self.total = 0.0

    def put(self, ix, iy, tile, region, dbu, clip):
        whole = region.area()
        self.total += whole
        for box in self.boxes:
            if box.contains(tile.p1) and box.contains(tile.p2):
                self.area[box] += whole
            elif box.overlaps(tile):
                self.area[box] += region.area(box)


def expression(name):
    joined, removed = layers[name]
    merged = " + ".join(joined)
    return f"(({merged}) - ({' + '.join(removed)}))" if removed else f"({merged})"


def measure(selected):
    """Coverage of each window and of the chip, per layer, in one tiled pass."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(100.0, 100.0)
    processor.tile_origin(chip_box.left * dbu, chip_box.bottom * dbu)
    for source in sorted({source for name in selected for source in sum(layers[name], [])}):
        processor.input(source, layout, top.cell_index(), layer(source))
    receivers = {}
    for name in selected:
        receivers[name] = Coverage(windows[name])
        processor.output(f"cover_{name}", receivers[name])
        processor.queue(f"_output(cover_{name}, {expression(name)} & _tile)")
    processor.execute("fill_density coverage")
    return {name: ({box: area / window_area[box] for box, area in receiver.area.items()},
                   receiver.total / chip_area)
            for name, receiver in receivers.items()}


def centre(box):
    return "chip" if box is None else f"({box.center().x * dbu:.0f}, {box.center().y * dbu:.0f})"


def misses(coverage):
    found_misses = []
    for rule in rules:
        windows_read, chip_read = coverage[rule["layer"]]
        reads = ([(box, windows_read[box]) for box in rule["boxes"]] if rule["window"]
                 else [(None, chip_read)])
        for box, read in reads:
            short = (rule["bound"] + margin - read if rule["kind"] == "min"
                     else read - rule["bound"] + margin)
            if short > 0:
                found_misses.append((rule, box, read))
    return found_misses


before = measure(names)
print(f"fill_density: coverage read in {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Fill shapes and keep-outs
# ----------------------------------------------------------------------------

# The density deck checks only MFil.c and the largest fill width MFil.a2.
# The smallest fill width and space and the space to TRANS are read from the
# kit's full deck (MFil.a1, MFil.b, MFil.d). The rule files give 2.0 and
# 0.6 um under the names of the first two, which are the sizes of the kit's
# own fill generator and not the checked rules.
with open(os.path.join(decks, "sg13g2_maximal.drc")) as file:
    full_deck = file.read()


def full_rule(pattern):
    match = re.search(pattern, full_deck)
    if match is None:
        stop(f"no line of the kit's full deck matches {pattern}")
    return match.group(1)


def filler(name):
    joined = [source for source in layers[name][0] if source.endswith("_filler")]
    return joined[0] if joined and re.match(r"metal\d_filler$", joined[0]) else None


def fill_rules(name):
    label = labels[name]
    return {"width": um(float(full_rule(rf"{label}_filler\.ext_width\(([\d.]+)\.um"))),
            "space": um(float(full_rule(rf"{label}_filler\.ext_space\(([\d.]+)\.um"))),
            "trans": um(float(full_rule(rf"{label}_filler\.ext_separation\(TRANS, ([\d.]+)\.um"))),
            "metal": um(values["MFil_c"]),
            "largest": um(values["MFil_a2"])}


trans = pya.Region(top.begin_shapes_rec(layout.layer(
    *(int(number) for number in full_rule(r'TRANS = source\.polygons\("(\d+/\d+)"\)').split("/")))))

# Seal ring: the widest polygon of the top cell's Metal1 with a hole. Fill
# stays 10 um inside it, as in the shared fill.
seal = pya.Region(top.shapes(layer("metal1_drw"))).merged()
rings = sorted(seal.with_holes(1, None).each(), key=lambda polygon: polygon.bbox().area())
if not rings:
    stop("no seal ring on Metal1 in the top cell")
inner = pya.Polygon(list(rings[-1].each_point_hole(0))).bbox()
fill_area = pya.Region(inner.enlarged(-um(10.0), -um(10.0)))

# Pads and macros keep out by MFil.c on every layer on which they draw.
outlines = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("RM_IHPSG13", "sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        outlines.setdefault(cell.cell_index(), pya.Region()).insert(instance.bbox())


def blocked(name, rule):
    region = pya.Region()
    for index, boxes in outlines.items():
        if any(not layout.cell(index).bbox(layer(source)).empty() for source in layers[name][0]
               if source != filler(name)):
            region += boxes
    return region.merged().sized(rule["metal"]) + trans.sized(rule["trans"])


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles[(ix, iy)] = region.dup()


# A window under its minimum takes fill cut from its free area: a mesh of
# lines of the fill space at the largest fill width splits it, and an opening
# by the smallest fill width drops what is too narrow. The opening leaves
# steps and necks that fail the width or space rule across a corner, so a
# piece with such a marker is dropped. A window over its maximum takes
# squares of 4 um, the size of the shared sparse pattern, one to a mesh cell.
def fill(name, grow, refill):
    """Fill of one layer in its treated areas, in one tiled pass.

    Tiles are whole multiples of the mesh pitch and their edges run inside
    mesh lines, so clipping to the tile never cuts a fill shape.
    """
    rule = fill_rules(name)
    pitch = rule["largest"] + rule["space"]
    side = um(4.0)
    corner = rule["space"] + (pitch - rule["space"] - side) // 2
    patterns = pya.Layout()
    patterns.dbu = dbu
    unit = patterns.create_cell("unit")
    unit.shapes(patterns.layer(1, 0)).insert(pya.Box(0, 0, rule["space"], pitch))
    unit.shapes(patterns.layer(1, 0)).insert(pya.Box(0, 0, pitch, rule["space"]))
    unit.shapes(patterns.layer(2, 0)).insert(pya.Box(corner, corner, corner + side, corner + side))
    field = patterns.create_cell("field")
    field.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(chip_box.left, chip_box.bottom),
                                   pya.Vector(pitch, 0), pya.Vector(0, pitch),
                                   chip_box.width() // pitch + 1, chip_box.height() // pitch + 1))

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(20 * pitch * dbu, 20 * pitch * dbu)
    processor.tile_origin((chip_box.left + rule["space"] // 2) * dbu,
                          (chip_box.bottom + rule["space"] // 2) * dbu)
    processor.tile_border(2 * pitch * dbu, 2 * pitch * dbu)
    processor.input("mesh", patterns, field.cell_index(), patterns.layer(1, 0))
    processor.input("squares", patterns, field.cell_index(), patterns.layer(2, 0))
    drawn = [source for source in layers[name][0] if source != filler(name)]
    for source in drawn + [filler(name)]:
        processor.input(source, layout, top.cell_index(), layer(source))
    # The processor keeps no reference to its input regions.
    regions = {"grow": grow, "refill": refill, "block": blocked(name, rule)}
    for label, region in regions.items():
        processor.input(label, region)
    receiver = Tiles()
    processor.output("fill", receiver)
    half = rule["width"] // 2
    processor.queue(f"var keep = block + ({' + '.join(drawn)}).sized({rule['metal']})"
                    f" + {filler(name)}.sized({rule['space']});"
                    f" var pieces = ((grow - keep) - mesh).sized({-half}).sized({half});"
                    f" var bad = pieces.width_check({rule['width']}).polygons(1)"
                    f" + pieces.space_check({rule['space']}).polygons(1);"
                    f" _output(fill, (pieces.not_interacting(bad) + squares.inside(refill - keep)) & _tile)")
    processor.execute(f"fill_density {labels[name]}")

    shapes = pya.Region()
    for key in sorted(receiver.tiles):
        shapes += receiver.tiles[key]
    for polygon in shapes.each():
        box = polygon.bbox()
        if (max(box.width(), box.height()) > rule["largest"] or min(box.width(), box.height()) < rule["width"]
                or any(edge.dx() and edge.dy() for edge in polygon.each_edge())):
            stop(f"the {labels[name]} fill shape at ({box.left * dbu}, {box.bottom * dbu}) "
                 f"of {box.width() * dbu} by {box.height() * dbu} um breaks the fill rules")
    top.shapes(layer(filler(name))).insert(shapes)
    return shapes.count()


# ----------------------------------------------------------------------------
# Windows to treat
# ----------------------------------------------------------------------------

# A chip-wide miss treats the layer's worst untreated window, one a round.
coverage = dict(before)
treated = {name: set() for name in names}
for round_number in range(1, 9):
    plan = {}
    for rule, box, read in misses(coverage):
        name = rule["layer"]
        if filler(name) is None:
            stop(f"{labels[name]} {rule['name']} reads {read * 100:.2f}% against "
                 f"{rule['kind']} {rule['bound'] * 100:.1f}% and the step has no fill for it")
        if box is None:
            spare = [candidate for candidate in windows[name] if candidate not in treated[name]]
            if not spare:
                continue
            box = (min if rule["kind"] == "min" else max)(spare, key=lambda candidate: coverage[name][0][candidate])
        if box not in treated[name]:
            plan.setdefault(name, {"min": pya.Region(), "max": pya.Region()})[rule["kind"]].insert(box)
            treated[name].add(box)
    if not plan:
        break

    for name, areas in sorted(plan.items()):
        for kind, action in (("min", "adds fill to"), ("max", "refills")):
            if not areas[kind].is_empty():
                print(f"fill_density: round {round_number}: {labels[name]} {action} "
                      + ", ".join(centre(polygon.bbox()) for polygon in areas[kind].each()))
        grow = areas["min"].merged() & fill_area
        refill = areas["max"].merged() & fill_area

        # Earlier fill wholly inside a window over its maximum is removed.
        shapes = top.shapes(layer(filler(name)))
        earlier = pya.Region(shapes)
        earlier.merged_semantics = False
        kept = earlier.not_inside(refill)
        if kept.count() != earlier.count():
            shapes.clear()
            shapes.insert(kept)
        count = fill(name, grow, refill)
        print(f"fill_density: {labels[name]}: {earlier.count() - kept.count()} fill shapes removed, {count} added")
    coverage.update(measure(sorted(plan)))

# ----------------------------------------------------------------------------
# Worst windows before and after
# ----------------------------------------------------------------------------


def worst(reads, kind, count=3):
    return sorted(reads, key=lambda item: item[1], reverse=(kind == "max"))[:count]


for name in names:
    print(f"\nfill_density: {labels[name]}")
    print(f"  {'rule':<8} {'bound':<11} {'before':<14} {'read':>7}   {'after':<14} {'read':>7}")
    for rule in (rule for rule in rules if rule["layer"] == name):
        rows = []
        for stage in (before, coverage):
            windows_read, chip_read = stage[name]
            reads = ([(box, windows_read[box]) for box in rule["boxes"]] if rule["window"]
                     else [(None, chip_read)])
            rows.append(worst(reads, rule["kind"]))
        for (box_before, read_before), (box_after, read_after) in zip(*rows):
            print(f"  {rule['name']:<8} {rule['kind']} {rule['bound'] * 100:5.1f}%  {centre(box_before):<14} "
                  f"{read_before * 100:6.2f}%   {centre(box_after):<14} {read_after * 100:6.2f}%")

left = misses(coverage)
for rule, box, read in left:
    print(f"fill_density: {labels[rule['layer']]} {rule['name']} at {centre(box)} reads {read * 100:.2f}%, "
          f"not {margin * 100:.1f} points inside {rule['kind']} {rule['bound'] * 100:.1f}%")
if left:
    stop(f"{len(left)} windows are not inside the margin, no GDS written")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
print(f"fill_density: wrote {output} in {time.time() - start:.0f} s")  # noqa: F821
