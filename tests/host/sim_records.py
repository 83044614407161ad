import socket
import struct

# RECORD TYPES
COMMANDS = 0x43
WAIT = 0x57
DONE = 0x44
BACKDOOR = 0x42
BACKDOOR_OK = 0x41
BACKDOOR_ERROR = 0x45
END = 0x51

MAX_COMMAND_BYTES = 512


class RecordError(Exception):
    pass


def pack(kind, payload=b""):
    body = bytes([kind]) + bytes(payload)
    return struct.pack("<H", len(body)) + body


def pack_wait(count, limit_ns):
    return pack(WAIT, struct.pack("<IQ", count, limit_ns))


def pack_done(time_ns, data):
    return pack(DONE, struct.pack("<Q", time_ns) + bytes(data))


def parse_wait(payload):
    if len(payload) != 12:
        raise RecordError(f"wait record of {len(payload)} bytes, 12 expected")
    return struct.unpack("<IQ", payload)


def parse_done(payload):
    if len(payload) < 8:
        raise RecordError(f"answer of {len(payload)} bytes, at least 8 expected")
    return struct.unpack("<Q", payload[:8])[0], payload[8:]


class RecordStream:
    """Whole records from a stream socket."""

    def __init__(self, sock):
        self.sock = sock
        self.buffer = bytearray()

    def read(self):
        """The next record as (type, payload), or None once the peer has closed."""
        while True:
            if len(self.buffer) >= 2:
                length = self.buffer[0] | self.buffer[1] << 8
                if length == 0:
                    raise RecordError("record of length 0")
                if len(self.buffer) >= 2 + length:
                    record = bytes(self.buffer[2:2 + length])
                    del self.buffer[:2 + length]
                    return record[0], record[1:]
            chunk = self.sock.recv(65536)
            if not chunk:
                if self.buffer:
                    raise RecordError(f"stream closed inside a record ({len(self.buffer)} bytes held)")
                return None
            self.buffer += chunk

    def write(self, kind, payload=b""):
        self.sock.sendall(pack(kind, payload))


def listen(path):
    server = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    server.bind(path)
    server.listen(1)
    return server


def connect(path, timeout_s=60.0):
    sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
    sock.settimeout(timeout_s)
    sock.connect(path)
    sock.settimeout(None)
    return sock
