#!/usr/bin/env python3
# ============================================================================
# check_pinout_order.py
# Pad order, sides and names against the skiff_baq pinout
# ============================================================================

import argparse
import csv
import sys

# Every field but the bond-pad centre must match. Bond pads stand 105 um in
# from their own die edge, so a centre more than 10 um off that line comes
# from another die.
MATCHED = ["pad", "side", "name", "instance", "cell", "direction", "drive", "supply"]
BOND_INSET = 105.0
BOND_TOLERANCE = 10.0


def read_pinout(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise ValueError(f"{path}: no pads")
    missing = [field for field in MATCHED + ["bond_x_um", "bond_y_um"] if field not in rows[0]]
    if missing:
        raise ValueError(f"{path}: no column {', '.join(missing)}")
    return rows


def edge_distance(row, die):
    x = float(row["bond_x_um"])
    y = float(row["bond_y_um"])
    return {"south": y, "north": die - y, "west": x, "east": die - x}[row["side"]]


def main():
    parser = argparse.ArgumentParser(description="Pinout order check against the base part")
    parser.add_argument("reference", help="skiff_baq pinout")
    parser.add_argument("pinout", help="pinout under check")
    parser.add_argument("die_um", type=float, help="die side of the part under check")
    arguments = parser.parse_args()

    try:
        reference = read_pinout(arguments.reference)
        pinout = read_pinout(arguments.pinout)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  pinout  {error}")
        return 1

    faults = []
    if len(pinout) != len(reference):
        faults.append(f"{len(pinout)} pads against {len(reference)}")
    for expected, found in zip(reference, pinout):
        differing = [field for field in MATCHED if expected[field] != found[field]]
        if differing:
            faults.append(f"pad {expected['pad']}: " + ", ".join(
                f"{field} {found[field]} where skiff_baq has {expected[field]}" for field in differing))
    status = "PASS" if not faults else "FAIL"
    detail = f"{len(pinout)} pads in the order, sides and names of skiff_baq" if not faults else "; ".join(faults[:6])
    print(f"{status:5} pad_order    {detail}")

    off_die = []
    for row in pinout:
        try:
            distance = edge_distance(row, arguments.die_um)
        except (KeyError, ValueError):
            off_die.append(f"pad {row['pad']} unreadable")
            continue
        if abs(distance - BOND_INSET) > BOND_TOLERANCE:
            off_die.append(f"{row['name']} {distance:.1f} um from the {row['side']} edge")
    moved = sum(1 for expected, found in zip(reference, pinout)
                if (expected["bond_x_um"], expected["bond_y_um"]) != (found["bond_x_um"], found["bond_y_um"]))
    coordinate_status = "PASS" if not off_die else "FAIL"
    coordinate_detail = (f"bond pads {BOND_INSET:.0f} um inside the {arguments.die_um:.0f} um die, "
                         f"{moved} of {len(pinout)} centres differ from skiff_baq's")
    if off_die:
        coordinate_detail = "; ".join(off_die[:6])
    print(f"{coordinate_status:5} bond_pads    {coordinate_detail}")
    return 0 if status == coordinate_status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
