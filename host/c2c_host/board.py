"""Operations on one board through its host protocol.

Board(link, name="board", poll_ns=None) wraps a Protocol. Every call either
returns its result or raises BoardError (or a ProtocolError from the link).
Times and timeouts are in transport ns.

- registers: read(name, index=None), write(name, value, index=None),
  read_many(names)
- status: status(), lane_states(), wait_link_up(timeout_ns)
- counters: counters(), lane_counters(lanes=range(8)), peer_counters(),
  peer_lane_counters(lanes=range(8))
- memory engine: mem_fill(address, length, seed, base=None),
  mem_check(address, length, seed, base=None), mem_read_word(address),
  mem_write_word(address, value)
- traffic meter: meter_sample(), rate(first, second)
- DMA: dma_program(channel, local, remote, length, read=False),
  dma_start(channel, read=False), dma_status(channel),
  dma_wait(channel, timeout_ns=None), dma(channel, local, remote, length,
  read=False, timeout_ns=None)
- control requests: peer_read(address), peer_write(address, value),
  peer_snapshot(), peer_reinit(), remote_reset(), reinit()
- domain_reset(domains) with names of regmap.DOMAINS or a mask
- delays: delay_read(), delay_wait_ready(timeout_ns), delay_load(mask),
  delay_step(mask, up), delay_move_to(taps)
- pattern sessions: pattern_load(checker, lane, words, first=0,
  backdoor=False), load_session(seed, tx=True, names=None, backdoor=False),
  arm_checkers(names, mask=0xFF), disarm_checkers(), pattern_mode(on),
  pattern_ctrl(), pattern_stop(timeout_ns), checker_read(lane),
  checkers_read(lanes=range(8))
- trace: trace_arm(sources, trigger, post_count, match, mask), trace_stop(),
  trace_status(), trace_wait_done(timeout_ns), trace_read()
"""

from . import regmap
from .protocol import NakError, ProtocolError, read_command, write_command
from .regmap import address, field

MS = 1_000_000
US = 1_000


class BoardError(Exception):
    pass


def _decode(register, value):
    return {name: field(value, register, name) for name in regmap.REGISTERS[register]["fields"]}


def _mask(lanes):
    if isinstance(lanes, int):
        return lanes & 0xFF
    mask = 0
    for lane in lanes:
        mask |= 1 << lane
    return mask


class MeterSample:
    __slots__ = ("count", "write_bytes", "read_bytes", "cycles")

    def __init__(self, values):
        self.count = values[0]
        self.write_bytes = values[1] | values[2] << 32
        self.read_bytes = values[3] | values[4] << 32
        self.cycles = values[5] | values[6] << 32

    def __repr__(self):
        return (f"meter #{self.count}: {self.write_bytes} bytes written, {self.read_bytes} bytes read, "
                f"{self.cycles} cycles")


METER_READS = ["METER_SNAPSHOT", "METER_WRITE_BYTES_LO", "METER_WRITE_BYTES_HI", "METER_READ_BYTES_LO",
               "METER_READ_BYTES_HI", "METER_CYCLES_LO", "METER_CYCLES_HI"]


def rate(first, second):
    """Write and read rates in Gb/s between two meter samples."""
    cycles = second.cycles - first.cycles
    if cycles <= 0:
        raise BoardError(f"meter samples {first.count} and {second.count} are not in order")
    scale = 8 * regmap.CORE_HZ / cycles / 1e9
    return (second.write_bytes - first.write_bytes) * scale, (second.read_bytes - first.read_bytes) * scale


class Board:
    def __init__(self, link, name="board", poll_ns=None):
        self.link = link
        self.name = name
        kind = getattr(link.transport, "kind", "socket")
        self.poll_ns = poll_ns if poll_ns is not None else (2 * US if kind == "socket" else 0)

    def __repr__(self):
        return f"Board({self.name})"

    # REGISTERS
    def read(self, name, index=None):
        return self.link.read(name if isinstance(name, int) else address(name, index))

    def write(self, name, value, index=None):
        try:
            self.link.write(name if isinstance(name, int) else address(name, index), value)
        except NakError:
            where = f"{name:#06x}" if isinstance(name, int) else name if index is None else f"{name}_{index}"
            raise BoardError(f"{self.name}: write of {value:#x} to {where} "
                             f"refused (NAK)") from None

    def read_many(self, names):
        return dict(zip(names, self.link.reads([address(n) for n in names])))

    def now(self):
        return self.link.time_ns()

    def _poll(self, what, reads, done, timeout_ns, tolerate_nak=False):
        """Read `reads` until done(values) is true, or raise after timeout_ns."""
        deadline = self.now() + timeout_ns
        while True:
            try:
                values = self.link.reads(reads)
            except NakError:
                if not tolerate_nak:
                    raise
                values = None
            if values is not None and done(values):
                return values
            if self.now() > deadline:
                raise BoardError(f"{self.name}: {what} not seen within {timeout_ns / MS:g} ms")
            if self.poll_ns:
                self.link.sleep(self.poll_ns)

    # STATUS
    def status(self):
        names = ["ID", "LINK_STATUS", "GENERATION", "LANE_MAP", "RX_DELAY_STATUS", "MEM_STATUS", "PATTERN_CTRL"]
        values = self.read_many(names)
        result = {"id": values["ID"], "generation": values["GENERATION"]}
        result["link"] = _decode("LINK_STATUS", values["LINK_STATUS"])
        result["lane_map"] = [field(values["LANE_MAP"], "LANE_MAP", f"name_{p}") for p in range(regmap.LANES)]
        result["delay"] = _decode("RX_DELAY_STATUS", values["RX_DELAY_STATUS"])
        result["memory"] = _decode("MEM_STATUS", values["MEM_STATUS"])
        result["pattern"] = _decode("PATTERN_CTRL", values["PATTERN_CTRL"])
        result["lanes"] = self.lane_states()
        return result

    def lane_states(self):
        values = self.link.reads([address("LANE_STATE", p) for p in range(regmap.LANES)])
        return [_decode(f"LANE_STATE_{p}", v) for p, v in enumerate(values)]

    def link_up(self):
        return bool(field(self.read("LINK_STATUS"), "LINK_STATUS", "link_up"))

    def wait_link_up(self, timeout_ns=1 * MS):
        self._poll("link_up", [address("LINK_STATUS")], lambda v: v[0] & 4, timeout_ns, tolerate_nak=True)

    # COUNTERS
    def counters(self):
        """The link counters, read in one batch (each read a separate cycle)."""
        values = self.link.reads([address(n) for n in regmap.COUNTERS])
        return dict(zip([n.lower() for n in regmap.COUNTERS], values))

    def lane_counters(self, lanes=range(regmap.LANES)):
        """Each lane's five counters between two reads of its state; stale when either read shows it."""
        reads = []
        for p in lanes:
            reads.append(address("LANE_STATE", p))
            reads += [address(f"LANE_{n}", p) for n in regmap.LANE_COUNTERS]
            reads.append(address("LANE_STATE", p))
        values = self.link.reads(reads)
        result = {}
        for k, p in enumerate(lanes):
            chunk = values[7 * k:7 * k + 7]
            entry = dict(zip([n.lower() for n in regmap.LANE_COUNTERS], chunk[1:6]))
            entry["stale"] = bool((chunk[0] | chunk[6]) >> 8 & 1)
            result[p] = entry
        return result

    def peer_counters(self):
        """The peer's link counters, all taken in one core cycle by a SNAPSHOT request."""
        self.peer_snapshot()
        return {n.lower(): self.peer_read(address("SNAPSHOT_" + n)) for n in regmap.COUNTERS}

    def peer_lane_counters(self, lanes=range(regmap.LANES)):
        result = {}
        for p in lanes:
            first = self.peer_read(address("LANE_STATE", p))
            entry = {n.lower(): self.peer_read(address(f"LANE_{n}", p)) for n in regmap.LANE_COUNTERS}
            last = self.peer_read(address("LANE_STATE", p))
            entry["stale"] = bool((first | last) >> 8 & 1)
            result[p] = entry
        return result

    # MEMORY ENGINE
    def _mem_run(self, operation, pairs, timeout_ns):
        pairs = pairs + [("MEM_CTRL", regmap.MEM_OPERATIONS[operation])]
        try:
            self.link.writes([(address(n), v) for n, v in pairs])
        except NakError:
            raise BoardError(f"{self.name}: memory {operation} refused (NAK), the engine may be busy") from None
        values = self._poll(f"end of the memory {operation}", [address("MEM_STATUS")],
                            lambda v: not v[0] & 1 and v[0] & 2, timeout_ns)
        status = _decode("MEM_STATUS", values[0])
        if status["error"]:
            raise BoardError(f"{self.name}: memory {operation} ended with an error, cause "
                             f"{regmap.MEM_CAUSES.get(status['cause'], status['cause'])}")
        return status

    @staticmethod
    def _mem_timeout(length):
        # 2 MB takes about 6 ms, and the first SDRAM initialization can add 200 us
        return 2 * MS + 20 * length

    def mem_fill(self, address_, length, seed, base=None, timeout_ns=None):
        base = address_ if base is None else base
        self._mem_run("fill", [("MEM_ADDR", address_), ("MEM_LENGTH", length), ("MEM_SEED", seed),
                               ("MEM_BASE", base)], timeout_ns or self._mem_timeout(length))
        return self.read("MEM_WORDS")

    def mem_check(self, address_, length, seed, base=None, timeout_ns=None):
        """Words compared, bytes that differ, and the lowest differing address with its XOR (or None)."""
        base = address_ if base is None else base
        self._mem_run("check", [("MEM_ADDR", address_), ("MEM_LENGTH", length), ("MEM_SEED", seed),
                                ("MEM_BASE", base)], timeout_ns or self._mem_timeout(length))
        values = self.read_many(["MEM_WORDS", "MEM_DIFF_BYTES", "MEM_FIRST_ADDR", "MEM_FIRST_XOR_LO",
                                 "MEM_FIRST_XOR_HI"])
        first = values["MEM_FIRST_ADDR"]
        return {"words": values["MEM_WORDS"], "differ": values["MEM_DIFF_BYTES"],
                "first_address": first & 0xFFFFFFF if first >> 31 else None,
                "first_xor": values["MEM_FIRST_XOR_LO"] | values["MEM_FIRST_XOR_HI"] << 32 if first >> 31 else None}

    def mem_read_word(self, address_, timeout_ns=1 * MS):
        self._mem_run("read", [("MEM_ADDR", address_)], timeout_ns)
        values = self.read_many(["MEM_DATA_LO", "MEM_DATA_HI"])
        return values["MEM_DATA_LO"] | values["MEM_DATA_HI"] << 32

    def mem_write_word(self, address_, value, timeout_ns=1 * MS):
        self._mem_run("write", [("MEM_ADDR", address_), ("MEM_DATA_LO", value & 0xFFFFFFFF),
                                ("MEM_DATA_HI", value >> 32 & 0xFFFFFFFF)], timeout_ns)

    # TRAFFIC METER
    def meter_sample(self):
        return MeterSample(self.link.reads([address(n) for n in METER_READS]))

    rate = staticmethod(rate)

    # DMA
    def dma_program(self, channel, local, remote, length, read=False):
        if not 0 <= channel < regmap.DMA_CHANNELS:
            raise BoardError(f"DMA channel {channel} is not 0 to {regmap.DMA_CHANNELS - 1}")
        for what, value in (("local address", local), ("remote address", remote)):
            if value % 8 or value < 0 or value + length > regmap.MEMORY_BYTES:
                raise BoardError(f"{what} {value:#x} is not 8-byte aligned with the range below 256 MB")
        if length % 8 or not 8 <= length <= 16 << 20:
            raise BoardError(f"length {length} is not a multiple of 8 from 8 to 16 MB")
        self.link.writes([(address("LOCAL_ADDR", channel), local), (address("REMOTE_ADDR", channel), remote),
                          (address("LENGTH", channel), length)])

    def dma_status(self, channel):
        values = self.link.reads([address("STATUS", channel), address("FRAMES_DONE", channel)])
        status = _decode(f"STATUS_{channel}", values[0])
        status["frames"] = values[1]
        return status

    def dma_start(self, channel, read=False):
        """Start the channel as programmed; the meter sample taken just before the go is returned."""
        if self.dma_status(channel)["busy"]:
            raise BoardError(f"{self.name}: DMA channel {channel} is busy")
        values = self.link.execute([read_command(address(n)) for n in METER_READS] +
                                   [write_command(address("CTRL", channel), 1 | int(read) << 1)])
        values[-1].value()
        return MeterSample([r.value() for r in values[:-1]])

    def dma_wait(self, channel, timeout_ns=None, length=16 << 20, samples=None):
        """Poll until done; returns the status. Meter samples of each poll go into `samples`."""
        timeout_ns = timeout_ns or 10 * MS + 20 * length
        reads = [address("STATUS", channel)] + [address(n) for n in METER_READS]

        def finished(values):
            if samples is not None:
                samples.append((values[0], MeterSample(values[1:])))
            return values[0] & 2

        values = self._poll(f"end of the DMA on channel {channel}", reads, finished, timeout_ns)
        status = _decode(f"STATUS_{channel}", values[0])
        if status["error"]:
            raise BoardError(f"{self.name}: DMA on channel {channel} ended with an error")
        return status

    def dma(self, channel, local, remote, length, read=False, timeout_ns=None):
        """A whole transfer with its rates: the window between meter samples taken while busy, when
        there are two, and end to end from the go to the poll that saw done (a lower bound)."""
        self.dma_program(channel, local, remote, length, read)
        start = self.dma_start(channel, read)
        samples = []
        self.dma_wait(channel, timeout_ns, length, samples)
        direction = 0 if read else 1              # local SDRAM written for a read, read for a write
        end = samples[-1][1]
        result = {"bytes": length, "end_to_end_gbps": rate(start, end)[direction], "window_gbps": None}
        # the window keeps the samples taken while busy between a quarter and three quarters of the bytes
        moved = [(s.read_bytes if direction else s.write_bytes) - (start.read_bytes if direction else start.write_bytes)
                 for _, s in samples]
        window = [s for (status, s), done in zip(samples, moved) if status & 1 and length / 4 <= done <= 3 * length / 4]
        if len(window) < 2:
            window = [s for status, s in samples if status & 1]
        if len(window) >= 2 and window[-1].cycles > window[0].cycles:
            result["window_gbps"] = rate(window[0], window[-1])[direction]
        result["samples"] = len(window)
        return result

    # CONTROL REQUESTS
    def _control(self, command, address_=0, data=0, timeout_ns=3 * MS):
        if self.read("CTL_STATUS") & 1:
            raise BoardError(f"{self.name}: a control request is already pending")
        self.link.writes([(address("CTL_STATUS"), 6), (address("CTL_ADDR"), address_),
                          (address("CTL_WDATA"), data), (address("CTL_CMD"), regmap.CTL_COMMANDS[command])])
        values = self._poll(f"end of the peer {command}", [address("CTL_STATUS")],
                            lambda v: not v[0] & 1 and v[0] & 2, timeout_ns)
        if values[0] & 4:
            raise BoardError(f"{self.name}: peer {command} of {address_:#05x} ended with an error")

    def peer_read(self, address_):
        self._control("read", address_)
        return self.read("CTL_RDATA")

    def peer_write(self, address_, value):
        self._control("write", address_, value)

    def peer_snapshot(self):
        self._control("snapshot")

    def _generation_advance(self, what, start, timeout_ns, wait_link):
        """Issue `start` and wait for GENERATION to move from its value before it."""
        before = self.read("GENERATION")
        if not self.link_up():
            raise BoardError(f"{self.name}: link down, no {what} sent")
        start()

        def advanced(values):
            if values[0] & 0xFF != before:
                return True
            # a request that met a falling link ends at once with error, and nothing is sent
            if values[1] & 6 == 6 and what != "re-init":
                raise BoardError(f"{self.name}: {what} ended with an error, the link fell before it left")
            return False

        values = self._poll(f"GENERATION moving from {before} after the {what}",
                            [address("GENERATION"), address("CTL_STATUS")], advanced, timeout_ns,
                            tolerate_nak=True)
        if wait_link:
            self.wait_link_up()
        return values[0] & 0xFF

    def remote_reset(self, timeout_ns=2 * MS, wait_link=True):
        """Reset the peer's core (our own on a loop). The outcome is GENERATION advancing, because on a
        loop our own core reset clears done before a slow poll can see it."""
        return self._generation_advance(
            "remote reset",
            lambda: self.link.writes([(address("CTL_STATUS"), 6), (address("CTL_CMD"), 4)]),
            timeout_ns, wait_link)

    def peer_reinit(self, timeout_ns=2 * MS, wait_link=True):
        return self._generation_advance(
            "remote re-init",
            lambda: self.link.writes([(address("CTL_STATUS"), 6), (address("CTL_CMD"), 2)]),
            timeout_ns, wait_link)

    def reinit(self, timeout_ns=2 * MS, wait_link=True):
        return self._generation_advance("re-init", lambda: self.write("LINK_CTRL", 1), timeout_ns, wait_link)

    # DOMAIN RESETS
    def domain_reset(self, domains):
        if isinstance(domains, int):
            mask = domains
        else:
            mask = 0
            for name in domains:
                if name not in regmap.DOMAINS:
                    raise BoardError(f"no domain {name}; domains are {', '.join(regmap.DOMAINS)}")
                mask |= 1 << regmap.DOMAINS[name]
        try:
            self.link.domain_reset(mask)
        except NakError:
            raise BoardError(f"{self.name}: domain reset {mask:#04x} refused") from None

    # RECEIVE DELAYS
    def delay_read(self):
        """RX_DELAY_STATUS fields, the eight shadow taps (None where not valid) and whether all are valid."""
        values = self.link.reads([address("RX_DELAY_STATUS")] +
                                 [address("RX_DELAY_TAP", p) for p in range(regmap.LANES)])
        status = _decode("RX_DELAY_STATUS", values[0])
        taps = [v & 0x7F if v >> 7 & 1 else None for v in values[1:]]
        return status, taps, bool(status["measured"]) and None not in taps

    def delay_wait_ready(self, timeout_ns=1 * MS):
        """Wait until delay writes are accepted: measured, link_up low, nothing running."""
        def ready(values):
            status = _decode("RX_DELAY_STATUS", values[0])
            if not status["measured"] and not status["link_up"] and not status["running"]:
                # the first accepted load runs the measurement, and an empty request does not
                self.link.execute([write_command(address("RX_DELAY_CTRL"), regmap.DELAY_OPERATIONS["load"] << 8 | 0xFF)])
            return status["measured"] and not status["link_up"] and not status["running"]

        self._poll("a board ready for delay moves", [address("RX_DELAY_STATUS")], ready, timeout_ns)

    def _delay_write(self, mask, operation):
        reply = self.link.execute([write_command(address("RX_DELAY_CTRL"),
                                                 regmap.DELAY_OPERATIONS[operation] << 8 | _mask(mask))])[0]
        if reply.ok:
            return 0
        status = _decode("RX_DELAY_STATUS", self.read("RX_DELAY_STATUS"))
        if status["link_up"] or not status["measured"] or operation == "load":
            raise BoardError(f"{self.name}: delay {operation} refused, link_up {status['link_up']}, "
                             f"measured {status['measured']}")
        return status["refused"]

    def delay_load(self, mask):
        self._delay_write(mask, "load")

    def delay_step(self, mask, up):
        """One step of the lanes in mask; returns the refused lanes (0 when every lane moved)."""
        return self._delay_write(mask, "up" if up else "down")

    def delay_move_to(self, targets):
        """Step each lane to its target tap, at most 2 x 128 writes, and check the shadow taps."""
        _, taps, valid = self.delay_read()
        if not valid:
            raise BoardError(f"{self.name}: shadow taps not valid")
        for _ in range(256):
            down = _mask(p for p in range(regmap.LANES) if taps[p] > targets[p])
            up = _mask(p for p in range(regmap.LANES) if taps[p] < targets[p])
            if not down and not up:
                break
            for mask, step in ((down, -1), (up, 1)):
                if not mask:
                    continue
                refused = self.delay_step(mask, step > 0)
                if refused:
                    raise BoardError(f"{self.name}: step {'up' if step > 0 else 'down'} of lanes {mask:#04x} "
                                     f"refused on lanes {refused:#04x} at taps {taps}")
                for p in range(regmap.LANES):
                    if mask >> p & 1:
                        taps[p] += step
        _, taps, valid = self.delay_read()
        if not valid or taps != list(targets):
            raise BoardError(f"{self.name}: shadow taps {taps} after moving to {list(targets)}")
        return taps

    # PATTERN SESSIONS
    def pattern_load(self, checker, lane, words, first=0, backdoor=False):
        """Write words into a TX (checker False) or checker pattern RAM from word `first` on."""
        if backdoor:
            transport = self.link.transport
            for start in range(0, len(words), 63):
                transport.backdoor(int(checker), lane, first + start, words[start:start + 63])
            return
        pairs = [(address("PATTERN_ADDR"), int(checker) << 12 | lane << 9 | first)]
        for word in words:
            pairs.append((address("PATTERN_DATA_LO"), word & 0xFFFFFFFF))
            pairs.append((address("PATTERN_DATA_HI"), word >> 32))
        try:
            self.link.writes(pairs)
        except NakError as error:
            raise BoardError(f"{self.name}: {'checker' if checker else 'TX'} pattern RAM of lane {lane} "
                             f"not loaded, {error}") from None

    def load_session(self, seed, tx=True, names=None, backdoor=False):
        """TX RAMs with lane_pattern(seed, k), or checker RAMs with the pattern of the TX lane each
        checker expects (names[p], reversed cable by default)."""
        from .pattern import lane_pattern
        names = names or [7 - p for p in range(regmap.LANES)]
        for lane in range(regmap.LANES):
            words = lane_pattern(seed, lane if tx else names[lane])
            self.pattern_load(not tx, lane, words, 0, backdoor)

    def arm_checkers(self, names=None, mask=0xFF):
        names = names or [7 - p for p in range(regmap.LANES)]
        value = 0
        for p, name in enumerate(names):
            value |= (name & 7) << 3 * p
        self.write("CHECK_CTRL", 0)
        # the names are refused until every checker has gone inactive, a few core cycles
        for _ in range(8):
            if self.link.execute([write_command(address("CHECK_NAMES"), value)])[0].ok:
                break
        else:
            raise BoardError(f"{self.name}: CHECK_NAMES refused while checkers stay active")
        self.write("CHECK_CTRL", _mask(mask))
        return value

    def disarm_checkers(self):
        self.write("CHECK_CTRL", 0)

    def pattern_ctrl(self):
        return _decode("PATTERN_CTRL", self.read("PATTERN_CTRL"))

    def pattern_mode(self, on):
        self.write("PATTERN_CTRL", int(bool(on)))

    def pattern_stop(self, timeout_ns=100 * US):
        """Clear the request and poll until this side's TX lanes are inactive."""
        self.pattern_mode(False)
        self._poll("TX lanes out of pattern mode", [address("PATTERN_CTRL")],
                   lambda v: not v[0] & 3 and not v[0] >> 8 & 0xFF, timeout_ns)

    def checkers_read(self, lanes=range(regmap.LANES)):
        reads = [address(n, p) for p in lanes for n in regmap.CHECK_COUNTERS]
        values = self.link.reads(reads)
        result = {}
        for k, p in enumerate(lanes):
            v = dict(zip(regmap.CHECK_COUNTERS, values[10 * k:10 * k + 10]))
            state = _decode(f"CHECK_STATE_{p}", v["CHECK_STATE"])
            state.update({
                "bytes": v["CHECK_BYTES_LO"] | (v["CHECK_BYTES_HI"] & 0xFFFF) << 32,
                "differ": v["CHECK_DIFFER"], "missing": v["CHECK_MISSING"], "misrouted": v["CHECK_MISROUTED"],
                "periods": v["CHECK_PERIODS"],
                "first_index": v["CHECK_FIRST_INDEX"] & 0x1FF if v["CHECK_FIRST_INDEX"] >> 31 else None,
                "first_xor": v["CHECK_FIRST_XOR_LO"] | v["CHECK_FIRST_XOR_HI"] << 32
                if v["CHECK_FIRST_INDEX"] >> 31 else None})
            result[p] = state
        return result

    def checker_read(self, lane):
        return self.checkers_read([lane])[lane]

    # TRACE
    def trace_arm(self, sources=("rx_blocks", "tx_blocks", "states", "headers"), trigger="immediate",
                  post_count=0, match=0, mask=0):
        bits = 0
        for source in sources:
            bits |= 1 << regmap.TRACE_SOURCES[source]
        self.link.writes([(address("TRACE_POST_COUNT"), post_count), (address("TRACE_TRIG_MATCH"), match),
                          (address("TRACE_TRIG_MASK"), mask),
                          (address("TRACE_CTRL"), 1 | bits << 2 | regmap.TRACE_TRIGGERS[trigger] << 6)])

    def trace_stop(self):
        # stop keeps the mask and trigger fields of the same write, so the current ones are written back
        ctrl = self.read("TRACE_CTRL")
        self.write("TRACE_CTRL", ctrl & 0xFC | 2)

    def trace_status(self):
        values = self.read_many(["TRACE_STATUS", "TRACE_TRIG_INDEX", "TRACE_TRIG_TIME", "TRACE_LOST",
                                 "TRACE_ECC_STATUS"])
        status = _decode("TRACE_STATUS", values["TRACE_STATUS"])
        status.update({"trigger_index": values["TRACE_TRIG_INDEX"] & 0x1FFF,
                       "trigger_time": values["TRACE_TRIG_TIME"], "lost": values["TRACE_LOST"] & 0xFFFF,
                       "ecc_corrected": values["TRACE_ECC_STATUS"] & 0xFFFF,
                       "ecc_uncorrectable": values["TRACE_ECC_STATUS"] >> 16})
        return status

    def trace_wait_done(self, timeout_ns=10 * MS):
        self._poll("trace capture done", [address("TRACE_STATUS")], lambda v: v[0] & 4, timeout_ns)

    def trace_read(self):
        """Entries oldest first as (index, 64-bit value), read after done."""
        status = self.trace_status()
        if status["armed"]:
            raise BoardError(f"{self.name}: trace still armed, stop it or wait for done before reading")
        pointer = status["write_pointer"]
        if status["wrapped"]:
            indices = [(pointer + k) % regmap.TRACE_ENTRIES for k in range(regmap.TRACE_ENTRIES)]
        else:
            indices = list(range(pointer))
        if not indices:
            return []
        reads = []
        for _ in indices:
            reads += [read_command(address("TRACE_READ_LO")), read_command(address("TRACE_READ_HI"))]
        replies = self.link.execute([write_command(address("TRACE_READ_ADDR"), indices[0])] + reads)
        values = [r.value() for r in replies]
        return [(index, values[1 + 2 * k] | values[2 + 2 * k] << 32) for k, index in enumerate(indices)]


__all__ = ["Board", "BoardError", "MeterSample", "rate", "ProtocolError"]
