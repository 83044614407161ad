#!/usr/bin/env python3
import argparse
import json
import re
import sys

FABRIC_CLOCKS = ["clk_core", "clk_tx_left", "clk_tx_right", "clk_rx_left", "clk_rx_right",
                 "clk_sdram", "usb_clkout"]
RESOURCES = {
    "luts": "TRELLIS_COMB",
    "ffs": "TRELLIS_FF",
    "block_rams": "DP16KD",
    "plls": "EHXPLLL",
    "ios": "TRELLIS_IO",
    "iologic": "IOLOGIC",
    "eclksync": "ECLKSYNCB",
    "eclkbridge": "ECLKBRIDGECS",
    "clkdiv": "CLKDIVF",
    "globals": "DCCA",
}

UTIL_HEAD = re.compile(r"^Info: Device utilisation:")
UTIL_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
FMAX = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
NO_PATHS = re.compile(r"^Info: Clock '([^']+)' has no interior paths")
PATH_HEAD = re.compile(r"^Info: Critical path report for clock '([^']+)' \(posedge -> posedge\):")
PATH_STEP = re.compile(r"^Info:\s+(clk-to-q|logic|routing|setup)\s+([\d.-]+)\s+([\d.-]+)\s+(Source|Net)\s+(\S+)")
PATH_SINK = re.compile(r"^Info:\s+Sink\s+(\S+)")
CROSSING = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s+([\d.]+) ns")
ECLK_PROMOTE = re.compile(r"^Info: Promoted '([^']+)' to bank (\d+) (ECLK\d)\.")
ECLK_ROUTE = re.compile(r"trying dedicated routing for edge clock source (\S+)")
ECLK_FABRIC = re.compile(r"(fabric routing|allow-fabric-eclk)", re.IGNORECASE)
FINISHED = re.compile(r"^Info: Program finished normally\.")
SITE = re.compile(r"^clocksite: (\S+) (\S+) (\S+)$")
TOOL = re.compile(r"\(Version (nextpnr-\S+?)\)")
ROUTED = re.compile(r"^Info: Routing complete\.")
TIMING_REPORT = re.compile(r"^Info: (Critical path report for|Max frequency for clock|No Fmax available)")
PATH_ANY = re.compile(r"^Info: Critical path report for ")
CROSS_HEAD = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):")
HOLD_HEAD = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):")
HOLD_STEP = re.compile(r"^Info:\s+hold\s+([\d.-]+)\s+([\d.-]+)\s+Source\s+(\S+)")
CLOCK_TO_CLOCK = re.compile(r"^Info:\s+clk-to-clk\s+([\d.-]+)\s")
ERROR = re.compile(r"^ERROR: ")
STAGE = re.compile(r"^stage: ([\d.]+)$")
ROUTER_TIME = re.compile(r"^Info: Router[12] time ([\d.]+)s$")
HOLD_SHOWN = 10

# Versions on which tests/cases/hold_violation was seen reported. nextpnr prints nothing when it
# finds no hold violation, so a silent log counts only from one of these.
HOLD_TOOLS = ("nextpnr-0.11.1",)
EDGE_PRIMITIVES = ("EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF")


def clock_name(raw):
    name = raw.replace("posedge ", "").replace("negedge ", "").strip()
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name.replace("$TRELLIS_IO_IN", "")


def parse(lines):
    result = {"utilisation": None, "fmax": {}, "no_paths": [], "paths": {}, "crossings": [],
              "eclk_promoted": [], "eclk_dedicated": [], "eclk_fabric": [], "finished": False}
    index = 0
    while index < len(lines):
        line = lines[index]
        if UTIL_HEAD.match(line):
            counts = {}
            index += 1
            while index < len(lines) and UTIL_LINE.match(lines[index]):
                name, used, total = UTIL_LINE.match(lines[index]).groups()
                counts[name] = (int(used), int(total))
                index += 1
            result["utilisation"] = counts
            continue
        match = FMAX.match(line)
        if match:
            clock, achieved, verdict, target = match.groups()
            result["fmax"][clock_name(clock)] = {
                "achieved_mhz": float(achieved), "target_mhz": float(target), "pass": verdict == "PASS"}
        match = NO_PATHS.match(line)
        if match and clock_name(match.group(1)) not in result["no_paths"]:
            result["no_paths"].append(clock_name(match.group(1)))
        match = PATH_HEAD.match(line)
        if match:
            path = {"source": None, "sink": None, "delay_ns": None}
            index += 1
            while index < len(lines) and lines[index].strip() != "Info:" and lines[index].startswith("Info:  "):
                step = PATH_STEP.match(lines[index])
                if step:
                    if path["source"] is None and step.group(1) == "clk-to-q":
                        path["source"] = step.group(5)
                    path["delay_ns"] = float(step.group(3))
                sink = PATH_SINK.match(lines[index])
                if sink:
                    path["sink"] = sink.group(1)
                index += 1
            result["paths"][clock_name(match.group(1))] = path
            continue
        match = CROSSING.match(line)
        if match:
            result["crossings"].append({"from": clock_name(match.group(1)),
                                        "to": clock_name(match.group(2)),
                                        "delay_ns": float(match.group(3))})
        match = ECLK_PROMOTE.match(line)
        if match:
            result["eclk_promoted"].append({"net": match.group(1), "bank": int(match.group(2)),
                                            "eclk": match.group(3)})
        match = ECLK_ROUTE.search(line)
        if match:
            result["eclk_dedicated"].append(match.group(1))
        if ECLK_FABRIC.search(line) and "edge clock" in line.lower():
            result["eclk_fabric"].append(line.strip())
        if FINISHED.match(line):
            result["finished"] = True
        index += 1
    return result


# HOLD
# nextpnr checks hold in its timing report after routing, on paths within one clock and between
# clocks it finds related (one common driver through logic). It times global clock nets with no
# skew and leaves paths from inputs untimed for hold.
def parse_hold(lines):
    hold = {"routed": False, "timing_report": False, "announced": 0, "paths": [], "related": [],
            "unparsed": [], "errors": [], "shortest_ns": {}}
    start = None
    for index, line in enumerate(lines):
        if ROUTED.match(line):
            start = index
    if start is None:
        return hold
    hold["routed"] = True
    context = None
    path = None
    for line in lines[start + 1:]:
        if TIMING_REPORT.match(line):
            hold["timing_report"] = True
        if PATH_ANY.match(line):
            match = CROSS_HEAD.match(line)
            context = (clock_name(match.group(1)), clock_name(match.group(2))) if match else None
            path = None
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold["announced"] = int(match.group(1))
            continue
        match = HOLD_HEAD.match(line)
        if match:
            launch = match.group(1) or match.group(2)
            capture = match.group(1) or match.group(3)
            path = {"launch": clock_name(launch), "capture": clock_name(capture), "endpoint": None,
                    "slack_ns": None}
            hold["paths"].append(path)
            context = (path["launch"], path["capture"])
            continue
        if ERROR.match(line):
            hold["errors"].append(line.strip())
            continue
        match = CLOCK_TO_CLOCK.match(line)
        if match and context:
            pair = {"launch": context[0], "capture": context[1], "delay_ns": float(match.group(1))}
            if pair not in hold["related"]:
                hold["related"].append(pair)
        match = HOLD_STEP.match(line)
        if match and path is not None:
            # The total on the hold line is the slack that nextpnr judged
            path["endpoint"] = match.group(3)
            path["slack_ns"] = float(match.group(2))
            path = None
    for path in hold["paths"]:
        if path["slack_ns"] is None:
            hold["unparsed"].append(f"{path['launch']} -> {path['capture']}")
    return hold


def shortest_paths(report):
    shortest = {}
    for net in report["detailed_net_timings"]:
        launch = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            if clock_name(endpoint["event"]) != launch or launch == "<async>":
                continue
            delay = min(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            if launch not in shortest or delay < shortest[launch]["delay_ns"]:
                shortest[launch] = {"delay_ns": round(delay, 3), "from": f"{net['driver']}.{net['port']}",
                                    "to": f"{endpoint['cell']}.{endpoint['port']}"}
    return shortest


def check_hold(hold, tool):
    problems = []
    if tool is None:
        problems.append("missing section: nextpnr version of the run, needed to trust a silent hold check")
    elif tool not in HOLD_TOOLS:
        problems.append(f"hold analysis of {tool} not shown; tests/cases/hold_violation shows it for "
                        + ", ".join(HOLD_TOOLS))
    if not hold["routed"] or not hold["timing_report"]:
        problems.append("missing section: timing report after routing, which holds the hold check")
        return problems
    shown = min(hold["announced"], HOLD_SHOWN)
    if len(hold["paths"]) != shown:
        problems.append(f"unparsed hold report: {hold['announced']} violations announced, "
                        f"{len(hold['paths'])} paths found")
    for pair in hold["unparsed"]:
        problems.append(f"unparsed hold path {pair}: no hold line")
    if hold["announced"] or hold["paths"]:
        worst = min((path for path in hold["paths"] if path["slack_ns"] is not None),
                    key=lambda path: path["slack_ns"], default=None)
        where = (f", worst slack {worst['slack_ns']:.2f} ns at {worst['endpoint']} "
                 f"({worst['launch']} -> {worst['capture']})") if worst else ""
        count = max(hold["announced"], len(hold["paths"]))
        problems.append(f"hold fails: {count} violation{'s' if count != 1 else ''}{where}")
    for pair in hold["related"]:
        problems.append(f"related clocks {pair['launch']} -> {pair['capture']} "
                        f"({pair['delay_ns']:.2f} ns apart): nextpnr 0.11.1 applies that delay with "
                        f"its sign reversed, so hold between them is not checked")
    for line in hold["errors"]:
        problems.append(f"error in the log: {line}")
    return problems


def check(result, clocks):
    problems = []
    if not result["finished"]:
        problems.append("missing section: normal end of the run")
    if not result["utilisation"]:
        problems.append("missing section: device utilisation")
    else:
        for key, cell in RESOURCES.items():
            if cell not in result["utilisation"]:
                problems.append(f"missing section: utilisation of {cell}")
    if not result["fmax"]:
        problems.append("missing section: maximum frequency per clock")
    for clock in clocks:
        if clock not in result["fmax"]:
            problems.append(f"missing section: maximum frequency of {clock}")
        elif clock not in result["paths"]:
            problems.append(f"missing section: critical path of {clock}")
    for clock, fmax in result["fmax"].items():
        if not fmax["pass"]:
            problems.append(f"clock {clock} fails: {fmax['achieved_mhz']:.2f} MHz against "
                            f"{fmax['target_mhz']:.2f} MHz")
    if not result["crossings"]:
        problems.append("missing section: cross-domain delays")
    if not result["eclk_promoted"] or not result["eclk_dedicated"]:
        problems.append("missing section: edge-clock routing")
    for line in result["eclk_fabric"]:
        problems.append(f"edge clock on general routing: {line}")
    return problems


def parse_tool(lines):
    for line in lines:
        match = TOOL.search(line)
        if match:
            return match.group(1)
    return None


# STAGE TIMES
# The pre-place and pre-route scripts stamp the run's output, and the router logs its own time.
def parse_times(output, lines):
    stamps = [float(match.group(1)) for match in map(STAGE.match, output) if match]
    routed = [float(match.group(1)) for match in map(ROUTER_TIME.match, lines) if match]
    return {"place_s": round(stamps[1] - stamps[0], 1) if len(stamps) == 2 else None,
            "route_s": routed[-1] if routed else None, "stamps": len(stamps)}


def check_times(times):
    problems = []
    if times["place_s"] is None or times["place_s"] < 0:
        problems.append(f"missing section: placement time, from the stage stamps before placement and "
                        f"routing ({times['stamps']} found, 2 needed)")
    if times["route_s"] is None:
        problems.append("missing section: routing time, from the router's time line")
    return problems


def parse_sites(lines):
    sites = []
    for line in lines:
        match = SITE.match(line.strip())
        if match:
            sites.append({"type": match.group(1), "cell": match.group(2), "bel": match.group(3)})
    return sites


def check_sites(sites):
    if not any(site["type"] in EDGE_PRIMITIVES for site in sites):
        return ["missing section: clocking primitive sites"]
    return [f"clocking primitive {site['cell']} is not placed" for site in sites if site["bel"] in ("", "None")]


def summary(result):
    used = result["utilisation"] or {}
    lines = ["Resources"]
    for key, cell in RESOURCES.items():
        count, total = used.get(cell, (0, 0))
        lines.append(f"  {key:<12} {count:>7} / {total}")
    times = result.get("times") or {}
    lines.append("Times")
    for key, label in (("place_s", "placement"), ("route_s", "routing")):
        value = times.get(key)
        lines.append(f"  {label:<12} " + (f"{value:7.0f} s" if value is not None else "      -"))
    lines.append("Clocks")
    for clock, fmax in sorted(result["fmax"].items()):
        path = result["paths"].get(clock, {})
        verdict = "PASS" if fmax["pass"] else "FAIL"
        lines.append(f"  {clock:<18} {fmax['achieved_mhz']:8.2f} MHz at {fmax['target_mhz']:7.2f} {verdict}"
                     f"  {path.get('source')} -> {path.get('sink')} ({path.get('delay_ns')} ns)")
    for clock in result["no_paths"]:
        lines.append(f"  {clock:<18} no register-to-register path")
    hold = result.get("hold")
    if hold:
        lines.append(f"Hold ({result.get('tool')})")
        worst = min((path["slack_ns"] for path in hold["paths"] if path["slack_ns"] is not None), default=None)
        lines.append(f"  violations         {hold['announced']}"
                     + (f", worst slack {worst:.2f} ns" if worst is not None else ""))
        for path in hold["paths"]:
            slack = "unparsed" if path["slack_ns"] is None else f"{path['slack_ns']:.2f} ns"
            lines.append(f"  {path['launch']} -> {path['capture']}  {path['endpoint']}  {slack}")
        for pair in hold["related"]:
            lines.append(f"  related clocks {pair['launch']} -> {pair['capture']}  {pair['delay_ns']:.2f} ns")
        for clock, path in sorted(hold["shortest_ns"].items()):
            lines.append(f"  shortest {clock:<18} {path['delay_ns']:6.3f} ns  {path['from']} -> {path['to']}")
    if result.get("hold_only"):
        return "\n".join(lines)
    lines.append("Edge clocks")
    for entry in result["eclk_promoted"]:
        lines.append(f"  {entry['net']:<18} bank {entry['bank']} {entry['eclk']}")
    lines.append(f"  on general routing: {len(result['eclk_fabric'])}")
    if result.get("sites"):
        lines.append("Clocking sites")
        for site in result["sites"]:
            if site["type"] in EDGE_PRIMITIVES:
                lines.append(f"  {site['type']:<13} {site['bel']:<24} {site['cell']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--json", help="write the extracted figures here")
    parser.add_argument("--clock", action="append", help="clock that must have a timed path")
    parser.add_argument("--sites", help="standard output of the run, with the nextpnr version and the clocking sites")
    parser.add_argument("--timing", help="timing report of the run with per-net timing, for the shortest paths")
    parser.add_argument("--hold-only", action="store_true",
                        help="a small case: check only the end of the run and hold")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"report: cannot read {args.log}: {error}")
        return 1
    result = parse(lines)
    result["hold"] = parse_hold(lines)
    result["hold_only"] = args.hold_only
    if args.hold_only:
        problems = [] if result["finished"] else ["missing section: normal end of the run"]
    else:
        problems = check(result, args.clock or FABRIC_CLOCKS)
    result["tool"] = None
    output = []
    if args.sites:
        try:
            with open(args.sites, errors="replace") as handle:
                output = handle.read().splitlines()
        except OSError as error:
            print(f"report: cannot read {args.sites}: {error}")
            return 1
        result["tool"] = parse_tool(output)
        result["sites"] = parse_sites(output)
        if not args.hold_only:
            problems += check_sites(result["sites"])
    result["times"] = parse_times(output, lines)
    problems += check_times(result["times"])
    problems += check_hold(result["hold"], result["tool"])
    if args.timing:
        try:
            with open(args.timing) as handle:
                result["hold"]["shortest_ns"] = shortest_paths(json.load(handle))
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"missing section: per-net timing in {args.timing} ({error!r})")
    print(summary(result))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({**result, "problems": problems}, handle, indent=1)
    for problem in problems:
        print(f"report: {problem}")
    print("report: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
