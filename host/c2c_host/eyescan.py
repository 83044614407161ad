"""Eye scan of one side's receive lanes, as the Chip-to-chip link specification gives it (section Eye scan).

eye_scan(local, peer, n=1, first=0, last=127, seed=1, names=None,
backdoor=False, redos=3, min_width=27, log=None) runs steps 1 to 6 with
local as the scanning side S and peer as P, and returns an EyeScan. Its
taps() are the taps for a calibration list, and write_calibration(path,
board, taps) writes one in the committed format.
"""

import re

from . import regmap
from .board import BoardError
from .protocol import read_command, write_command
from .regmap import address

BLOCK_NS = 165
READING = ["CHECK_PERIODS", "CHECK_BYTES_LO", "CHECK_BYTES_HI", "CHECK_DIFFER", "CHECK_MISSING", "CHECK_MISROUTED",
           "CHECK_STATE"]
PERIODS, BYTES_LO, BYTES_HI, DIFFER, MISSING, MISROUTED, STATE = range(len(READING))
CENTRED, CLOSED, NARROW, MISNAMED, ABORTED = "centred", "closed", "narrow", "misnamed", "aborted"


class EyeScan:
    def __init__(self, board, first, last, n):
        self.board = board
        self.first = first
        self.last = last
        self.n = n
        self.passing = [[False] * 128 for _ in range(regmap.LANES)]
        self.misrouted_only = [[False] * 128 for _ in range(regmap.LANES)]
        self.read = [False] * 128
        self.runs = [None] * regmap.LANES
        self.tap = [None] * regmap.LANES
        self.report = [ABORTED] * regmap.LANES
        self.power_up = [None] * regmap.LANES
        self.aborted = None
        self.voids = 0
        self.took_ns = 0

    def taps(self):
        """Tap of each lane for the calibration list: its centre, or its power-up value when reported."""
        if self.aborted:
            raise BoardError(f"eye scan of {self.board} aborted: {self.aborted}")
        return [self.tap[p] if self.report[p] == CENTRED else self.power_up[p] for p in range(regmap.LANES)]

    def failing_text(self, lane):
        ranges = []
        start = None
        for t in range(self.first, self.last + 2):
            failing = t <= self.last and self.read[t] and not self.passing[lane][t]
            if failing and start is None:
                start = t
            if not failing and start is not None:
                ranges.append(f"{start}" if start == t - 1 else f"{start}-{t - 1}")
                start = None
        return ",".join(ranges) or "none"

    def text(self):
        lines = [f"eye scan of {self.board}: taps {self.first} to {self.last}, N = {self.n}, {self.voids} void "
                 f"readings, {self.took_ns / 1000:.1f} us" + (f", aborted: {self.aborted}" if self.aborted else "")]
        lines.append("  lane  failing taps          run       tap  report")
        for p in range(regmap.LANES):
            run = f"{self.runs[p][0]}-{self.runs[p][1]}" if self.runs[p] else "none"
            tap = "-" if self.tap[p] is None else str(self.tap[p])
            lines.append(f"  {p:4d}  {self.failing_text(p):20s}  {run:8s}  {tap:>3s}  {self.report[p]}")
        return "\n".join(lines)


def longest_run(passing, first, last):
    """The longest run of passing taps, the lower one on a tie, or None."""
    best = None
    start = None
    for t in range(first, last + 2):
        ok = t <= last and passing[t]
        if ok and start is None:
            start = t
        if not ok and start is not None:
            if best is None or t - start > best[1] - best[0] + 1:
                best = (start, t - 1)
            start = None
    return best


class _Scanner:
    def __init__(self, local, peer, n, log):
        self.local = local
        self.peer = peer
        self.n = n
        self.log = log
        self.limit_ns = (100 + 64 * (n + 2)) * BLOCK_NS
        self.last_sound = None

    def _reads(self, board, addresses):
        """Values of the reads, None for a refused one."""
        return [r.data if r.ok else None for r in board.link.execute([read_command(a) for a in addresses])]

    def full_reading(self):
        values = self._reads(self.local, [address(name, p) for p in range(regmap.LANES) for name in READING])
        return [values[k * len(READING):(k + 1) * len(READING)] for k in range(regmap.LANES)]

    @staticmethod
    def state_problem(lane, state):
        if state is None:
            return f"read of lane {lane} refused"
        if not state & 1:
            return f"checker of lane {lane} not armed"
        if state >> 3 & 1:
            return f"counter copy of lane {lane} stale"
        return None

    def reading(self, step_mask, generation, names):
        """One reading of a tap; (pass, misrouted_only, void reason or None)."""
        local = self.local
        lanes = range(regmap.LANES)
        problem = None
        if step_mask:
            reply = local.link.execute([write_command(address("RX_DELAY_CTRL"), 2 << 8 | step_mask)])[0]
            if not reply.ok:
                raise BoardError(f"{local.name}: step up of lanes {step_mask:#04x} refused")
        # a reading without a sound one before it starts with every counter, ahead of the limit
        if self.last_sound is None:
            self.last_sound = self.full_reading()
            for p in lanes:
                problem = problem or self.state_problem(p, self.last_sound[p][STATE]) or \
                    (f"read of lane {p} refused" if None in self.last_sound[p] else None)
            if problem:
                self.last_sound = None
                return None, None, problem
        start = local.now()
        deadline = start + self.limit_ns

        # periods checked after the step; the other counts grow from the last sound reading
        first = [list(row) for row in self.last_sound]
        values = self._reads(local, [address(name, p) for p in lanes for name in ("CHECK_PERIODS", "CHECK_STATE")])
        for p in lanes:
            first[p][PERIODS] = values[2 * p]
            problem = problem or self.state_problem(p, values[2 * p + 1]) or \
                (f"read of lane {p} refused" if values[2 * p] is None else None)
        if problem:
            self.last_sound = None
            return None, None, problem

        # every lane N + 1 periods on, or the limit
        done = [False] * regmap.LANES
        while True:
            waiting = [p for p in lanes if not done[p]]
            if not waiting:
                break
            values = self._reads(local, [address(name, p) for p in waiting for name in ("CHECK_PERIODS", "CHECK_STATE")])
            for k, p in enumerate(waiting):
                problem = problem or self.state_problem(p, values[2 * k + 1])
                if values[2 * k] is not None and (values[2 * k] - first[p][PERIODS]) % (1 << 32) >= self.n + 1:
                    done[p] = True
            if local.now() >= deadline:
                break

        last = self.full_reading()
        for p in lanes:
            problem = problem or self.state_problem(p, last[p][STATE]) or \
                (f"read of lane {p} refused" if None in last[p] else None)
        check = self._reads(local, [address("GENERATION"), address("CHECK_NAMES")])
        pattern = self._reads(self.peer, [address("PATTERN_CTRL")])[0]
        if problem is None:
            if None in check:
                problem = "read of the generation or the names refused"
            elif check[0] != generation:
                problem = f"generation {check[0]}, {generation} at the start of the scan"
            elif check[1] != names:
                problem = f"checker names {check[1]:#08x}, {names:#08x} at the start of the scan"
            elif pattern is None or not pattern & 2:
                problem = f"{self.peer.name} no longer sends pattern (PATTERN_CTRL {pattern})"
        if problem:
            self.last_sound = None
            return None, None, problem

        passing = []
        misrouted_only = []
        grew = False
        for p in lanes:
            def grown(k, bits=32):
                return (last[p][k] - first[p][k]) % (1 << bits)
            bytes_ = ((last[p][BYTES_HI] & 0xFFFF) << 32 | last[p][BYTES_LO]) - \
                ((first[p][BYTES_HI] & 0xFFFF) << 32 | first[p][BYTES_LO])
            bytes_ %= 1 << 48
            periods, differ, missing = grown(PERIODS), grown(DIFFER), grown(MISSING)
            grew |= periods != 0
            passing.append(done[p] and bytes_ // 8 + missing >= 63 * self.n and differ == 0 and missing == 0)
            misrouted_only.append(grown(MISROUTED) != 0 and periods == 0)
        self.last_sound = last
        if not grew:
            # P still sends and every checker is armed with fresh copies, so the tap itself fails
            return passing, misrouted_only, "no growth"
        return passing, misrouted_only, None


def eye_scan(local, peer, n=1, first=0, last=127, seed=1, names=None, backdoor=False, redos=3, min_width=27,
             log=None):
    log = log or (lambda text: None)
    names = names or [regmap.LANES - 1 - p for p in range(regmap.LANES)]
    if not 0 <= first <= last <= 127:
        raise ValueError(f"tap window {first} to {last} is not within 0 to 127")
    result = EyeScan(local.name, first, last, n)
    began = local.now()

    # STEP 1
    peer.load_session(seed, tx=True, backdoor=backdoor)
    local.load_session(seed, tx=False, names=names, backdoor=backdoor)
    names_value = local.arm_checkers(names)
    peer.pattern_mode(True)
    local.delay_wait_ready(2_000_000)
    generation = local.read("GENERATION")

    # STEP 2
    local.delay_load(0xFF)
    _, result.power_up, valid = local.delay_read()
    if not valid:
        raise BoardError(f"{local.name}: shadow taps not valid after a load")
    local.delay_move_to([first] * regmap.LANES)

    # STEPS 3 AND 4
    scanner = _Scanner(local, peer, n, log)
    for t in range(first, last + 1):
        step = 0xFF if t > first else 0
        reasons = []
        for attempt in range(redos + 1):
            passing, misrouted_only, reason = scanner.reading(step, generation, names_value)
            step = 0
            if reason is None:
                break
            result.voids += 1
            reasons.append(reason)
            log(f"eye scan of {local.name}: tap {t} reading {attempt} void: {reason}")
        if reason == "no growth" and all(r == "no growth" for r in reasons):
            passing = [False] * regmap.LANES
        elif reason is not None:
            result.aborted = f"tap {t} void {redos + 1} times, last: {reason}"
            break
        result.read[t] = True
        for p in range(regmap.LANES):
            result.passing[p][t] = passing[p]
            result.misrouted_only[p][t] = misrouted_only[p]

    # STEP 5
    for p in range(regmap.LANES):
        result.runs[p] = longest_run(result.passing[p], first, last)
        if result.aborted:
            result.report[p] = ABORTED
        elif all(result.misrouted_only[p][t] for t in range(first, last + 1)):
            result.report[p] = MISNAMED
        elif result.runs[p] is None:
            result.report[p] = CLOSED
        elif result.runs[p][1] - result.runs[p][0] + 1 < min_width:
            result.report[p] = NARROW
        else:
            result.report[p] = CENTRED
            result.tap[p] = (result.runs[p][0] + result.runs[p][1]) // 2

    # STEP 6
    try:
        reported = sum(1 << p for p in range(regmap.LANES) if result.report[p] != CENTRED)
        if reported:
            local.delay_load(reported)
        targets = [result.tap[p] if result.report[p] == CENTRED else result.power_up[p]
                   for p in range(regmap.LANES)]
        local.delay_move_to(targets)
    finally:
        peer.pattern_stop()
        local.disarm_checkers()
    local.wait_link_up(1_000_000)
    result.took_ns = local.now() - began
    return result


BOARD_NAME = re.compile(r"[a-z0-9_]+")


def calibration_text(board, taps, comment=None):
    if not BOARD_NAME.fullmatch(board):
        raise ValueError(f"board name '{board}' is not of lower-case letters, digits and underscores")
    if len(taps) != regmap.LANES or any(t is None or not 0 <= t <= 127 for t in taps):
        raise ValueError(f"taps {taps} are not 8 values from 0 to 127")
    lines = [f"# {line}" for line in (comment or "").splitlines()]
    lines.append(f"board {board}")
    lines += [f"lane {p} {tap}" for p, tap in enumerate(taps)]
    return "\n".join(lines) + "\n"


def write_calibration(path, board, taps, comment=None):
    text = calibration_text(board, taps, comment)
    with open(path, "w") as handle:
        handle.write(text)
