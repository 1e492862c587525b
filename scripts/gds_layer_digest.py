# ============================================================================
# gds_layer_digest.py
# Digests of the layers outside Metal1 to Metal5, or of every layer
# ============================================================================

# Usage: $PYTHON_EXE scripts/gds_layer_digest.py [--all] FILE.gds > DIGESTS
# With --all, Metal1 to Metal5 and their vias are digested too, and the
# combined digest is named gds:all_layers in place of gds:base_layers.
import hashlib
import multiprocessing
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# The layer set is that of scripts/check_xor.py. Metal1 to Metal5 and Via1
# to Via4 are left out in every datatype. The numbers were checked against
# the kit's layer map and layer properties (sg13g2.map, sg13g2.lyp).
METAL1_TO_METAL5 = {8, 19, 10, 29, 30, 49, 50, 66, 67}
PROCESSES = 4
CHUNK = 100000


def stop(detail):
    print(f"gds_layer_digest: {detail}", file=sys.stderr)
    sys.exit(1)


# A layer is flattened into the top cell and each shape becomes one line.
# A polygon is written in KLayout's normal form, which starts every contour
# at its lowest-leftmost point, so a box, a path and a polygon of the same
# outline give the same line. A text keeps its string, placement and size.
# The lines are sorted, so the order of cells and shapes in the file and
# its timestamps do not enter the digest. The lines follow KLayout's own
# text form, so a reference must be compared under the same KLayout release
# (0.30).
def digest(key):
    index = layout.find_layer(*key)
    polygons = db.Region(layout.top_cell().begin_shapes_rec(index))
    count = polygons.count()
    lines = []
    if count:
        lines = ["polygon " + body for body in polygons.to_s(count + 1)[1:-1].split(");(")]
    if len(lines) != count:
        raise RuntimeError(f"{len(lines)} polygon lines for {count} polygons on {key[0]}/{key[1]}")
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    lines += [f"text {text.string!r} {text.trans} {text.size}" for text in texts.each()]
    lines.sort()

    sha = hashlib.sha256()
    for first in range(0, len(lines), CHUNK):
        sha.update(("\n".join(lines[first:first + CHUNK]) + "\n").encode())
    return key, len(lines), sha.hexdigest()


start = time.monotonic()
arguments = sys.argv[1:]
every_layer = arguments[:1] == ["--all"]
if every_layer:
    arguments = arguments[1:]
if len(arguments) != 1:
    stop("usage: gds_layer_digest.py [--all] FILE.gds")
gds_file = arguments[0]
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"{gds_file} cannot be read: {error}")
if len(layout.top_cells()) != 1:
    stop(f"{gds_file} has {len(layout.top_cells())} top cells")

# Layer list
# A layer without shapes is left out, so that an empty entry in the layer
# table does not change the combined digest. The largest layers go first to
# keep the workers busy to the end.
sizes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in METAL1_TO_METAL5 and not every_layer:
        continue
    size = db.Region(layout.top_cell().begin_shapes_rec(index)).count() + \
        db.Texts(layout.top_cell().begin_shapes_rec(index)).count()
    if size:
        sizes[(info.layer, info.datatype)] = size
if not sizes:
    stop(f"{gds_file} has no shapes" + ("" if every_layer else " outside Metal1 to Metal5"))

# Digests
with ProcessPoolExecutor(PROCESSES, mp_context=multiprocessing.get_context("fork")) as pool:
    outcomes = {key: (count, hexdigest)
                for key, count, hexdigest in pool.map(digest, sorted(sizes, key=lambda key: -sizes[key]))}

combined = hashlib.sha256()
for key in sorted(outcomes):
    count, hexdigest = outcomes[key]
    if count != sizes[key]:
        stop(f"{count} shapes digested on {key[0]}/{key[1]} against {sizes[key]} counted")
    line = f"sha256  gds:{key[0]}/{key[1]}  {hexdigest}"
    print(line)
    combined.update((line + "\n").encode())
print(f"sha256  gds:{'all_layers' if every_layer else 'base_layers'}  {combined.hexdigest()}")
print(f"gds_layer_digest: {len(outcomes)} layers, {sum(sizes.values())} shapes, "
      f"{time.monotonic() - start:.1f} s", file=sys.stderr)
