# ============================================================================
# patch.py
# Release 1.1 netlist change on the spare cells
# ============================================================================

# Run by openroad -python from the flow's 'run' target. Reads the release
# 1.0 final database, reconnects spare gates and writes the patched
# database with the wires of every changed net removed, its DEF for the
# routing session, and the lists of changed nets and used cells.
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

base = os.environ["ECO_BASE"]
work = os.environ["ECO_WORK"]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(base)
block = design.getBlock()


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


def inst(name):
    found = block.findInst(name)
    if found is None:
        fail(f"no instance {name}")
    return found


def iterm(name, pin):
    found = inst(name).findITerm(pin)
    if found is None:
        fail(f"no pin {name}/{pin}")
    return found


def net_on(name, pin):
    net = iterm(name, pin).getNet()
    if net is None:
        fail(f"{name}/{pin} is unconnected")
    return net


# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------

# Each is taken from a pin, so that a base with other names or other
# connections stops the patch here.
stats_bist_en = net_on("u_core.u_baq_stats.u_stats.u_port_a.macro_bist_en$_DFF_PN0_", "Q")
soft_reset = net_on("place8046", "X")
line_odd_n = net_on("_44421_", "Y")
hold_n = net_on("_37731_", "Y")
load = net_on("_37732_", "Y")
capture_dr = net_on("u_core.u_jtag_tap.state\\[7\\]$_DFF_PN0_", "Q")
shift_dr_n = net_on("_47060_", "Y")
idcode_selected = net_on("_47068_", "Y")
idcode_28 = net_on("_47070_", "Y")
idcode_29 = net_on("_47066_", "Y")

expected = {
    ("place8046", "A"): "net8047",
    ("_26111_", "A"): "u_core.soft_reset",
    ("_44421_", "A"): "u_core.line_number\\[0\\]",
    ("_37731_", "A"): "net8046",
    ("_37731_", "B"): "u_core.block_start",
    ("_37732_", "A"): "_13566_",
    ("_47068_", "A"): "_19429_",
    ("_47060_", "A"): "u_core.u_jtag_tap.state\\[5\\]",
    ("_49998__795", "L_LO"): "_24621__795",
}
for (name, pin), net in expected.items():
    seen = net_on(name, pin).getName()
    if seen != net:
        fail(f"{name}/{pin} is on {seen}, expected {net}")

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# Each entry is a spare gate, the nets on its inputs and the net that its
# output drives. Inputs not named stay on their tie net. The statistics
# clear uses groups 55 (beside the macro's port wrapper), 47 and 38
# (beside the count logic), and the IDCODE version groups 20 and 92
# beside the TAP. The IDCODE bits change where Capture-DR is set and
# Shift-DR is not, as in the new synthesis, so that the next states are
# equal for every value of the one-hot state register.
spares = [
    ("u_spare_55_buf_4_4",    {"A": stats_bist_en},                          "u_core.u_baq_stats.stats_bist"),
    ("u_spare_47_nor2_2_2",   {"A": soft_reset, "B": "u_core.u_baq_stats.stats_bist"},
                                                                            "u_core.u_baq_stats.count_clear_n"),
    ("u_spare_47_inv_4_3",    {"A": "u_core.u_baq_stats.count_clear_n"},     "u_core.u_baq_stats.count_clear"),
    ("u_spare_47_mux2_1_5",   {"A0": "u_core.u_baq_stats.count_clear_n", "S": line_odd_n},
                                                                            "u_core.u_baq_stats.take_even"),
    ("u_spare_38_nor2_2_2",   {"A": load, "B": "u_core.u_baq_stats.stats_bist"},
                                                                            "u_core.u_baq_stats.prev_hold"),
    ("u_spare_38_inv_4_3",    {"A": "u_core.u_baq_stats.prev_hold"},         "u_core.u_baq_stats.prev_load"),
    ("u_spare_20_nand2_2_1",  {"A": capture_dr, "B": shift_dr_n},            "u_core.u_jtag_tap.capture_only_n"),
    ("u_spare_20_mux2_1_5",   {"A0": idcode_selected, "A1": idcode_29, "S": "u_core.u_jtag_tap.capture_only_n"},
                                                                            "u_core.u_jtag_tap.idcode_29_next"),
    ("u_spare_92_nand2_2_1",  {"A": idcode_28, "B": "u_core.u_jtag_tap.capture_only_n"},
                                                                            "u_core.u_jtag_tap.idcode_28_n"),
    ("u_spare_20_inv_4_3",    {"A": "u_core.u_jtag_tap.idcode_28_n"},        "u_core.u_jtag_tap.idcode_28_next"),
]

# Moved pins: each leaves the net named second for the net named third.
# The registers behind u_core.prev_count[0] and the coder's prev_used[0]
# always hold 0, since counts and block bases are multiples of 4, and the
# new synthesis drops both once the clear changes. Their functional loads
# are therefore tied low, which keeps the logic unchanged and lets the
# patched netlist be proved equal to that synthesis. Both registers stay
# in their scan chains.
moves = [
    ("_37621_", "B1", "_24494_", "u_core.u_baq_stats.count_clear_n"),
    ("_37585_", "A1", "net7508", "u_core.u_baq_stats.count_clear_n"),
    ("_37584_", "A",  "net8046", "u_core.u_baq_stats.count_clear"),
    ("_47056_", "A1", "_19418_", "u_core.u_baq_stats.take_even"),
    ("_47053_", "A1", "_19418_", "u_core.u_baq_stats.take_even"),
    ("_47050_", "A1", "_19418_", "u_core.u_baq_stats.take_even"),
    ("_47047_", "A1", "_19418_", "u_core.u_baq_stats.take_even"),
    ("_44423_", "B2", "_19418_", "u_core.u_baq_stats.take_even"),
    ("place7434", "A", "_13566_", "u_core.u_baq_stats.prev_hold"),
    ("_47053_", "B1", "_13566_", "u_core.u_baq_stats.prev_hold"),
    ("_47056_", "B1", "_13566_", "u_core.u_baq_stats.prev_hold"),
    ("_47058_", "B",  "_13567_", "u_core.u_baq_stats.prev_load"),
    ("u_core.u_jtag_tap.dr_shift\\[28\\]$_DFFE_PN0P_", "D", "_01033_", "u_core.u_jtag_tap.idcode_28_next"),
    ("u_core.u_jtag_tap.dr_shift\\[29\\]$_DFFE_PN0P_", "D", "_01032_", "u_core.u_jtag_tap.idcode_29_next"),
    ("_43064_", "B",  "u_core.prev_count\\[0\\]", "_24621__795"),
    ("_42997_", "A",  "u_core.prev_count\\[0\\]", "_24621__795"),
    ("_30419_", "B_N", "u_core.u_baq_coder.prev_used\\[0\\]", "_24621__795"),
]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

changed = set()
new_nets = {}
for _, _, name in spares:
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    new_nets[name] = odb.dbNet_create(block, name)
    changed.add(name)


def resolve(net):
    return new_nets[net] if isinstance(net, str) else net


used = []
for name, inputs, output in spares:
    cell = inst(name)
    if not cell.isDoNotTouch():
        fail(f"{name} is not a held spare")
    for pin in cell.getITerms():
        if pin.isOutputSignal() and pin.getNet() is not None:
            fail(f"{name}/{pin.getMTerm().getName()} drives {pin.getNet().getName()} already")
    cell.setDoNotTouch(False)
    used.append(name)
    for pin_name, net in inputs.items():
        pin = iterm(name, pin_name)
        tie = pin.getNet()
        if tie is None or not tie.getName().startswith("u_spare_"):
            fail(f"{name}/{pin_name} is not on a tie net")
        changed.add(tie.getName())
        held = tie.isDoNotTouch()
        tie.setDoNotTouch(False)
        pin.disconnect()
        tie.setDoNotTouch(held)
        pin.connect(resolve(net))
        changed.add(resolve(net).getName())
    out = [pin for pin in cell.getITerms() if pin.isOutputSignal()]
    out[0].connect(new_nets[output])

for name, pin_name, old, new in moves:
    pin = iterm(name, pin_name)
    seen = pin.getNet()
    if seen is None or seen.getName() != old:
        fail(f"{name}/{pin_name} is on {seen.getName() if seen else 'nothing'}, expected {old}")
    if inst(name).isDoNotTouch():
        fail(f"{name} is dont_touch")
    target = new_nets[new] if new in new_nets else block.findNet(new)
    if target is None:
        fail(f"no net {new}")
    pin.disconnect()
    pin.connect(target)
    changed.add(old)
    changed.add(new)

# ----------------------------------------------------------------------------
# Changed nets lose their wires
# ----------------------------------------------------------------------------

length = 0
with open(os.path.join(work, "old_wires.txt"), "w") as old_wires:
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            fail(f"changed net {name} is a supply, clock or special net")
        wire = net.getWire()
        if wire is None:
            continue
        length += wire.getLength()
        wires.write_boxes(old_wires, name, wire)
        odb.dbWire_destroy(wire)

with open(os.path.join(work, "nets.txt"), "w") as listing:
    for name in sorted(changed):
        listing.write(name + "\n")
with open(os.path.join(work, "cells.txt"), "w") as listing:
    for name in used:
        listing.write(name + "\n")

print(f"ECO: {len(used)} spare gates used, {len(moves)} pins moved, {len(changed)} nets changed, "
      f"{length / block.getDbUnitsPerMicron():.1f} um of their wire removed")
design.writeDb(os.path.join(work, "patched.odb"))
design.writeDef(os.path.join(work, "patched.def"))
