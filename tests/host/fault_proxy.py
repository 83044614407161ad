import os
import socket
import struct
import threading

import sim_records as rec


class FaultProxy:
    """A relay of simulation records between a host program and one board's socket, which can
    split, cut or hold back what passes, in simulated time.

    Faults are armed one at a time and act on the next record that they fit:
    - split(offset, gap_ns): the next command record is sent as two, with a wait of gap_ns between
      them, so the bridge sees its bytes gap_ns apart;
    - drop_command_byte(offset): one byte of the next command record is lost;
    - drop_reply_byte(offset): one byte of the next reply bytes to pass is lost;
    - hold(hold_ns, span_ns): reply bytes that arrive within span_ns from now reach the program
      hold_ns after they arrived.
    """

    def __init__(self, board_path, listen_path, name="board"):
        self.name = name
        self.listen_path = listen_path
        self.server = rec.listen(listen_path)
        self.board = rec.connect(board_path)
        self.board_stream = rec.RecordStream(self.board)
        self.lock = threading.Lock()
        self.fault = None
        self.now = 0
        self.held = []                 # (release time, byte), for a hold in force
        self.hold_until = None
        self.hold_ns = 0
        self.log = []
        self.error = None
        # not a daemon, so that the program's end record is passed on before the process exits
        self.thread = threading.Thread(target=self.serve)
        self.thread.start()

    # FAULTS
    def arm(self, fault):
        with self.lock:
            self.fault = fault

    def split(self, offset, gap_ns):
        self.arm(("split", offset, gap_ns))

    def drop_command_byte(self, offset):
        self.arm(("drop_command", offset))

    def drop_reply_byte(self, offset):
        self.arm(("drop_reply", offset))

    def hold(self, hold_ns, span_ns):
        with self.lock:
            self.hold_ns = hold_ns
            self.hold_until = self.now + span_ns

    def pending(self):
        with self.lock:
            return self.fault is not None

    # BOARD SIDE
    def board_wait(self, count, limit_ns):
        self.board_stream.write(rec.WAIT, struct.pack("<IQ", count, limit_ns))
        record = self.board_stream.read()
        if record is None or record[0] != rec.DONE:
            raise rec.RecordError(f"{self.name}: no answer to a wait")
        self.now, data = rec.parse_done(record[1])
        return data

    def commands(self, payload):
        fault = self.fault
        if fault and fault[0] == "split" and 0 < fault[1] < len(payload):
            self.fault = None
            self.board_stream.write(rec.COMMANDS, payload[:fault[1]])
            self.keep(self.board_wait(0, fault[2]))
            self.board_stream.write(rec.COMMANDS, payload[fault[1]:])
            self.log.append(f"split {len(payload)} bytes at {fault[1]}, {fault[2] / 1000:g} us apart")
            return
        if fault and fault[0] == "drop_command" and fault[1] < len(payload) and len(payload) > 1:
            self.fault = None
            payload = payload[:fault[1]] + payload[fault[1] + 1:]
            self.log.append(f"lost command byte {fault[1]}")
        self.board_stream.write(rec.COMMANDS, payload)

    def keep(self, data):
        """Reply bytes that came with the proxy's own wait, held for the program."""
        for byte in data:
            self.held.append((self.now, byte))

    def reply_bytes(self, data):
        fault = self.fault
        if data and fault and fault[0] == "drop_reply" and fault[1] < len(data):
            self.fault = None
            self.log.append(f"lost reply byte {fault[1]} of {len(data)}")
            data = data[:fault[1]] + data[fault[1] + 1:]
        return data

    # PROGRAM SIDE
    def wait(self, count, limit_ns):
        """The program's wait, served from the bytes held here and from the board."""
        deadline = self.now + limit_ns
        while True:
            ready = [byte for at, byte in self.held if at <= self.now][:count]
            if len(ready) >= count or self.now >= deadline:
                del self.held[:len(ready)]
                return bytes(ready)
            holding = self.hold_until is not None and self.now < self.hold_until
            if not holding and not self.held:
                data = self.reply_bytes(self.board_wait(count - len(ready), deadline - self.now))
                self.keep(data)
                continue
            # while bytes are held, the board is asked in short steps so that arrival times are known
            step = min(deadline - self.now, 10_000)
            future = [at for at, _ in self.held if at > self.now]
            if future:
                step = max(1, min(step, future[0] - self.now))
            data = self.reply_bytes(self.board_wait(1 << 16, step))
            # a byte is never passed ahead of one that came before it
            release = self.now + (self.hold_ns if holding else 0)
            if self.held:
                release = max(release, self.held[-1][0])
            if data and holding:
                self.log.append(f"held {len(data)} reply bytes {self.hold_ns / 1000:g} us")
            for byte in data:
                self.held.append((release, byte))

    def serve(self):
        try:
            conn, _ = self.server.accept()
            program = rec.RecordStream(conn)
            while True:
                record = program.read()
                if record is None:
                    return
                kind, payload = record
                with self.lock:
                    if kind == rec.COMMANDS:
                        self.commands(payload)
                    elif kind == rec.WAIT:
                        count, limit = rec.parse_wait(payload)
                        data = self.wait(count, limit)
                        program.write(rec.DONE, struct.pack("<Q", self.now) + data)
                    elif kind == rec.BACKDOOR:
                        self.board_stream.write(kind, payload)
                        answer = self.board_stream.read()
                        program.write(*answer)
                    elif kind == rec.END:
                        self.board_stream.write(kind, payload)
                        self.board.close()
                        return
                    else:
                        self.board_stream.write(kind, payload)
        except Exception as error:
            self.error = f"{type(error).__name__}: {error}"
        finally:
            self.server.close()
            if os.path.exists(self.listen_path):
                os.unlink(self.listen_path)
