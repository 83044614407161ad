#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr-ecp5 netlist as a small PNG, coloured by unit."""
import argparse
import json
import re
import struct
import sys
import zlib

# GRID, the LFE5U-85F tile array
COLUMNS, ROWS = 127, 96
SCALE = 4

# First match wins
UNITS = [
    (re.compile(r"^u_subsystem\.gen_tx_lane\[[0-3]\]"), (230, 120, 40)),
    (re.compile(r"^u_subsystem\.gen_tx_lane\[[4-7]\]"), (230, 170, 40)),
    (re.compile(r"^u_subsystem\.gen_rx_lane\[[0-3]\]"), (40, 120, 230)),
    (re.compile(r"^u_subsystem\.gen_rx_lane\[[4-7]\]"), (40, 190, 230)),
    (re.compile(r"^u_subsystem\.u_(bond|scheduler|activity)"), (200, 40, 200)),
    (re.compile(r"^u_subsystem\.u_framer"), (40, 180, 60)),
    (re.compile(r"^u_subsystem\.u_(target|initiator|mem_arbiter)"), (200, 40, 40)),
    (re.compile(r"^u_subsystem\.u_trace"), (140, 140, 140)),
    (re.compile(r"^u_subsystem\."), (120, 60, 20)),
    (re.compile(r"^u_sdram\."), (20, 20, 120)),
    (re.compile(r"^u_host\."), (0, 120, 120)),
]
OTHER = (90, 90, 90)
# Pattern RAMs of the payload checker, drawn last as whole black tiles
PATTERN_RAM = re.compile(r"^u_subsystem\.gen_(tx|rx)_lane\[(\d)\]\.u_(pattern|check)_ram\.")
PATTERN_RGB = (0, 0, 0)
# Wires per tile drawn in full red
WIRES_FULL = 48
BACKGROUND = (255, 255, 255)


def colour(name):
    for pattern, rgb in UNITS:
        if pattern.search(name):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# General routing wires (H00 to V06) used in each tile, from the routing of every net
def wire_use(top):
    used = {}
    for name, net in top["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing or name.startswith("$glbnet$"):
            continue
        for wire in routing.split(";")[0::3]:
            match = re.match(r"X(\d+)/Y(\d+)/[HV]0\d", wire)
            if match:
                tile = (int(match.group(1)), int(match.group(2)))
                used[tile] = used.get(tile, 0) + 1
    return used


def draw_wires(path, used):
    pixels = [[BACKGROUND] * (COLUMNS * SCALE) for _ in range(ROWS * SCALE)]
    for (x, y), count in used.items():
        if x >= COLUMNS or y >= ROWS:
            continue
        level = min(count, WIRES_FULL) / WIRES_FULL
        rgb = (255, int(255 * (1 - level)), int(255 * (1 - level)))
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(path, COLUMNS * SCALE, ROWS * SCALE, pixels)
    print(f"wires: {sum(used.values())} general wires in {len(used)} tiles drawn to {path}, "
          f"{sum(1 for count in used.values() if count >= WIRES_FULL)} tiles at {WIRES_FULL} or more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed.json of a seed")
    parser.add_argument("out", help="placement picture")
    parser.add_argument("--wires", help="also draw the general routing wires used per tile here")
    args = parser.parse_args()
    design = json.load(open(args.netlist))
    modules = design["modules"]
    top = next(iter(modules.values()))
    pixels = [[BACKGROUND] * (COLUMNS * SCALE) for _ in range(ROWS * SCALE)]
    placed = 0
    pattern_rams = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            continue
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        ram = PATTERN_RAM.search(name)
        if ram and cell.get("type") == "DP16KD":
            pattern_rams.append((ram.group(1), int(ram.group(2)), x, y))
        slot = {"A": 0, "B": 1, "C": 2, "D": 3}.get(site[-1], 0) if site.startswith("SLICE") else 0
        px, py = x * SCALE + slot % 2 * 2, y * SCALE + slot // 2 * 2
        rgb = colour(name)
        for dy in range(2):
            for dx in range(2):
                if py + dy < ROWS * SCALE and px + dx < COLUMNS * SCALE:
                    pixels[py + dy][px + dx] = rgb
        placed += 1
    if placed == 0:
        print("placement: no placed cell found")
        return 1
    for _, _, x, y in pattern_rams:
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = PATTERN_RGB
    for side in ("tx", "rx"):
        for lane in range(8):
            tiles = sorted(f"X{x}/Y{y}" for s, k, x, y in pattern_rams if s == side and k == lane)
            if tiles:
                print(f"pattern RAM {side} lane {lane}: {len(tiles)} block RAMs at {' '.join(tiles)}")
    write_png(args.out, COLUMNS * SCALE, ROWS * SCALE, pixels)
    print(f"placement: {placed} cells drawn to {args.out}")
    if args.wires:
        used = wire_use(top)
        if not used:
            print("wires: no routed general wire found")
            return 1
        draw_wires(args.wires, used)
    return 0


if __name__ == "__main__":
    sys.exit(main())
