"""Text of trace entries (Chip-to-chip link interface, section Trace capture).

decode(entries) takes (index, 64-bit value) pairs in buffer order and gives
one line for each block, state and lost entry and one for each pair of
header halves. Unpaired halves are dropped. entry_text(value) decodes one
entry alone.
"""

BLOCK_TYPES = {0x1E: "IDLE", 0x78: "START", 0x87: "END", 0x4B: "MARKER"}
CLASSES = ["MEM_REQ", "MEM_RSP", "CTL_REQ", "CTL_RSP"]
COMMANDS = {("MEM_REQ", 0): "WRITE", ("MEM_REQ", 1): "READ", ("MEM_RSP", 0): "WRITE_ACK",
            ("MEM_RSP", 1): "READ_REPLY", ("CTL_REQ", 0): "REG_WRITE", ("CTL_REQ", 1): "REG_READ",
            ("CTL_REQ", 2): "REINIT", ("CTL_REQ", 3): "SNAPSHOT", ("CTL_REQ", 4): "REMOTE_RESET",
            ("CTL_RSP", 0): "REG_WRITE_ACK", ("CTL_RSP", 1): "REG_READ_DATA", ("CTL_RSP", 3): "SNAPSHOT_DONE"}
STATUSES = ["OK", "TARGET_ERROR", "BAD_REQUEST", "status 3"]


def block_text(payload, receive):
    kind = payload & 0xFF
    control = payload >> 8 & 1
    bad = receive and payload >> 9 & 1
    if control:
        text = BLOCK_TYPES.get(kind, f"control type {kind:#04x}")
    else:
        text = "data header"
    return text + (" bad" if bad else "")


def header_text(header):
    klass = CLASSES[header & 3]
    command = header >> 2 & 0xF
    name = COMMANDS.get((klass, command), f"command {command}")
    text = (f"{klass} {name} tag {header >> 8 & 0xF} generation {header >> 12 & 0xFF}")
    if header & 1:
        text += f" {STATUSES[header >> 6 & 3]}"
    if klass.startswith("MEM"):
        text += f" beats {header >> 20 & 0xFFF} address {header >> 32:#010x}"
    else:
        text += f" register {header >> 20 & 0xFFF:#05x} data {header >> 32:#010x}"
    return text


def state_text(payload):
    return (f"state locked {payload & 0xFF:02x} qualified {payload >> 8 & 0xFF:02x} "
            f"bond {payload >> 16 & 0xFF:02x} rx_bonded {payload >> 24 & 1} tx_up {payload >> 25 & 1} "
            f"link_up {payload >> 26 & 1}")


def entry_text(value):
    kind = value >> 60
    payload = value & 0xFFFFFFFF
    if kind in (2, 3):
        return f"{'RX' if kind == 2 else 'TX'} block {block_text(payload, kind == 2)}"
    if kind in (4, 5, 6, 7):
        half = "first" if kind < 6 else "second"
        return f"{'RX' if kind % 2 == 0 else 'TX'} header {half} half {payload:#010x}"
    if kind == 8:
        return state_text(payload)
    if kind == 0xA:
        return f"lost {payload & 0xFFFF} elements"
    return f"entry type {kind:#x} payload {payload:#010x}"


def decode(entries):
    lines = []
    waiting = {}                        # direction: (index, cycles, first half)
    for index, value in entries:
        kind = value >> 60
        cycles = value >> 32 & 0xFFFFFFF
        payload = value & 0xFFFFFFFF
        if kind in (4, 5):
            waiting[kind & 1] = (index, cycles, payload)
            continue
        if kind in (6, 7):
            first = waiting.pop(kind & 1, None)
            if first is None:
                continue
            direction = "RX" if kind == 6 else "TX"
            header = payload << 32 | first[2]
            lines.append(f"{first[0]:5d} {first[1]:10d}  {direction} header {header_text(header)}")
            continue
        lines.append(f"{index:5d} {cycles:10d}  {entry_text(value)}")
    return lines
