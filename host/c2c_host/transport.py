"""Byte transports to one board's USB FIFO.

Every transport carries records of whole commands and gives the time.

- send(commands): one record of 1 to 512 bytes of whole commands
- receive(count, limit_ns): up to count reply bytes, returned once count are
  held or limit_ns of transport time has passed (count 0 waits the limit)
- now(): transport time in ns, sleep(ns)
- backdoor(ram, lane, first, words): direct pattern RAM load, simulation only
- close(status=0, text=""): end the session

SocketTransport(path=None, host=None, port=None) speaks the typed records of
the simulation transport over a Unix socket or TCP. ProgramTransport(command)
starts the bench program and carries plain records on its standard input and
output, with time from time.monotonic_ns. Both frame a record as a 2-byte
little-endian length and the payload.
"""

import shlex
import socket
import struct
import subprocess
import threading
import time

RECORD_MAX = 512
DEFAULT_REPLY_TIMEOUT_NS = {"socket": 2_000_000, "program": 250_000_000}


class TransportError(Exception):
    pass


class Transport:
    kind = "base"
    reply_timeout_ns = 2_000_000

    def send(self, commands):
        raise NotImplementedError

    def receive(self, count, limit_ns):
        raise NotImplementedError

    def now(self):
        raise NotImplementedError

    def sleep(self, ns):
        raise NotImplementedError

    def backdoor(self, ram, lane, first, words):
        raise TransportError("this transport has no backdoor load")

    def close(self, status=0, text=""):
        pass

    def __enter__(self):
        return self

    def __exit__(self, kind, value, trace):
        self.close(0 if kind is None else 1, "" if value is None else str(value))


def _check_record(commands):
    if not 1 <= len(commands) <= RECORD_MAX:
        raise TransportError(f"record of {len(commands)} bytes, 1 to {RECORD_MAX} allowed")


# SIMULATION TRANSPORT
class SocketTransport(Transport):
    """Typed records to the testbench's board socket: C commands, W wait, B backdoor, Q end."""

    kind = "socket"

    def __init__(self, path=None, host=None, port=None, connect_timeout_s=60.0, reply_timeout_ns=None):
        if (path is None) == (host is None):
            raise TransportError("give either a socket path or a TCP host and port")
        self.reply_timeout_ns = reply_timeout_ns or DEFAULT_REPLY_TIMEOUT_NS["socket"]
        self.time_ns = 0
        self.closed = False
        deadline = time.monotonic() + connect_timeout_s

        # the testbench may still be starting, so connecting is retried
        while True:
            try:
                if path is not None:
                    self.sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                    self.sock.connect(path)
                    self.where = path
                else:
                    self.sock = socket.create_connection((host, int(port)))
                    self.sock.setsockopt(socket.IPPROTO_TCP, socket.TCP_NODELAY, 1)
                    self.where = f"{host}:{port}"
                break
            except OSError as error:
                self.sock.close()
                if time.monotonic() > deadline:
                    raise TransportError(f"cannot connect to {path or f'{host}:{port}'}: {error}") from None
                time.sleep(0.2)

    def _put(self, kind, payload=b""):
        body = kind + payload
        try:
            self.sock.sendall(struct.pack("<H", len(body)) + body)
        except OSError as error:
            raise TransportError(f"{self.where}: {error}") from None

    def _exactly(self, size):
        data = bytearray()
        while len(data) < size:
            try:
                chunk = self.sock.recv(size - len(data))
            except OSError as error:
                raise TransportError(f"{self.where}: {error}") from None
            if not chunk:
                raise TransportError(f"{self.where}: the testbench closed the socket")
            data += chunk
        return bytes(data)

    def _get(self):
        (length,) = struct.unpack("<H", self._exactly(2))
        if length < 1:
            raise TransportError(f"{self.where}: empty record from the testbench")
        body = self._exactly(length)
        return body[:1], body[1:]

    def send(self, commands):
        _check_record(commands)
        self._put(b"C", bytes(commands))

    def receive(self, count, limit_ns):
        self._put(b"W", struct.pack("<IQ", count, max(0, int(limit_ns))))
        kind, payload = self._get()
        if kind != b"D" or len(payload) < 8:
            raise TransportError(f"{self.where}: answer {kind!r} of {len(payload)} bytes to a wait")
        (self.time_ns,) = struct.unpack("<Q", payload[:8])
        data = payload[8:]
        if len(data) > count:
            raise TransportError(f"{self.where}: {len(data)} bytes answered to a wait for {count}")
        return data

    def now(self):
        self.receive(0, 0)
        return self.time_ns

    def sleep(self, ns):
        self.receive(0, ns)

    def backdoor(self, ram, lane, first, words):
        payload = struct.pack("<BBH", ram, lane, first) + b"".join(struct.pack("<Q", w) for w in words)
        self._put(b"B", payload)
        kind, text = self._get()
        if kind == b"E":
            raise TransportError(f"backdoor load refused: {text.decode(errors='replace')}")
        if kind != b"A":
            raise TransportError(f"{self.where}: answer {kind!r} to a backdoor load")

    def close(self, status=0, text=""):
        if self.closed:
            return
        self.closed = True
        try:
            self._put(b"Q", bytes([status & 0xFF]) + text.encode()[:400])
        except TransportError:
            pass
        self.sock.close()


# BENCH TRANSPORT
class ProgramTransport(Transport):
    """The bench program on stdin and stdout, in plain records, with real time."""

    kind = "program"

    def __init__(self, command, reply_timeout_ns=None):
        self.reply_timeout_ns = reply_timeout_ns or DEFAULT_REPLY_TIMEOUT_NS["program"]
        arguments = shlex.split(command) if isinstance(command, str) else list(command)
        try:
            self.process = subprocess.Popen(arguments, stdin=subprocess.PIPE, stdout=subprocess.PIPE, bufsize=0)
        except OSError as error:
            raise TransportError(f"cannot start the bench program {arguments[0]}: {error}") from None
        self.held = bytearray()
        self.failure = None
        self.lock = threading.Condition()
        self.reader = threading.Thread(target=self._read, daemon=True)
        self.reader.start()

    def _read(self):
        stream = self.process.stdout
        try:
            while True:
                header = stream.read(2)
                if len(header) < 2:
                    raise TransportError("the bench program closed its output")
                (length,) = struct.unpack("<H", header)
                if not 1 <= length <= RECORD_MAX:
                    raise TransportError(f"the bench program wrote a record of {length} bytes")
                data = b""
                while len(data) < length:
                    chunk = stream.read(length - len(data))
                    if not chunk:
                        raise TransportError("the bench program closed its output inside a record")
                    data += chunk
                with self.lock:
                    self.held += data
                    self.lock.notify_all()
        except (TransportError, OSError) as error:
            with self.lock:
                self.failure = str(error)
                self.lock.notify_all()

    def send(self, commands):
        _check_record(commands)
        try:
            self.process.stdin.write(struct.pack("<H", len(commands)) + bytes(commands))
            self.process.stdin.flush()
        except OSError as error:
            raise TransportError(f"bench program: {error}") from None

    def receive(self, count, limit_ns):
        deadline = time.monotonic_ns() + max(0, int(limit_ns))
        with self.lock:
            while len(self.held) < count:
                if self.failure is not None and len(self.held) < count:
                    break
                left = deadline - time.monotonic_ns()
                if left <= 0:
                    break
                self.lock.wait(left / 1e9)
            if count == 0:
                left = deadline - time.monotonic_ns()
                if left > 0:
                    self.lock.wait(left / 1e9)
            data = bytes(self.held[:count])
            del self.held[:count]
            if not data and self.failure is not None and count:
                raise TransportError(self.failure)
            return data

    def now(self):
        return time.monotonic_ns()

    def sleep(self, ns):
        time.sleep(max(0, ns) / 1e9)

    def close(self, status=0, text=""):
        if self.process.stdin and not self.process.stdin.closed:
            try:
                self.process.stdin.close()
            except OSError:
                pass
        try:
            self.process.wait(timeout=5)
        except subprocess.TimeoutExpired:
            self.process.kill()
            self.process.wait()


def open_transport(socket_path=None, tcp=None, program=None, reply_timeout_ns=None, connect_timeout_s=60.0):
    """One transport from the command-line forms: a socket path, "HOST:PORT" or a program command."""
    given = [x for x in (socket_path, tcp, program) if x]
    if len(given) != 1:
        raise TransportError("give exactly one of a socket path, a TCP address and a bench program")
    if socket_path:
        return SocketTransport(path=socket_path, connect_timeout_s=connect_timeout_s, reply_timeout_ns=reply_timeout_ns)
    if tcp:
        host, _, port = tcp.rpartition(":")
        if not host or not port.isdigit():
            raise TransportError(f"TCP address '{tcp}' is not HOST:PORT")
        return SocketTransport(host=host, port=int(port), connect_timeout_s=connect_timeout_s,
                               reply_timeout_ns=reply_timeout_ns)
    return ProgramTransport(program, reply_timeout_ns=reply_timeout_ns)
