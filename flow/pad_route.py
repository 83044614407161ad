# Before routing: the route of least delay from each SDRAM DQ and DQM output register to its
# pad input (I or T), bound as locked so that the router keeps it.
#
# nextpnr times no register-to-pad net, so its router treats these nets as having no
# criticality and detours them around congestion. Placed in the column next to its pin, such a
# register reached its pad in 0.18 to 1.01 ns on the release seeds, against 1.0 ns in the
# write-setup budget (External interface timing, Commands, address and write data). Each alone,
# the shortest route from the same placements takes at most 0.80 ns; together the nets compete
# for the few inputs of each I/O tile. This script routes them first, while the general routing
# is still empty, and locks them; the router does not rip up a wire bound stronger than
# STRENGTH_STRONG, and takes an arc whose locked wires already reach its sink as routed.
#
# A wire is not used when it carries a pin of a bel bound to another cell (another net's source
# or sink), or belongs to the global clock network, which is routed after this script. A net with
# no route within SEARCH_LIMIT_NS is left to the router and reported; the post-route pad check
# still reads every routed delay.
import heapq
import re

ROUTE_PINS = re.compile(r"^sdram_(dq|dqm)\[\d+\]$")
SEARCH_LIMIT_NS = 1.5
BOX_MARGIN = 3
PASSES = 30
GLOBAL_WIRE = re.compile(r"(HPBX|VPTX|HPRX|HSBX|VSBX|G_|BRANCH|ECLK|CLKI|CLKO|PCLK|DCC)")


def route_port_net(cell, port_name):
    for item in cell.ports:
        if item.first == port_name:
            return item.second.net
    return None


def route_net_users(net):
    try:
        return [net.users[index] for index in range(len(net.users))]
    except Exception:
        return []


def wire_blocked(wire, own_cells):
    if GLOBAL_WIRE.search(str(wire)):
        return True
    for bel_pin in ctx.getWireBelPins(wire):
        cell = ctx.getBoundBelCell(bel_pin.bel)
        if cell is not None and cell.name not in own_cells:
            return True
    return False


def least_delay_route(src, dst, own_cells, box, cost_of=None):
    """Dijkstra from src to dst over free pips whose tile lies in box (x0, y0, x1, y1). The
    cost is the pip delay plus cost_of(wire) for congestion; the delay is returned apart."""
    best = {src: 0.0}
    delay_to = {src: 0.0}
    prev = {}
    queue = [(0.0, 0, src)]
    order = 1
    while queue:
        cost, _, wire = heapq.heappop(queue)
        if cost > best.get(wire, float("inf")):
            continue
        if wire == dst:
            break
        if delay_to[wire] > SEARCH_LIMIT_NS:
            continue
        for pip in ctx.getPipsDownhill(wire):
            loc = ctx.getPipLocation(pip)
            if not (box[0] <= loc.x <= box[2] and box[1] <= loc.y <= box[3]):
                continue
            if not ctx.checkPipAvail(pip):
                continue
            nxt = ctx.getPipDstWire(pip)
            if not ctx.checkWireAvail(nxt):
                continue
            if nxt != dst and blocked(nxt, own_cells):
                continue
            delay = ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            step = cost + delay + (cost_of(nxt) if cost_of is not None else 0.0)
            if step < best.get(nxt, float("inf")):
                best[nxt] = step
                delay_to[nxt] = delay_to[wire] + delay
                prev[nxt] = pip
                heapq.heappush(queue, (step, order, nxt))
                order += 1
    if dst not in prev:
        return None, []
    path = []
    wire = dst
    while wire != src:
        pip = prev[wire]
        path.append(pip)
        wire = ctx.getPipSrcWire(pip)
    return delay_to[dst], path[::-1]


# Wires are judged once each: a pin of a bel bound to a cell that is not the net's own.
BLOCKED = {}


def blocked(wire, own_cells):
    key = (wire, frozenset(own_cells))
    if key not in BLOCKED:
        BLOCKED[key] = wire_blocked(wire, own_cells)
    return BLOCKED[key]


def pad_nets():
    work = []
    for cell_name, cell in sorted(ctx.cells, key=lambda item: item[0]):
        if cell.type != "TRELLIS_IO":
            continue
        pad = route_port_net(cell, "B")
        pin = re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", pad.name) if pad is not None else ""
        if not ROUTE_PINS.search(pin):
            continue
        for port in ("I", "T"):
            net = route_port_net(cell, port)
            if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_FF":
                continue
            if len(route_net_users(net)) != 1 or len(net.wires) != 0:
                print(f"padroute: {pin} {port} left to the router (fanout or existing routing)")
                continue
            work.append((pin, port, net, cell))
    return work


# NEGOTIATION: routed one at a time, the first nets took wires that the shortest routes of their
# neighbours need (0.94 ns against 0.80 ns on a release placement). The nets are therefore routed
# again and again with a price on each wire that another of them holds, which grows with every
# pass (negotiated congestion, as in PathFinder), until no two share a wire.
def route_pads():
    work = pad_nets()
    ends = []
    for pin, port, net, cell in work:
        driver = net.driver.cell
        src = ctx.getBelPinWire(driver.bel, net.driver.port)
        dst = ctx.getBelPinWire(cell.bel, port)
        a = ctx.getBelLocation(driver.bel)
        b = ctx.getBelLocation(cell.bel)
        box = (min(a.x, b.x) - BOX_MARGIN, min(a.y, b.y) - BOX_MARGIN,
               max(a.x, b.x) + BOX_MARGIN, max(a.y, b.y) + BOX_MARGIN)
        ends.append((src, dst, {driver.name, cell.name}, box))
    routes = [None] * len(work)
    users = {}
    history = {}
    present = 0.05
    for attempt in range(PASSES):
        for index, (src, dst, own, box) in enumerate(ends):
            if routes[index] is not None:
                for pip in routes[index][1]:
                    users[ctx.getPipDstWire(pip)] -= 1

            def cost_of(wire):
                return history.get(wire, 0.0) + present * users.get(wire, 0)

            delay, path = least_delay_route(src, dst, own, box, cost_of)
            routes[index] = (delay, path) if delay is not None else None
            for pip in path:
                wire = ctx.getPipDstWire(pip)
                users[wire] = users.get(wire, 0) + 1
        shared = [wire for wire, count in users.items() if count > 1]
        if not shared:
            break
        for wire in shared:
            history[wire] = history.get(wire, 0.0) + 0.02
        present *= 2
    print(f"padroute: {attempt + 1} passes, {len(shared)} wires shared")
    for (pin, port, net, cell), (src, dst, own, box), route in zip(work, ends, routes):
        if route is None:
            print(f"padroute: {pin} {port} left to the router (no route within {SEARCH_LIMIT_NS} ns)")
            continue
        delay, path = route
        wires = [ctx.getPipDstWire(pip) for pip in path]
        if any(users.get(wire, 0) > 1 for wire in wires):
            print(f"padroute: {pin} {port} left to the router (shares a wire)")
            continue
        ctx.bindWire(src, net, STRENGTH_LOCKED)
        for pip in path:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        # Once bound, a pip's delay includes the fanout of its source wire, so the figure is read
        # from the bound route, as the post-route check reads it
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, route_net_users(net)[0]))
        print(f"padroute: {pin} {port} {len(path)} pips {delay:.3f} " + " ".join(str(wire) for wire in wires))


route_pads()
