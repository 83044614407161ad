import os
import sys
import threading

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "host"))
import sim_records as rec

BYTE_LIMIT_NS = 136_500     # the bridge drops a command whose next byte is later than this
COMMAND_NS = 1_500          # one command through the bridge and the register bus
ID_ADDRESS = 0x000
ID_VALUE = 0xC2C0_0100
ACK = 0x06
NAK = 0x15
COMMAND_BYTES = {0x57: 7, 0x52: 3, 0x58: 2}


class FakeBoard:
    """A board's host bridge behind the simulation socket, on simulated time.

    Registers answer from a table. A script can replace the reply of the next commands and put
    stray bytes into the reply stream at a given time, as a lost or held reply would."""

    def __init__(self, path):
        self.path = path
        self.server = rec.listen(path)
        self.registers = {ID_ADDRESS: ID_VALUE}
        self.refused = set()
        self.now = 0
        self.replies = []            # (time, byte), in time order
        self.busy_until = 0
        self.pending = bytearray()
        self.last_byte = 0
        self.answers = []            # scripted replies of the next commands, bytes or None
        self.stray = []              # (delay, bytes) that follow the next ID read
        self.log = []                # ("C", time, payload) and ("D", time, asked, got)
        self.commands = []           # (time, command bytes)
        self.ended = None
        self.error = None
        self.lock = threading.Lock()
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    # SCRIPT
    def script(self, answers):
        with self.lock:
            self.answers.extend(answers)

    def on_id_read(self, stray):
        with self.lock:
            self.stray = list(stray)

    def inject(self, delay_ns, data, start=None):
        with self.lock:
            at = (self.now if start is None else start) + delay_ns
            self.deliver(at, data)

    def deliver(self, at, data):
        for byte in data:
            self.replies.append((at, byte))
        self.replies.sort(key=lambda item: item[0])

    # BRIDGE
    def respond(self, command):
        if self.answers:
            return self.answers.pop(0)
        kind = command[0]
        if kind == 0x58:
            return bytes([ACK])
        address = command[1] | command[2] << 8
        board = address >> 8 == 0x80 or address >> 8 == 0x81
        valid = (address <= 0xFFF or board) and address not in self.refused
        if kind == 0x52:
            if not valid or address not in self.registers:
                return bytes([NAK, 0, 0, 0, 0])
            return bytes([ACK]) + self.registers[address].to_bytes(4, "little")
        if not valid:
            return bytes([NAK])
        self.registers[address] = int.from_bytes(command[3:7], "little")
        return bytes([ACK])

    def take_commands(self, payload):
        for byte in payload:
            if self.pending and self.now - self.last_byte > BYTE_LIMIT_NS:
                self.pending = bytearray()
            self.last_byte = self.now
            if not self.pending and byte not in COMMAND_BYTES:
                continue
            self.pending.append(byte)
            if len(self.pending) == COMMAND_BYTES[self.pending[0]]:
                command = bytes(self.pending)
                self.pending = bytearray()
                self.commands.append((self.now, command))
                if self.stray and command == bytes([0x52, 0, 0]):
                    for delay, data in self.stray:
                        self.deliver(self.now + delay, data)
                    self.stray = []
                start = max(self.now, self.busy_until)
                self.busy_until = start + COMMAND_NS
                reply = self.respond(command)
                if reply:
                    self.deliver(self.busy_until, reply)

    def wait(self, count, limit):
        if count == 0:
            self.now += limit
        elif len(self.replies) < count or self.replies[count - 1][0] > self.now:
            due = self.replies[count - 1][0] if len(self.replies) >= count else None
            end = self.now + limit
            self.now = max(self.now, min(end, due) if due is not None else end)
        ready = [byte for at, byte in self.replies if at <= self.now][:count]
        del self.replies[:len(ready)]
        return bytes(ready)

    def serve(self):
        try:
            conn, _ = self.server.accept()
            stream = rec.RecordStream(conn)
            while True:
                record = stream.read()
                if record is None:
                    if self.ended is None:
                        self.error = "program disconnected without an end record"
                    return
                kind, payload = record
                with self.lock:
                    if kind == rec.COMMANDS:
                        self.log.append(("C", self.now, payload))
                        if not 1 <= len(payload) <= rec.MAX_COMMAND_BYTES:
                            self.error = f"command record of {len(payload)} bytes"
                        self.take_commands(payload)
                    elif kind == rec.WAIT:
                        count, limit = rec.parse_wait(payload)
                        got = self.wait(count, limit)
                        self.log.append(("D", self.now, count, got))
                        stream.write(rec.DONE, self.now.to_bytes(8, "little") + got)
                    elif kind == rec.END:
                        self.ended = payload
                    else:
                        self.error = f"record type {kind:#04x} not expected here"
        except Exception as error:
            self.error = f"{type(error).__name__}: {error}"
        finally:
            self.server.close()
