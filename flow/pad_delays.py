# After routing: the routed delay into every SDRAM output pad and from each DQ input register
# to its first flip-flop in the fabric, for flow/check_pad_delays.py
import re

PIN = re.compile(r"^sdram_")


def port_net(cell, port_name):
    for item in cell.ports:
        if item.first == port_name:
            return item.second.net
    return None


def net_users(net):
    try:
        return [net.users[index] for index in range(len(net.users))]
    except Exception:
        return []


def route_delay(net, cell, port):
    for user in net_users(net):
        if user.cell.name == cell.name and user.port == port:
            return ctx.getNetinfoRouteDelay(net, user)
    return None


def pin_of(cell):
    net = port_net(cell, "B")
    return re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", net.name) if net is not None else None


# OUTPUT PADS
for cell_name, cell in sorted(ctx.cells, key=lambda item: item[0]):
    if cell.type != "TRELLIS_IO":
        continue
    pin = pin_of(cell)
    if pin is None or not PIN.search(pin):
        continue
    for port in ("I", "T"):
        net = port_net(cell, port)
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        delay = route_delay(net, cell, port)
        print(f"paddelay: {pin} {port} {driver.type} {driver.name} {driver.bel} {cell.bel} {delay}")

    # INPUT HOP: the capture register and the fabric flip-flops that it feeds
    net = port_net(cell, "O")
    if net is None:
        continue
    for user in net_users(net):
        capture = user.cell
        if capture.type not in ("IOLOGIC", "SIOLOGIC", "TRELLIS_FF"):
            print(f"capturehop: {pin} unregistered {capture.type} {capture.name}")
            continue
        for item in capture.ports:
            out = item.second.net
            if out is None or out is net or out.driver.cell is None or out.driver.cell.name != capture.name:
                continue
            for sink in net_users(out):
                delay = ctx.getNetinfoRouteDelay(out, sink)
                print(f"capturehop: {pin} {capture.type} {capture.name} {capture.bel} -> "
                      f"{sink.cell.type} {sink.cell.name}.{sink.port} {sink.cell.bel} {delay}")
