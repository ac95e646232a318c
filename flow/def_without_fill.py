#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_without_fill.py    DEF copy without fill and decap cells
# ----------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:3]
fill = re.compile(r"^\s*- \S+ (FILLER|DECAP)\w*_ASAP7_75t_\w+ ")

with open(source) as handle:
    lines = handle.readlines()

output = []
removed = 0
skipping = False
for line in lines:
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    if fill.match(line):
        removed += 1
        skipping = not line.rstrip().endswith(";")
        continue
    output.append(line)

for index, line in enumerate(output):
    match = re.match(r"^COMPONENTS (\d+) ;", line)
    if match:
        output[index] = f"COMPONENTS {int(match.group(1)) - removed} ;\n"
        break
else:
    sys.exit(f"{source}: no COMPONENTS section")

with open(target, "w") as handle:
    handle.writelines(output)
print(f"def without fill: {removed} fill and decap cells left out of {target}")
