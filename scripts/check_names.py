#!/usr/bin/env python3
# ============================================================================
# check_names.py
# Name patterns of flow, constraints and scripts on both netlists
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Pattern table
# ----------------------------------------------------------------------------

# Each row: file, kind, pattern, the part or parts that run the file, the
# count expected on skiff_baq and on skiff_baq2, and the text of the file
# where that differs from the pattern. "base" expects at least the count of
# skiff_baq, "some" at least one, and None lists the count unjudged, as for
# the rows of a file that only skiff_baq runs.
BOTH = "both"
BASE = "skiff_baq"
DERIVATIVE = "skiff_baq2"

MACRO_ROLES = ["u_ring0", "u_ring1", "u_bank0", "u_bank1", "u_replica0", "u_replica1",
               "u_twiddle", "u_stats", "u_outbuf"]

TABLE = [
    ("flow/floorplan_start.tcl", "macro", "*", BOTH, 9, 11),
    ("flow/gpl_post.tcl", "register", "u_core.*u_butterfly*.coef*", BOTH, 32, 64),
    ("flow/gpl_post.tcl", "register", "u_core.u_fft_ctrl.*", BOTH, "some", "some"),
    ("flow/scan_replace.tcl", "register", "*u_jtag_tap.*", BOTH, "base", "base"),
    ("flow/scan_replace.tcl", "register", "*.u_stage0", BOTH, "base", "base"),
    ("flow/scan_stitch.tcl", "made", "u_core.scan_select*", BOTH, 0, 0),
    ("flow/scan_stitch.tcl", "made", "u_core.scan_out_*", BOTH, 0, 0),
    ("flow/scan_stitch.tcl", "instance", "u_pad_adc_data_*", BOTH, 12, 12),
    ("flow/scan_stitch.tcl", "instance", "u_pad_link_data_*", BOTH, 8, 8),
    ("flow/cts_post.tcl", "net", "*butterfly_clk*", BOTH, "base", "base"),
    ("flow/cts_post.tcl", "net", "*gated_clk*", BOTH, "base", "base"),
    ("flow/cts_post.tcl", "net", "*seq_clk*", BOTH, "base", "base"),
    ("flow/cts_post.tcl", "instance", "u_pad_link_data_*", BOTH, 8, 8),
    ("flow/eco.tcl", "pin", "u_pad_*/pad", BOTH, "base", "base"),
    ("flow/eco.tcl", "instance", "u_pad_*", BOTH, 68, 68),
    ("flow/pad_ring.tcl", "instance", "u_pad_*", BOTH, 68, 68),
    ("flow/spares.tcl", "made", "u_spare_*", BOTH, 0, 0),
    ("scripts/check_spares.tcl", "made", "u_spare_*", BOTH, 0, 0),
    ("scripts/use_spare_group.tcl", "made", "u_spare_*", BOTH, 0, 0),
    ("scripts/path_units.tcl", "instance", "u_core*", BOTH, "base", "base"),
    ("scripts/channel_report.tcl", "instance", "u_core*", BOTH, "base", "base"),
    ("scripts/channel_report.tcl", "register", "u_core.*u_butterfly[0-9].*", BOTH, "base", "base",
     "u_butterfly[0-9]"),
    ("scripts/channel_report.tcl", "macro", "*u_bank2.u_macro", DERIVATIVE, 0, 1),
    ("scripts/channel_report.tcl", "macro", "*u_bank3.u_macro", DERIVATIVE, 0, 1),
    ("scripts/check_floorplan.tcl", "instance", "u_pad_*", BOTH, 68, 68),
    ("scripts/check_floorplan.tcl", "instance", "u_pad_mon_*", BOTH, 4, 4),
    ("scripts/check_floorplan.tcl", "instance", "u_pad_vdd_*", BOTH, 5, 5),
    ("scripts/check_floorplan.tcl", "instance", "u_pad_vss_*", BOTH, 5, 5),
    ("scripts/check_floorplan.tcl", "register", "*u_jtag_tap.*", BOTH, "base", "base"),
    ("scripts/check_floorplan.tcl", "register", "*.u_stage0", BOTH, "base", "base"),
    ("scripts/check_floorplan.tcl", "made", "*scan_out_mux*", BOTH, 0, 0),
    ("scripts/sim/scan_shift.tcl", "instance", "u_pad_link_data_*", BOTH, 8, 8),
    ("scripts/views/scan_description.tcl", "instance", "u_pad_link_data_*", BOTH, 8, 8),
]
PAD_GROUPS = [("u_pad_spi_*", 4), ("u_pad_jtag_*", 5), ("u_pad_adc_data_*", 12),
              ("u_pad_link_data_*", 8), ("u_pad_status_*", 3)]

for pattern, count in PAD_GROUPS:
    TABLE.append(("scripts/check_pads.tcl", "instance", pattern, BOTH, count, count))
    TABLE.append(("scripts/check_floorplan.tcl", "instance", pattern, BOTH, count, count))
for role in MACRO_ROLES:
    TABLE.append(("flow/floorplan.tcl", "macro", f"*{role}*", BASE, 1, None))
    TABLE.append(("scripts/channel_report.tcl", "macro", f"*{role}.u_macro", BOTH, 1, 1))
    TABLE.append(("scripts/macro_plan_skiff_baq.tcl", "macro", f"*{role}.u_macro", BASE, 1, None))
for role in MACRO_ROLES + ["u_bank2", "u_bank3"]:
    base_count = 0 if role in ("u_bank2", "u_bank3") else 1
    TABLE.append(("flow/skiff_baq2/floorplan.tcl", "macro", f"*{role}*", DERIVATIVE, base_count, 1))
    TABLE.append(("scripts/macro_plan_skiff_baq2.tcl", "macro", f"*{role}.u_macro", DERIVATIVE, base_count, 1))

# Files that only one part runs. Every other scanned file serves both parts,
# or skiff_baq2 alone under flow/skiff_baq2. A literal instance name
# in a scanned file must match exactly once on each part that runs it.
PARTS_OF_FILE = {
    "flow/floorplan.tcl": BASE,
    "scripts/macro_plan_skiff_baq.tcl": BASE,
    "scripts/macro_plan_skiff_baq2.tcl": DERIVATIVE,
    "scripts/sim/mbist_skiff_baq.tcl": BASE,
    "scripts/sim/mbist_skiff_baq2.tcl": DERIVATIVE,
}

SCANNED = ["flow/*.tcl", "flow/skiff_baq2/*.tcl", "scripts/*.tcl", "scripts/sim/*.tcl",
           "scripts/sim/*.sv", "scripts/sim/*.v", "scripts/views/*.tcl"]
CONSTRAINTS = ["constraints/*.sdc"]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.pins = {}
        self.nets = set()
        self.ports = set()
        current = None
        for line in Path(path).read_text().splitlines():
            declaration = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;", line)
            if declaration:
                kind, high, low, name = declaration.groups()
                name = name.lstrip("\\")
                if high is None:
                    names = [name]
                else:
                    names = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if kind == "wire":
                    self.nets.update(names)
                else:
                    self.ports.update(names)
                continue
            instance = re.match(r"\s{2}(\w+)\s+(\\\S+|\w+)\s*\($", line)
            if instance:
                master, name = instance.groups()
                current = name.lstrip("\\")
                self.instances[current] = master
                self.pins[current] = []
                continue
            pin = re.match(r"\s+\.(\w+)\(", line)
            if pin and current is not None:
                self.pins[current].append(pin.group(1))
        if not self.instances:
            raise ValueError(f"{path}: no instances read")

    def count(self, kind, pattern, literal_brackets=False):
        if literal_brackets:
            pattern = re.sub(r"([\[\]])", r"[\1]", pattern)
        if kind in ("instance", "made"):
            return sum(1 for name in self.instances if fnmatch.fnmatchcase(name, pattern))
        if kind == "macro":
            return sum(1 for name, master in self.instances.items()
                       if master.startswith("RM_IHPSG13_") and fnmatch.fnmatchcase(name, pattern))
        if kind == "register":
            return sum(1 for name, master in self.instances.items()
                       if fnmatch.fnmatchcase(master, "sg13g2_*df*") and fnmatch.fnmatchcase(name, pattern))
        if kind == "net":
            return sum(1 for name in self.nets if fnmatch.fnmatchcase(name, pattern))
        if kind == "port":
            return sum(1 for name in self.ports if fnmatch.fnmatchcase(name, pattern))
        if kind == "pin":
            instance_pattern, pin_pattern = pattern.rsplit("/", 1)
            return sum(1 for name, pins in self.pins.items() if fnmatch.fnmatchcase(name, instance_pattern)
                       for pin in pins if fnmatch.fnmatchcase(pin, pin_pattern))
        raise ValueError(f"unknown kind {kind}")

# ----------------------------------------------------------------------------
# Patterns in the sources
# ----------------------------------------------------------------------------


def code_lines(path):
    for line in path.read_text().splitlines():
        if not line.lstrip().startswith(("#", "//")):
            yield line


def scanned_files():
    files = []
    for pattern in SCANNED:
        files.extend(sorted(ROOT.glob(pattern)))
    return files


def sdc_rows():
    rows = []
    for pattern in CONSTRAINTS:
        for path in sorted(ROOT.glob(pattern)):
            relative = str(path.relative_to(ROOT))
            for line in code_lines(path):
                for kind, argument in re.findall(r"\[get_(ports|cells|pins|nets)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\]\s]+)", line):
                    for name in argument.strip("{}").split():
                        if name.startswith("$"):
                            continue
                        row_kind = {"ports": "port", "cells": "instance", "pins": "pin", "nets": "net"}[kind]
                        rows.append((relative, row_kind, name, BOTH, "base", "base"))
    return sorted(set(rows))


TOKEN = re.compile(r"[A-Za-z0-9_*.?]*u_[a-z][A-Za-z0-9_*.?]*")


def literal_rows(problems):
    """Literal names in the scanned files, and glob tokens that no row covers."""
    rows = []
    for path in scanned_files():
        relative = str(path.relative_to(ROOT))
        listed = [row[2] for row in TABLE if row[0] == relative]
        texts = [row[6] for row in TABLE if row[0] == relative and len(row) > 6]
        part = PARTS_OF_FILE.get(relative, DERIVATIVE if relative.startswith("flow/skiff_baq2/") else BOTH)
        tokens = set()
        for line in code_lines(path):
            tokens.update(TOKEN.findall(line))
        for token in sorted(tokens):
            if token.endswith((".v", ".sv")) or token in listed or any(text.startswith(token) for text in texts):
                continue
            probe = token + "0" if token.endswith("_") else token
            if any(fnmatch.fnmatchcase(probe, pattern) or fnmatch.fnmatchcase(probe, pattern.split("/")[0])
                   for pattern in listed):
                continue
            if any(character in token for character in "*?") or token.endswith("_") or token.endswith("."):
                problems.append(f"{relative}: pattern {token} is in no row of the table")
                continue
            expected = None if part == BASE else 1
            rows.append((relative, "instance", token, part, 1 if part != DERIVATIVE else None, expected))
    return rows


def check_table_text(problems):
    for relative, kind, pattern, *rest in TABLE:
        path = ROOT / relative
        if not path.is_file():
            problems.append(f"{relative}: file missing")
            continue
        text = path.read_text()
        probe = pattern.replace("/pad", "").rstrip("*") if kind in ("pin", "made") else pattern
        if kind == "macro" and pattern == "*":
            probe = "isBlock"
        if len(rest) > 3:
            probe = rest[3]
        if probe.replace("*", "") and probe not in text and pattern.strip("*") not in text:
            problems.append(f"{relative}: pattern {pattern} no longer in the file")

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------


def judge(expected, count, base_count):
    if expected is None:
        return None
    if expected == "base":
        return count >= base_count and count > 0
    if expected == "some":
        return count > 0
    return count == expected


def main():
    parser = argparse.ArgumentParser(description="Name patterns on both parts' netlists")
    parser.add_argument("base_netlist")
    parser.add_argument("derivative_netlist")
    arguments = parser.parse_args()

    problems = []
    try:
        base = Netlist(arguments.base_netlist)
        derivative = Netlist(arguments.derivative_netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  netlist  {error}")
        return 1

    check_table_text(problems)
    rows = [row[:6] for row in TABLE] + sdc_rows() + literal_rows(problems)

    failures = 0
    print(f"{'':5} {'file':36} {'kind':9} {'pattern':44} {'runs on':10} {'skiff_baq':>9} {'skiff_baq2':>10}")
    for relative, kind, pattern, part, base_expected, derivative_expected in sorted(rows):
        literal = relative.endswith(".sdc")
        base_count = base.count(kind, pattern, literal)
        derivative_count = derivative.count(kind, pattern, literal)
        verdicts = [judge(base_expected, base_count, base_count) if part != DERIVATIVE else None,
                    judge(derivative_expected, derivative_count, base_count) if part != BASE else None]
        if False in verdicts:
            status = "FAIL"
            failures += 1
        elif True in verdicts:
            status = "PASS"
        else:
            status = "LIST"
        print(f"{status:5} {relative:36} {kind:9} {pattern:44} {part:10} {base_count:9d} {derivative_count:10d}")

    for problem in problems:
        print(f"FAIL  {problem}")
    failures += len(problems)
    print(f"{len(rows)} patterns, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
