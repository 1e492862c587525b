# ============================================================================
# check_views.py
# Ports of the hand-off views held to each other
# ============================================================================

import csv
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "bist"]

folder = sys.argv[1]
part = sys.argv[2] if len(sys.argv) > 2 else "skiff_baq"
failures = 0


def result(passed, item, name, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {item:<11} {name:<32} {detail}")


def bits(ports):
    """Ports by bit, from {name: (direction, msb, lsb)} with msb None for a scalar."""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{index}]"] = direction
    return found


def read_lef(path):
    text = open(path).read()
    ports, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        ports[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        if re.search(r"USE (POWER|GROUND)", body):
            supplies.add(name)
    return ports, supplies


def read_liberty(path):
    stack, types, ports, cells = [], {}, {}, []
    for line in open(path):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append(list(group.groups()))
            if group.group(1) == "cell":
                cells.append(group.group(2))
        elif re.match(r"\s*\}", line):
            kind, name, *attributes = stack.pop()
            if kind == "type":
                types[name] = dict(attributes)
            elif kind in ("pin", "bus"):
                ports[name] = (kind, dict(attributes))
        else:
            attribute = re.match(r"\s*(direction|bus_type|bit_from|bit_to)\s*:\s*\"?(\w+)\"?\s*;", line)
            if attribute and stack:
                stack[-1].append(attribute.groups())
    if stack or cells != [part]:
        raise ValueError(f"cells {cells}, {len(stack)} groups left open")
    # A bus gives its width, and a pin of its own overrides the bus direction.
    found = {}
    for name, (kind, attributes) in ports.items():
        if kind == "bus":
            bus_type = types[attributes["bus_type"]]
            found.update(bits({name: (attributes["direction"], int(bus_type["bit_from"]), int(bus_type["bit_to"]))}))
    for name, (kind, attributes) in ports.items():
        if kind == "pin":
            found[name] = attributes["direction"]
    return found


def read_netlist(path):
    text = open(path).read()
    module = re.search(rf"^module {part}\b(.*?)^endmodule", text, re.S | re.M).group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return bits(ports)


def read_pinout(path):
    lines = open(path).read().splitlines()
    if not lines[0].startswith("#") or "generate_pinout.tcl" not in lines[0]:
        raise ValueError("first line does not name its generator")
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    signals = [row for row in rows if row["direction"] not in ("power", "ground")]
    ports = {row["name"]: row["direction"] for row in signals}
    if len(ports) != len(signals):
        raise ValueError("a port on more than one pad")
    supplies = {row["name"] for row in rows if row["direction"] in ("power", "ground")}
    return ports, supplies, len(rows)


def summary(ports):
    buses = {}
    for name in ports:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus:
            buses.setdefault(bus.group(1), []).append(int(bus.group(2)))
    return len(ports), {name: f"[{max(indices)}:{min(indices)}]" for name, indices in sorted(buses.items())}


def compare(name, ports, reference):
    """Names, directions and bus widths of one view against the netlist."""
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    result(not missing and not extra, "ports", name,
           f"{len(ports)} port bits" if not missing and not extra
           else f"missing {' '.join(missing[:4]) or '-'}, extra {' '.join(extra[:4]) or '-'}")
    flipped = sorted(bit for bit in set(ports) & set(reference) if ports[bit] != reference[bit])
    result(not flipped, "directions", name,
           "as the netlist" if not flipped
           else ", ".join(f"{bit} {ports[bit]} not {reference[bit]}" for bit in flipped[:4]))
    widths, reference_widths = summary(ports)[1], summary(reference)[1]
    listed = " ".join(f"{bus}{width}" for bus, width in widths.items()) or "no buses"
    result(widths == reference_widths, "widths", name,
           listed if widths == reference_widths
           else f"{listed}, netlist {' '.join(f'{bus}{width}' for bus, width in reference_widths.items())}")


def read(name, reader):
    try:
        return reader(os.path.join(folder, name))
    except Exception as error:
        result(False, "read", name, f"cannot be read: {error}")
        return None


# Files
names = [f"{part}.gds", f"{part}.lef", f"{part}.v", f"{part}_pg.v", f"{part}_func_model.sdc",
         f"{part}_scan.stil", f"{part}_pinout.csv"]
names += [f"{part}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
names += [f"{part}_{mode}.sdc" for mode in MODES]
for name in names:
    path = os.path.join(folder, name)
    size = os.path.getsize(path) if os.path.isfile(path) else 0
    result(size > 0, "file", name, f"{size} bytes" if size else "missing or empty")


# Supply pads are not signal ports. A port named after a supply net of the
# pinout is set aside in every view, and the supply nets are compared on
# their own between the pinout, the LEF and the netlist with supplies.
reference = read(f"{part}.v", read_netlist) or {}
pinout = read(f"{part}_pinout.csv", read_pinout)
pinout_ports, supplies, pads = pinout or ({}, set(), 0)
print(f"      reference   {part + '.v':<32} {summary(reference)[0]} port bits, "
      f"pinout of {pads} pads with supplies {' '.join(sorted(supplies)) or '-'}")
if pinout is not None:
    compare(f"{part}_pinout.csv", pinout_ports, reference)

lef = read(f"{part}.lef", read_lef)
if lef is not None:
    compare(f"{part}.lef", {name: kind for name, kind in lef[0].items() if name not in supplies}, reference)
    result(lef[1] == supplies, "supplies", f"{part}.lef", " ".join(sorted(lef[1])) or "none")

power_netlist = read(f"{part}_pg.v", read_netlist)
if power_netlist is not None:
    compare(f"{part}_pg.v", {name: kind for name, kind in power_netlist.items() if name not in supplies},
            reference)
    found = set(power_netlist) & supplies
    result(found == supplies, "supplies", f"{part}_pg.v", " ".join(sorted(found)) or "none")

for corner in CORNERS:
    name = f"{part}_{corner}.lib"
    liberty = read(name, read_liberty)
    if liberty is not None:
        compare(name, {bit: kind for bit, kind in liberty.items() if bit not in supplies}, reference)

print("VIEWS FAIL" if failures else "VIEWS PASS")
sys.exit(1 if failures else 0)
