#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each seed, from flow/report.py")
    parser.add_argument("--committed", required=True, help="the committed seed")
    args = parser.parse_args()

    seeds, results = [], {}
    for path in args.reports:
        match = re.search(r"seed(\d+)", path)
        seed = match.group(1) if match else path
        seeds.append(seed)
        try:
            with open(path) as handle:
                results[seed] = json.load(handle)
        except (OSError, ValueError) as error:
            results[seed] = {"fmax": {}, "hold": None, "problems": [f"no report: {error}"]}

    clocks = sorted({clock for result in results.values() for clock in result.get("fmax", {})})
    print(f"{'clock':<20}" + "".join(f"{'seed ' + seed:>16}" for seed in seeds))
    for clock in clocks:
        cells = []
        for seed in seeds:
            fmax = results[seed].get("fmax", {}).get(clock)
            cells.append(f"{fmax['achieved_mhz']:8.2f}/{fmax['target_mhz']:<7.2f}" if fmax else "-")
        print(f"{clock:<20}" + "".join(f"{cell:>16}" for cell in cells))

    # Hold violations and the worst slack, which nextpnr prints only for a violation
    cells = []
    for seed in seeds:
        hold = results[seed].get("hold")
        if not hold or not hold.get("routed"):
            cells.append("-")
            continue
        slacks = [path["slack_ns"] for path in hold.get("paths", []) if path.get("slack_ns") is not None]
        cells.append(f"{hold.get('announced', 0)}" + (f", {min(slacks):.2f} ns" if slacks else ""))
    print(f"{'hold':<20}" + "".join(f"{cell:>16}" for cell in cells))

    # Placement and routing time, so that a slow route shows in the record
    for key, label in (("place_s", "placement s"), ("route_s", "routing s")):
        cells = []
        for seed in seeds:
            value = (results[seed].get("times") or {}).get(key)
            cells.append(f"{value:.0f}" if isinstance(value, (int, float)) else "-")
        print(f"{label:<20}" + "".join(f"{cell:>16}" for cell in cells))

    closed = []
    for seed in seeds:
        problems = list(results[seed].get("problems", ["no problem list in the report"]))
        if "hold" not in results[seed]:
            problems.append("no hold result in the report")
        times = results[seed].get("times") or {}
        for key, label in (("place_s", "placement time"), ("route_s", "routing time")):
            if not isinstance(times.get(key), (int, float)) and not any(
                    label in problem or problem.startswith("no report") for problem in problems):
                problems.append(f"missing section: {label}")
        verdict = "PASS" if not problems else "FAIL"
        print(f"{verdict} seed {seed}: " + ("every clock met, no hold violation" if not problems else "; ".join(problems)))
        if not problems:
            closed.append(seed)
    others = [seed for seed in closed if seed != args.committed]
    ok = args.committed in closed and bool(others)
    print(f"{'PASS' if ok else 'FAIL'} seeds: committed seed {args.committed} "
          f"{'closes' if args.committed in closed else 'does not close'}, "
          f"{len(others)} of {len(seeds) - 1} others close")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
