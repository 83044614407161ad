"""Register map of one board as the host sees it.

REGISTERS maps every register name to a dict with the keys address, access,
reset (None for live or undefined values) and fields (field name to
(lsb, width)). Registers repeated per DMA channel, receive lane or checker
are listed once per instance with the index as a suffix (LOCAL_ADDR_0,
LANE_STATE_7, CHECK_PERIODS_3). Board registers (0x8000 up) never reach the
register bus. Access is one of RO, RW, RO_W1C (read-only with write-1-to-clear
bits), RO_WC (any write clears) and RW_HOST (a write from the peer answers
with an error).

address(name, index=None) gives the address of a register or of one
instance of a repeated one, and field(value, register, field) extracts a
field.
"""

ID_VALUE = 0xC2C00100

REGISTERS = {}


def _add(name, address, access, reset=0, fields=None):
    if name in REGISTERS:
        raise ValueError(f"register {name} defined twice")
    REGISTERS[name] = {"address": address, "access": access, "reset": reset, "fields": dict(fields or {})}


# SUBSYSTEM REGISTERS
_add("ID", 0x000, "RO", ID_VALUE)
_add("SCRATCH", 0x001, "RW", 0, {"value": (0, 32)})
_add("LINK_STATUS", 0x002, "RO", None, {
    "rx_bonded": (0, 1), "tx_up": (1, 1), "link_up": (2, 1), "peer_clock": (3, 1),
    "lanes_locked": (8, 8), "lanes_qualified": (16, 8), "lanes_in_bond": (24, 8)})
_add("LINK_CTRL", 0x003, "RW", 0, {"reinit": (0, 1)})
_add("GENERATION", 0x004, "RO", 0, {"generation": (0, 8)})
_add("TIMEOUT", 0x005, "RW", 50000, {"cycles": (0, 32)})
_add("LANE_MAP", 0x006, "RO", 0, {f"name_{p}": (3 * p, 3) for p in range(8)})

COUNTERS = ["BOND_UPS", "BOND_LOSSES", "MALFORMED_FRAMES", "DROPPED_FRAMES", "TX_RESTARTS", "TIMEOUTS",
            "ECC_CORRECTED", "ECC_UNCORRECTABLE", "STALE_RESPONSES", "FRAMES_SENT", "FRAMES_RECEIVED",
            "PEER_BOND_CHANGES"]
for _offset, _name in enumerate(COUNTERS):
    _add(_name, 0x010 + _offset, "RO", 0, {"count": (0, 32)})
    _add("SNAPSHOT_" + _name, 0x020 + _offset, "RO", 0, {"count": (0, 32)})

DMA_CHANNELS = 4
for _ch in range(DMA_CHANNELS):
    _base = 0x040 + 8 * _ch
    _add(f"LOCAL_ADDR_{_ch}", _base, "RW", 0, {"address": (0, 32)})
    _add(f"REMOTE_ADDR_{_ch}", _base + 1, "RW", 0, {"address": (0, 32)})
    _add(f"LENGTH_{_ch}", _base + 2, "RW", 0, {"bytes": (0, 32)})
    _add(f"CTRL_{_ch}", _base + 3, "RW", 0, {"go": (0, 1), "read": (1, 1)})
    _add(f"STATUS_{_ch}", _base + 4, "RO_W1C", 0, {"busy": (0, 1), "done": (1, 1), "error": (2, 1)})
    _add(f"FRAMES_DONE_{_ch}", _base + 5, "RO", 0, {"frames": (0, 32)})

_add("CTL_ADDR", 0x060, "RW", 0, {"address": (0, 12)})
_add("CTL_WDATA", 0x061, "RW", 0, {"data": (0, 32)})
_add("CTL_CMD", 0x062, "RW", 0, {"command": (0, 3)})
_add("CTL_STATUS", 0x063, "RO_W1C", 0, {"busy": (0, 1), "done": (1, 1), "error": (2, 1)})
_add("CTL_RDATA", 0x064, "RO", 0, {"data": (0, 32)})

LANES = 8
LANE_COUNTERS = ["BLOCKS", "BAD_HEADERS", "LOCK_LOSSES", "MARKER_ERRORS", "QUALIFY_LOSSES"]
for _p in range(LANES):
    _base = 0x100 + 8 * _p
    _add(f"LANE_STATE_{_p}", _base, "RO", None, {
        "locked": (0, 1), "qualified": (1, 1), "in_bond": (2, 1), "name": (4, 3), "stale": (8, 1)})
    for _offset, _name in enumerate(LANE_COUNTERS, 1):
        _add(f"LANE_{_name}_{_p}", _base + _offset, "RO", 0, {"count": (0, 32)})

# TRACE CAPTURE
_add("TRACE_CTRL", 0x180, "RW", 0, {"arm": (0, 1), "stop": (1, 1), "mask": (2, 4), "trigger": (6, 2)})
_add("TRACE_TRIG_MATCH", 0x181, "RW", 0, {"match": (0, 32)})
_add("TRACE_TRIG_MASK", 0x182, "RW", 0, {"mask": (0, 32)})
_add("TRACE_POST_COUNT", 0x183, "RW", 0, {"count": (0, 13)})
_add("TRACE_STATUS", 0x184, "RO", 0, {
    "armed": (0, 1), "triggered": (1, 1), "done": (2, 1), "write_pointer": (3, 13), "wrapped": (16, 1)})
_add("TRACE_READ_ADDR", 0x185, "RW", 0, {"entry": (0, 13)})
_add("TRACE_READ_LO", 0x186, "RO", None, {"bits": (0, 32)})
_add("TRACE_READ_HI", 0x187, "RO", None, {"bits": (0, 32)})
_add("TRACE_ECC_STATUS", 0x188, "RO_WC", 0, {"corrected": (0, 16), "uncorrectable": (16, 16)})
_add("TRACE_TRIG_INDEX", 0x189, "RO", 0, {"entry": (0, 13)})
_add("TRACE_TRIG_TIME", 0x18A, "RO", 0, {"cycles": (0, 32)})
_add("TRACE_LOST", 0x18B, "RO", 0, {"dropped": (0, 16)})

# PAYLOAD CHECKER
_add("PATTERN_CTRL", 0x200, "RW_HOST", 0, {
    "request": (0, 1), "tx_pattern": (1, 1), "rx_pattern": (2, 1), "tx_active": (8, 8), "check_active": (16, 8)})
_add("CHECK_CTRL", 0x201, "RW", 0, {"arm": (0, 8)})
_add("CHECK_NAMES", 0x202, "RW", 0xFAC688, {f"name_{p}": (3 * p, 3) for p in range(8)})
_add("PATTERN_ADDR", 0x203, "RW", 0, {"word": (0, 9), "lane": (9, 3), "checker": (12, 1)})
_add("PATTERN_DATA_LO", 0x204, "RW", 0, {"bits": (0, 32)})
_add("PATTERN_DATA_HI", 0x205, "RW", 0, {"bits": (0, 32)})
CHECK_COUNTERS = ["CHECK_STATE", "CHECK_BYTES_LO", "CHECK_BYTES_HI", "CHECK_DIFFER", "CHECK_MISSING",
                  "CHECK_MISROUTED", "CHECK_PERIODS", "CHECK_FIRST_INDEX", "CHECK_FIRST_XOR_LO",
                  "CHECK_FIRST_XOR_HI"]
for _p in range(LANES):
    _base = 0x280 + 16 * _p
    _add(f"CHECK_STATE_{_p}", _base, "RO", None, {"armed": (0, 1), "active": (1, 1), "checking": (2, 1),
                                                   "stale": (3, 1)})
    _add(f"CHECK_BYTES_LO_{_p}", _base + 1, "RO", 0, {"bytes": (0, 32)})
    _add(f"CHECK_BYTES_HI_{_p}", _base + 2, "RO", 0, {"bytes": (0, 16)})
    _add(f"CHECK_DIFFER_{_p}", _base + 3, "RO", 0, {"bytes": (0, 32)})
    _add(f"CHECK_MISSING_{_p}", _base + 4, "RO", 0, {"blocks": (0, 32)})
    _add(f"CHECK_MISROUTED_{_p}", _base + 5, "RO", 0, {"periods": (0, 32)})
    _add(f"CHECK_PERIODS_{_p}", _base + 6, "RO", 0, {"periods": (0, 32)})
    _add(f"CHECK_FIRST_INDEX_{_p}", _base + 7, "RO", 0, {"index": (0, 9), "valid": (31, 1)})
    _add(f"CHECK_FIRST_XOR_LO_{_p}", _base + 8, "RO", 0, {"bits": (0, 32)})
    _add(f"CHECK_FIRST_XOR_HI_{_p}", _base + 9, "RO", 0, {"bits": (0, 32)})

# BOARD REGISTERS
_add("RX_DELAY_CTRL", 0x8000, "RW", 0, {"mask": (0, 8), "operation": (8, 2)})
_add("RX_DELAY_STATUS", 0x8001, "RO", 0, {"refused": (0, 8), "link_up": (8, 1), "measured": (9, 1),
                                          "running": (10, 1)})
for _p in range(LANES):
    _add(f"RX_DELAY_TAP_{_p}", 0x8008 + _p, "RO", None, {"tap": (0, 7), "valid": (7, 1)})

_add("MEM_CTRL", 0x8100, "RW", 0, {"operation": (0, 3)})
_add("MEM_STATUS", 0x8101, "RO", 0, {"busy": (0, 1), "done": (1, 1), "error": (2, 1), "cause": (4, 3),
                                     "mem_active": (8, 1)})
_add("MEM_ADDR", 0x8102, "RW", 0, {"address": (0, 28)})
_add("MEM_LENGTH", 0x8103, "RW", 0, {"bytes": (0, 29)})
_add("MEM_SEED", 0x8104, "RW", 0, {"seed": (0, 32)})
_add("MEM_BASE", 0x8105, "RW", 0, {"address": (0, 28)})
_add("MEM_DATA_LO", 0x8106, "RW", 0, {"bits": (0, 32)})
_add("MEM_DATA_HI", 0x8107, "RW", 0, {"bits": (0, 32)})
_add("MEM_WORDS", 0x8108, "RO", 0, {"words": (0, 32)})
_add("MEM_DIFF_BYTES", 0x8109, "RO", 0, {"bytes": (0, 32)})
_add("MEM_FIRST_ADDR", 0x810A, "RO", 0, {"address": (0, 28), "valid": (31, 1)})
_add("MEM_FIRST_XOR_LO", 0x810B, "RO", 0, {"bits": (0, 32)})
_add("MEM_FIRST_XOR_HI", 0x810C, "RO", 0, {"bits": (0, 32)})
_add("METER_SNAPSHOT", 0x8110, "RO", 0, {"count": (0, 32)})
_add("METER_WRITE_BYTES_LO", 0x8112, "RO", 0, {"bits": (0, 32)})
_add("METER_WRITE_BYTES_HI", 0x8113, "RO", 0, {"bits": (0, 32)})
_add("METER_READ_BYTES_LO", 0x8114, "RO", 0, {"bits": (0, 32)})
_add("METER_READ_BYTES_HI", 0x8115, "RO", 0, {"bits": (0, 32)})
_add("METER_CYCLES_LO", 0x8116, "RO", 0, {"bits": (0, 32)})
_add("METER_CYCLES_HI", 0x8117, "RO", 0, {"bits": (0, 32)})

# CODES
DELAY_OPERATIONS = {"none": 0, "load": 1, "up": 2, "down": 3}
MEM_OPERATIONS = {"none": 0, "fill": 1, "check": 2, "read": 3, "write": 4}
MEM_CAUSES = {0: "none", 1: "range", 2: "alignment", 3: "aborted by the SDRAM", 4: "unknown operation"}
CTL_COMMANDS = {"write": 0, "read": 1, "reinit": 2, "snapshot": 3, "reset": 4}
DOMAINS = {"tx_lane_left": 0, "tx_lane_right": 1, "rx_lane_left": 2, "rx_lane_right": 3, "core": 4, "sdram": 5}
TRACE_SOURCES = {"rx_blocks": 0, "tx_blocks": 1, "states": 2, "headers": 3}
TRACE_TRIGGERS = {"immediate": 0, "link_down": 1, "lane_loss": 2, "header": 3}
TRACE_ENTRIES = 8192
PATTERN_WORDS = 504
CORE_HZ = 50_000_000
MEMORY_BYTES = 0x10000000


def address(name, index=None):
    """Address of a register, or of instance index of a repeated one (address("CHECK_PERIODS", 3))."""
    key = name if index is None else f"{name}_{index}"
    if key not in REGISTERS:
        raise KeyError(f"no register {key}")
    return REGISTERS[key]["address"]


def field(value, register, name):
    lsb, width = REGISTERS[register]["fields"][name]
    return (value >> lsb) & ((1 << width) - 1)


def by_address():
    return {entry["address"]: name for name, entry in REGISTERS.items()}
