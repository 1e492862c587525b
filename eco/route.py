# ============================================================================
# route.py
# Routing of the release 1.1 nets alone
# ============================================================================

# Run by openroad -python from the flow's 'run' target. The router also
# moves neighbouring nets and clock trunks when it runs on the patched
# database, so it runs in a scratch session from the DEF in which every
# other net is held as special wiring. The new wires are then copied into
# the patched database. No repair, diode, filler or legalization step runs.
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

work = os.environ["ECO_WORK"]
threads = int(os.environ["NUM_CORES"])


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


with open(os.path.join(work, "nets.txt")) as listing:
    eco_nets = [line.strip() for line in listing if line.strip()]

tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.path.join(work, "patched.def"))
block = design.getBlock()

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

held = 0
patches = 0
blocked = 0


# The router reads a special box as a path along its longer side and
# extends it by half its width at both ends, so a box more than twice as
# long as it is wide is handed over shortened by that much to keep the
# held shape exact. A shorter box would change direction when shortened,
# so it is held as an obstruction, which the router reads as drawn.
def held_box(special, layer, x1, y1, x2, y2):
    global blocked
    width = min(x2 - x1, y2 - y1)
    if max(x2 - x1, y2 - y1) <= 2 * width:
        odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
        blocked += 1
    elif x2 - x1 > y2 - y1:
        odb.dbSBox.create(special, layer, x1 + width // 2, y1, x2 - width // 2, y2, "NONE")
    else:
        odb.dbSBox.create(special, layer, x1, y1 + width // 2, x2, y2 - width // 2, "NONE")


for net in block.getNets():
    if net.getName() in eco_nets:
        if net.getWire() is not None:
            fail(f"{net.getName()} still has a wire")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    for shape, _ in wires.shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox.create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
        else:
            held_box(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for layer, _, box in wires.patches(wire):
        held_box(special, layer, *box)
        patches += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"ECO: {held} nets held as special wiring with {patches} patches, {blocked} short shapes as "
      f"obstructions, {len(eco_nets)} to route")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

reports = os.path.join(work, "reports")
os.makedirs(reports, exist_ok=True)


# A Tcl error does not reach Python, so each command runs under catch.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} eco_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set eco_message')}")


tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal Metal2-Metal5")
tcl(f"global_route -guide_file {work}/route.guide -congestion_report_file {reports}/congestion.rpt -verbose")
tcl(f"detailed_route -output_drc {reports}/route_drc.rpt -verbose 1 {os.environ.get('ECO_ROUTE_ARGS', '')}")

with open(f"{reports}/route_drc.rpt") as report:
    violations = sum(1 for line in report if line.startswith("violation type"))
if violations:
    design.writeDb(os.path.join(work, "scratch_failed.odb"))
    fail(f"{violations} routing violations on the new wires, see {reports}/route_drc.rpt")

# Only the changed nets are ordinary nets now, so the antenna check reads
# them alone.
tcl(f"check_antennas -report_file {reports}/antenna.rpt")
antennas = int(design.evalTclString("ant::antenna_violation_count"))
if antennas:
    fail(f"{antennas} antenna violations on the new wires, see {reports}/antenna.rpt")

# ----------------------------------------------------------------------------
# Copy into the patched database
# ----------------------------------------------------------------------------

target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.path.join(work, "patched.odb"))
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def target_iterm(source):
    cell = target.findInst(source.getInst().getName())
    pin = cell.findITerm(source.getMTerm().getName()) if cell else None
    if pin is None:
        fail(f"no pin {source.getInst().getName()}/{source.getMTerm().getName()} in the patched database")
    return pin


length = 0
with open(os.path.join(work, "new_wires.txt"), "w") as new_wires:
    for name in eco_nets:
        source = block.findNet(name)
        destination = target.findNet(name)
        if destination is None:
            fail(f"no net {name} in the patched database")
        wire = source.getWire()
        if wire is None:
            if len([pin for pin in source.getITerms()]) + len([pin for pin in source.getBTerms()]) > 1:
                fail(f"{name} has no wire")
            continue
        length += wire.getLength()
        wires.write_boxes(new_wires, name, wire)

        copy = odb.dbWire.create(destination)
        encoder = odb.dbWireEncoder()
        encoder.begin(copy)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        junctions = {}
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.PATH:
                layer = target_tech.findLayer(decoder.getLayer().getName())
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif opcode == odb.dbWireDecoder.POINT:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = target_tech.findVia(decoder.getTechVia().getName())
                if via is None:
                    fail(f"no via {decoder.getTechVia().getName()} in the patched database")
                junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            elif opcode == odb.dbWireDecoder.RECT:
                index = decoder.getJunctionId()
                encoder.addRect(*[wire.getData(index + operand) for operand in range(4)])
            elif opcode == odb.dbWireDecoder.ITERM:
                encoder.addITerm(target_iterm(decoder.getITerm()))
            elif opcode == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
            elif opcode == odb.dbWireDecoder.RULE:
                fail(f"{name} has a non-default rule")
            else:
                fail(f"{name} has wire opcode {opcode}, which the copy does not handle")
        encoder.end()

        # The copy must give the same shapes and patches as the routed wire.
        def drawn(of):
            found = [((shape.getTechVia() or shape.getVia()).getName() if shape.isVia()
                      else shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                     for shape, _ in wires.shapes(of)]
            found += [(layer.getName(), *box) for layer, _, box in wires.patches(of)]
            return sorted(found)

        if drawn(wire) != drawn(copy):
            fail(f"the copied wire of {name} differs from the routed one")

print(f"ECO: {len(eco_nets)} nets routed, {length / block.getDbUnitsPerMicron():.1f} um of wire")
odb.write_db(target_db, os.path.join(work, "routed.odb"))
