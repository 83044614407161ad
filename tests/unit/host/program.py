import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "host"))

# The program under test, reached through its library. Each operation gives an outcome:
# ("value", v) for a read, ("ack", None) for a write or reset, ("nak", None) for a refusal and
# ("error", None) for a lost, short or unreadable reply.


class Host:
    def __init__(self, socket_path):
        import c2c_host.protocol as protocol
        import c2c_host.transport as transport
        self.protocol = protocol
        self.link = protocol.Link(transport.SocketTransport(socket_path))

    def outcome(self, action):
        try:
            value = action()
        except self.protocol.Nak:
            return ("nak", None)
        except self.protocol.ProtocolError:
            return ("error", None)
        return ("ack", None) if value is None else ("value", value)

    def read(self, address):
        return self.outcome(lambda: self.link.read(address))

    def write(self, address, value):
        return self.outcome(lambda: self.link.write(address, value))

    def reset(self, mask):
        return self.outcome(lambda: self.link.reset(mask))

    def batch(self, items):
        commands = []
        for op, args in items:
            if op == "read":
                commands.append((bytes([0x52, args[0] & 0xFF, args[0] >> 8]), 5))
            elif op == "write":
                commands.append((bytes([0x57, args[0] & 0xFF, args[0] >> 8]) + args[1].to_bytes(4, "little"), 1))
            else:
                commands.append((bytes([0x58, args[0]]), 1))
        try:
            results = self.link.run(commands)
        except self.protocol.ProtocolError:
            return [("error", None)] * len(items)
        return [("nak", None) if isinstance(r, self.protocol.Nak) else ("ack", None) if r is None else ("value", r)
                for r in results]

    def close(self):
        self.link.close()


def connect(socket_path):
    return Host(socket_path)
