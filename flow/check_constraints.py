#!/usr/bin/env python3
import argparse
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
TOP_RTL = "rtl/board/c2c_board_top.sv"
TOP = "c2c_board_top"
TRUE_LVDS_BANKS = {2, 3, 6, 7}

# BANK AND STANDARD PLAN, first match wins
BANK_RULES = [
    (r"lane_(rx|tx)_[pn]\[[0-3]\]|fclk_rx_[pn]", {7}, "LVDS"),
    (r"lane_(rx|tx)_[pn]\[[4-7]\]|fclk_tx_[pn]", {2}, "LVDS"),
    (r"sdram_(clk|cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\])", {4}, "LVCMOS33"),
    (r"sdram_dq\[([0-9]|[12][0-9]|3[01])\]|sdram_dqm\[[0-3]\]", {6}, "LVCMOS33"),
    (r"sdram_dq\[(3[2-9]|[45][0-9]|6[0-3])\]|sdram_dqm\[[4-7]\]", {3}, "LVCMOS33"),
    (r"usb_\w+(\[\d+\])?|clk25|rst_n_pin|led\[\d+\]", {0, 1}, "LVCMOS33"),
]
TRUE_LVDS_OUTPUTS = r"lane_tx_p\[\d\]|fclk_tx_p"

# CLOCK PLAN, MHz: the name patterns pick up the constraint file's own names
CLOCK_RULES = [
    ("core", r"clk_core", 50.0, 1),
    ("tx lane left", r"clk_tx_left", 100.0, 1),
    ("tx lane right", r"clk_tx_right", 100.0, 1),
    ("rx lane left", r"clk_rx_left", 100.0, 1),
    ("rx lane right", r"clk_rx_right", 100.0, 1),
    ("sdram", r"clk_sdram\w*", 143.0, 1),
    ("host", r"usb_clkout|clk_host", 60.0, 1),
    ("edge", r"eclk_(tx|rx)_(left|right)", 200.0, 0),
    ("forwarded clock in", r"fclk_rx_p", 200.0, 0),
    ("oscillator", r"clk25", 25.0, 0),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# RTL PORTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def preprocess(text, defines):
    kept, stack = [], []
    for line in text.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif|elsif)\b\s*(\w*)", line)
        if directive:
            word, name = directive.groups()
            if word == "ifdef":
                stack.append(name in defines)
            elif word == "ifndef":
                stack.append(name not in defines)
            elif word == "else":
                stack[-1] = not stack[-1]
            elif word == "endif":
                stack.pop()
            else:
                raise ValueError("`elsif is not handled")
            continue
        if all(stack):
            kept.append(line)
    if stack:
        raise ValueError("unbalanced `ifdef")
    return "\n".join(kept)


def port_list(text):
    match = re.search(rf"\bmodule\s+{TOP}\b", text)
    if not match:
        raise ValueError(f"module {TOP} not found")
    position = match.end()
    if text[position:].lstrip().startswith("#"):
        position = text.index("(", position)
        depth = 0
        for index in range(position, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                position = index + 1
                break
    start = text.index("(", position)
    depth, end = 0, None
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    if end is None:
        raise ValueError("port list not closed")
    return text[start + 1:end]


def parse_ports(text):
    ports = {}
    direction, width = None, None
    for item in port_list(text).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|tri|var)\s+)?"
                             r"(?:signed\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item, flags=re.S)
        if not match:
            raise ValueError(f"cannot parse port declaration '{' '.join(item.split())}'")
        new_direction, has_range, high, low, name = match.groups()
        if new_direction:
            direction = new_direction
            width = (int(high), int(low)) if has_range else None
        elif has_range:
            width = (int(high), int(low))
        if direction is None:
            raise ValueError(f"port {name} has no direction")
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_ports(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    synthesized = parse_ports(preprocess(text, {"SYNTHESIS"}))
    simulated = parse_ports(preprocess(text, set()))
    return synthesized, {name: d for name, d in simulated.items() if name not in synthesized}


# CONSTRAINT FILE
def read_lpf(path):
    locate, iobuf, clocks, errors = {}, {}, [], []
    with open(path) as handle:
        text = handle.read()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in line.split(";"):
            if part.strip():
                statements.append((number, part.strip()))
        if not line.endswith(";"):
            errors.append(f"line {number}: statement not closed with ';'")
    for number, statement in statements:
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
        if match:
            if match.group(1) in locate:
                errors.append(f"line {number}: {match.group(1)} located twice")
            locate[match.group(1)] = (match.group(2), number)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)', statement)
        if match:
            settings = dict(item.split("=") for item in match.group(2).split())
            iobuf.setdefault(match.group(1), {}).update(settings)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHz|KHz|Hz)', statement)
        if match:
            kind, name, value, unit = match.groups()
            scale = {"MHz": 1.0, "KHz": 1e-3, "Hz": 1e-6}[unit]
            clocks.append((kind, name, float(value) * scale, number))
            continue
        if re.match(r"(BLOCK|MULTICYCLE|MAXDELAY)\b", statement):
            errors.append(f"line {number}: '{statement}' would time a path other than in one cycle")
            continue
        if re.match(r"SYSCONFIG\b", statement):
            continue
        errors.append(f"line {number}: unparsed statement '{statement}'")
    return locate, iobuf, clocks, errors


class Device:
    def __init__(self, path, package):
        with open(path) as handle:
            data = json.load(handle)
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.site = dict(data["packages"][package].items())
        self.ball = {(loc["row"], loc["col"], loc["pio"]): ball for ball, loc in self.site.items()}
        self.info = {ball: metadata[(loc["row"], loc["col"], loc["pio"])] for ball, loc in self.site.items()}

    def bank(self, ball):
        return self.info[ball]["bank"]

    def pio(self, ball):
        return self.site[ball]["pio"]

    def complement(self, ball):
        loc = self.site[ball]
        other = {"A": "B", "C": "D"}.get(loc["pio"])
        return self.ball.get((loc["row"], loc["col"], other)) if other else None


# CHECKS
def check_port(results, device, port, locate, iobuf, pins):
    rule = next(((banks, standard) for pattern, banks, standard in BANK_RULES
                 if re.fullmatch(pattern, port)), None)
    problems = []
    if port not in locate:
        problems.append("no LOCATE")
    settings = iobuf.get(port, {})
    if "IO_TYPE" not in settings:
        problems.append("no IO_TYPE")
    if rule is None:
        problems.append("no bank rule for this port")
    if problems:
        results.record(False, f"port {port}", ", ".join(problems))
        return
    banks, standard = rule
    ball = locate[port][0]
    if ball not in device.site:
        results.record(False, f"port {port}", f"{ball} is not a {PACKAGE} pin")
        return
    bank = device.bank(ball)
    detail = f"{ball} bank {bank} {settings['IO_TYPE']}"
    if bank not in banks:
        problems.append(f"bank {bank}, planned for bank {' or '.join(map(str, sorted(banks)))}")
    if settings["IO_TYPE"] != standard:
        problems.append(f"IO_TYPE {settings['IO_TYPE']}, planned {standard}")
    pins.setdefault(ball, []).append(port)
    if standard == "LVDS":
        complement = device.complement(ball)
        if complement is None:
            problems.append(f"{ball} is not the true pin of a pair")
        else:
            pins.setdefault(complement, []).append(port + " (complement)")
            detail += f", complement {complement}"
        if re.fullmatch(TRUE_LVDS_OUTPUTS, port) and (device.pio(ball) != "A" or bank not in TRUE_LVDS_BANKS):
            problems.append(f"{ball} is PIO {device.pio(ball)} in bank {bank}, not a true-LVDS A pin")
    results.record(not problems, f"port {port}", "; ".join(problems) if problems else detail)


def check_negative(results, device, port, locate, iobuf):
    positive = port.replace("_n", "_p", 1)
    if positive not in locate or locate[positive][0] not in device.site:
        results.record(False, f"port {port}", f"its pair {positive} is not located")
        return
    complement = device.complement(locate[positive][0])
    if iobuf.get(positive, {}).get("IO_TYPE") != "LVDS" or complement is None:
        results.record(False, f"port {port}", f"{positive} is not an LVDS pair")
    elif port in locate and locate[port][0] != complement:
        results.record(False, f"port {port}", f"on {locate[port][0]}, the complement of "
                       f"{locate[positive][0]} is {complement}")
    else:
        results.record(True, f"port {port}", f"simulation only, on the complement {complement} of {locate[positive][0]}")


def check_clocks(results, clocks, rtl_names):
    matched = {label: [] for label, _, _, _ in CLOCK_RULES}
    for kind, name, mhz, number in clocks:
        rule = next((r for r in CLOCK_RULES if re.fullmatch(r[1], name)), None)
        if rule is None:
            results.record(False, f"clock {name}", f"line {number}: not a clock of the plan")
            continue
        label, _, target, _ = rule
        matched[label].append(name)
        problems = []
        if abs(mhz - target) > 1e-6:
            problems.append(f"{mhz:.3f} MHz, specified {target:.3f} MHz")
        if name not in rtl_names:
            problems.append(f"{kind.lower()} {name} is not declared in {TOP}")
        results.record(not problems, f"clock {name}",
                       "; ".join(problems) if problems else f"{label} {mhz:.3f} MHz")
    for label, pattern, target, required in CLOCK_RULES:
        if required and not matched[label]:
            results.record(False, f"clock {label}", f"no FREQUENCY constraint, specified {target:.3f} MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--rtl", default=TOP_RTL)
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()
    results = Results()

    try:
        ports, simulation_ports = read_ports(args.rtl)
        with open(args.rtl) as handle:
            rtl_names = set(re.findall(r"\b\w+\b", strip_comments(handle.read())))
        results.record(bool(ports), "rtl ports", f"{len(ports)} port bits of {TOP}, "
                       f"{len(simulation_ports)} more in simulation only")
    except (OSError, ValueError) as error:
        results.record(False, "rtl ports", str(error))
        ports, simulation_ports, rtl_names = {}, {}, set()
    try:
        locate, iobuf, clocks, errors = read_lpf(args.lpf)
        results.record(not errors, "lpf syntax", "; ".join(errors) if errors else
                       f"{len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(clocks)} FREQUENCY")
    except OSError as error:
        results.record(False, "lpf syntax", str(error))
        locate, iobuf, clocks = {}, {}, []
    try:
        device = Device(args.database, PACKAGE)
    except (OSError, KeyError, ValueError) as error:
        results.record(False, "device database", str(error))
        device = None

    if device is not None and ports:
        pins = {}
        for port in ports:
            check_port(results, device, port, locate, iobuf, pins)
        for port in simulation_ports:
            check_negative(results, device, port, locate, iobuf)
        shared = {ball: names for ball, names in pins.items() if len(names) > 1}
        results.record(not shared, "one port a pin", "; ".join(f"{ball}: {', '.join(names)}"
                                                              for ball, names in sorted(shared.items()))
                       or f"{len(pins)} pins, none shared")
        strays = sorted((set(locate) | set(iobuf)) - set(ports) - set(simulation_ports))
        results.record(not strays, "lpf names", f"not ports of {TOP}: {', '.join(strays)}" if strays
                       else "every constrained name is a port")
    check_clocks(results, clocks, rtl_names)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
