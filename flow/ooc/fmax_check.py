#!/usr/bin/env python3
import json
import sys


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"no timing report: {error}")
        return 1
    met = True
    for clock, figures in report["fmax"].items():
        print(f"{clock}: achieved {figures['achieved']:.1f} MHz, constraint {figures['constraint']:.1f} MHz")
        met = met and figures["achieved"] >= figures["constraint"]
    util = report["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        if cell in util:
            print(f"{cell}: {util[cell]['used']} of {util[cell]['available']}")
    if not report["fmax"]:
        print("no clock in the timing report")
        met = False
    return 0 if met else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: fmax_check.py REPORT_JSON")
    sys.exit(main(sys.argv[1]))
