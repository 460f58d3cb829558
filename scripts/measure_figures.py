#!/usr/bin/env python3
# usage: scripts/measure_figures.py JSON LOG...
# FIGURE lines and the verdict lines of one target's measurement logs, gathered into JSON
import json
import re
import sys

path, logs = sys.argv[1], sys.argv[2:]
record = {"figures": {}, "verdicts": {}}

for log in logs:
    with open(log) as lines:
        for line in lines:
            figure = re.match(r"FIGURE (\S+) (\S+)$", line)
            verdict = re.match(r"(measure_\w+ [^:]+): (PASS|FAIL)\b", line)
            if figure:
                record["figures"][figure.group(1)] = float(figure.group(2))
            elif verdict:
                record["verdicts"][verdict.group(1)] = verdict.group(2)

with open(path, "w") as output:
    json.dump(record, output, indent=2, sort_keys=True)
    output.write("\n")
