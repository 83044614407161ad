#!/usr/bin/env python3
import argparse
import socket
import struct
import sys
import time

ACK = 0x06
BOARD_ID = 0xC2C00100
LINK_STATUS = 0x002
PATTERN_CTRL = 0x200
CHECK_CTRL = 0x201
CHECK_NAMES = 0x202
PATTERN_WORDS = 504


def check_register(lane, offset):
    return 0x280 + 16 * lane + offset


class TransportError(Exception):
    pass


class Board:
    def __init__(self, name, path):
        self.name = name
        self.stream = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        deadline = time.monotonic() + 60
        while True:
            try:
                self.stream.connect(path)
                break
            except (FileNotFoundError, ConnectionRefusedError):
                if time.monotonic() > deadline:
                    raise TransportError(f"board {name}: no testbench on {path}")
                time.sleep(0.2)

    # RECORDS
    def send(self, kind, payload=b""):
        body = kind + payload
        self.stream.sendall(struct.pack("<H", len(body)) + body)

    def receive_exactly(self, count):
        data = b""
        while len(data) < count:
            chunk = self.stream.recv(count - len(data))
            if not chunk:
                raise TransportError(f"board {self.name}: the testbench closed the socket")
            data += chunk
        return data

    def answer(self):
        (length,) = struct.unpack("<H", self.receive_exactly(2))
        return self.receive_exactly(length)

    def wait(self, count, limit_ns):
        self.send(b"W", struct.pack("<IQ", count, limit_ns))
        reply = self.answer()
        if reply[:1] != b"D" or len(reply) < 9:
            raise TransportError(f"board {self.name}: answer {reply[:1]!r} to a wait")
        (now,) = struct.unpack("<Q", reply[1:9])
        return now, reply[9:]

    def backdoor(self, ram, lane, first, words):
        self.send(b"B", struct.pack("<BBH", ram, lane, first) + b"".join(struct.pack("<Q", w) for w in words))
        reply = self.answer()
        if reply[:1] != b"A":
            raise TransportError(f"board {self.name}: backdoor load refused: {reply[1:].decode(errors='replace')}")

    def quit(self, status, text):
        self.send(b"Q", bytes([status]) + text.encode())
        self.stream.close()

    # HOST PROTOCOL
    def read(self, address):
        self.send(b"C", bytes([0x52, address & 0xFF, address >> 8]))
        _, reply = self.wait(5, 100_000)
        if len(reply) != 5 or reply[0] != ACK:
            raise TransportError(f"board {self.name}: read of {address:04x} answered {reply.hex()}")
        return int.from_bytes(reply[1:], "little")

    def write(self, address, value):
        self.send(b"C", bytes([0x57, address & 0xFF, address >> 8]) + value.to_bytes(4, "little"))
        _, reply = self.wait(1, 100_000)
        if reply != bytes([ACK]):
            raise TransportError(f"board {self.name}: write of {address:04x} answered {reply.hex()}")


def expect(condition, text):
    if not condition:
        raise TransportError(text)


def smoke(a, b, loop):
    for board in (a, b):
        value = board.read(0x000)
        expect(value == BOARD_ID, f"board {board.name} ID {value:08x}")
        print(f"board {board.name} ID {value:08x}")

    start, _ = a.wait(0, 0)
    end, _ = a.wait(0, 10_000)
    expect(end - start == 10_000, f"a wait of 10 us took {end - start} ns")
    print(f"waited 10 us: {start} ns to {end} ns")

    # the link both ways, or on the loop A alone
    sender, receiver = (a, a) if loop else (a, b)
    while True:
        now, _ = a.wait(0, 5_000)
        if all(board.read(LINK_STATUS) & 4 for board in {sender, receiver}):
            break
        expect(now < 2_000_000, "link not up after 2 ms")
    print(f"link up at {now} ns")

    # one word loaded by backdoor into the checker of receive lane 7, which the reversed cable
    # joins to TX lane 0, and shown by the checker as the first difference
    word_index = 100
    word = 0x0123456789ABCDEF
    zeros = [0] * PATTERN_WORDS
    sender.backdoor(0, 0, 0, zeros)
    receiver.backdoor(1, 7, 0, zeros)
    receiver.backdoor(1, 7, word_index, [word])
    names = sum((7 - p) << (3 * p) for p in range(8))
    receiver.write(CHECK_NAMES, names)
    receiver.write(CHECK_CTRL, 1 << 7)
    # a period carries 63 words of each lane, so every word of the RAM passes within 9 periods
    sender.write(PATTERN_CTRL, 1)
    sender.wait(0, 110_000)
    sender.write(PATTERN_CTRL, 0)
    while sender.read(PATTERN_CTRL) & 0xFF03:
        sender.wait(0, 2_000)
    counts = [receiver.read(check_register(7, offset)) for offset in range(10)]
    periods, index = counts[6], counts[7]
    xor = counts[8] | counts[9] << 32
    print(f"checker of lane 7 on board {receiver.name}: {periods} periods, {counts[1]} bytes, {counts[3]} differ,"
          f" {counts[4]} missing, {counts[5]} misrouted, first index {index:08x}, XOR {xor:016x}")
    expect(periods >= 9, f"{periods} periods checked")
    expect(index == 0x80000000 | word_index, f"first difference at {index:08x}, loaded at word {word_index}")
    expect(xor == word, f"first XOR {xor:016x}, loaded {word:016x}")


def connect():
    parser = argparse.ArgumentParser()
    parser.add_argument("--socket-a", required=True)
    parser.add_argument("--socket-b", required=True)
    parser.add_argument("--loop", action="store_true")
    args = parser.parse_args()
    return Board("A", args.socket_a), Board("B", args.socket_b), args.loop


def main():
    a, b, loop = connect()
    try:
        smoke(a, b, loop)
    except TransportError as error:
        print(f"FAIL: {error}")
        for board in (a, b):
            try:
                board.quit(1, str(error))
            except OSError:
                pass
        return 1
    for board in (a, b):
        board.quit(0, "transport smoke passed")
    print("PASS host transport smoke")
    return 0


if __name__ == "__main__":
    sys.exit(main())
