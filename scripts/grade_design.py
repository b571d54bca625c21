#!/usr/bin/env python3
# Writes a speed grade's design description for sign-off: the level's committed JSON with the core clock (the first
# clock) at the grade's period, so that the bench runs at it (+period_ns) and the design check reads it.
# Usage: grade_design.py SOURCE.json PERIOD_NS OUT.json
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: grade_design.py SOURCE.json PERIOD_NS OUT.json")
source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as f:
    design = json.load(f)
clock = design["clocks"][0]
if clock["port"] != "clk":
    sys.exit(f"grade_design.py: the first clock of {source} is {clock['port']}, not clk")
clock["period_ns"] = period
clock["target_ns"] = period
with open(out, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
print(f"grade_design.py: {out} is {source} with clk at {period} ns")
