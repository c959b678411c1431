#!/usr/bin/env python3
"""Damaged copies of bounded views, which the comparisons must fail"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]


def pin_span(text, pin):
    start = text.index(f'    pin("{pin}") {{')
    return start, text.index("\n    }\n", start)


def damage_ss(text):
    # Make the setup of ray_data[5] 100 ps kinder, well past the bound view's pessimism
    start, end = pin_span(text, "ray_data[5]")
    group = text.index("timing_type : setup_rising;", start, end)
    values = re.compile(r'values\("([-0-9.]+)"\)')
    found = values.search(text, group, end)
    value = float(found.group(1)) - 100.0
    text = text[:found.start()] + f'values("{value:.5f}")' + text[found.end():]
    print(f"view-compare-bad: ray_data[5] setup lowered to {value:.5f} ps")

    # Drop the setup check of chg_ready, which the late view alone carries
    start, end = pin_span(text, "chg_ready")
    kind = text.index("timing_type : setup_rising;", start, end)
    group = text.rindex("      timing() {", start, kind)
    close = text.index("\n      }\n", kind) + len("\n      }")
    print("view-compare-bad: chg_ready setup check removed")
    return text[:group] + text[close + 1:]


def damage_ss_early(text):
    # Make the early clock-to-output of chg_valid 20 ps later, past the early margin
    start, end = pin_span(text, "chg_valid")
    table = text.index("cell_rise(", start, end)
    values = re.compile(r'values\("([^"]+)"\)')
    found = values.search(text, table, end)
    raised = ",".join(f"{float(value) + 20.0:.5f}" for value in found.group(1).split(","))
    print("view-compare-bad: chg_valid early rise raised by 20 ps")
    return text[:found.start()] + f'values("{raised}")' + text[found.end():]


def damage_ff(text):
    # Cut the library in half
    lines = text.splitlines(keepends=True)
    print(f"view-compare-bad: FF view cut to {len(lines) // 2} lines")
    return "".join(lines[:len(lines) // 2])


def narrow_bounds(text):
    # Name a clock slew and a largest load below what the top presents
    text, count = re.subn(r"clock_slew=[0-9.]+", "clock_slew=40", text, count=1)
    text, loads = re.subn(r"load_max=[0-9.]+", "load_max=17", text, count=1)
    if count != 1 or loads != 1:
        sys.exit("view-compare-bad: the model names no bounds")
    print("view-compare-bad: bounds of the slice model narrowed to 40 ps and 17 fF")
    return text


with open(source) as handle:
    text = handle.read()
name = source.rsplit("/", 1)[-1]
edits = {"ogu_top_ss.lib": damage_ss, "ogu_top_ss_early.lib": damage_ss_early, "ogu_top_ff.lib": damage_ff,
         "ogu_slice_ss.lib": narrow_bounds}
if name in edits:
    text = edits[name](text)
with open(target, "w") as handle:
    handle.write(text)
