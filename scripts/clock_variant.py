#!/usr/bin/env python3
"""Design description with another clk period, for the function checks at a faster grade.

usage: clock_variant.py IN OUT PERIOD_NS
Writes IN with the first clock's period and target set to PERIOD_NS, and a goal on the
period claimed at that value. Every other key, the bench's runs included, stays as IN has it.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        sys.exit(f"{source}: the first clock is not clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    goal = design.get("goal") or {}
    if goal.get("figure") == "period_ns":
        goal["claimed"] = period
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
