"""A behavioural stand-in for two boards, for checks of the host program without a simulator.

FakeClock() is the shared time in ns. FakeBoard(clock, name) answers the host
protocol bytes through feed(data, time) and holds a coarse model of the
registers: link state and GENERATION, counters, DMA into the peer's memory,
control requests, the memory engine and meter, the receive delays with an
eye per lane, pattern mode and checkers, and a trace with a few entries.
connect(a, b) cables two boards with reversed lanes, loop(a) cables one to
itself. FakeTransport(board, latency_ns) is a Transport to it, with the
board's replies delayed by latency_ns. It is a model for exercising the host
program, not a reference for the RTL.
"""

from . import regmap
from .pattern import mem_word
from .regmap import address
from .transport import RECORD_MAX, Transport, TransportError

US = 1_000
PERIOD_NS = 64 * 165
LOCK_NS = 100 * 165
RELOCK_NS = 80 * US
HOST_CYCLE_NS = 1e9 / 60e6
COMMAND_GAP_NS = 8192 * HOST_CYCLE_NS
ACK, NAK = 0x06, 0x15
REPLY_LENGTH = {0x57: 7, 0x52: 3, 0x58: 2}


class FakeClock:
    def __init__(self):
        self.ns = 0


class FakeBoard:
    def __init__(self, clock, name="fake", eyes=None, step_ps=25):
        self.clock = clock
        self.name = name
        self.peer = None
        self.reversed = True
        self.time = 0
        self.regs = {entry["address"]: entry["reset"] or 0 for entry in regmap.REGISTERS.values()}
        self.generation = 0
        self.counters = {name: 0 for name in regmap.COUNTERS}
        self.memory = {}
        self.link_down_until = 0
        self.reset_until = 0
        self.last_link = False
        self.pending = None                 # control request: (end, command, result)
        self.dma_jobs = {}
        self.meter = [0, 0, 0]              # snapshot count, write bytes, read bytes (finished transfers)
        self.meter_copy = [0, 0, 0]
        self.mem_busy_until = 0
        self.mem_status = 0
        self.mem_result = {}
        self.taps = [40] * regmap.LANES
        self.tap_time = [0] * regmap.LANES
        self.refused = 0
        # eye of each receive lane: arrival offset and closed window in ps, as the testbench's lane model
        self.eyes = eyes or [(offset, 400) for offset in (130, 430, 730, 1030, 1530, 1830, 2130, 2430)]
        self.step_ps = step_ps
        self.tx_ram = [[0] * 512 for _ in range(regmap.LANES)]
        self.check_ram = [[0] * 512 for _ in range(regmap.LANES)]
        self.pattern_request = False
        self.tx_pattern_until = -1          # -1 off, else stays on until this time after a clear
        self.checks = [self._clear_checker() for _ in range(regmap.LANES)]
        self.next_period = PERIOD_NS
        self.trace = []
        self.trace_status = 0
        self.bytes_in = bytearray()
        self.byte_time = 0
        self.replies = []                   # (time, byte)
        self.pattern_address = 0
        self.pattern_lo = 0

    @staticmethod
    def _clear_checker():
        return {"bytes": 0, "differ": 0, "missing": 0, "misrouted": 0, "periods": 0, "first": None}

    # LINK STATE
    def tx_pattern(self, t):
        return self.pattern_request or t < self.tx_pattern_until

    def physical(self, t):
        return self.peer is not None and t >= self.link_down_until and t >= self.reset_until

    def link_up(self, t):
        if not self.physical(t):
            return False
        return not (self.tx_pattern(t) or self.peer.tx_pattern(t))

    def advance(self, t):
        if t <= self.time:
            return
        # checker periods
        while self.next_period <= t:
            self._period(self.next_period)
            self.next_period += PERIOD_NS
        # transfers, control requests, link edges
        for channel, job in list(self.dma_jobs.items()):
            if job["end"] <= t:
                self._dma_finish(channel, job)
        if self.pending and self.pending[0] <= t:
            self._control_finish(*self.pending)
        up = self.link_up(t)
        if self.last_link and not up:
            self.generation = (self.generation + 1) & 0xFF
        if up and not self.last_link:
            self.counters["BOND_UPS"] += 1
        self.last_link = up
        self.time = t

    def drop_link(self, t, ns=RELOCK_NS):
        for board in {self, self.peer}:
            if board is not None:
                board.advance(t)
                board.link_down_until = max(board.link_down_until, t + ns)
                board.advance(t + 1)

    def core_reset(self, t):
        self.advance(t)
        for entry in regmap.REGISTERS.values():
            if entry["address"] < 0x1000 or entry["address"] >= 0x8100:
                self.regs[entry["address"]] = entry["reset"] or 0
        self.dma_jobs.clear()
        self.pending = None
        self.pattern_request = False
        self.mem_status = 0
        self.meter = [0, 0, 0]
        self.reset_until = t + 10 * US
        self.drop_link(t)

    # CHECKERS
    def _lane_fails(self, lane, tap):
        offset, window = self.eyes[lane]
        x = (offset + tap * self.step_ps) % 2500 or 2500
        return x > 2500 - window

    def _period(self, t):
        peer = self.peer
        if peer is None or not peer.tx_pattern(t) or t < self.link_down_until:
            return
        armed = self.regs[address("CHECK_CTRL")]
        names = self.regs[address("CHECK_NAMES")]
        index = (t // PERIOD_NS) % 8
        for p in range(regmap.LANES):
            if not armed >> p & 1 or self._lane_fails(p, self.taps[p]) or t - self.tap_time[p] < LOCK_NS:
                continue
            sender = regmap.LANES - 1 - p if self.reversed else p
            check = self.checks[p]
            if names >> 3 * p & 7 != sender:
                check["misrouted"] += 1
                continue
            check["periods"] += 1
            edge = self._lane_fails(p, max(0, self.taps[p] - 1)) or self._lane_fails(p, min(127, self.taps[p] + 1))
            for n in range(63):
                word = index * 63 + n
                diff = peer.tx_ram[sender][word] ^ self.check_ram[p][word]
                if edge and n == 30:
                    diff ^= 0x0101
                differ = sum(1 for k in range(8) if diff >> 8 * k & 0xFF)
                check["bytes"] += 8
                check["differ"] += differ
                if differ and check["first"] is None:
                    check["first"] = (word, diff)

    # DMA AND CONTROL
    def _dma_finish(self, channel, job):
        del self.dma_jobs[channel]
        source, target = (self.peer, self) if job["read"] else (self, self.peer)
        for k in range(0, job["length"], 8):
            word = source.memory.get(((job["remote"] if job["read"] else job["local"]) + k) >> 3, 0)
            target.memory[((job["local"] if job["read"] else job["remote"]) + k) >> 3] = word
        self.meter[1 if job["read"] else 2] += job["length"]
        self.peer.meter[2 if job["read"] else 1] += job["length"]
        self.regs[address("STATUS", channel)] = 2
        self.regs[address("FRAMES_DONE", channel)] = (job["length"] + 4095) // 4096

    def _control_finish(self, end, command, result):
        self.pending = None
        status = 2
        if command == 1:
            if result is None:
                status |= 4
            else:
                self.regs[address("CTL_RDATA")] = result
        elif command in (0, 3) and result is False:
            status |= 4
        self.regs[address("CTL_STATUS")] = status

    def _control_start(self, t):
        command = self.regs[address("CTL_CMD")] & 7
        target = self.regs[address("CTL_ADDR")] & 0xFFF
        data = self.regs[address("CTL_WDATA")]
        if not self.link_up(t) or command > 4:
            self.regs[address("CTL_STATUS")] = 6
            return
        self.regs[address("CTL_STATUS")] = 1
        peer = self.peer
        if command == 0:
            self.pending = (t + 4 * US, 0, peer.bus_write(target, data, t, remote=True))
        elif command == 1:
            ok, value = peer.bus_read(target, t)
            self.pending = (t + 4 * US, 1, value if ok else None)
        elif command == 3:
            peer.advance(t)
            for k, name in enumerate(regmap.COUNTERS):
                peer.regs[0x020 + k] = peer.counter(name)
            self.pending = (t + 4 * US, 3, True)
        elif command == 2:
            self.pending = (t + 1 * US, 2, True)
            self.drop_link(t + 2 * US)
        else:
            self.pending = (t + 1 * US, 4, True)
            peer.core_reset(t + 10 * US)

    def counter(self, name):
        return self.counters.get(name, 0)

    # REGISTER BUS
    def bus_read(self, a, t):
        """(ok, value) of a register read at time t."""
        self.advance(t)
        if a == address("LINK_STATUS"):
            up = self.physical(t)
            value = (0xFF << 8 | 0xFF << 16 | 0xFF << 24 | 0b1011) if up else 0
            return True, value | (4 if self.link_up(t) else 0)
        if a == address("GENERATION"):
            return True, self.generation
        if a == address("LANE_MAP"):
            return True, sum((7 - p if self.reversed else p) << 3 * p for p in range(regmap.LANES))
        if 0x010 <= a <= 0x01B:
            return True, self.counter(regmap.COUNTERS[a - 0x010])
        if 0x100 <= a < 0x140:
            lane, offset = divmod(a - 0x100, 8)
            if offset == 0:
                locked = self.physical(t) and not self._lane_fails(lane, self.taps[lane])
                return True, (0b111 if locked else 0) | (7 - lane) << 4
            if offset == 1:
                return True, (t // 165) & 0xFFFFFFFF
            if offset <= 5:
                return True, 0
        if 0x280 <= a < 0x300:
            lane, offset = divmod(a - 0x280, 16)
            check = self.checks[lane]
            armed = self.regs[address("CHECK_CTRL")] >> lane & 1
            first = check["first"]
            values = [armed | armed << 1, check["bytes"] & 0xFFFFFFFF, check["bytes"] >> 32, check["differ"],
                      check["missing"], check["misrouted"], check["periods"],
                      (1 << 31 | first[0]) if first else 0, first[1] & 0xFFFFFFFF if first else 0,
                      first[1] >> 32 if first else 0]
            return (True, values[offset]) if offset < 10 else (False, 0)
        if a == address("PATTERN_CTRL"):
            tx = self.tx_pattern(t)
            rx = self.peer is not None and self.peer.tx_pattern(t)
            return True, (int(self.pattern_request) | int(tx) << 1 | int(rx) << 2 | (0xFF << 8 if tx else 0) |
                          self.regs[address("CHECK_CTRL")] << 16)
        if a == address("TRACE_STATUS"):
            return True, self.trace_status
        if a == address("TRACE_READ_LO") or a == address("TRACE_READ_HI"):
            pointer = self.regs[address("TRACE_READ_ADDR")]
            entry = self.trace[pointer] if pointer < len(self.trace) else 0
            if a == address("TRACE_READ_HI"):
                self.regs[address("TRACE_READ_ADDR")] = (pointer + 1) % regmap.TRACE_ENTRIES
                return True, entry >> 32
            return True, entry & 0xFFFFFFFF
        if a in self.regs and a < 0x1000:
            return True, self.regs[a]
        return False, 0

    def bus_write(self, a, value, t, remote=False):
        self.advance(t)
        name = regmap.by_address().get(a)
        if name is None or a >= 0x1000:
            return False
        access = regmap.REGISTERS[name]["access"]
        if access == "RO":
            return False
        if access == "RO_W1C":
            self.regs[a] &= ~(value & 6)
            return True
        if name == "RW_HOST" or name == "PATTERN_CTRL":
            if remote:
                return False
            if self.pattern_request and not value & 1:
                self.tx_pattern_until = t + PERIOD_NS
            self.pattern_request = bool(value & 1)
            self.advance(t + 1)
            return True
        if name == "CHECK_NAMES" and self.regs[address("CHECK_CTRL")]:
            return False
        if name == "CHECK_CTRL":
            for p in range(regmap.LANES):
                if value >> p & 1 and not self.regs[a] >> p & 1:
                    self.checks[p] = self._clear_checker()
        if name == "PATTERN_DATA_LO":
            self.pattern_lo = value
        if name == "PATTERN_DATA_HI":
            spot = self.regs[address("PATTERN_ADDR")]
            lane, word = spot >> 9 & 7, spot & 0x1FF
            if spot >> 12 & 1:
                if self.regs[address("CHECK_CTRL")] >> lane & 1:
                    return False
                self.check_ram[lane][word] = value << 32 | self.pattern_lo
            else:
                if self.tx_pattern(t):
                    return False
                self.tx_ram[lane][word] = value << 32 | self.pattern_lo
            self.regs[address("PATTERN_ADDR")] = spot & ~0x1FF | (word + 1) % 512
        if name == "LINK_CTRL":
            if value & 1:
                self.drop_link(t + 1 * US)
            return True
        if name.startswith("CTRL_") and value & 1:
            channel = int(name[5:])
            self.regs[a] = value & 2
            if self.regs[address("STATUS", channel)] & 1:
                return True
            job = {"local": self.regs[address("LOCAL_ADDR", channel)],
                   "remote": self.regs[address("REMOTE_ADDR", channel)],
                   "length": self.regs[address("LENGTH", channel)], "read": bool(value & 2)}
            if not self.link_up(t) or job["length"] % 8 or not job["length"]:
                self.regs[address("STATUS", channel)] = 6
                return True
            job["start"] = t + 5 * US
            job["end"] = job["start"] + int(job["length"] * 8 / 2.95)
            self.dma_jobs[channel] = job
            self.regs[address("STATUS", channel)] = 1
            self.regs[address("FRAMES_DONE", channel)] = 0
            return True
        if name == "CTL_CMD":
            self.regs[a] = value & 7
            if not self.regs[address("CTL_STATUS")] & 1:
                self._control_start(t)
            return True
        if name == "TRACE_CTRL":
            self._trace_ctrl(value, t)
            return True
        self.regs[a] = value & 0xFFFFFFFF
        return True

    # TRACE
    def _trace_ctrl(self, value, t):
        self.regs[address("TRACE_CTRL")] = value & 0xFC
        if value & 2:
            self.trace_status = self.trace_status & ~1 | 4
            return
        if not value & 1:
            return
        cycle = (t // 20) & 0xFFFFFFF
        entries = [0x8 << 60 | cycle << 32 | 0x07FFFFFF,
                   0x3 << 60 | (cycle + 3) << 32 | 1 << 8 | 0x78,
                   0x5 << 60 | (cycle + 4) << 32 | 0x00012300,
                   0x7 << 60 | (cycle + 4) << 32 | 0x00004000,
                   0x3 << 60 | (cycle + 30) << 32 | 1 << 8 | 0x87,
                   0x2 << 60 | (cycle + 40) << 32 | 1 << 9 | 1 << 8 | 0x55,
                   0xA << 60 | (cycle + 41) << 32 | 2,
                   0x8 << 60 | (cycle + 50) << 32 | 0x03FFFFFF]
        self.trace = entries
        self.trace_status = 4 | len(entries) << 3 | 2
        self.regs[address("TRACE_TRIG_INDEX")] = 0
        self.regs[address("TRACE_TRIG_TIME")] = t // 20

    # BOARD REGISTERS
    def board_read(self, a, t):
        self.advance(t)
        if a == address("RX_DELAY_STATUS"):
            return True, self.refused | int(self.link_up(t)) << 8 | 1 << 9
        if 0x8008 <= a < 0x8010:
            return True, self.taps[a - 0x8008] | 0x80
        if a == address("MEM_STATUS"):
            busy = t < self.mem_busy_until
            return True, (1 if busy else self.mem_status) | 1 << 8
        if a == address("METER_SNAPSHOT"):
            self.meter[0] += 1
            live = [0, 0]
            for job in self.dma_jobs.values():
                moved = min(job["length"], max(0, int((t - job["start"]) * 2.95 / 8)) // 8 * 8)
                live[1 if job["read"] else 0] += moved
            for job in self.peer.dma_jobs.values() if self.peer else []:
                moved = min(job["length"], max(0, int((t - job["start"]) * 2.95 / 8)) // 8 * 8)
                live[0 if job["read"] else 1] += moved
            self.meter_copy = [self.meter[1] + live[1], self.meter[2] + live[0], t // 20]
            return True, self.meter[0]
        if 0x8112 <= a <= 0x8117:
            value = self.meter_copy[(a - 0x8112) // 2]
            return True, value >> 32 if (a - 0x8112) % 2 else value & 0xFFFFFFFF
        if a in self.mem_result:
            return True, self.mem_result[a]
        if a in self.regs and a >= 0x8000:
            return True, self.regs[a]
        return False, 0

    def board_write(self, a, value, t):
        self.advance(t)
        if a == address("RX_DELAY_CTRL"):
            if self.link_up(t):
                return False
            mask, operation = value & 0xFF, value >> 8 & 3
            self.regs[a] = value & 0x3FF
            if operation == 1:
                for p in range(regmap.LANES):
                    if mask >> p & 1:
                        self.taps[p] = 40
                        self.tap_time[p] = t
            elif operation in (2, 3):
                self.refused = 0
                for p in range(regmap.LANES):
                    if not mask >> p & 1:
                        continue
                    step = 1 if operation == 2 else -1
                    if not 0 <= self.taps[p] + step <= 127:
                        self.refused |= 1 << p
                    else:
                        self.taps[p] += step
                        self.tap_time[p] = t
                return not self.refused
            return True
        name = regmap.by_address().get(a)
        if name is None or regmap.REGISTERS[name]["access"] == "RO":
            return False
        if t < self.mem_busy_until:
            return False
        self.regs[a] = value
        if name == "MEM_CTRL" and value & 7:
            self._mem_operation(value & 7, t)
        return True

    def _mem_operation(self, operation, t):
        start = self.regs[address("MEM_ADDR")]
        length = self.regs[address("MEM_LENGTH")]
        seed = self.regs[address("MEM_SEED")]
        base = self.regs[address("MEM_BASE")]
        self.mem_result = {address(n): 0 for n in ("MEM_WORDS", "MEM_DIFF_BYTES", "MEM_FIRST_ADDR")}
        self.mem_status = 2
        if start % 8 or base % 8:
            self.mem_status = 6 | 2 << 4
            return
        if operation in (1, 2) and (length == 0 or length % 8 or start + length > regmap.MEMORY_BYTES):
            self.mem_status = 6 | 1 << 4
            return
        if operation > 4:
            self.mem_status = 6 | 4 << 4
            return
        if operation == 1:
            for k in range(0, length, 8):
                self.memory[(start + k) >> 3] = mem_word(seed, base, start + k)
            self.mem_result[address("MEM_WORDS")] = length // 8
        elif operation == 2:
            differ = 0
            for k in range(0, length, 8):
                diff = self.memory.get((start + k) >> 3, 0) ^ mem_word(seed, base, start + k)
                if diff:
                    if not differ:
                        self.mem_result[address("MEM_FIRST_ADDR")] = 1 << 31 | (start + k)
                        self.mem_result[address("MEM_FIRST_XOR_LO")] = diff & 0xFFFFFFFF
                        self.mem_result[address("MEM_FIRST_XOR_HI")] = diff >> 32
                    differ += sum(1 for b in range(8) if diff >> 8 * b & 0xFF)
            self.mem_result[address("MEM_WORDS")] = length // 8
            self.mem_result[address("MEM_DIFF_BYTES")] = differ
        elif operation == 3:
            word = self.memory.get(start >> 3, 0)
            self.regs[address("MEM_DATA_LO")] = word & 0xFFFFFFFF
            self.regs[address("MEM_DATA_HI")] = word >> 32
        elif operation == 4:
            self.memory[start >> 3] = self.regs[address("MEM_DATA_HI")] << 32 | self.regs[address("MEM_DATA_LO")]
        self.mem_busy_until = t + 200 + (length * 3 if operation in (1, 2) else 0)

    # HOST BRIDGE
    def _execute(self, command, t):
        if command[0] == 0x58:
            if command[1] >> 4 & 1:
                self.core_reset(t)
            return bytes([ACK])
        a = command[1] | command[2] << 8
        board = 0x8000 <= a <= 0x81FF
        refused = (a > 0xFFF and not board) or (t < self.reset_until and a >= 0x8100) or \
            (t < self.reset_until and not board)
        if command[0] == 0x57:
            data = int.from_bytes(command[3:7], "little")
            ok = not refused and (self.board_write(a, data, t) if board else self.bus_write(a, data, t))
            return bytes([ACK if ok else NAK])
        ok, value = (False, 0) if refused else self.board_read(a, t) if board else self.bus_read(a, t)
        if not ok:
            return bytes([NAK, 0, 0, 0, 0])
        return bytes([ACK]) + (value & 0xFFFFFFFF).to_bytes(4, "little")

    def feed(self, data, t):
        """Bytes arriving at time t; replies are queued as (time, byte)."""
        for byte in data:
            if self.bytes_in and t - self.byte_time > COMMAND_GAP_NS:
                self.bytes_in.clear()
            self.byte_time = t
            if not self.bytes_in and byte not in REPLY_LENGTH:
                continue
            self.bytes_in.append(byte)
            if len(self.bytes_in) == REPLY_LENGTH[self.bytes_in[0]]:
                command = bytes(self.bytes_in)
                self.bytes_in.clear()
                t += 0.6 * US if command[0] == 0x52 else 0.5 * US
                for value in self._execute(command, int(t)):
                    self.replies.append((int(t), value))
        return t


def connect(a, b):
    a.peer, b.peer = b, a
    a.reversed = b.reversed = True


def loop(board):
    board.peer = board
    board.reversed = True


class FakeTransport(Transport):
    kind = "socket"

    def __init__(self, board, latency_ns=2000, reply_timeout_ns=2_000_000):
        self.board = board
        self.clock = board.clock
        self.latency_ns = latency_ns
        self.reply_timeout_ns = reply_timeout_ns
        self.board_free = 0
        self.records = []
        self.closed = None

    def send(self, commands):
        if not 1 <= len(commands) <= RECORD_MAX:
            raise TransportError(f"record of {len(commands)} bytes")
        self.records.append(bytes(commands))
        arrive = max(self.clock.ns + self.latency_ns, self.board_free)
        self.board_free = self.board.feed(bytes(commands), arrive)

    def _ready(self, t):
        return sum(1 for when, _ in self.board.replies if when + self.latency_ns <= t)

    def receive(self, count, limit_ns):
        end = self.clock.ns + limit_ns
        if count and len(self.board.replies) >= count:
            when = self.board.replies[count - 1][0] + self.latency_ns
            if when <= end:
                end = max(self.clock.ns, when)
        self.clock.ns = end
        self.board.advance(end)
        take = min(count, self._ready(end))
        data = bytes(value for _, value in self.board.replies[:take])
        del self.board.replies[:take]
        return data

    def now(self):
        return self.clock.ns

    def sleep(self, ns):
        self.clock.ns += ns
        self.board.advance(self.clock.ns)

    def backdoor(self, ram, lane, first, words):
        target = self.board.check_ram if ram else self.board.tx_ram
        target[lane][first:first + len(words)] = list(words)

    def close(self, status=0, text=""):
        self.closed = (status, text)


def serve(path, transport):
    """Serve one connection on a Unix socket with the typed records of the simulation transport, answered
    by `transport` (a FakeTransport). Returns the thread; its `ended` attribute holds the Q status and text."""
    import os
    import socket
    import struct
    import threading

    if os.path.exists(path):
        os.unlink(path)
    server = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    server.bind(path)
    server.listen(1)

    def exactly(sock, size):
        data = b""
        while len(data) < size:
            chunk = sock.recv(size - len(data))
            if not chunk:
                raise EOFError
            data += chunk
        return data

    def answer(sock, body):
        sock.sendall(struct.pack("<H", len(body)) + body)

    def loop_():
        sock, _ = server.accept()
        try:
            while True:
                (length,) = struct.unpack("<H", exactly(sock, 2))
                body = exactly(sock, length)
                kind, payload = body[:1], body[1:]
                if kind == b"C":
                    transport.send(payload)
                elif kind == b"W":
                    count, limit = struct.unpack("<IQ", payload)
                    data = transport.receive(count, limit)
                    answer(sock, b"D" + struct.pack("<Q", transport.now()) + data)
                elif kind == b"B":
                    ram, lane, first = struct.unpack("<BBH", payload[:4])
                    words = [struct.unpack("<Q", payload[k:k + 8])[0] for k in range(4, len(payload), 8)]
                    transport.backdoor(ram, lane, first, words)
                    answer(sock, b"A")
                elif kind == b"Q":
                    thread.ended = (payload[0], payload[1:].decode(errors="replace"))
                    break
        except EOFError:
            thread.ended = None
        finally:
            sock.close()
            server.close()

    thread = threading.Thread(target=loop_, daemon=True)
    thread.ended = None
    thread.start()
    return thread
