#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys

from check_constraints import read_lpf

TOP = "c2c_board_top"
CROSSING_MODULES = {
    "c2c_async_fifo": "gray-pointer FIFO",
    "c2c_sync_bit": "two-flop synchronizer",
    "c2c_pulse_sync": "toggle pulse synchronizer",
    "c2c_snapshot": "handshake snapshot",
    "c2c_reset_sync": "reset synchronizer",
}
CONTAINERS = {"c2c_async_fifo", "c2c_pulse_sync", "c2c_snapshot"}

# A block RAM written on one clock and read on another outside a FIFO carries data across
# clocks with no synchronizer. Only these instances may do so, because the register bank
# writes them only while the lane side has stopped reading them (Chip-to-chip link
# specification, section Payload checker).
GUARDED_RAMS = {"u_pattern_ram", "u_check_ram"}

# Same PLL, same frequency, fixed phase: timed as a phase transfer, not synchronized. The hop
# gets the rest of the cycle after the lag of the launching clock (12 steps of 0.219 ns), less
# the assumed register setup (External interface timing, section Read capture).
RELATED = {("clk_sdram_capture", "clk_sdram"): 2.625}
SETUP_NS = 0.3


def pair_bound(launch, capture, periods):
    if (launch, capture) in RELATED:
        return periods[capture] - RELATED[(launch, capture)] - SETUP_NS
    return min(periods[launch], periods[capture])

# The gearbox resets are applied while the edge clock is stopped, in the reset sequence
GEARBOX_RESET = {("IDDRX2F", "RST"), ("ODDRX2F", "RST"), ("ODDRX1F", "RST")}

# CELL MODEL: clock port, timed inputs and clocked outputs of each sequential cell
SEQUENTIAL = {
    "TRELLIS_FF": [("CLK", r"DI|M|CE|LSR", r"Q")],
    "DP16KD": [("CLKA", r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
               ("CLKB", r"(DIB|ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+")],
    # 36-bit pseudo dual port: both data buses are written on CLKA and read on CLKB
    "DP16KD_36": [("CLKA", r"(DIA|DIB|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", None),
                  ("CLKB", r"(ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DO[AB]\d+")],
    "TRELLIS_DPR16X4": [("WCK", r"DI\d*|WAD\d*|WRE", None)],
    "IDDRX2F": [("SCLK", r"ALIGNWD|RST", r"Q\d")],
    "ODDRX2F": [("SCLK", r"D\d|RST", None)],
    "ODDRX1F": [("SCLK", r"D\d|RST", None)],
}
# A delay line's controls are not clocked, and a move shifts the sample of the lane clock
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "INV", "$_TBUF_", "DELAYF"}
CLOCKING = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "OSCG"}
IGNORED = {"$scopeinfo"}
# A pad buffer's output comes from its pin, and its inputs leave the chip
PADS = {"TRELLIS_IO"}
# The LUT RAM read port is combinational from its read address
COMBINATIONAL_PORTS = {"TRELLIS_DPR16X4": (r"RAD\d*", r"DO\d*")}


class Netlist:
    def __init__(self, path, top, clock_names):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                self.names[bit].append(name)
        self.pins = {bit for port in module["ports"].values()
                     if port["direction"] in ("input", "inout") for bit in port["bits"]}
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.drivers[bit] = (name, port)
        self.clock_names = clock_names
        self.memo = {}

    def model(self, cell):
        kind = cell["type"]
        if kind == "DP16KD" and any(int(cell["parameters"].get(f"DATA_WIDTH_{side}", "0"), 2) == 36
                                    for side in "AB"):
            return SEQUENTIAL["DP16KD_36"]
        return SEQUENTIAL.get(kind, [])

    def clock(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        names = self.names.get(bit, [str(bit)])
        known = [name for name in names if name in self.clock_names]
        top = [name for name in names if "." not in name]
        return min(known or top or names, key=lambda name: (len(name), name))

    def source_of(self, cell_name, port):
        cell = self.cells[cell_name]
        kind = cell["type"]
        for clock_port, _, outputs in self.model(cell):
            if outputs and re.fullmatch(outputs, port):
                return {self.clock(cell["connections"][clock_port][0]): cell_name}, []
        if kind in COMBINATIONAL_PORTS:
            inputs, outputs = COMBINATIONAL_PORTS[kind]
            if re.fullmatch(outputs, port):
                return None, [bit for name, bits in cell["connections"].items()
                              if re.fullmatch(inputs, name) for bit in bits]
        if kind in COMBINATIONAL:
            return None, [bit for name, bits in cell["connections"].items()
                          if cell["port_directions"].get(name) == "input" for bit in bits]
        if kind in CLOCKING or kind in PADS:
            return {}, []
        raise ValueError(f"cell {cell_name} of type {kind} has no timing model here")

    # A flop named after a net of its parent is placed by the flop that feeds it
    def data_driver(self, cell_name):
        connections = self.cells[cell_name]["connections"]
        for port in ("DI", "M"):
            for bit in connections.get(port, []):
                driver = self.drivers.get(bit)
                if driver and self.cells[driver[0]]["type"] == "TRELLIS_FF":
                    return driver[0]
        return cell_name

    # Clock domains reaching a net through logic, with one launching cell for each
    def domains(self, root):
        stack = [(root, False)]
        pending = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            if isinstance(bit, str) or bit in self.pins or bit not in self.drivers:
                self.memo[bit] = {}
                continue
            cell_name, port = self.drivers[bit]
            direct, inputs = self.source_of(cell_name, port)
            if direct is not None:
                self.memo[bit] = direct
                continue
            if not expanded:
                pending.add(bit)
                stack.append((bit, True))
                stack.extend((child, False) for child in inputs
                             if child not in self.memo and child not in pending)
                continue
            merged = {}
            for child in inputs:
                for domain, launch in self.memo.get(child, {}).items():
                    merged.setdefault(domain, launch)
            self.memo[bit] = merged
            pending.discard(bit)
        return self.memo[root]

    def crossing_flops(self):
        found = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED or kind in COMBINATIONAL or kind in CLOCKING or kind in PADS:
                continue
            if kind not in SEQUENTIAL:
                raise ValueError(f"cell {name} of type {kind} has no timing model here")
            for clock_port, inputs, _ in self.model(cell):
                capture = self.clock(cell["connections"][clock_port][0])
                for port, bits in cell["connections"].items():
                    if not re.fullmatch(inputs, port):
                        continue
                    for bit in bits:
                        for launch, launch_cell in self.domains(bit).items():
                            if launch != capture:
                                found.append((name, port, launch, capture, launch_cell))
        return found

    # DELAYF controls driven from a clock other than the one that samples the delayed input
    def delay_controls(self):
        found = []
        readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] == "IDDRX2F":
                for bit in cell["connections"].get("D", []):
                    readers[bit].append(name)
        for name, cell in self.cells.items():
            if cell["type"] != "DELAYF":
                continue
            captures = {self.clock(self.cells[reader]["connections"]["SCLK"][0])
                        for bit in cell["connections"].get("Z", []) for reader in readers[bit]}
            for port in DELAY_CONTROLS:
                for bit in cell["connections"].get(port, []):
                    for launch, launch_cell in self.domains(bit).items():
                        for capture in captures:
                            if launch != capture:
                                found.append((name, port, launch, capture, launch_cell))
        return found

    # Block RAMs whose two ports run on different clocks, by the instance that holds them
    def dual_clock_rams(self):
        found = []
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            clocks = [self.clock(cell["connections"][port][0]) for port in ("CLKA", "CLKB")
                      if cell["connections"].get(port)]
            if len(set(clocks)) == 2:
                found.append((name, clocks[0], clocks[1]))
        return found


def module_of(cell):
    source = cell.get("attributes", {}).get("src", "").split("|")[0]
    match = re.match(r"(?:.*/)?(\w+)\.s?v:", source)
    return match.group(1) if match else None


def owners(netlist):
    by_scope = collections.defaultdict(collections.Counter)
    for name, cell in netlist.cells.items():
        if cell["type"] in SEQUENTIAL and "." in name:
            by_scope[name.rsplit(".", 1)[0]][module_of(cell)] += 1
    return {scope: set(counts) for scope, counts in by_scope.items()}


# The outermost synchronizer instance around a flop written in a synchronizer module
def owner_of(cell_name, module, scopes):
    parts = cell_name.split(".")[:-1]
    inner = next((length for length in range(len(parts), 0, -1)
                  if module in scopes.get(".".join(parts[:length]), ())), None)
    if inner is None:
        return None
    while inner > 1 and scopes.get(".".join(parts[:inner - 1]), set()) & CONTAINERS:
        inner -= 1
        module = sorted(scopes[".".join(parts[:inner])] & CONTAINERS)[0]
    return ".".join(parts[:inner]), module


def analyse(netlist):
    scopes = owners(netlist)
    crossings = {}
    for cell, port, launch, capture, launch_cell in netlist.crossing_flops():
        module = module_of(netlist.cells[cell])
        scope = None
        if module in CROSSING_MODULES:
            owner = owner_of(cell, module, scopes)
            if owner is None:
                driver = netlist.data_driver(cell)
                owner = owner_of(driver, module_of(netlist.cells[driver]), scopes)
            scope, module = owner or (re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell), module)
        if module in CROSSING_MODULES:
            kind = CROSSING_MODULES[module]
        elif (netlist.cells[cell]["type"], port) in GEARBOX_RESET:
            kind = "gearbox reset"
        elif (launch, capture) in RELATED:
            kind = "related clocks"
        else:
            kind = "direct flop"
        if scope is None:
            scope = cell.rsplit(".", 1)[0] if "." in cell else cell
        key = (scope, launch, capture)
        entry = crossings.setdefault(key, {"kind": kind, "module": module, "flops": set(), "launch": {}})
        entry["flops"].add(cell)
        entry["launch"].setdefault(cell, launch_cell)
    for cell, port, launch, capture, launch_cell in netlist.delay_controls():
        scope = cell.rsplit(".", 1)[0] if "." in cell else cell
        entry = crossings.setdefault((scope, launch, capture),
                                     {"kind": "delay control", "module": "DELAYF", "flops": set(), "launch": {}})
        entry["flops"].add(cell)
        entry["launch"].setdefault(f"{cell}.{port}", launch_cell)
    for cell, clock_a, clock_b in netlist.dual_clock_rams():
        parts = cell.split(".")
        inside = [".".join(parts[:length]) for length in range(1, len(parts))]
        if any(scopes.get(scope, set()) & CONTAINERS for scope in inside):
            continue
        guard = next((length for length in range(len(parts) - 1, 0, -1)
                      if parts[length - 1] in GUARDED_RAMS), None)
        kind = "guarded RAM" if guard else "direct RAM"
        scope = ".".join(parts[:guard]) if guard else re.sub(r"\.mem(\.\d+)*$", "", cell)
        # The 36-bit pseudo dual port writes on A, any other mode on the port whose enable is used
        ram = netlist.cells[cell]
        wide = netlist.model(ram) is SEQUENTIAL["DP16KD_36"]
        written_a = wide or ram["connections"].get("WEA", ["0"])[0] != "0"
        launch, capture = (clock_a, clock_b) if written_a else (clock_b, clock_a)
        entry = crossings.setdefault((scope, launch, capture),
                                     {"kind": kind, "module": "c2c_sram_2p", "flops": set(), "launch": {}})
        entry["flops"].add(cell)
        entry["launch"].setdefault(cell, cell)
    instances = sorted(scope for scope, modules in scopes.items() if modules & set(CROSSING_MODULES))
    return crossings, instances


# ROUTED DELAYS
def event_clock(event):
    name = re.sub(r"^(posedge|negedge)\s+", "", event.strip())
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def routed_delays(path):
    with open(path) as handle:
        report = json.load(handle)
    pairs = {}
    for entry in report.get("critical_paths", []):
        launch, capture = event_clock(entry["from"]), event_clock(entry["to"])
        if launch != capture and entry["from"] != "<async>":
            total = sum(step["delay"] for step in entry["path"])
            sink = entry["path"][-1]["to"]["cell"] if entry["path"] else None
            if total > pairs.get((launch, capture), (-1.0, None))[0]:
                pairs[(launch, capture)] = (total, sink)
    arrivals = {}
    for net in report.get("detailed_net_timings", []):
        launch = event_clock(net["event"])
        for endpoint in net["endpoints"]:
            delay = max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
            key = (endpoint["cell"], launch)
            arrivals[key] = max(arrivals.get(key, 0.0), delay)
            # delay line controls, found by the flop that drives them
            if endpoint["port"] in DELAY_CONTROLS:
                key = (net["driver"], endpoint["port"])
                arrivals[key] = max(arrivals.get(key, 0.0), delay)
    return pairs, arrivals, "detailed_net_timings" in report


def bound_crossing(key, entry, periods, pairs, arrivals, detailed):
    scope, launch, capture = key
    if launch not in periods or capture not in periods:
        return False, None, f"no FREQUENCY for {launch if launch not in periods else capture}"
    if entry["kind"] == "guarded RAM":
        return True, None, ("no path between the clocks: each port is timed in its own clock, and "
                            "a write is refused while the other port reads")
    if entry["kind"] == "delay control":
        # DIRECTION is set a launch-clock cycle before MOVE rises, so each control net must
        # reach its delay line within that cycle
        bound = periods[launch]
        figures = [arrivals.get((driver, pin.rsplit(".", 1)[1]))
                   for pin, driver in sorted(entry["launch"].items())]
        if not detailed or None in figures:
            return False, None, "no routed delay of a delay line control in the report"
        worst = max(figures)
        return worst <= bound, worst, (f"control net {worst:.2f} ns against one {launch} cycle, "
                                       f"{bound:.2f} ns")
    bound = pair_bound(launch, capture, periods)
    arrival = None
    if detailed:
        figures = [arrivals.get((flop, launch)) for flop in sorted(entry["flops"])]
        if None not in figures:
            arrival = max(figures)
            if arrival <= bound:
                return True, arrival, f"arrival {arrival:.2f} ns (launch clock insertion included) against {bound:.2f} ns"
    if (launch, capture) in pairs:
        worst, sink = pairs[(launch, capture)]
        return worst <= bound, worst, (f"worst {launch} -> {capture} path {worst:.2f} ns (into {sink}) "
                                       f"against {bound:.2f} ns")
    if arrival is not None:
        return False, arrival, f"arrival {arrival:.2f} ns (launch clock insertion included) against {bound:.2f} ns"
    return False, None, "no routed delay for this pair of clocks in the report"


# TABLE
def render(crossings, periods):
    lines = [f".. Generated by flow/crossings.py from the synthesized netlist of {TOP}. Do not edit by hand.", "",
             "Clock-domain crossings", "======================", "",
             "Every flop whose data, enable or reset input is reached through logic from a flop of",
             "another clock is listed below, grouped by the synchronizer instance that holds it.",
             "Two kinds need no synchronizer. A gearbox reset reaches the I/O gearing while the",
             "reset sequence holds its edge clock stopped, and the SDRAM capture clock and",
             "``clk_sdram`` are two outputs of one PLL at a fixed phase. That hop is bounded by the",
             "rest of the cycle after the capture lag, less a register setup. A direct flop is a fault.",
             "A block RAM written on one clock and read on another outside a FIFO is listed too,",
             "with its count of block RAMs in the Flops column. Only the pattern RAMs of the",
             "payload checker may do so (guarded RAM), because a write is refused while the lane",
             "side reads them, so no path between the clocks is timed. Any other is a fault.",
             "A delay control is a receive DELAYF whose LOADN, MOVE and DIRECTION come from",
             "host-domain flops while its output is sampled on a lane clock. The controls are not",
             "clocked, and a delay moves only under a hold on link-up that the core grants while",
             "``link_up`` is low, so a sample disturbed by a move never reaches payload. DIRECTION",
             "is set a host cycle before MOVE rises, so the bound is one host period on each",
             "control net.",
             "Any other bound is one period of the faster of the two clocks. Each is checked against the",
             "routed delays of every place-and-route run. With per-endpoint timings in the nextpnr",
             "report, the figure is the arrival at each listed flop, which includes the insertion",
             "delay of the launching clock and so errs high. Without them it is the worst path that",
             "nextpnr reports between the two clocks, which bounds every crossing between them.", "",
             "No path within one clock is timed other than in one cycle. The constraint file holds",
             "only clock periods, pins and I/O settings, and the constraint check refuses any BLOCK,",
             "MULTICYCLE or MAXDELAY statement, so no multicycle or false path needs a proof.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Instance", "     - Kind", "     - From", "     - To", "     - Flops", "     - Bound (ns)"]
    for (scope, launch, capture), entry in sorted(crossings.items()):
        bound = (f"{pair_bound(launch, capture, periods):.2f}"
                 if launch in periods and capture in periods else "none")
        if entry["kind"] == "guarded RAM":
            bound = "no timed path"
        if entry["kind"] == "delay control" and launch in periods:
            bound = f"{periods[launch]:.2f}"
        lines += [f"   * - ``{scope}``", f"     - {entry['kind']}", f"     - ``{launch}``",
                  f"     - ``{capture}``", f"     - {len(entry['flops'])}", f"     - {bound}"]
    return "\n".join(lines) + "\n"


def listed_rows(path):
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"   \* - ``([^`]+)``\n     - (.+)\n     - ``([^`]+)``\n     - ``([^`]+)``", text)
    return {(scope, launch, capture): kind for scope, kind, launch, capture in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist of the board top (synth_ecp5)")
    parser.add_argument("--lpf", default="constraints/c2c_board.lpf")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--write", help="write the crossing table here")
    parser.add_argument("--listed", help="committed crossing table that must list every crossing")
    parser.add_argument("--report", help="nextpnr --report JSON of a routed run")
    parser.add_argument("--seed", action="append", default=[], metavar="NAME=DIR",
                        help="place-and-route directory of a seed, whose timing report must bound every crossing")
    args = parser.parse_args()
    passed = failed = 0

    def record(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed, failed = passed + ok, failed + (not ok)

    try:
        _, _, clocks, errors = read_lpf(args.lpf)
        periods = {name: 1000.0 / mhz for _, name, mhz, _ in clocks}
        if errors:
            raise ValueError("; ".join(errors))
        netlist = Netlist(args.netlist, args.top, set(periods))
        crossings, instances = analyse(netlist)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        record(False, "netlist", f"cannot analyse: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1
    record(bool(crossings), "netlist", f"{len(crossings)} crossings in {len(instances)} synchronizer "
           f"instances and {len(netlist.cells)} cells")

    for key, entry in sorted(crossings.items()):
        scope, launch, capture = key
        ok = entry["kind"] not in ("direct flop", "direct RAM")
        count = len(entry["flops"])
        detail = f"{entry['kind']}, {count} flops"
        if entry["kind"] == "delay control":
            detail = f"{entry['kind']}, {count} delay line{'s' if count > 1 else ''}"
        elif entry["kind"].endswith("RAM"):
            detail = f"{entry['kind']}, {count} block RAM{'s' if count > 1 else ''}"
            if not ok:
                detail += ", written and read on different clocks outside a FIFO"
        elif not ok:
            flop = sorted(entry["flops"])[0]
            detail += (f", not synchronized ({flop} of {module_of(netlist.cells[flop])} "
                       f"from {entry['launch'][flop]})")
        record(ok, f"crossing {scope} {launch} -> {capture}", detail)

    if args.write:
        with open(args.write, "w") as handle:
            handle.write(render(crossings, periods))
    if args.listed:
        try:
            listed = listed_rows(args.listed)
            missing = sorted(key for key in crossings if key not in listed)
            stale = sorted(key for key in listed if key not in crossings)
            record(not missing and not stale, "listed",
                   "; ".join([f"unlisted {' '.join(key)}" for key in missing] +
                             [f"no longer present {' '.join(key)}" for key in stale])
                   or f"{len(listed)} rows of {args.listed} match")
        except OSError as error:
            record(False, "listed", str(error))

    if args.report:
        try:
            pairs, arrivals, detailed = routed_delays(args.report)
            record(bool(pairs) or detailed, "routed report",
                   f"{len(pairs)} cross-clock worst paths, per-endpoint arrivals "
                   f"{'present' if detailed else 'absent'}")
            for key, entry in sorted(crossings.items()):
                ok, _, detail = bound_crossing(key, entry, periods, pairs, arrivals, detailed)
                record(ok, f"bounded {key[0]} {key[1]} -> {key[2]}", detail)
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            record(False, "routed report", f"cannot read: {error}")

    bounded = []
    unchecked = []
    missed = []
    for spec in args.seed:
        name, _, directory = spec.partition("=")
        ok, detail = check_seed(name, directory, args.netlist, crossings, periods, record)
        record(ok, f"seed {name}", detail)
        (bounded if ok else unchecked).append(name)
        if ok and not os.path.exists(os.path.join(directory, "report.txt")):
            missed.append(name)
    if args.seed:
        record(not unchecked and not failed, "crossings",
               f"{len(crossings)} crossings, bounded in the routed delays of seed{'s' if len(bounded) > 1 else ''} "
               f"{' '.join(bounded) or 'none'}"
               + (f" (seed {' '.join(missed)} from a run that failed its seed report)" if missed else "")
               + (f", not of seed {' '.join(unchecked)}" if unchecked else ""))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# A seed that missed a clock still leaves its routed timing report, and its crossings are bounded
# there like any other's. A seed without one, or routed from another netlist, fails the check.
def check_seed(name, directory, netlist_path, crossings, periods, record):
    stamp = os.path.join(directory, "pnr.hash")
    report = os.path.join(directory, "timing.json")
    try:
        with open(netlist_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        with open(stamp) as handle:
            if digest not in handle.read():
                return False, f"routed from another netlist than {netlist_path} ({stamp})"
    except OSError as error:
        return False, f"no place-and-route stamp: {error}"
    if not os.path.exists(report):
        return False, f"no routed timing report {report}, so its crossings are not bounded"
    try:
        pairs, arrivals, detailed = routed_delays(report)
    except (OSError, KeyError, ValueError, TypeError) as error:
        return False, f"cannot read {report}: {error}"
    count = 0
    for key, entry in sorted(crossings.items()):
        ok, _, detail = bound_crossing(key, entry, periods, pairs, arrivals, detailed)
        record(ok, f"seed {name} bounded {key[0]} {key[1]} -> {key[2]}", detail)
        count += ok
    if count != len(crossings):
        return False, f"{len(crossings) - count} of {len(crossings)} crossings unbounded in {report}"
    state = "the run passed its seed report"
    if not os.path.exists(os.path.join(directory, "report.txt")):
        state = "the run failed its seed report"
        try:
            with open(os.path.join(directory, "report.json")) as handle:
                problems = json.load(handle).get("problems", [])
            if problems:
                state += f" ({problems[0]})"
        except (OSError, ValueError):
            pass
    return True, f"{count} crossings bounded in {report}, {'with' if detailed else 'without'} per-endpoint arrivals; {state}"


if __name__ == "__main__":
    sys.exit(main())
