import argparse
import os
import sys
import time
import traceback

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.environ.get("C2C_HOST_FOLDER") or os.path.join(ROOT, "host"))
import c2c_host

MS = 1_000_000
US = 1_000


def options(description, extra=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--socket-a")
    parser.add_argument("--socket-b")
    parser.add_argument("--loop", action="store_true", help="board A is looped to itself")
    parser.add_argument("--fake", action="store_true", help="the host program's stand-in boards, no simulator")
    if extra:
        extra(parser)
    given = parser.parse_args()
    given.plusargs = os.environ.get("HOST_PLUSARGS", "").split()
    if not given.fake and not (given.socket_a and given.socket_b):
        parser.error("give --socket-a and --socket-b, or --fake")
    return given


def plusarg(given, name, default=None):
    """+name gives True, +name=value its value, absent the default."""
    for arg in given.plusargs:
        if arg == f"+{name}":
            return True
        if arg.startswith(f"+{name}="):
            return arg.split("=", 1)[1]
    return default


class Run:
    """Both boards, the checks made on them, and the end of the session.

    Every check prints one PASS or FAIL line with simulated time. The run passes when no check
    failed and at least one passed; a crash, a protocol or board error, or no check at all is a
    failure."""

    def __init__(self, name, given, poll_ns=None, transport=None):
        self.name = name
        self.given = given
        self.passed = 0
        self.failed = 0
        self.started = time.monotonic()
        self.values = 0
        self.errors = 0
        if given.fake:
            from c2c_host import fake
            clock = fake.FakeClock()
            self.fake_boards = [fake.FakeBoard(clock, "A"), fake.FakeBoard(clock, "B")]
            if given.loop:
                fake.loop(self.fake_boards[0])
            else:
                fake.connect(*self.fake_boards)
            transports = [fake.FakeTransport(board) for board in self.fake_boards]
        else:
            make = transport or (lambda path: c2c_host.SocketTransport(path=path))
            transports = [make(given.socket_a), make(given.socket_b)]
        self.a = c2c_host.Board(c2c_host.Protocol(transports[0]), "A", poll_ns)
        self.b = c2c_host.Board(c2c_host.Protocol(transports[1]), "B", poll_ns)

    def now_us(self):
        return self.a.now() / 1000.0

    def check(self, what, ok, detail=""):
        state = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{state} {what}{': ' + detail if detail else ''} (at {self.now_us():.1f} us)", flush=True)
        return ok

    def note(self, text):
        print(f"  {text}", flush=True)

    def finish(self, crash=None):
        if crash is not None:
            self.failed += 1
            print(f"FAIL {self.name} stopped: {type(crash).__name__}: {crash}", flush=True)
            traceback.print_exception(type(crash), crash, crash.__traceback__, file=sys.stdout)
        if self.passed == 0 and self.failed == 0:
            self.failed = 1
            print(f"FAIL {self.name}: no check ran", flush=True)
        status = 0 if self.failed == 0 else 1
        summary = (f"{self.name}: {self.passed} passed, {self.failed} failed, {self.now_us_safe():.1f} us "
                   f"simulated in {time.monotonic() - self.started:.0f} s")
        for board in (self.a, self.b):
            try:
                board.link.transport.close(status, summary)
            except Exception as error:
                print(f"  closing {board.name}: {error}")
        print(summary)
        print(f"{self.passed} passed, {self.failed} failed")
        return status

    def now_us_safe(self):
        try:
            return self.now_us()
        except Exception:
            return float("nan")


def main(name, description, body, extra=None, poll_ns=None, transport=None):
    given = options(description, extra)
    run = Run(name, given, poll_ns, transport)
    try:
        body(run, given)
        crash = None
    except Exception as error:
        crash = error
    sys.exit(run.finish(crash))
