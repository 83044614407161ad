#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

# External interface timing, section SDRAM: the write setup closes only with the routed delay
# from each DQ and DQM output or tristate register to its pad below 1.0 ns
LIMIT_PS = 1000
PINS = {"sdram_dq": 64, "sdram_dqm": 8}
PORTS = {"sdram_dq": ("I", "T"), "sdram_dqm": ("I",)}
LINE = re.compile(r"^paddelay: (\S+) (I|T) (\S+) (\S+) (\S+) (\S+) (\S+)$")
# Lines of flow/pad_route.py, which locks the route of least delay of each pad net before routing
ROUTE = re.compile(r"^padroute: (\S+) (I|T) (\d+) pips (\d+\.\d{3})( \S+)*$")
ROUTE_LEFT = re.compile(r"^padroute: (\S+) (I|T) left to the router \(.*\)$")
ROUTE_PASSES = re.compile(r"^padroute: \d+ passes, \d+ wires shared$")
HOP = re.compile(r"^capturehop: (\S+) (\S+) (\S+) (\S+) -> (\S+) (\S+) (\S+) (\d+)$")


def check_seed(name, directory, digest, kept_only=False):
    problems = []
    found = {}
    locked = {}
    left = []
    hops = []
    path = os.path.join(directory, "pnr.out")
    try:
        with open(os.path.join(directory, "pnr.hash")) as handle:
            if digest is not None and digest not in handle.read():
                return False, f"seed {name}: routed from another netlist", []
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return False, f"seed {name}: cannot read {error.filename}: {error.strerror}", []
    for line in lines:
        if line.startswith("paddelay:"):
            match = LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            pin, port, kind, driver, site, pad, delay = match.groups()
            bus = pin.split("[")[0]
            if bus not in PINS or port not in PORTS[bus]:
                continue
            if not re.fullmatch(r"\d+", delay):
                problems.append(f"{pin} {port}: no routed delay ({delay})")
                continue
            found[(pin, port)] = (kind, driver, site, int(delay))
        elif line.startswith("padroute:"):
            match = ROUTE.match(line)
            if match:
                locked[(match.group(1), match.group(2))] = round(float(match.group(4)) * 1000)
            elif ROUTE_LEFT.match(line):
                left.append(line)
            elif not ROUTE_PASSES.match(line):
                problems.append(f"unparsed line: {line}")
        elif line.startswith("capturehop:"):
            match = HOP.match(line)
            if match and match.group(1).startswith("sdram_dq["):
                hops.append((int(match.group(8)), match.group(1), match.group(6)))
            elif not match:
                problems.append(f"unparsed line: {line}")
    # A route locked before routing must be the route that the router left: the routed delay of
    # the net equals the delay of the locked route
    for key, delay in sorted(locked.items()):
        if key not in found:
            problems.append(f"{key[0]} {key[1]}: locked before routing but not reported after it")
        elif abs(found[key][3] - delay) > 1:
            problems.append(f"{key[0]} {key[1]}: routed {found[key][3] / 1000:.3f} ns, "
                            f"but its locked route takes {delay / 1000:.3f} ns")
    if kept_only:
        summary = f"seed {name}: {len(locked)} pad nets locked before routing, {len(left)} left to the router"
        if not locked:
            problems.append("no pad net was locked before routing")
        return not problems, summary, problems
    expected = [(f"{bus}[{index}]", port) for bus, count in PINS.items()
                for index in range(count) for port in PORTS[bus]]
    missing = [key for key in expected if key not in found]
    if missing:
        problems.append(f"{len(missing)} pad nets not reported, first {missing[0][0]} {missing[0][1]}")
    over = []
    for key in expected:
        if key not in found:
            continue
        kind, driver, site, delay = found[key]
        if kind != "TRELLIS_FF":
            problems.append(f"{key[0]} {key[1]} is driven by {kind} {driver}, not by a register")
        elif delay > LIMIT_PS:
            over.append((delay, key, driver, site))
    for delay, key, driver, site in sorted(over, reverse=True):
        problems.append(f"{key[0]} {key[1]} {delay / 1000:.3f} ns from {driver} at {site}")
    registered = [(value[3], key) for key, value in found.items() if value[0] == "TRELLIS_FF"]
    summary = f"seed {name}: {len(found)} of {len(expected)} pad nets, "
    if registered:
        delay, key = max(registered)
        summary += f"worst {delay / 1000:.3f} ns ({key[0]} {key[1]}), "
    summary += f"{len(over)} over {LIMIT_PS / 1000:.1f} ns, {len(locked)} locked before routing, {len(left)} left to the router"
    if hops:
        delay, pin, sink = max(hops)
        summary += f", DQ capture hop routing at most {delay / 1000:.3f} ns ({pin})"
    else:
        problems.append("no DQ capture hop reported")
    return not problems, summary, problems


def main():
    parser = argparse.ArgumentParser(description="routed delays of the SDRAM pad registers")
    parser.add_argument("--netlist", help="the netlist that every seed must be routed from")
    parser.add_argument("--kept-only", action="store_true",
                        help="check only that every route locked before routing was kept")
    parser.add_argument("seeds", nargs="+", help="NAME=DIRECTORY of a place-and-route run")
    args = parser.parse_args()
    digest = None
    if args.netlist:
        try:
            with open(args.netlist, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"FAIL pad delays: cannot read the netlist: {error}")
            return 1
    failed = 0
    summaries = []
    for spec in args.seeds:
        name, _, directory = spec.partition("=")
        ok, summary, problems = check_seed(name, directory, digest, args.kept_only)
        print(f"{'PASS' if ok else 'FAIL'} {summary}")
        for problem in problems[:20]:
            print(f"FAIL seed {name}: {problem}")
        if len(problems) > 20:
            print(f"FAIL seed {name}: and {len(problems) - 20} more")
        failed += not ok
        summaries.append(summary)
    verdict = "PASS" if not failed else "FAIL"
    if args.kept_only:
        print(f"{verdict} pad routes: {len(args.seeds) - failed} of {len(args.seeds)} seeds with every route "
              f"locked before routing kept by the router")
    else:
        print(f"{verdict} pad delays: {len(args.seeds) - failed} of {len(args.seeds)} seeds with every DQ and DQM "
              f"register within {LIMIT_PS / 1000:.1f} ns of its pad")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
