#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

LANES = 8
TAP_BITS = 7
PORT = "lane_rx_p"
BOARD_LINE = re.compile(r"board\s+(\S+)")
BOARD_NAME = re.compile(r"[a-z0-9_]+")
LANE_LINE = re.compile(r"lane\s+(\S+)\s+(\S+)")
DECIMAL = re.compile(r"[0-9]+")
TILE = re.compile(r"\.tile\s+(\S+)")
WORD = re.compile(r"word:\s+IOLOGIC([A-D])\.DELAY\.DEL_VALUE\s+([01]+)\s*$")
BEL = re.compile(r"X(\d+)/Y(\d+)/IOLOGIC([A-D])$")
PAD_BEL = re.compile(r"X(\d+)/Y(\d+)/PIO([A-D])$")
TILE_NAME = re.compile(r"R(\d+)C(\d+):(\w+)$")


# LIST
def read_list(path):
    """Board name and taps by lane, with the problems found as (line, reason)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return None, {}, [(0, f"cannot read: {error}")]
    board = None
    board_line = None
    taps = {}
    where = {}
    named = set()
    problems = []
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        match = BOARD_LINE.fullmatch(text)
        if match:
            if board_line is not None or taps:
                problems.append((number, "'board' must come once, before the lane lines"))
            elif not BOARD_NAME.fullmatch(match.group(1)):
                problems.append((number, f"board name '{match.group(1)}' is not of a-z, 0-9 and _"))
            board_line = number
            board = match.group(1)
            continue
        match = LANE_LINE.fullmatch(text)
        if not match:
            problems.append((number, f"unparsed line '{text}'"))
            continue
        if board_line is None:
            problems.append((number, "lane line before the 'board NAME' line"))
            board_line = 0
        lane, tap = match.groups()
        if not DECIMAL.fullmatch(lane) or int(lane) >= LANES:
            problems.append((number, f"lane '{lane}' is not 0 to {LANES - 1}"))
            continue
        lane = int(lane)
        named.add(lane)
        if not DECIMAL.fullmatch(tap) or int(tap) >= 1 << TAP_BITS:
            problems.append((number, f"tap '{tap}' of lane {lane} is not a decimal 0 to {(1 << TAP_BITS) - 1}"))
        elif lane in taps:
            problems.append((number, f"lane {lane} given again (first on line {where[lane]})"))
        else:
            taps[lane] = int(tap)
            where[lane] = number
    end = len(lines)
    if board_line is None:
        problems.append((end, "no 'board NAME' line"))
    missing = [str(lane) for lane in range(LANES) if lane not in named]
    if missing:
        problems.append((end, f"no line for lane {' '.join(missing)}, {LANES} lanes needed"))
    return board, taps, problems


def checked_list(path, out=sys.stdout):
    board, taps, problems = read_list(path)
    for line, reason in problems:
        print(f"FAIL calibration {path}:{line}: {reason}", file=out)
    return (board, taps) if not problems else (None, None)


def packed_taps(taps):
    return sum(taps[lane] << (TAP_BITS * lane) for lane in range(LANES))


# ROUTED NETLIST
def lane_delays(path):
    """The delay element of each lane input, found from the pad of lane_rx_p[p] to its I/O logic site."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, a routed design has one")
    module = next(iter(modules.values()))
    port = module["ports"].get(PORT)
    if port is None or port["direction"] != "input" or len(port["bits"]) != LANES:
        raise ValueError(f"{path} has no {LANES}-bit input port {PORT}")
    cells = module["cells"]
    lanes = {}
    problems = []
    for lane, bit in enumerate(port["bits"]):
        pads = [name for name, cell in cells.items()
                if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]]
        if len(pads) != 1:
            problems.append(f"{PORT}[{lane}]: {len(pads)} pad cells")
            continue
        pad = cells[pads[0]]
        pad_site = PAD_BEL.fullmatch(pad["attributes"].get("NEXTPNR_BEL", ""))
        received = pad["connections"].get("O")
        if not pad_site or not received:
            problems.append(f"{PORT}[{lane}]: pad {pads[0]} is not placed or not an input")
            continue
        # The packer merges the DELAYF into the I/O logic cell of its pad: the pad drives PADDI,
        # the delayed signal leaves on INDD, and LOADN, MOVE and DIRECTION are the DELAYF's own
        delays = [name for name, cell in cells.items()
                  if cell["type"] in ("IOLOGIC", "SIOLOGIC") and cell["connections"].get("PADDI") == received
                  and cell["connections"].get("INDD") and "DELAY.DEL_VALUE" in cell["parameters"]
                  and all(cell["connections"].get(name) for name in ("LOADN", "MOVE", "DIRECTION"))
                  and cell["parameters"].get("DELAY.OUTDEL", "DISABLED").strip() == "DISABLED"]
        if len(delays) != 1:
            problems.append(f"{PORT}[{lane}]: {len(delays)} input delay elements on its pad {pads[0]}")
            continue
        delay = cells[delays[0]]
        site = BEL.fullmatch(delay["attributes"].get("NEXTPNR_BEL", ""))
        if not site or site.groups() != pad_site.groups():
            problems.append(f"{PORT}[{lane}]: delay element {delays[0]} at "
                            f"{delay['attributes'].get('NEXTPNR_BEL')} is not the left or right bank "
                            f"I/O logic of its pad's site {pad['attributes']['NEXTPNR_BEL']}")
            continue
        lanes[lane] = {"cell": delays[0], "x": int(site.group(1)), "y": int(site.group(2)),
                       "letter": site.group(3), "bel": delay["attributes"]["NEXTPNR_BEL"],
                       "routed": int(delay["parameters"]["DELAY.DEL_VALUE"].strip(), 2)}
    sites = [(entry["x"], entry["y"], entry["letter"]) for entry in lanes.values()]
    if len(set(sites)) != len(sites):
        problems.append("two lanes share one delay element")
    if problems:
        raise ValueError("; ".join(problems))
    return lanes


# TEXTUAL CONFIGURATION
def read_config(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def tile_words(lines):
    """The DEL_VALUE words of each tile, by I/O logic letter, with their line index."""
    tiles = {}
    current = None
    for index, line in enumerate(lines):
        match = TILE.match(line)
        if match:
            current = match.group(1)
            tiles[current] = {"words": {}}
            continue
        match = WORD.match(line)
        if match and current is not None:
            tiles[current]["words"][match.group(1)] = (index, match.group(2))
    return tiles


# The I/O logic sites of a left or right pad group at row y configure their delays in the tiles
# of rows y to y + 2 of their column, A and B in the first and C and D in the last, so the tile
# is the one of these that holds the site's DEL_VALUE word.
def site_tiles(entry, tiles):
    near = []
    for name in tiles:
        location = TILE_NAME.search(name)
        if location and int(location.group(2)) == entry["x"] and entry["y"] <= int(location.group(1)) <= entry["y"] + 2:
            near.append(name)
    return near


def locate(lanes, tiles):
    found = {}
    problems = []
    for lane, entry in sorted(lanes.items()):
        candidates = [name for name in site_tiles(entry, tiles) if entry["letter"] in tiles[name]["words"]]
        if len(candidates) != 1:
            problems.append(f"lane {lane} ({entry['bel']}): {len(candidates)} tiles with an "
                            f"IOLOGIC{entry['letter']}.DELAY.DEL_VALUE word")
            continue
        found[lane] = candidates[0]
    return found, problems


def word_text(value):
    # Most significant bit first, so the last character is the first bit that the Trellis database lists
    return format(value, f"0{TAP_BITS}b")


# DATABASE DEFAULT
# ecpunpack leaves out a word that is at its default, so a lane at tap 0 has no word to read back.
def database_default(tile_type, letter):
    roots = [os.environ.get("TRELLIS_DB")]
    tool = shutil.which("ecpunpack")
    if tool:
        roots.append(os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(tool))),
                                  "share", "trellis", "database"))
    roots.append("/usr/local/share/trellis/database")
    for root in filter(None, roots):
        path = os.path.join(root, "ECP5", "tiledata", tile_type, "bits.db")
        if os.path.exists(path):
            with open(path) as handle:
                match = re.search(rf"^\.config IOLOGIC{letter}\.DELAY\.DEL_VALUE ([01]+)$", handle.read(), re.M)
            if match:
                return int(match.group(1), 2)
            return None
    return None


# COMMANDS
def command_check(args):
    board, taps = checked_list(args.list)
    if board is None:
        return 1
    print(f"PASS calibration {args.list}: board {board}, taps {' '.join(str(taps[lane]) for lane in range(LANES))}")
    return 0


def command_verilog(args):
    board, taps = checked_list(args.list, sys.stderr)
    if board is None:
        return 1
    print(f"56'h{packed_taps(taps):014x}")
    return 0


def command_patch(args):
    board, taps = checked_list(args.list)
    if board is None:
        print(f"FAIL calibration patch: {args.list} fails its check, nothing written")
        return 1
    try:
        lanes = lane_delays(args.routed)
        lines = read_config(args.config_in)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL calibration patch: {error}")
        return 1
    tiles = tile_words(lines)
    found, problems = locate(lanes, tiles)
    for lane, tile in found.items():
        routed = int(tiles[tile]["words"][lanes[lane]["letter"]][1], 2)
        if routed != lanes[lane]["routed"]:
            problems.append(f"lane {lane}: {tile} holds {routed} and the routed netlist {lanes[lane]['routed']}, "
                            f"so {args.config_in} is not the configuration of {args.routed}")
    if problems:
        for problem in problems:
            print(f"FAIL calibration patch: {problem}")
        return 1
    for lane, entry in sorted(lanes.items()):
        index, old = tiles[found[lane]]["words"][entry["letter"]]
        new = word_text(taps[lane])
        lines[index] = f"word: IOLOGIC{entry['letter']}.DELAY.DEL_VALUE {new}\n"
        print(f"lane {lane}: {entry['bel']} in {found[lane]} IOLOGIC{entry['letter']}: "
              f"{int(old, 2)} -> {taps[lane]} ({new})")
    temporary = f"{args.config_out}.tmp"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.config_out)
    print(f"PASS calibration patch: board {board}, {LANES} lane DEL_VALUE words written to {args.config_out}")
    return 0


def command_readback(args):
    board, taps = checked_list(args.list)
    if board is None:
        return 1
    try:
        lanes = lane_delays(args.routed)
        tiles = tile_words(read_config(args.unpacked))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL calibration readback: {error}")
        return 1
    failed = 0
    for lane, entry in sorted(lanes.items()):
        letter = entry["letter"]
        near = site_tiles(entry, tiles)
        holding = [name for name in near if letter in tiles[name]["words"]]
        defaults = {name: database_default(TILE_NAME.search(name).group(3), letter) for name in near}
        defaults = {name: value for name, value in defaults.items() if value is not None}
        if len(holding) == 1:
            value, source = int(tiles[holding[0]]["words"][letter][1], 2), holding[0]
        elif not holding and len(defaults) == 1:
            (source, value), = defaults.items()
            source += " (no word, at its default)"
        else:
            print(f"FAIL calibration readback: lane {lane} ({entry['bel']}): {len(holding)} tiles with its "
                  f"DEL_VALUE word and {len(defaults)} whose default could stand for it in {args.unpacked}")
            failed += 1
            continue
        good = value == taps[lane]
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} calibration readback: lane {lane} {entry['bel']} "
              f"in {source}: {value}, list {taps[lane]}")
    if failed:
        print(f"FAIL calibration readback: {failed} of {LANES} lane DEL_VALUE words differ from {args.list}")
        return 1
    print(f"PASS calibration readback: board {board}, DEL_VALUE read back on {LANES} inputs")
    return 0


# Two images of one routing must differ in the lane DEL_VALUE words alone
def command_compare(args):
    try:
        lanes = lane_delays(args.routed)
        configs = [read_config(path) for path in (args.first, args.second)]
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL calibration compare: {error}")
        return 1
    rest = []
    words = []
    for lines in configs:
        tiles = tile_words(lines)
        lane_lines = {}
        for lane, entry in lanes.items():
            for name in site_tiles(entry, tiles):
                if entry["letter"] in tiles[name]["words"]:
                    index, value = tiles[name]["words"][entry["letter"]]
                    lane_lines[index] = (lane, int(value, 2))
        rest.append([line for index, line in enumerate(lines) if index not in lane_lines])
        words.append(dict(lane_lines.values()))
    if rest[0] != rest[1]:
        index = next((number for number, (first, second) in enumerate(zip(*rest)) if first != second),
                     min(map(len, rest)))
        shown = [lines[index].strip() if index < len(lines) else "end of file" for lines in rest]
        print(f"FAIL calibration compare: {args.first} and {args.second} differ outside the lane DEL_VALUE "
              f"words, first at '{shown[0]}' against '{shown[1]}'")
        return 1
    differing = [lane for lane in range(LANES) if words[0].get(lane) != words[1].get(lane)]
    print(f"PASS calibration compare: {args.first} and {args.second} differ in the lane DEL_VALUE words alone, "
          f"on {len(differing)} of {LANES} inputs" + (f" ({' '.join(map(str, differing))})" if differing else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "verilog"):
        commands.add_parser(name).add_argument("list")
    patch = commands.add_parser("patch")
    for name in ("list", "routed", "config_in", "config_out"):
        patch.add_argument(name)
    readback = commands.add_parser("readback")
    for name in ("list", "routed", "unpacked"):
        readback.add_argument(name)
    compare = commands.add_parser("compare")
    for name in ("routed", "first", "second"):
        compare.add_argument(name)
    args = parser.parse_args()
    return {"check": command_check, "verilog": command_verilog, "patch": command_patch,
            "readback": command_readback, "compare": command_compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
