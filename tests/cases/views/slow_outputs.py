#!/usr/bin/env python3
# a copy of a block's Liberty with every delay table 0.3 ns slower, as a view of the wrong corner would be
import os
import re
import sys

SKEW_NS = 0.3

source, target = sys.argv[1:3]
if not os.path.exists(source):
    sys.exit(f"no Liberty at {source}")

skewed = 0
in_delay = False
lines = []
with open(source) as liberty:
    for line in liberty:
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_delay = True
        elif in_delay and line.strip().startswith("values("):
            values = re.search(r'values\("([^"]*)"\)', line).group(1)
            slower = ",".join(f"{float(value) + SKEW_NS:.5f}" for value in values.split(","))
            line = line.replace(values, slower)
            skewed += 1
            in_delay = False
        lines.append(line)

if not skewed:
    sys.exit(f"{source}: no delay table")
print(f"{skewed} delay tables of {source} made {SKEW_NS} ns slower")
with open(target, "w") as liberty:
    liberty.writelines(lines)
