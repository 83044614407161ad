import re
import sys
import time
from types import SimpleNamespace

sys.setrecursionlimit(10000)

# REGIONS, device tile coordinates (x0, y0, x1, y1) of the 127 x 96 grid
# The core region reaches the bottom edge over the SDRAM region, because a core region filled
# to 61% to 67% of its LUTs took the router four to seven times as long. The lane regions reach
# row 70, above the SDRAM region, to hold the payload checkers, and leave the three columns at
# each side edge to the SDRAM pad registers. Overlapping them, the strict legaliser did not
# finish in 20 minutes. The host region stops above the core region, because where the two
# overlapped the placer left a cell of either one row outside its own.
REGIONS = {
    "lanes_left": (5, 4, 36, 70),      # beside bank 7, clear of the SDRAM pad registers
    "lanes_right": (90, 4, 121, 70),   # beside bank 2, clear of the SDRAM pad registers
    "core_middle": (37, 14, 89, 93),   # bond, crossbar, framer, bridge, DMA
    "host_top": (37, 2, 89, 13),       # host bridge and trace read port, under banks 0 and 1
    "sdram_bottom": (20, 72, 106, 93), # SDRAM controller over bank 4 and the lower side banks
    "core_reset": (58, 44, 68, 54),    # the core's reset flop, amid its flip-flops
}

# First match wins, and None leaves the cell free. Board clocking, resets and lane I/O
# registers stay free to sit next to their I/O cells and clock sources, and the lane FIFOs to
# settle between the lane logic and the core. The core reset flop is held amid the core,
# because a net that spans the core gives its driver no pull in the placer's wirelength, and
# it was left at the top edge with 3.5 ns of routing into the core's logic.
RULES = [
    (re.compile(r"^rst_core_TRELLIS_FF_Q"), "core_reset"),
    (re.compile(r"^rst_rx_left_TRELLIS_FF_Q"), "lanes_left"),
    (re.compile(r"^rst_rx_right_TRELLIS_FF_Q"), "lanes_right"),
    (re.compile(r"^u_subsystem\.gen_\w*lane\[\d\]\.u_fifo\."), None),
    (re.compile(r"^u_subsystem\.gen_\w*lane\[[0-3]\]\."), "lanes_left"),
    (re.compile(r"^u_subsystem\.gen_\w*lane\[[4-7]\]\."), "lanes_right"),
    (re.compile(r"^u_subsystem\."), "core_middle"),
    (re.compile(r"^u_host\."), "host_top"),
    (re.compile(r"^u_sdram\."), "sdram_bottom"),
]
# SDRAM PAD REGISTERS
# The DQ and DQM output and tristate registers are held in the column next to their pin, within
# a row of it, and the flip-flop that takes each word from a DQ input register within three
# columns, because the write setup and the read capture hop leave no room for fabric routing
# (External interface timing, section SDRAM). Two columns out, a register routed 1.001 ns to its
# pad. They are found from the pads, so a register that drives two pins stays in the region of
# the first and fails the pad delay check.
PAD_PINS = re.compile(r"^sdram_(dq|dqm)\[\d+\]$")
PAD_REACH = 1


def pad_pin(cell):
    net = port_net(cell, "B")
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", net.name) if net is not None else None


# The packer leaves a constrained I/O cell unbound, with its site in the BEL attribute
def bel_location(cell):
    for item in cell.attrs:
        if item.first == "BEL":
            site = re.match(r"X(\d+)/Y(\d+)/", str(item.second))
            if site:
                return SimpleNamespace(x=int(site.group(1)), y=int(site.group(2)))
    raise RuntimeError(f"preplace: I/O cell {cell.name} has no site")


def pad_registers():
    found = {}
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO" or not PAD_PINS.search(pad_pin(cell) or ""):
            continue
        loc = ctx.getBelLocation(cell.bel) if cell.bel is not None else bel_location(cell)
        if loc.x == 0:
            nearest, step = 2, 1
        elif loc.x == 126:
            nearest, step = 124, -1
        else:
            raise RuntimeError(f"preplace: SDRAM pin {pad_pin(cell)} is not on a side bank")
        rows = (loc.y - PAD_REACH, loc.y + PAD_REACH)
        beside = (nearest, rows[0], nearest, rows[1])
        farther = nearest + 2 * step
        near = (min(nearest, farther), rows[0], max(nearest, farther), rows[1])
        for port in ("I", "T"):
            net = port_net(cell, port)
            if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF":
                found.setdefault(net.driver.cell.name, (f"sdram_pads_{loc.x}_{loc.y}", beside))
        net = port_net(cell, "O")
        for user in net_users(net) if net is not None else []:
            capture = user.cell
            if capture.type not in ("IOLOGIC", "SIOLOGIC"):
                continue
            for item in capture.ports:
                out = item.second.net
                if out is None or out is net or out.driver.cell is None or out.driver.cell.name != capture.name:
                    continue
                for sink in net_users(out):
                    if sink.cell.type == "TRELLIS_FF":
                        found.setdefault(sink.cell.name, (f"sdram_sync_{loc.x}_{loc.y}", near))
    return found


# Block RAMs stay free: the middle region holds fewer block RAM sites than the framer, bridge
# and trace buffers need, and the strict legaliser never finishes when a region is short.
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


# A lane block also holds the core side of its snapshots and synchronizers. Held in the lane
# region, those core flip-flops took a fifth of its flip-flop sites with a third clock, and the
# strict legaliser of the payload checker's image did not finish, so they are left free.
def region_of(cell_name, cell_type, clock=None):
    if cell_type not in PLACEABLE:
        return None
    for pattern, region in RULES:
        if pattern.search(cell_name):
            if region and region.startswith("lanes_") and clock == "clk_core":
                return None
            return region
    return None


def clock_of(cell):
    net = port_net(cell, "CLK")
    return re.sub(r"^\$glbnet\$", "", net.name) if net is not None else None


# PACKED GROUPS
# The packer keeps a flip-flop in the slice of the LUT or carry cell that drives its DI input,
# and a carry chain in one row of slices, so such a group is placed as a whole. After
# flattening its cells can carry names from different parts of the hierarchy: the register
# bank's read-data flip-flops (core_middle) were packed with read-mux LUTs named after a lane
# counter (lanes_left). Two regions that do not overlap leave no legal site, and the static
# placer's strict legaliser then never finished. A group whose cells name two regions is
# therefore left free.
def port_net(cell, port_name):
    for item in cell.ports:
        if item.first == port_name:
            return item.second.net
    return None


# Indexing the users of a constant net raises inside the bindings, and such a net links nothing.
def net_users(net):
    try:
        return [net.users[index] for index in range(len(net.users))]
    except Exception:
        return []


def groups():
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        links = []
        carry = port_net(cell, "FCO")
        if carry is not None:
            links += [user.cell.name for user in net_users(carry) if user.port == "FCI"]
        for output in ("F", "OFX"):
            net = port_net(cell, output)
            if net is not None and len(net.users) <= 64:
                links += [user.cell.name for user in net_users(net)
                          if user.cell.type == "TRELLIS_FF" and user.port == "DI"]
        for other in links:
            parent[find(other)] = find(cell_name)
    members = {}
    for name in parent:
        members.setdefault(find(name), []).append(name)
    return [group for group in members.values() if len(group) > 1]


# REGIONS OF COMBINATIONAL CELLS
# Yosys names a LUT or carry cell after a net beside it, often an input, and an unnamed cell
# after the chain of cells back to the nearest named net. The register bank's read mux was
# named after the lane status flip-flops it reads first, so that about 2,000 of its cells were
# held in the lane regions and its buses crossed the die twice. A combinational cell therefore
# takes the region of the flip-flops that its output reaches through other combinational cells,
# and is left free when they lie in two regions or in none. A cell whose name falls in a free
# unit stays free.
OUTPUTS = ("F", "OFX", "FCO")


def fed_regions(cells, named):
    fed = {}

    def visit(cell_name):
        if cell_name in fed:
            return fed[cell_name]
        fed[cell_name] = frozenset()
        found = set()
        for output in OUTPUTS:
            net = port_net(cells[cell_name], output)
            if net is None:
                continue
            for user in net_users(net):
                if user.cell.type == "TRELLIS_FF":
                    found.add(named[user.cell.name])
                elif user.cell.type == "TRELLIS_COMB":
                    found |= visit(user.cell.name)
        fed[cell_name] = frozenset(found)
        return fed[cell_name]

    for cell_name, cell in cells.items():
        if cell.type == "TRELLIS_COMB":
            visit(cell_name)
    return fed


def assign():
    cells, named = {}, {}
    pads = pad_registers()
    for name, region in pads.values():
        REGIONS.setdefault(name, region)
    for cell_name, cell in ctx.cells:
        cells[cell_name] = cell
        named[cell_name] = region_of(cell_name, cell.type,
                                     clock_of(cell) if cell.type == "TRELLIS_FF" else None)
        if cell_name in pads:
            named[cell_name] = pads[cell_name][0]
    fed = fed_regions(cells, named)
    region = dict(named)
    moved = freed = 0
    for cell_name, regions in fed.items():
        if named[cell_name] is None:
            continue
        region[cell_name] = next(iter(regions)) if len(regions) == 1 else None
        if region[cell_name] is None:
            freed += 1
        elif region[cell_name] != named[cell_name]:
            moved += 1
    print(f"preplace: {moved} combinational cells moved to the region of the flip-flops they feed")
    print(f"preplace: {freed} combinational cells freed, feeding flip-flops of two regions or of none")
    grouped = 0
    for group in groups():
        held = set(region[name] for name in group if region[name] is not None)
        if len(held) < 2:
            continue
        for name in group:
            if region[name] is not None:
                region[name] = None
                grouped += 1
    return region, grouped


def constrain():
    print(f"stage: {time.time():.1f}")
    region, moved = assign()
    for name, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts = {name: 0 for name in REGIONS}
    for cell_name, cell_region in region.items():
        if cell_region is not None:
            ctx.constrainCellToRegion(cell_name, cell_region)
            counts[cell_region] += 1
    for name, count in counts.items():
        if not name.startswith(("sdram_pads_", "sdram_sync_")):
            print(f"preplace: {count} cells constrained to {name}")
    pads = [name for name in counts if name.startswith("sdram_pads_")]
    syncs = [name for name in counts if name.startswith("sdram_sync_")]
    print(f"preplace: {sum(counts[name] for name in pads)} SDRAM pad registers and "
          f"{sum(counts[name] for name in syncs)} capture flip-flops held beside {len(pads)} pin tiles")
    print(f"preplace: freed {moved} cells of packed groups that name two regions")


# After placement, with PLACE_CHECK set by the caller: count the cells outside their region
def check():
    outside = 0
    assigned, _ = assign()
    for cell_name, cell in ctx.cells:
        region = assigned[cell_name]
        if region is None:
            continue
        x0, y0, x1, y1 = REGIONS[region]
        loc = ctx.getBelLocation(cell.bel)
        if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
            outside += 1
            print(f"placecheck: {cell_name} at ({loc.x}, {loc.y}) is outside {region}")
    print(f"placecheck: {outside} cells outside their region")


if globals().get("PLACE_CHECK"):
    check()
else:
    constrain()
