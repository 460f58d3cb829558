#!/usr/bin/env python3
# a copy of a SPEF without the first net that has a driver and a load
import os
import sys

source, target = sys.argv[1:3]
if not os.path.exists(source):
    sys.exit(f"no SPEF at {source}")
with open(source) as spef:
    lines = spef.readlines()

start = None
removed = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
        connections = 0
    elif start is not None and line.startswith(("*I ", "*P ")):
        connections += 1
    elif start is not None and line.startswith("*END"):
        if connections >= 2:
            removed = (start, number)
            break
        start = None

if removed is None:
    sys.exit(f"{source}: no net with a driver and a load")
print(f"removed {lines[removed[0]].split()[1]} from {source}")
with open(target, "w") as spef:
    spef.writelines(lines[:removed[0]] + lines[removed[1] + 1:])
