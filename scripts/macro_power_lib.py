#!/usr/bin/env python3
"""Macro Liberty without power tables."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Remove every internal_power group, matching its braces
output = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    index = match.end() - 1
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    output.append(text[position:match.start()])
    position = index + 1
    removed += 1
output.append(text[position:])
text = "".join(output)

# Zero the leakage
text, leakage = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", r"\1cell_leakage_power : 0 ;", text, flags=re.MULTILINE)

if removed == 0 or leakage != 1:
    sys.exit(f"macro_power_lib: {source}: {removed} power groups and {leakage} leakage values found")
open(target, "w").write(text)
print(f"macro_power_lib: {target}: {removed} power groups removed, leakage set to 0")
