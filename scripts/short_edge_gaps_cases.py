#!/usr/bin/env python3
"""Writes the two cases of the short-edge gap check (scripts/short_edge_gaps.py).

Usage: short_edge_gaps_cases.py GOOD.gds BAD.gds

GOOD holds, on each layer, the same shapes as BAD at legal gaps. BAD holds
one fault of each rule that the check measures, and the check must name every
one of them: the list of rules is printed, one per line, for the make target
to compare with the report.
"""
import sys

import klayout.db as db

NM = 4  # database units per nm at a dbu of 0.00025 um


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM))


def write(path, bad):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edge_cases")
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    m4 = layout.layer(40, 0)
    m6 = layout.layer(60, 0)
    m7 = layout.layer(70, 0)
    rules = []
    # One lone legal shape on M1 and M5, which the check requires to hold shapes
    box(top, layout.layer(19, 0), 5000, 0, 5018, 200)
    box(top, layout.layer(50, 0), 6000, 0, 6024, 300)

    # M2 S.4: two 18 nm wide horizontal wires tip to tip on one track
    gap = 28 if bad else 31
    box(top, m2, 0, 0, 200, 18)
    box(top, m2, 200 + gap, 0, 400, 18)
    rules.append("M2.S.4")
    # M2 S.2: the tip of an 18 nm wire facing the side of a long vertical bar
    gap = 22 if bad else 25
    box(top, m2, 0, 100, 200, 118)
    box(top, m2, 200 + gap, 60, 200 + gap + 18, 300)
    rules.append("M2.S.2")
    # M3 S.3: two 30 nm wide vertical wires tip to tip
    gap = 26 if bad else 27
    box(top, m3, 1000, 0, 1030, 200)
    box(top, m3, 1000, 200 + gap, 1030, 400)
    rules.append("M3.S.3")
    # M4 S.2: two wires tip to tip on one track
    gap = 36 if bad else 40
    box(top, m4, 0, 1000, 300, 1024)
    box(top, m4, 300 + gap, 1000, 600, 1024)
    rules.append("M4.S.2")
    # M6 S.3: tips on adjacent tracks (64 nm pitch), no parallel run
    gap = 30 if bad else 40
    box(top, m6, 0, 2000, 300, 2032)
    box(top, m6, 300 + gap, 2064, 600, 2096)
    rules.append("M6.S.3")
    # M7 S.3 on a vertical layer
    gap = 20 if bad else 40
    box(top, m7, 2000, 0, 2032, 300)
    box(top, m7, 2064, 300 + gap, 2096, 600)
    rules.append("M7.S.3")
    # M6 AUX.3: a horizontal wire with a wider piece, one polygon
    box(top, m6, 0, 3000, 300, 3032)
    if bad:
        box(top, m6, 100, 3000, 204, 3064)
    rules.append("M6.AUX.3")
    layout.write(path)
    return rules


def main():
    good, bad = sys.argv[1:3]
    write(good, False)
    for rule in write(bad, True):
        print(rule)


if __name__ == "__main__":
    main()
