#!/usr/bin/env python3
"""IR drop share check across the levels."""

import json
import math
import re
import sys
import tomllib

TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("ogu_slice", "ogu_top")

# Item text of the ir check, for example "0.41 % (at most 1), 2.9 mV at u_x (10.5, 20.1)"
DROP_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at ")

failures = []


def fail(message):
    failures.append(message)
    print(f"check: FAIL {message}")


def number(value):
    if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value):
        return float(value)
    try:
        value = float(value)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def read_budget(level):
    """The level's ir_drop_pct from its limits file, or None."""
    path = f"signoff/{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            budget = number(tomllib.load(handle).get("limits", {}).get("ir_drop_pct"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{level}: cannot read {path}: {error}")
        return None
    if budget is None:
        fail(f"{level}: {path} has no numeric limits.ir_drop_pct")
    return budget


def read_drops(level, path):
    """Drop per rail as {rail: (pct, mv)}, holding only the rails that were read."""
    print(f"check: reading {level} report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        fail(f"{level}: no report {path}; run signoff on {level} first")
        return {}
    except (OSError, ValueError) as error:
        fail(f"{level}: cannot read {path}: {error}")
        return {}
    if not isinstance(report, dict):
        fail(f"{level}: {path} is not a report")
        return {}

    # Guard against swapped arguments
    if report.get("top") != level:
        fail(f"{level}: {path} is the report of {report.get('top')!r}")
        return {}
    print(f"check: {level} verdict {report.get('verdict')}")

    ir = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(ir, dict):
        skipped = "ir" in report.get("not_run", [])
        fail(f"{level}: {path} has no ir check{' (left out of the run)' if skipped else ''}")
        return {}

    # Parse each rail's item
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", []) if isinstance(item, dict)}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            fail(f"{level}: the ir check has no item for {rail}")
            continue
        match = DROP_TEXT.match(str(text))
        values = [number(value) for value in match.groups()] if match else [None]
        if None in values:
            fail(f"{level}: cannot read the {rail} drop from {text!r}")
            continue
        drops[rail] = tuple(values)

    # The check's figures are the worst rail, so they must agree with the items
    figures = ir.get("figures", {})
    for position, name in enumerate(("ir_drop_pct", "ir_drop_mv")):
        entry = figures.get(name)
        value = number(entry.get("value")) if isinstance(entry, dict) else None
        if value is None:
            fail(f"{level}: the ir check has no figure {name}")
        elif len(drops) == len(RAILS):
            worst = max(drop[position] for drop in drops.values())
            # Items carry three to five digits, so allow 1% between them
            if not math.isclose(value, worst, rel_tol=0.01):
                fail(f"{level}: figure {name} {value:.5g} differs from the worst rail {worst:.5g}")
    return drops


def main():
    if len(sys.argv) != 3:
        print("usage: check_ir_share.py SLICE_REPORT TOP_REPORT")
        print("check: ir_share FAIL no reports given")
        return 1

    # Budgets of the two levels
    budgets = {level: read_budget(level) for level in LEVELS}
    if None not in budgets.values():
        split = sum(budgets.values())
        line = f"split slice {budgets['ogu_slice']:g}% + top {budgets['ogu_top']:g}% = {split:g}% of {TOTAL_PCT:g}%"
        if split > TOTAL_PCT + 1e-9:
            fail(line)
        else:
            print(f"check: ok {line}")

    drops = {level: read_drops(level, path) for level, path in zip(LEVELS, sys.argv[1:])}

    # Each rail at each level and in sum
    print(f"check: {'rail':4} {'slice %':>8} {'top %':>8} {'sum %':>8} {'slice mV':>9} {'top mV':>9} {'sum mV':>9}")
    worst = None
    for rail in RAILS:
        found = [drops[level].get(rail) for level in LEVELS]
        cells = [f"{drop[0]:8.3f}" if drop else f"{'-':>8}" for drop in found]
        volts = [f"{drop[1]:9.2f}" if drop else f"{'-':>9}" for drop in found]
        if None in found:
            print(f"check: {rail:4} {cells[0]} {cells[1]} {'-':>8} {volts[0]} {volts[1]} {'-':>9}")
            fail(f"{rail}: the sum needs both levels' drops")
            continue
        total = found[0][0] + found[1][0]
        print(f"check: {rail:4} {cells[0]} {cells[1]} {total:8.3f} {volts[0]} {volts[1]} {found[0][1] + found[1][1]:9.2f}")
        for level, drop in zip(LEVELS, found):
            if budgets[level] is not None and drop[0] > budgets[level]:
                fail(f"{rail}: {level} drop {drop[0]:.3f}% over its {budgets[level]:g}%")
        if total > TOTAL_PCT:
            fail(f"{rail}: sum {total:.3f}% over {TOTAL_PCT:g}%")
        if worst is None or total > worst[1]:
            worst = (rail, total)

    if failures:
        print(f"check: ir_share FAIL {len(failures)} failures")
        return 1
    print(f"check: ir_share PASS worst rail {worst[0]} at {worst[1]:.3f}% of {TOTAL_PCT:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check: ir_share FAIL cannot run: {error!r}")
        sys.exit(1)
