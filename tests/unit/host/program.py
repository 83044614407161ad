import importlib
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

# The program under test, reached through its library. Each operation gives an outcome:
# ("value", v) for a read, ("ack", None) for a write or reset, ("nak", None) for a refusal and
# ("error", None) for a lost, short or unreadable reply.


def package(folder=None):
    sys.path.insert(0, folder or os.environ.get("C2C_HOST_FOLDER") or os.path.join(ROOT, "host"))
    try:
        return importlib.import_module("c2c_host")
    finally:
        sys.path.pop(0)


class Host:
    def __init__(self, socket_path):
        self.host = package()
        self.protocol = self.host.protocol
        self.link = self.host.Protocol(self.host.SocketTransport(path=socket_path))

    def outcome(self, action):
        try:
            value = action()
        except self.protocol.NakError:
            return ("nak", None)
        except self.protocol.ProtocolError:
            return ("error", None)
        return ("ack", None) if value is None else ("value", value)

    def read(self, address):
        return self.outcome(lambda: self.link.read(address))

    def write(self, address, value):
        return self.outcome(lambda: self.link.write(address, value))

    def reset(self, mask):
        return self.outcome(lambda: self.link.domain_reset(mask))

    def batch(self, items):
        commands = []
        for op, args in items:
            if op == "read":
                commands.append(self.protocol.read_command(args[0]))
            elif op == "write":
                commands.append(self.protocol.write_command(args[0], args[1]))
            else:
                commands.append(self.protocol.reset_command(args[0]))
        try:
            replies = self.link.execute(commands)
        except self.protocol.ProtocolError:
            return [("error", None)] * len(items)
        return [("nak", None) if not reply.ok else ("value", reply.data) if reply.data is not None
                else ("ack", None) for reply in replies]

    def sleep(self, ns):
        self.link.sleep(ns)

    def close(self):
        self.link.transport.close()


def connect(socket_path):
    return Host(socket_path)


def register_map(folder=None):
    """The program's map as (name, index) -> address, index None for a single register."""
    registers = {}
    for name, entry in package(folder).regmap.REGISTERS.items():
        match = re.fullmatch(r"(.*)_(\d+)", name)
        key = (match.group(1), int(match.group(2))) if match else (name, None)
        registers[key] = entry["address"]
    return registers


def mem_word(seed, base, address, folder=None):
    return package(folder).mem_word(seed, base, address)
