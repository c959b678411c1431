#!/usr/bin/env python3
"""Hand-off constraints against the project's, timed in the same setup"""

import argparse
import json
import sys

# Slacks are written to 0.001 ps, and the hand-off SDC to 6 digits.
TOLERANCE_PS = 0.01


def read_figures(path):
    summary = {}
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint" and len(fields) == 4:
                endpoints[fields[1]] = fields[2:]
            elif len(fields) == 2:
                summary[fields[0]] = float(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in summary:
            raise ValueError(f"{path}: no {key}")
    if not endpoints:
        raise ValueError(f"{path}: no endpoints")
    return summary, endpoints


def differs(first, second):
    if "none" in (first, second):
        return first != second
    return abs(float(first) - float(second)) > TOLERANCE_PS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("handoff")
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff", help="sign-off report.json of the level")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        project, project_ends = read_figures(args.project)
        handoff, handoff_ends = read_figures(args.handoff)
    except (OSError, ValueError) as error:
        print(f"sdc_check: FAIL {args.label}: {error}")
        return 1

    # Compare the worst and total slacks
    failures = []
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        delta = handoff[key] - project[key]
        print(f"sdc_check: {args.label} {key:9s} project {project[key]:10.3f} ps, hand-off {handoff[key]:10.3f} ps, "
              f"difference {delta:+.3f} ps")
        if abs(delta) > TOLERANCE_PS:
            failures.append(f"{key} differs by {delta:+.3f} ps")

    # Compare every endpoint, so that a lost exception shows off the worst path
    lost = sorted(set(project_ends) - set(handoff_ends))
    added = sorted(set(handoff_ends) - set(project_ends))
    changed = []
    for name in sorted(set(project_ends) & set(handoff_ends)):
        for side, first, second in zip(("setup", "hold"), project_ends[name], handoff_ends[name]):
            if differs(first, second):
                changed.append(f"{name} {side} {first} -> {second}")
    print(f"sdc_check: {args.label} endpoints {len(project_ends)} project, {len(handoff_ends)} hand-off, "
          f"{len(lost)} lost, {len(added)} added, {len(changed)} slacks changed")
    if lost or added:
        failures.append(f"endpoints differ, first lost {lost[:3]}, first added {added[:3]}")
    if changed:
        failures.append(f"{len(changed)} endpoint slacks changed, first {changed[:3]}")

    # Set beside sign-off's own figures, where the report has them
    if args.signoff:
        try:
            with open(args.signoff) as handle:
                figures = json.load(handle)["figures"]
            for side, key in (("setup", "setup_wns"), ("hold", "hold_wns")):
                name = f"{side}_slack_{args.mode}_{args.corner}_ns"
                if name not in figures:
                    print(f"sdc_check: {args.label} sign-off has no {name}")
                    continue
                signoff = 1000.0 * figures[name]
                print(f"sdc_check: {args.label} {side} WNS sign-off {signoff:.3f} ps, hand-off {handoff[key]:.3f} ps, "
                      f"difference {handoff[key] - signoff:+.3f} ps")
        except (OSError, ValueError, KeyError) as error:
            print(f"sdc_check: {args.label} sign-off figures unreadable: {error}")

    if failures:
        print(f"check: handoff_sdc FAIL {args.label}: {'; '.join(failures)}")
        return 1
    print(f"check: handoff_sdc PASS {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
