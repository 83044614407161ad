#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Clock pins of each cell type that takes a clock
CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "PDPW16KD": ["CLKW", "CLKR"],
    "TRELLIS_DPR16X4": ["WCK"],
    "IDDRX1F": ["SCLK"],
    "ODDRX1F": ["SCLK"],
    "IDDRX2F": ["SCLK", "ECLK"],
    "ODDRX2F": ["SCLK", "ECLK"],
    "CLKDIVF": ["CLKI"],
    "ECLKSYNCB": ["ECLKI"],
    "ECLKBRIDGECS": ["CLK0", "CLK1"],
    "DCCA": ["CLKI"],
    "DCSC": ["CLK0", "CLK1"],
    "EHXPLLL": ["CLKI", "CLKFB"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
}

# Outputs that may drive a clock: clocking cells and the input buffer of a pin
CLOCK_SOURCES = {
    "EHXPLLL": r"CLKOP|CLKOS|CLKOS2|CLKOS3|CLKINTFB",
    "CLKDIVF": r"CDIVX",
    "ECLKSYNCB": r"ECLKO",
    "ECLKBRIDGECS": r"ECSOUT",
    "DCCA": r"CLKO",
    "DCSC": r"DCSOUT",
    "OSCG": r"OSC",
    "TRELLIS_IO": r"O",
}


def main():
    parser = argparse.ArgumentParser(description="Fail if a clock pin is driven by logic rather than a clock source.")
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="c2c_board_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL clocks: cannot read module {args.top} from {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]")
    ports = {bit: name for name, port in module["ports"].items()
             if port["direction"] in ("input", "inout") for bit in port["bits"]}
    drivers = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, port)

    # CLOCK PINS BY NET
    loads = collections.defaultdict(list)
    unmodelled = set()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in CLOCK_PINS:
            for pin in CLOCK_PINS[kind]:
                for bit in cell["connections"].get(pin, []):
                    loads[bit].append((name, kind, pin))
        elif any("CLK" in port for port in cell["connections"]):
            unmodelled.add(kind)

    passed = failed = 0
    for kind in sorted(unmodelled):
        print(f"FAIL clocks: cell type {kind} has clock pins that this check does not know")
        failed += 1
    if not loads:
        print(f"FAIL clocks: no clock pin in {args.netlist}")
        failed += 1

    # DRIVER OF EACH CLOCK NET
    def net_name(bit):
        candidates = names.get(bit, [str(bit)])
        return min(candidates, key=lambda name: (name.count("."), len(name), name))

    for bit, pins in sorted(loads.items(), key=lambda item: str(item[0])):
        first = f"{pins[0][0]}.{pins[0][2]} ({pins[0][1]})"
        if isinstance(bit, str):
            print(f"PASS clock constant {bit}: {len(pins)} pins tied off, first {first}")
            passed += 1
        elif bit in ports:
            print(f"PASS clock {net_name(bit)} from port {ports[bit]}: {len(pins)} pins")
            passed += 1
        elif bit not in drivers:
            print(f"FAIL clock {net_name(bit)} has no driver: {len(pins)} pins, first {first}")
            failed += 1
        else:
            cell_name, port = drivers[bit]
            kind = module["cells"][cell_name]["type"]
            if kind in CLOCK_SOURCES and re.fullmatch(CLOCK_SOURCES[kind], port):
                print(f"PASS clock {net_name(bit)} from {kind}.{port}: {len(pins)} pins")
                passed += 1
            else:
                print(f"FAIL clock {net_name(bit)} driven by {kind}.{port} ({cell_name}): {len(pins)} pins, "
                      f"first {first}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
