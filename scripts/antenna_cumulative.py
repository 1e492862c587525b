#!/usr/bin/env python3
# ============================================================================
# antenna_cumulative.py
# Cumulative antenna ratios of every gate of a chip GDS, macros and pad
# cells included, after the kit's layout rules, section 7.1
# ============================================================================

"""Compute the antenna ratios of SG13G2 Layout Rules, section 7.1, on a GDS.

The GDS is read as a whole, with the metal and gates inside the SRAM macros
and the pad cells. For each layer, in the order of manufacture, the nets are
formed by that layer and those below it alone, and each net's ratio is its
area on that layer over the area of all gates that the net joins (Figure
7.1). A gate's cumulative ratio at a layer is the sum of the ratios of its
nets at that layer and every layer below.

A net is protected at a layer when a diffusion of more than 0.16 um2
(Ant.g), a diode or a driver, is joined to it by that layer and those below.
The layer's ratio then does not count against the limits without a diode
(Ant.b, Ant.d): a diode counts only from the metal that joins it. Every
layer's ratio counts against the limits with a diode (Ant.e, Ant.f).

Judged, with the section's limits:
  Ant.a  GatPoly over field oxide to gate area             200
  Ant.c  Cont to gate area                                 20
  Ant.b  cumulative Metal1 to TopMetal2, without a diode   200
  Ant.d  cumulative Via1 to TopVia2, without a diode        20
  Ant.e  cumulative Metal1 to TopMetal2, with a diode       20000
  Ant.f  cumulative Via1 to TopVia2, with a diode           500
Not judged: Ant.g's size formula (a diffusion of 0.16 um2 is taken as a
protection diode whatever the via area), and Ant.h and Ant.i (the kind of
well under a diode).

A gate is the GatPoly over Activ; a diffusion is Activ without GatPoly. The
drawing layers (datatype 0) are read. Fill (datatype 22) is not: it joins
no net.

Every gate over a limit is printed with its place and figures, and the
check fails on one. It also fails when the GDS or its top cell cannot be
read, when no gate is found, and when a probe names no net.

PROBES, an optional file, names places whose nets are reported: one line
each, "NAME LAYER X Y" (um, LAYER one of Metal1 ... TopMetal2); for each,
the highest cumulative ratio of the gates of the net at that place is
printed, layer by layer ("no gate" where the layers up to one join none),
the highest first. A probe whose net joins no gate at the top layer fails.

Usage: antenna_cumulative.py GDS TOPCELL [THREADS [PROBES]]
Run with the KLayout Python module ($PYTHON_EXE).
"""

import sys
import time

import klayout.db as db

LIMITS = {"Ant.a": 200.0, "Ant.c": 20.0, "Ant.b": 200.0, "Ant.d": 20.0,
          "Ant.e": 20000.0, "Ant.f": 500.0}
DIODE = 0.16  # um2, Ant.g

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
# (metal, via above it), in the order of manufacture
STACK = [("Metal1", (8, 0), "Via1", (19, 0)),
         ("Metal2", (10, 0), "Via2", (29, 0)),
         ("Metal3", (30, 0), "Via3", (49, 0)),
         ("Metal4", (50, 0), "Via4", (66, 0)),
         ("Metal5", (67, 0), "TopVia1", (125, 0)),
         ("TopMetal1", (126, 0), "TopVia2", (133, 0)),
         ("TopMetal2", (134, 0), None, None)]


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


class Stage:
    """The nets that the layers up to one stage form."""

    def __init__(self, layout, top, threads, upto):
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        self.l2n.threads = threads
        l2n = self.l2n

        def drawn(number, datatype):
            index = layout.find_layer(number, datatype)
            if index is None:
                return l2n.make_layer(f"l{number}_{datatype}_empty")
            return l2n.make_layer(index, f"l{number}_{datatype}")

        activ = drawn(*ACTIV)
        poly = drawn(*GATPOLY)
        self.gate = poly & activ
        l2n.register(self.gate, "gate")
        self.diode = activ - poly
        l2n.register(self.diode, "diode")
        self.poly = poly
        self.cont = drawn(*CONT)
        for region in (self.gate, poly, self.diode, self.cont):
            l2n.connect(region)
        l2n.connect(self.gate, poly)
        l2n.connect(poly, self.cont)
        l2n.connect(self.diode, self.cont)
        self.metal = None
        self.via = None
        self.metals = {}
        below = self.cont
        for index, (metal_name, metal_layer, via_name, via_layer) in enumerate(STACK):
            if index > upto:
                break
            metal = drawn(*metal_layer)
            self.metals[metal_name] = metal
            l2n.connect(metal)
            l2n.connect(below, metal)
            self.metal = metal
            if via_layer is not None:
                via = drawn(*via_layer)
                l2n.connect(via)
                l2n.connect(metal, via)
                below = via
                self.via = via
            else:
                self.via = None
        l2n.extract_netlist()


def evaluate(stage, secondary, expression):
    """(bbox key, properties) of each gate of each net."""
    out = stage.l2n.evaluate_nets(stage.gate, secondary, expression)
    for polygon in out.each():
        box = polygon.bbox()
        yield (box.left, box.bottom, box.right, box.top), polygon.properties()


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    gds, topcell = sys.argv[1:3]
    threads = int(sys.argv[3]) if len(sys.argv) >= 4 else 4
    probes = []
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4 or fields[1] not in [s[0] for s in STACK]:
                    sys.exit(f"antenna_cumulative: FAIL: probe line not understood: {line.strip()}")
                probes.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as problem:
        sys.exit(f"antenna_cumulative: FAIL: {gds}: {problem}")
    top = layout.cell(topcell)
    if top is None:
        sys.exit(f"antenna_cumulative: FAIL: no cell {topcell} in {gds}")
    dbu = layout.dbu

    faults = []
    worst = {rule: (0.0, None) for rule in LIMITS}

    def judge(rule, key, value):
        if value > worst[rule][0]:
            worst[rule] = (value, key)
        if value > LIMITS[rule]:
            faults.append((rule, key, value))

    # GatPoly and Cont: the nets that poly and contacts form
    log("stage GatPoly and Cont")
    stage = Stage(layout, top, threads, -1)
    gates = 0
    for key, props in evaluate(stage, {"p": stage.poly, "c": stage.cont},
                               "put('p', (area(p) - area) / area); put('c', area(c) / area)"):
        gates += 1
        judge("Ant.a", key, props["p"])
        judge("Ant.c", key, props["c"])
    del stage
    if gates == 0:
        sys.exit(f"antenna_cumulative: FAIL: no gate in {gds}")
    log(f"{gates} gates")

    # metal and via stages: cumulative sums of each gate
    metal_free = {}    # Ant.b: unprotected metal ratio
    metal_all = {}     # Ant.e
    via_free = {}      # Ant.d
    via_all = {}       # Ant.f
    protected_at = {}  # the first layer at which a diode joins the gate
    probe_figures = {name: [] for name, *_ in probes}
    expression = ("put('m', area(m) / area); put('v', area(v) / area); "
                  "put('d', area(d) > %g ? 1 : 0)" % DIODE)
    for index, (metal_name, _, via_name, _) in enumerate(STACK):
        log(f"stage {metal_name}" + (f" and {via_name}" if via_name else ""))
        stage = Stage(layout, top, threads, index)
        via = stage.via if stage.via is not None else stage.l2n.make_layer("no_via")
        seen = 0
        for key, props in evaluate(stage, {"m": stage.metal, "v": via, "d": stage.diode}, expression):
            seen += 1
            protected = props["d"] > 0
            if protected and key not in protected_at:
                protected_at[key] = metal_name
            metal_all[key] = metal_all.get(key, 0.0) + props["m"]
            via_all[key] = via_all.get(key, 0.0) + props["v"]
            if not protected:
                metal_free[key] = metal_free.get(key, 0.0) + props["m"]
                via_free[key] = via_free.get(key, 0.0) + props["v"]
            judge("Ant.b", key, metal_free.get(key, 0.0))
            judge("Ant.d", key, via_free.get(key, 0.0))
            judge("Ant.e", key, metal_all[key])
            judge("Ant.f", key, via_all[key])
        if seen != gates:
            sys.exit(f"antenna_cumulative: FAIL: {seen} gates at {metal_name}, {gates} at GatPoly")
        for name, layer, x, y in probes:
            if [s[0] for s in STACK].index(layer) > index:
                continue
            net = stage.l2n.probe_net(stage.metals[layer], db.DPoint(x, y))
            if net is None:
                sys.exit(f"antenna_cumulative: FAIL: probe {name}: no net on {layer} at ({x}, {y})")
            shapes = stage.l2n.shapes_of_net(net, stage.gate, True)
            keys = []
            for polygon in shapes.each():
                box = polygon.bbox()
                keys.append((box.left, box.bottom, box.right, box.top))
            if keys:
                figure = max(metal_free.get(k, 0.0) for k in keys)
                guarded = sum(1 for k in keys if k in protected_at)
                probe_figures[name].append((metal_name, figure, len(keys), guarded))
            else:
                probe_figures[name].append((metal_name, None, 0, 0))
        del stage

    lines = []
    for name, figures in probe_figures.items():
        if not figures or figures[-1][1] is None:
            sys.exit(f"antenna_cumulative: FAIL: probe {name}: its net joins no gate")
        text = "; ".join(f"{layer} {'no gate' if figure is None else f'{figure:.1f}'}"
                         for layer, figure, _, _ in figures)
        _, _, count, guarded = figures[-1]
        highest = max(figure for _, figure, _, _ in figures if figure is not None)
        lines.append((highest, f"probe {name}: {count} gates, {guarded} joined to a diode; "
                               f"cumulative ratio without a diode: {text}"))
    for _, line in sorted(lines, key=lambda item: -item[0]):
        print(line)

    def place(key):
        return f"({(key[0] + key[2]) / 2 * dbu:.3f}, {(key[1] + key[3]) / 2 * dbu:.3f}) um"

    for rule in LIMITS:
        value, key = worst[rule]
        where = place(key) if key else "none"
        print(f"worst {rule}: {value:.1f} against {LIMITS[rule]:g} at {where}")
    faults.sort(key=lambda fault: (fault[0], -fault[2]))
    reported = set()
    for rule, key, value in faults:
        if (rule, key) in reported:
            continue
        reported.add((rule, key))
        print(f"FAULT {rule} gate at {place(key)}: {value:.1f} against {LIMITS[rule]:g}")
    count = len(reported)
    print(f"ANTENNA CUMULATIVE {'FAIL' if count else 'PASS'}: {gates} gates, {count} over a limit, on {gds}")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
