#!/usr/bin/env python3
import os
import random
import tempfile

import host_common
from host_common import MS, US, c2c_host
from fault_proxy import FaultProxy

from c2c_host import regmap
from c2c_host.protocol import ProtocolError, read_command, write_command

SCRATCH = regmap.address("SCRATCH")
ID = regmap.address("ID")
COMMAND_BYTES = {0x52, 0x57, 0x58}
SHORT_TIMEOUT_NS = 200 * US


class Tally:
    def __init__(self, check):
        self.check = check
        self.operations = 0
        self.values = 0
        self.errors = 0
        self.wrong = []

    def outcome(self, what, got, want):
        """got is a value, or None for an error."""
        self.operations += 1
        if got is None:
            self.errors += 1
        elif got in want:
            self.values += 1
        else:
            self.wrong.append(f"{what}: {got:#010x}, expected {' or '.join(f'{w:#010x}' for w in want)}")
            self.check(f"no wrong value: {what}", False, self.wrong[-1])


class Injector:
    def __init__(self, run, proxy, full):
        self.run = run
        self.proxy = proxy
        self.link = run.a.link
        self.tally = Tally(run.check)
        self.scratch = run.a.read("SCRATCH")
        self.picks = random.Random(26)
        self.full = full
        self.side_effects = []

    def value(self):
        """A value none of whose bytes starts a command, so that the bytes of a command the bridge
        dropped are dropped with it instead of being parsed as commands of their own."""
        while True:
            value = self.picks.getrandbits(32)
            if not COMMAND_BYTES & set(value.to_bytes(4, "little")):
                return value

    # OPERATIONS
    def batch(self, label):
        """A write of SCRATCH, its read-back and a read of ID in one record of 13 bytes."""
        value = self.value()
        try:
            replies = self.link.execute([write_command(SCRATCH, value), read_command(SCRATCH), read_command(ID)])
            got = [replies[1].data if replies[1].ok else None, replies[2].data if replies[2].ok else None]
            wrote = replies[0].ok
        except ProtocolError:
            got, wrote = [None, None], None
        self.tally.outcome(f"{label}, SCRATCH read back", got[0], {value})
        self.tally.outcome(f"{label}, ID", got[1], {regmap.ID_VALUE})
        self.settle(label, {value, self.scratch} if wrote is None else {value})
        return got[0] is not None and got[1] is not None

    def single_read(self, label):
        try:
            got = self.link.read(ID)
        except ProtocolError:
            got = None
        self.tally.outcome(f"{label}, ID", got, {regmap.ID_VALUE})
        self.settle(label, {self.scratch})
        return got is not None

    def single_write(self, label):
        value = self.value()
        try:
            self.link.write(SCRATCH, value)
            wrote = True
        except ProtocolError:
            wrote = False
        self.settle(label, {value} if wrote else {value, self.scratch})
        return wrote

    def settle(self, label, allowed):
        """SCRATCH read on a clean link holds the write just made, or the value before it. When
        the write ended with an error its outcome is unknown: a lost command byte can make the
        bridge take a later byte as data, so SCRATCH is written again first and only that
        value is judged."""
        if len(allowed) > 1:
            value = self.value()
            for _ in range(3):
                try:
                    found = self.link.read(SCRATCH)
                    if found not in allowed:
                        self.side_effects.append(f"{label}: SCRATCH {found:#010x}")
                    self.link.write(SCRATCH, value)
                    allowed = {value}
                    break
                except ProtocolError:
                    self.tally.outcome(f"{label}, SCRATCH rewritten", None, allowed)
        for _ in range(3):
            try:
                got = self.link.read(SCRATCH)
            except ProtocolError:
                self.tally.outcome(f"{label}, SCRATCH afterwards", None, allowed)
                continue
            self.tally.outcome(f"{label}, SCRATCH afterwards", got, allowed)
            self.scratch = got
            return
        self.run.check(f"{label}: the program reads SCRATCH again", False, "three errors in a row")

    # TRIALS
    def trial(self, label, arm, operation, must_pass):
        arm()
        ok = operation(label)
        applied = not self.proxy.pending()
        self.proxy.arm(None)
        if not applied:
            self.run.check(f"{label}: fault applied", False, "the fault found no record to act on")
        if must_pass and not ok:
            self.run.check(f"{label}: returns its values", False, "ended with an error")
        return ok

    def run_all(self):
        self.link.reply_timeout_ns = SHORT_TIMEOUT_NS
        outcomes = {}
        sizes = {"batch": (self.batch, 13), "read": (self.single_read, 3), "write": (self.single_write, 7)}
        kinds = ["batch", "read", "write"] if self.full else ["batch"]
        for kind in kinds:
            operation, size = sizes[kind]
            for gap in (100, 140):
                passed = 0
                for offset in range(1, size):
                    passed += self.trial(f"{kind} split at byte {offset}, {gap} us apart",
                                         lambda: self.proxy.split(offset, gap * US), operation, gap == 100)
                outcomes[f"{kind} split {gap} us"] = (passed, size - 1)
            # a lost byte at every offset with +fault_full, otherwise at the first, a middle and the last
            passed = 0
            offsets = range(size) if self.full else sorted({0, size // 2, size - 1})
            for offset in offsets:
                passed += self.trial(f"{kind} losing command byte {offset}",
                                     lambda: self.proxy.drop_command_byte(offset), operation, False)
            outcomes[f"{kind} losing a command byte"] = (passed, len(offsets))
            replies = {"batch": 11, "read": 5, "write": 1}[kind]
            passed = 0
            offsets = range(replies) if self.full else sorted({0, replies // 2, replies - 1})
            for offset in offsets:
                passed += self.trial(f"{kind} losing reply byte {offset}",
                                     lambda: self.proxy.drop_reply_byte(offset), operation, False)
            outcomes[f"{kind} losing a reply byte"] = (passed, len(offsets))

        # replies held 2 ms, with the program's own reply timeout
        self.link.reply_timeout_ns = self.default_timeout
        passed = 0
        for kind in kinds:
            operation = sizes[kind][0]
            passed += self.trial(f"{kind} with replies held 2 ms", lambda: self.proxy.hold(2 * MS, 20 * US),
                                 operation, False)
            # the next operation after a hold must come back whole
            passed += self.trial(f"{kind} after a hold", lambda: None, operation, True)
        outcomes["held 2 ms and the operation after"] = (passed, 2 * len(kinds))
        return outcomes


def body(run, given, proxies):
    run.proxy = proxies["A"]
    full = bool(host_common.plusarg(given, "fault_full", False))
    injector = Injector(run, run.proxy, full)
    injector.default_timeout = run.a.link.reply_timeout_ns
    run.a.wait_link_up(1 * MS)
    outcomes = injector.run_all()
    for what, (passed, total) in outcomes.items():
        run.note(f"{what}: {passed} of {total} returned their values")
    for line in run.proxy.log[-5:]:
        run.note(f"proxy: {line}")
    for text in injector.side_effects:
        run.note(f"a write that ended with an error left another value: {text}")
    tally = injector.tally
    run.check("fault injector: every operation returned its value or an error",
              not tally.wrong and tally.operations > 0,
              f"{tally.operations} operations, {tally.values} values, {tally.errors} errors, "
              f"{len(tally.wrong)} wrong values, {run.a.link.resyncs} resyncs")
    if run.proxy.error:
        run.check("fault proxy", False, run.proxy.error)

    # the count must catch a wrong value: one planted outcome
    probe = Tally(lambda *args: None)
    probe.outcome("planted", regmap.ID_VALUE ^ 1, {regmap.ID_VALUE})
    run.check("a planted wrong value is counted", len(probe.wrong) == 1, probe.wrong[0] if probe.wrong else "")


def through_proxy(proxies):
    """Board A's transport through a fault proxy, board B's direct."""
    folder = tempfile.mkdtemp(prefix="c2c_fault.")

    def make(path):
        if "A" in proxies:
            return c2c_host.SocketTransport(path=path)
        listen = os.path.join(folder, "a")
        proxies["A"] = FaultProxy(path, listen, "A")
        return c2c_host.SocketTransport(path=listen)
    return make


if __name__ == "__main__":
    proxies = {}
    host_common.main("host_fault_injector", "the host program through a socket fault injector",
                     lambda run, given: body(run, given, proxies), transport=through_proxy(proxies))
