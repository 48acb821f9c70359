#!/usr/bin/env python3
"""Write the design description of a grade from design.json: the same design, bench and
flow, with the core clock's period and target set to the grade's. The 1 GHz grade's file
is generated so (make design-grades) and committed; CI fails when it is out of date."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("period_ns", type=float)
parser.add_argument("out")
parser.add_argument("--check", action="store_true", help="compare with OUT instead of writing it")
args = parser.parse_args()

design = json.load(open(args.source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(clocks) != 1 or design["clocks"][0]["port"] != "core_clk":
    sys.exit(f"{args.source}: core_clk is not the first and only core clock")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        current = open(args.out).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if current != text:
        sys.exit(f"FAIL: {args.out} is not what {args.source} gives at {args.period_ns} ns; run make design-grades")
    print(f"{args.out} is up to date with {args.source}")
else:
    open(args.out, "w").write(text)
