#!/usr/bin/env python3
"""Write a speed grade's design description: a copy of a release's with
the grade's clock periods (and targets) in nanoseconds."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the release's design description")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--flow-config", help="the grade's flow settings file")
    parser.add_argument("--flow-sdc", action="append", help="the grade's constraints, one per mode")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    periods = {}
    for item in args.clock:
        port, _, period = item.partition("=")
        periods[port] = float(period)
    seen = set()
    for clock in design.get("clocks", []):
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
    missing = sorted(set(periods) - seen)
    if missing:
        sys.exit("grade_design: no clock on port " + ", ".join(missing))
    if args.flow_config or args.flow_sdc:
        flow = design.setdefault("flow", {})
        if args.flow_config:
            flow["config"] = args.flow_config
        if args.flow_sdc:
            flow["sdc"] = args.flow_sdc
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
