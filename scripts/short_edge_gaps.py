#!/usr/bin/env python3
"""Gaps at short edges, and bends, on the metal layers of a GDS, over the whole die.

Measures, on each metal layer merged flat, every gap between two facing edges
and holds it to the spacing that the ASAP7 design rule manual gives for the
lengths of those two edges (sections 3.12, 3.14 and 3.16):

  M1 to M3, by the whole lengths of the two facing edges:
    S.1  both edges over 36 nm                              18 nm
    S.2  one edge 36 nm or less, the other over 36 nm       25 nm
    S.3  both edges 24 to 36 nm                             27 nm
    S.4  both edges under 24 nm                             31 nm
    S.5  one edge 24 to 36 nm, the other under 24 nm        31 nm
  M4 to M7, along the routing direction:
    S.2  between edges across the routing direction         40 nm
    S.3  tip to tip of two polygons on adjacent tracks that
         do not share a parallel run                        40 nm
  M2 to M7: AUX.3, a polygon may not bend (every polygon a rectangle).

The flow's KLayout deck codes these spacing rules so that a marker touching a
long edge, or a tip's corner, is dropped, and sizes M5 and M7 along their own
direction for the tip-to-tip rule, so it misses such gaps; sign-off also runs
the deck on a share of a large die's windows only.

Three kinds of gap are counted apart, as misses, and listed with their counts
rather than as faults, since they come from the kit's cells and the platform's
power grid, not from the routing: a gap inside one kit cell; a gap on M1 beside
a kit cell's pin (pin shapes and the via pads on them); and a gap beside a
power-grid via array (its M3 and M4 pads, which sit off the tracks). The flow's
stock ASAP7 block (gcd) has gaps inside one kit cell, on M1 beside pins and on
M3 beside the grid's via arrays; it has none on M4 beside them, and those are
counted apart because sign-off's drc counts M4.S.3 among the rules that stock
blocks break. Every other gap under its rule is a fault.

Usage: short_edge_gaps.py GDS REPORT [--layers M1,M2,...]

Writes REPORT with one line per fault (layer, rule, place in um, gap and
required gap in nm, the two edge lengths), the count of each kind of miss and
a count per rule, and exits 1 on any fault. A missing file, an empty layer
list, a layer with no shapes at all or any error also exits non-zero: the
check never passes what it could not read.
"""
import argparse
import bisect
import re
import sys

import klayout.db as db

# GDS layer numbers of the platform's layer map, and the routing direction
LAYERS = {
    "M1": (19, "V"), "M2": (20, "H"), "M3": (30, "V"), "M4": (40, "H"), "M5": (50, "V"),
    "M6": (60, "H"), "M7": (70, "V"),
}
# The power grid's via arrays, named by the grid generator with their rows,
# columns and cut pitches
GRID_VIA = re.compile(r"^VIA_.*_[0-9]+_[0-9]+_[0-9]+_[0-9]+$")
# Gaps that the check lists apart, from the kit's cells and the power grid
CLASSES = {
    "kit": "miss inside one kit cell (the kit's own layout)",
    "pin": "miss on M1 beside a kit cell's pin (pin access)",
    "grid": "miss beside a power-grid via array",
}
# Track pitch and minimum width (nm) of M4 to M7, from the design rule manual
PITCH = {"M4": (48, 24), "M5": (48, 24), "M6": (64, 32), "M7": (64, 32)}


def lower_rule(l1, l2):
    """Spacing (nm) and rule name of M1 to M3 for two facing edges of these lengths (nm)."""
    long1, long2 = l1 > 36, l2 > 36
    if long1 and long2:
        return 18, "S.1"
    if long1 or long2:
        return 25, "S.2"
    mid1, mid2 = l1 >= 24, l2 >= 24
    if mid1 and mid2:
        return 27, "S.3"
    if not mid1 and not mid2:
        return 31, "S.4"
    return 31, "S.5"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--layers", default=",".join(LAYERS))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"short_edge_gaps: {args.gds} has no single top cell")
    dbu_nm = layout.dbu * 1000.0
    names = [name for name in args.layers.split(",") if name]
    if not names:
        sys.exit("short_edge_gaps: no layer to measure")

    faults = []
    counts = {}
    kit_counts = {}
    shapes_seen = {}
    index = None

    def owners(edge):
        """Owners of the shapes that form this edge: (kit cell, placement) or a wire."""
        # The interior lies to the right of an edge of a clockwise hull
        mid = edge.p1 + (edge.p2 - edge.p1) * 0.5
        step = db.Vector(edge.dy(), -edge.dx())
        length = max(1, int(round((step.x ** 2 + step.y ** 2) ** 0.5)))
        inside = db.Point(mid.x + step.x // length, mid.y + step.y // length)
        probe = db.Box(inside, inside).enlarged(1, 1)
        found = set()
        shapes = top.begin_shapes_rec_touching(index, probe)
        while not shapes.at_end():
            name = layout.cell(shapes.cell_index()).name
            if "_ASAP7_" in name:
                found.add((name, str(shapes.trans())))
            else:
                found.add(("wire", name))
            shapes.next()
        return found

    def classify(name, pair):
        """Where a gap lies: inside one kit cell, beside a kit cell's pin on
        M1, beside a power-grid via array, or none of these (a fault)."""
        first, second = owners(pair.first), owners(pair.second)
        both = first | second
        if len(both) == 1 and next(iter(both))[0] != "wire":
            return "kit"
        if name == "M1" and any(owner[0] != "wire" for owner in both):
            return "pin"
        if any(GRID_VIA.match(owner[1]) for owner in both if owner[0] == "wire"):
            return "grid"
        return None

    def fault(name, rule, box, gap_nm, need_nm, l1, l2, note=""):
        key = f"{name}.{rule}"
        counts[key] = counts.get(key, 0) + 1
        centre = box.center()
        faults.append(f"{key} at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um: "
                      f"gap {gap_nm:.1f} nm, required {need_nm} nm, edges {l1:.1f} and {l2:.1f} nm{note}")

    def bend(name, polygon):
        key = f"{name}.AUX.3"
        counts[key] = counts.get(key, 0) + 1
        area = polygon.bbox()
        faults.append(f"{key} at ({area.left * layout.dbu:.3f}, {area.bottom * layout.dbu:.3f}) to "
                      f"({area.right * layout.dbu:.3f}, {area.top * layout.dbu:.3f}) um: "
                      f"a polygon of {polygon.num_points_hull()} corners")

    for name in names:
        if name not in LAYERS:
            sys.exit(f"short_edge_gaps: unknown layer {name}")
        number, direction = LAYERS[name]
        index = layout.find_layer(number, 0)
        region = db.Region()
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        shapes_seen[name] = region.count()
        if region.is_empty():
            continue

        if name in ("M1", "M2", "M3"):
            limit = int(round(31 / dbu_nm))
            pairs = region.space_check(limit, True, db.Region.Projection)
            for pair in pairs.each():
                l1 = pair.first.length() * dbu_nm
                l2 = pair.second.length() * dbu_nm
                need, rule = lower_rule(l1, l2)
                gap = pair.distance() * dbu_nm
                if gap < need - 1e-6:
                    where = classify(name, pair)
                    if where:
                        key = (where, f"{name}.{rule}")
                        kit_counts[key] = kit_counts.get(key, 0) + 1
                    else:
                        fault(name, rule, pair.bbox(), gap, need, l1, l2)
        else:
            pitch, width = PITCH[name]
            limit = int(round(40 / dbu_nm))
            # S.2: edges across the routing direction, facing each other along it
            pairs = region.space_check(limit, True, db.Region.Projection)
            for pair in pairs.each():
                across = pair.first.dx() == 0 if direction == "H" else pair.first.dy() == 0
                if not across:
                    continue
                gap = pair.distance() * dbu_nm
                fault(name, "S.2", pair.bbox(), gap, 40, pair.first.length() * dbu_nm,
                      pair.second.length() * dbu_nm)
            # S.3: tips of two polygons on adjacent tracks, the one ending
            # where the other starts, with no parallel run: their gap along
            # the routing direction. A tip is an edge across the routing
            # direction; hulls run clockwise, so the interior lies to the
            # right of each edge.
            ends, starts = [], []
            for polygon in region.each():
                for edge in polygon.each_edge():
                    if direction == "H" and edge.dx() == 0:
                        low, high = sorted((edge.p1.y, edge.p2.y))
                        (ends if edge.dy() < 0 else starts).append((edge.p1.x, low, high))
                    elif direction == "V" and edge.dy() == 0:
                        low, high = sorted((edge.p1.x, edge.p2.x))
                        (ends if edge.dx() > 0 else starts).append((edge.p1.y, low, high))
            starts.sort()
            keys = [start[0] for start in starts]
            pitch_dbu = pitch / dbu_nm
            for at, low, high in ends:
                first = bisect.bisect_left(keys, at)
                last = bisect.bisect_left(keys, at + limit)
                for other, olow, ohigh in starts[first:last]:
                    apart = max(olow - high, low - ohigh)
                    if apart <= 0 or apart >= pitch_dbu:
                        continue
                    gap = (other - at) * dbu_nm
                    if direction == "H":
                        box = db.Box(at, min(low, olow), other, max(high, ohigh))
                    else:
                        box = db.Box(min(low, olow), at, max(high, ohigh), other)
                    if direction == "H":
                        pair = db.EdgePair(db.Edge(at, high, at, low), db.Edge(other, olow, other, ohigh))
                    else:
                        pair = db.EdgePair(db.Edge(low, at, high, at), db.Edge(ohigh, other, olow, other))
                    where = classify(name, pair)
                    if where:
                        key = (where, f"{name}.S.3")
                        kit_counts[key] = kit_counts.get(key, 0) + 1
                        continue
                    fault(name, "S.3", box, gap, 40, (high - low) * dbu_nm, (ohigh - olow) * dbu_nm,
                          f", {apart * dbu_nm:.1f} nm apart across the tracks")

        if name != "M1":
            for polygon in region.each():
                if not polygon.is_box():
                    bend(name, polygon)

    with open(args.report, "w") as out:
        out.write(f"short_edge_gaps: {args.gds}, top cell {top.name}, layers {', '.join(names)}\n")
        for name in names:
            out.write(f"layer {name}: {shapes_seen.get(name, 0)} merged polygons\n")
        for line in faults:
            out.write(line + "\n")
        for where, key in sorted(kit_counts):
            out.write(f"{CLASSES[where]}: {key} {kit_counts[(where, key)]}\n")
        for key in sorted(counts):
            out.write(f"count {key} {counts[key]}\n")
        out.write(f"faults {len(faults)}\n")
    empty = [name for name in names if shapes_seen.get(name, 0) == 0]
    if empty:
        print(f"short_edge_gaps: no shapes on {', '.join(empty)} in {args.gds}")
        sys.exit(2)
    print(f"short_edge_gaps: {len(faults)} faults in {args.gds}" +
          "".join(f"; {key} {counts[key]}" for key in sorted(counts)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
