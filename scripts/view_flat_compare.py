#!/usr/bin/env python3
"""A level's timing views against flat timing, port by port or pin by pin"""

import argparse
import fnmatch
import sys

# Figures are written to 0.001 ps, and the views to 0.00001 ps.
TOLERANCE_PS = 0.01

GROUPS = {
    "ogu_top": (("ray", ("ray_*",)), ("chg", ("chg_*",)), ("ring", ("ring_in_*", "ring_out_*")), ("scan", ("scan_*",))),
    "ogu_slice": (("upd", ("upd*",)), ("chg", ("chg_*",)), ("ring", ("ring_in_*", "ring_out_*")), ("scan", ("scan_*",)),
                  ("busy", ("slice_busy",))),
}
# The resets and the slice number are bounded by set_max_delay, not clocked,
# and are left out at both levels
GROUPS["slice_pins"] = GROUPS["ogu_slice"]
QUANTITIES = ("setup", "hold", "late", "early", "setup_slack", "hold_slack")
HEAD_KEYS = {"side": 1, "level": 1, "bound": 2, "mode": 1, "corner": 1, "boundary": 1, "clock": 3, "driver": 3, "load": 2, "derate": 3,
             "slew": 2}


def group_of(level, name):
    port = name.split("/")[-1]
    for group, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def read_figures(path):
    head = {}
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            key = fields[0]
            if key == "figure" and len(fields) == 7 and fields[3] in QUANTITIES and fields[4] in ("rise", "fall", "worst"):
                figures[tuple(fields[1:5])] = (float(fields[5]), fields[6])
            elif key in HEAD_KEYS and len(fields) == HEAD_KEYS[key] + 1:
                head.setdefault(key, []).append(fields[1:])
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    for key in ("side", "level", "mode", "corner"):
        if key not in head:
            raise ValueError(f"{path}: no {key}")
    if not figures:
        raise ValueError(f"{path}: no figures")
    return head, figures


def place(port, edge, clock):
    if clock == "-":
        return port
    return f"{port} {edge} against {clock}"


def kindness(quantity, flat, view):
    """How much more the view allows than flat timing: positive is kinder"""
    if quantity in ("early", "setup_slack", "hold_slack"):
        return view - flat
    return flat - view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--label", required=True)
    parser.add_argument("--summary", required=True, help="file to which the worst figures are appended")
    args = parser.parse_args()

    try:
        flat_head, flat = read_figures(args.flat)
        view_head, view = read_figures(args.view)
    except (OSError, ValueError) as error:
        print(f"compare: FAIL {args.label}: {error}")
        print(f"check: view_compare FAIL {args.label}: figures unreadable")
        return 1
    for key in ("level", "mode", "corner"):
        if flat_head[key] != view_head[key]:
            print(f"check: view_compare FAIL {args.label}: the flat figures are of {key} {flat_head[key][0][0]}, "
                  f"the view's of {view_head[key][0][0]}")
            return 1

    # Collect the differences of each group and quantity
    level = flat_head["level"][0][0]
    if level not in GROUPS:
        print(f"check: view_compare FAIL {args.label}: level {level} is not known")
        return 1
    groups = GROUPS[level]
    worst = {}
    missing = []
    left_out = 0
    for key, (flat_value, flat_end) in sorted(flat.items()):
        port, clock, quantity, edge = key
        group = group_of(level, port)
        if group is None:
            left_out += 1
            continue
        if key not in view:
            missing.append(f"{place(port, edge, clock)} {quantity} ({flat_value:.1f} ps flat)")
            continue
        view_value = view[key][0]
        difference = kindness(quantity, flat_value, view_value)
        entry = worst.setdefault((group, quantity), {"count": 0, "kindest": None, "strictest": None})
        entry["count"] += 1
        item = (difference, port, edge, clock, flat_value, view_value, flat_end)
        if entry["kindest"] is None or difference > entry["kindest"][0]:
            entry["kindest"] = item
        if entry["strictest"] is None or difference < entry["strictest"][0]:
            entry["strictest"] = item
    view_only = [key for key in view if key not in flat and group_of(level, key[0])]

    # Report each group and quantity: the largest amount by which the view is
    # kinder, or, where it never is, the smallest by which it is stricter
    failures = []
    with open(args.summary, "a") as summary:
        for group, _ in groups:
            for quantity in QUANTITIES:
                if (group, quantity) not in worst:
                    continue
                entry = worst[(group, quantity)]
                difference, port, edge, clock, flat_value, view_value, flat_end = entry["kindest"]
                kinder = difference > TOLERANCE_PS
                verdict = "kinder" if kinder else "never kinder"
                print(f"compare: {args.label} {group:4s} {quantity:11s} {verdict:12s} worst {difference:+8.1f} ps at "
                      f"{place(port, edge, clock)} (flat {flat_value:.1f}, view {view_value:.1f} ps, "
                      f"flat path {flat_end}), {entry['count']} figures from {entry['strictest'][0]:+.1f} ps")
                summary.write("\t".join([flat_head["mode"][0][0], flat_head["corner"][0][0], group, quantity,
                                         f"{difference:.3f}", port, edge, str(entry["count"])]) + "\n")
                if kinder:
                    failures.append(f"{group} {quantity} kinder by {difference:.1f} ps at {port} {edge}")
    if missing:
        print(f"compare: {args.label} {len(missing)} flat figures have no arc in the view, first {missing[:3]}")
        failures.append(f"{len(missing)} flat figures missing in the view, first {missing[0]}")
    print(f"compare: {args.label} {len(flat)} flat figures, {len(view)} view figures, {len(view_only)} only in the view, "
          f"{left_out} outside the port groups left out")

    if failures:
        print(f"check: view_compare FAIL {args.label}: {'; '.join(failures)}")
        return 1
    print(f"check: view_compare PASS {args.label}: the view is never kinder than flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
