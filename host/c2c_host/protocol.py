"""Host byte protocol over a transport.

Protocol(transport, reply_timeout_ns=None, quiet_ns=150_000, attempts=6)

- execute(commands) sends whole commands (made by write_command,
  read_command, reset_command) in records of at most 512 bytes and returns
  one Reply per command, in order. A NAK is a Reply with ok False and no
  data. A timeout or a byte that cannot be attributed raises ReplyTimeout or
  FramingError after a resync, and nothing of the batch is returned.
- write(address, value), read(address), reads(addresses),
  writes(pairs), domain_reset(mask) are the usual single calls and raise
  NakError on a NAK.
- resync() realigns the reply stream by content, with ID reads.

A record is sent only when every reply of the one before has arrived, so at
most one record is unattributed when a doubt arises.
"""

import math

from . import regmap
from .transport import RECORD_MAX, TransportError

ACK = 0x06
NAK = 0x15
ID_ADDRESS = regmap.address("ID")
ID_REPLY = bytes([ACK]) + regmap.ID_VALUE.to_bytes(4, "little")
# a write above 0xFFF answers NAK without reaching the register bus
END_MARK_ADDRESS = 0x1000
END_MARK = bytes([NAK]) + ID_REPLY


class ProtocolError(Exception):
    pass


class NakError(ProtocolError):
    pass


class ReplyTimeout(ProtocolError):
    pass


class FramingError(ProtocolError):
    pass


class ResyncError(ProtocolError):
    pass


class Command:
    __slots__ = ("kind", "address", "data", "encoded", "reply_length")

    def __init__(self, kind, address, data, encoded, reply_length):
        self.kind = kind
        self.address = address
        self.data = data
        self.encoded = encoded
        self.reply_length = reply_length

    def __repr__(self):
        if self.kind == "W":
            return f"write {self.address:#06x} {self.data:#010x}"
        if self.kind == "R":
            return f"read {self.address:#06x}"
        return f"domain reset {self.data:#04x}"


class Reply:
    __slots__ = ("command", "ok", "data")

    def __init__(self, command, ok, data=None):
        self.command = command
        self.ok = ok
        self.data = data

    def value(self):
        if not self.ok:
            raise NakError(f"NAK to {self.command!r}")
        return self.data


def write_command(address, value):
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address {address:#x} is not 16 bits")
    value &= 0xFFFFFFFF
    encoded = bytes([0x57]) + address.to_bytes(2, "little") + value.to_bytes(4, "little")
    return Command("W", address, value, encoded, 1)


def read_command(address):
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address {address:#x} is not 16 bits")
    return Command("R", address, None, bytes([0x52]) + address.to_bytes(2, "little"), 5)


def reset_command(mask):
    return Command("X", None, mask & 0xFF, bytes([0x58, mask & 0xFF]), 1)


def records(commands):
    """Whole commands packed into records of at most 512 bytes."""
    group = []
    size = 0
    for command in commands:
        if size + len(command.encoded) > RECORD_MAX:
            yield group
            group = []
            size = 0
        group.append(command)
        size += len(command.encoded)
    if group:
        yield group


class Protocol:
    def __init__(self, transport, reply_timeout_ns=None, quiet_ns=150_000, attempts=6, log=None):
        self.transport = transport
        self.reply_timeout_ns = reply_timeout_ns or transport.reply_timeout_ns
        self.quiet_ns = quiet_ns
        self.attempts = attempts
        self.log = log or (lambda text: None)
        self.resyncs = 0
        self.doubt = None               # (unattributed bytes sent, bytes received) while not aligned

    # BATCHES
    def execute(self, commands):
        commands = list(commands)
        if self.doubt is not None:
            self.resync()
        replies = []
        for group in records(commands):
            replies += self._exchange(group, len(replies), len(commands))
        return replies

    def _exchange(self, group, done, total):
        self.transport.send(b"".join(c.encoded for c in group))
        expected = sum(c.reply_length for c in group)
        stream = self._collect(expected)
        replies = []
        offset = 0
        for index, command in enumerate(group):
            reply = stream[offset:offset + command.reply_length]
            where = f"{command!r}, command {done + index + 1} of {total}"
            problem = None
            error = FramingError
            if len(reply) < command.reply_length:
                problem = f"no whole reply to {where} within {self.reply_timeout_ns / 1e6:g} ms"
                error = ReplyTimeout
            elif reply[0] not in (ACK, NAK):
                problem = f"reply byte {reply[0]:#04x} to {where}"
            elif command.kind == "R" and reply[0] == NAK and reply[1:] != b"\0\0\0\0":
                problem = f"NAK with data {reply[1:].hex()} to {where}"
            if problem:
                self.doubt = (sum(len(c.encoded) for c in group), bytes(stream))
                self.resync()
                raise error(problem)
            data = int.from_bytes(reply[1:], "little") if command.kind == "R" and reply[0] == ACK else None
            replies.append(Reply(command, reply[0] == ACK, data))
            offset += command.reply_length
        return replies

    def _collect(self, count, limit_ns=None):
        """Up to count bytes, waiting while they keep coming within the reply timeout."""
        stream = bytearray()
        while len(stream) < count:
            data = self.transport.receive(count - len(stream), limit_ns or self.reply_timeout_ns)
            if not data:
                break
            stream += data
        return stream

    # RESYNCHRONIZATION
    def resync(self):
        """Realign the reply stream, or raise ResyncError.

        Every reply byte comes from a command byte that was sent, and a command
        of n bytes, whole or cut, makes at most 5n/3 reply bytes. So once the
        stream holds that many bytes for everything sent before a round of ID
        reads, any later pair of ID replies belongs to the round and marks a
        reply boundary. A NAK write and one more ID read then end the round,
        and every reply between the pair and that end must be an ID reply, so
        the stream is known to be empty when the end is seen.
        """
        sent, stream = self.doubt if self.doubt is not None else (0, b"")
        stream = bytearray(stream)
        self.doubt = (sent, bytes(stream))
        for attempt in range(self.attempts):
            self.transport.sleep(self.quiet_ns)
            bound = math.ceil(5 * sent / 3)
            reads = max(0, bound - len(stream)) // 5 + 3
            for group in records([read_command(ID_ADDRESS)] * reads):
                self.transport.send(b"".join(c.encoded for c in group))
                sent += 3 * len(group)
            self.doubt = (sent, bytes(stream))

            # a pair of ID replies beyond anything stale
            pair = -1
            while pair < 0:
                pair = stream.find(ID_REPLY * 2, bound)
                if pair >= 0:
                    break
                data = self.transport.receive(max(1, bound + 10 - len(stream)), self.reply_timeout_ns)
                if not data:
                    break
                stream += data
            if pair < 0:
                self.log(f"resync attempt {attempt + 1}: no pair of ID replies in {len(stream)} bytes")
                continue

            # ID replies up to the end mark
            self.transport.send(write_command(END_MARK_ADDRESS, 0).encoded + read_command(ID_ADDRESS).encoded)
            sent += 10
            self.doubt = (sent, bytes(stream))
            offset = pair + 10
            ended = False
            while True:
                if len(stream) - offset < 5:
                    data = self._collect(5 - (len(stream) - offset))
                    stream += data
                    if len(stream) - offset < 5:
                        break
                if stream[offset:offset + 5] == ID_REPLY:
                    offset += 5
                    continue
                if stream[offset] != NAK:
                    break
                if len(stream) - offset < 6:
                    stream += self._collect(1)
                ended = stream[offset:offset + 6] == END_MARK
                break
            self.doubt = (sent, bytes(stream))
            if ended and len(stream) == offset + 6:
                self.doubt = None
                self.resyncs += 1
                self.log(f"resync: aligned after {attempt + 1} attempt(s), {len(stream)} bytes discarded")
                return
            self.log(f"resync attempt {attempt + 1}: unexpected bytes after the ID pair")
        raise ResyncError(f"the board did not answer {self.attempts} rounds of ID reads with two ID replies "
                          f"and the end mark")

    # SINGLE CALLS
    def write(self, address, value):
        self.execute([write_command(address, value)])[0].value()

    def read(self, address):
        return self.execute([read_command(address)])[0].value()

    def reads(self, addresses):
        return [reply.value() for reply in self.execute([read_command(a) for a in addresses])]

    def writes(self, pairs):
        replies = self.execute([write_command(a, v) for a, v in pairs])
        refused = [r.command for r in replies if not r.ok]
        if refused:
            raise NakError(f"NAK to {len(refused)} of {len(replies)} writes, first {refused[0]!r}")

    def domain_reset(self, mask):
        self.execute([reset_command(mask)])[0].value()

    def time_ns(self):
        return self.transport.now()

    def sleep(self, ns):
        self.transport.sleep(ns)


__all__ = ["ACK", "NAK", "Command", "Reply", "Protocol", "ProtocolError", "NakError", "ReplyTimeout",
           "FramingError", "ResyncError", "TransportError", "write_command", "read_command", "reset_command",
           "records"]
