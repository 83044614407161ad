"""Command line of the host program: c2c-host [connection options] COMMAND [arguments].

main(argv=None) returns the exit status: 0 on success, 1 with one error line
on stderr otherwise. `script FILE` runs one command a line on the same
connections, which a simulation needs because the test ends when the
program sends its end record. A script line that starts with `peer` runs on
the peer board.
"""

import argparse
import contextlib
import io
import shlex
import sys

from . import regmap
from .board import Board, BoardError, rate
from .eyescan import eye_scan, write_calibration
from .protocol import Protocol, ProtocolError
from .trace import decode
from .transport import TransportError, open_transport


def number(text):
    return int(text, 0)


def lanes_mask(text):
    if "," in text or text.isdigit() and len(text) == 1:
        return sum(1 << int(p) for p in text.split(","))
    return int(text, 0)


def register(text):
    try:
        return int(text, 0)
    except ValueError:
        return regmap.address(text.upper())


def commands():
    parser = argparse.ArgumentParser(prog="c2c-host", description="Host program of the chip-to-chip link boards.",
                                     allow_abbrev=False)
    for prefix, who in (("", "the board"), ("peer-", "the peer board (eye scan, peer commands in a script)")):
        parser.add_argument(f"--{prefix}socket", metavar="PATH", help=f"simulation socket of {who}")
        parser.add_argument(f"--{prefix}tcp", metavar="HOST:PORT", help=f"typed records over TCP to {who}")
        parser.add_argument(f"--{prefix}program", metavar="CMD", help=f"bench program of {who}")
    parser.add_argument("--board-name", default="board", help="name of the board, as in its calibration list")
    parser.add_argument("--peer-name", default="peer")
    parser.add_argument("--reply-timeout-ms", type=float, help="reply timeout in transport time")
    parser.add_argument("--poll-us", type=float, help="pause between status polls")
    parser.add_argument("--connect-timeout-s", type=float, default=60.0, help="wait for a simulation socket")
    parser.add_argument("--verbose", action="store_true", help="log resyncs and void readings")
    sub = parser.add_subparsers(dest="command", required=True)

    sub.add_parser("status", help="ID, link, generation, lanes, delay, memory engine and pattern state")
    sub.add_parser("lanes", help="state of each receive lane")
    p = sub.add_parser("wait-link", help="wait until link_up is high")
    p.add_argument("--timeout-ms", type=float, default=1.0)
    p = sub.add_parser("counters", help="link counters, lane counters, or the peer's by snapshot")
    p.add_argument("--lanes", action="store_true")
    p.add_argument("--peer", action="store_true")
    p = sub.add_parser("read", help="register read")
    p.add_argument("register", type=register)
    p = sub.add_parser("write", help="register write")
    p.add_argument("register", type=register)
    p.add_argument("value", type=number)

    for name, text in (("fill", "fill a range with the seeded pattern"), ("check", "check a range against a seed")):
        p = sub.add_parser(name, help=text)
        p.add_argument("address", type=number)
        p.add_argument("length", type=number)
        p.add_argument("seed", type=number)
        p.add_argument("--base", type=number, help="byte address the pattern counts from (the address)")
    p = sub.add_parser("read-word", help="read one 64-bit word of local SDRAM")
    p.add_argument("address", type=number)
    p = sub.add_parser("write-word", help="write one 64-bit word of local SDRAM")
    p.add_argument("address", type=number)
    p.add_argument("value", type=number)
    sub.add_parser("meter", help="one traffic meter sample")
    p = sub.add_parser("rate", help="traffic meter rate over an interval")
    p.add_argument("--interval-us", type=float, default=1000.0)

    p = sub.add_parser("dma", help="program and start a DMA channel, and wait unless --no-wait")
    p.add_argument("channel", type=number)
    p.add_argument("local", type=number)
    p.add_argument("remote", type=number)
    p.add_argument("length", type=number)
    p.add_argument("--read", action="store_true", help="read the remote range into the local one")
    p.add_argument("--no-wait", action="store_true")
    p.add_argument("--timeout-ms", type=float)
    p = sub.add_parser("dma-status")
    p.add_argument("channel", type=number)
    p = sub.add_parser("dma-wait")
    p.add_argument("channel", type=number)
    p.add_argument("--timeout-ms", type=float, default=400.0)

    p = sub.add_parser("peer-read", help="register read of the peer through a control request")
    p.add_argument("register", type=register)
    p = sub.add_parser("peer-write")
    p.add_argument("register", type=register)
    p.add_argument("value", type=number)
    sub.add_parser("peer-lanes", help="the peer's lane counters")
    p = sub.add_parser("reinit", help="re-init our link, or the peer's with --peer")
    p.add_argument("--peer", action="store_true")
    sub.add_parser("remote-reset", help="reset the peer's core, judged by GENERATION advancing")
    p = sub.add_parser("reset", help="pulse domain resets")
    p.add_argument("domains", nargs="+", choices=sorted(regmap.DOMAINS))

    sub.add_parser("delay", help="delay status and shadow taps")
    p = sub.add_parser("delay-load")
    p.add_argument("lanes", type=lanes_mask, help="mask or comma list of lanes")
    p = sub.add_parser("delay-step")
    p.add_argument("lanes", type=lanes_mask)
    p.add_argument("direction", choices=["up", "down"])
    p = sub.add_parser("delay-move", help="step every lane to its tap")
    p.add_argument("taps", type=number, nargs=8)
    p = sub.add_parser("delay-wait", help="wait until delay writes are accepted")
    p.add_argument("--timeout-ms", type=float, default=2.0)

    p = sub.add_parser("pattern-load", help="load the TX or the checker pattern RAMs")
    p.add_argument("ram", choices=["tx", "checker"])
    p.add_argument("--seed", type=number, default=1)
    p.add_argument("--names", type=number, nargs=8, help="TX lane expected on each receive lane (7-p)")
    p.add_argument("--backdoor", action="store_true", help="simulation only: load through the socket")
    p = sub.add_parser("arm", help="set the checker names and arm checkers")
    p.add_argument("--names", type=number, nargs=8)
    p.add_argument("--lanes", type=lanes_mask, default=0xFF)
    sub.add_parser("disarm")
    p = sub.add_parser("pattern", help="pattern mode of our transmit direction")
    p.add_argument("mode", choices=["on", "off"])
    sub.add_parser("checkers", help="state and counters of every checker")
    p = sub.add_parser("wait", help="let time pass")
    p.add_argument("microseconds", type=float)

    p = sub.add_parser("eye-scan", help="eye scan of our receive lanes with the peer sending pattern")
    p.add_argument("--n", type=int, default=1, help="whole periods compared at each tap")
    p.add_argument("--first", type=int, default=0)
    p.add_argument("--last", type=int, default=127)
    p.add_argument("--seed", type=number, default=1)
    p.add_argument("--names", type=number, nargs=8)
    p.add_argument("--backdoor", action="store_true")
    p.add_argument("--list", metavar="PATH", help="write the calibration list here")

    p = sub.add_parser("trace-arm")
    p.add_argument("--sources", default="rx_blocks,tx_blocks,states,headers")
    p.add_argument("--trigger", choices=sorted(regmap.TRACE_TRIGGERS), default="immediate")
    p.add_argument("--post-count", type=number, default=0)
    p.add_argument("--match", type=number, default=0)
    p.add_argument("--mask", type=number, default=0)
    sub.add_parser("trace-stop")
    sub.add_parser("trace-status")
    p = sub.add_parser("trace-read", help="read out and decode a finished capture")
    p.add_argument("--wait-ms", type=float, default=0.0, help="wait this long for done first")
    p.add_argument("--stop", action="store_true", help="stop a capture still armed, then read it")
    p.add_argument("--out", metavar="FILE")

    p = sub.add_parser("script", help="run one command a line on the same connections")
    p.add_argument("file")
    return parser


def flags(values):
    return " ".join(f"{k} {v}" for k, v in values.items())


def run(args, board, peer, out):
    command = args.command
    if command == "status":
        s = board.status()
        out(f"{board.name}: ID {s['id']:#010x}, generation {s['generation']}, {flags(s['link'])}")
        out(f"lane map {s['lane_map']}, delay {flags(s['delay'])}")
        out(f"memory engine {flags(s['memory'])}, pattern {flags(s['pattern'])}")
        for p, lane in enumerate(s["lanes"]):
            out(f"lane {p}: {flags(lane)}")
    elif command == "lanes":
        for p, lane in enumerate(board.lane_states()):
            out(f"lane {p}: {flags(lane)}")
    elif command == "wait-link":
        board.wait_link_up(int(args.timeout_ms * 1e6))
    elif command == "counters":
        if args.lanes:
            lanes = board.peer_lane_counters() if args.peer else board.lane_counters()
            for p, values in lanes.items():
                out(f"lane {p}: {flags(values)}")
        else:
            for name, value in (board.peer_counters() if args.peer else board.counters()).items():
                out(f"{name} {value}")
    elif command == "read":
        out(f"{board.read(args.register):#010x}")
    elif command == "write":
        board.write(args.register, args.value)
    elif command == "fill":
        words = board.mem_fill(args.address, args.length, args.seed, args.base)
        out(f"filled {words} words from {args.address:#x} with seed {args.seed:#x}")
    elif command == "check":
        r = board.mem_check(args.address, args.length, args.seed, args.base)
        text = f"checked {r['words']} words from {args.address:#x}: {r['differ']} bytes differ"
        if r["first_address"] is not None:
            text += f", first at {r['first_address']:#x} with XOR {r['first_xor']:#018x}"
        out(text)
        if r["differ"] or r["words"] != args.length // 8:
            raise BoardError(text)
    elif command == "read-word":
        out(f"{board.mem_read_word(args.address):#018x}")
    elif command == "write-word":
        board.mem_write_word(args.address, args.value)
    elif command == "meter":
        out(repr(board.meter_sample()))
    elif command == "rate":
        first = board.meter_sample()
        board.link.sleep(int(args.interval_us * 1000))
        second = board.meter_sample()
        write, read = rate(first, second)
        out(f"write {write:.3f} Gb/s, read {read:.3f} Gb/s over {second.cycles - first.cycles} core cycles")
    elif command == "dma":
        timeout = args.timeout_ms and int(args.timeout_ms * 1e6)
        if args.no_wait:
            board.dma_program(args.channel, args.local, args.remote, args.length, args.read)
            board.dma_start(args.channel, args.read)
        else:
            r = board.dma(args.channel, args.local, args.remote, args.length, args.read, timeout)
            window = "none" if r["window_gbps"] is None else f"{r['window_gbps']:.3f} Gb/s"
            out(f"DMA {'read' if args.read else 'write'} of {r['bytes']} bytes done: window {window} "
                f"({r['samples']} samples), end-to-end at least {r['end_to_end_gbps']:.3f} Gb/s")
    elif command == "dma-status":
        out(flags(board.dma_status(args.channel)))
    elif command == "dma-wait":
        board.dma_wait(args.channel, int(args.timeout_ms * 1e6))
    elif command == "peer-read":
        out(f"{board.peer_read(args.register):#010x}")
    elif command == "peer-write":
        board.peer_write(args.register, args.value)
    elif command == "peer-lanes":
        for p, values in board.peer_lane_counters().items():
            out(f"lane {p}: {flags(values)}")
    elif command == "reinit":
        generation = board.peer_reinit() if args.peer else board.reinit()
        out(f"link up again, generation {generation}")
    elif command == "remote-reset":
        out(f"generation {board.remote_reset()}, link up again")
    elif command == "reset":
        board.domain_reset(args.domains)
    elif command == "delay":
        status, taps, valid = board.delay_read()
        out(f"{flags(status)}, taps {' '.join('-' if t is None else str(t) for t in taps)}")
    elif command == "delay-load":
        board.delay_load(args.lanes)
    elif command == "delay-step":
        refused = board.delay_step(args.lanes, args.direction == "up")
        if refused:
            raise BoardError(f"step {args.direction} refused on lanes {refused:#04x}")
    elif command == "delay-move":
        board.delay_move_to(args.taps)
    elif command == "delay-wait":
        board.delay_wait_ready(int(args.timeout_ms * 1e6))
    elif command == "pattern-load":
        board.load_session(args.seed, tx=args.ram == "tx", names=args.names, backdoor=args.backdoor)
    elif command == "arm":
        board.arm_checkers(args.names, args.lanes)
    elif command == "disarm":
        board.disarm_checkers()
    elif command == "pattern":
        if args.mode == "on":
            board.pattern_mode(True)
        else:
            board.pattern_stop()
    elif command == "checkers":
        for p, values in board.checkers_read().items():
            out(f"lane {p}: {flags(values)}")
    elif command == "wait":
        board.link.sleep(int(args.microseconds * 1000))
    elif command == "eye-scan":
        if peer is None:
            raise BoardError("the eye scan needs the peer's connection (--peer-socket, --peer-tcp or --peer-program)")
        result = eye_scan(board, peer, n=args.n, first=args.first, last=args.last, seed=args.seed,
                          names=args.names, backdoor=args.backdoor, log=out if args.verbose else None)
        out(result.text())
        taps = result.taps()
        if args.list:
            comment = (f"Eye scan of {board.name} with {peer.name} sending pattern: taps {args.first} to "
                       f"{args.last}, N = {args.n}.\nReports: {' '.join(result.report)}")
            write_calibration(args.list, board.name, taps, comment)
            out(f"calibration list {args.list}: taps {' '.join(map(str, taps))}")
    elif command == "trace-arm":
        board.trace_arm([s.strip() for s in args.sources.split(",") if s.strip()], args.trigger, args.post_count,
                        args.match, args.mask)
    elif command == "trace-stop":
        board.trace_stop()
    elif command == "trace-status":
        out(flags(board.trace_status()))
    elif command == "trace-read":
        if args.wait_ms:
            try:
                board.trace_wait_done(int(args.wait_ms * 1e6))
            except BoardError:
                if not args.stop:
                    raise
        if args.stop and board.trace_status()["armed"]:
            board.trace_stop()
            out("capture stopped before its post count was reached")
        lines = decode(board.trace_read())
        if args.out:
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            out(f"{len(lines)} trace lines in {args.out}")
        else:
            for line in lines:
                out(line)


def run_script(parser, path, board, peer, out):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number_, raw in enumerate(lines, 1):
        words = shlex.split(raw, comments=True)
        if not words:
            continue
        target = board
        if words[0] == "peer":
            if peer is None:
                raise BoardError(f"{path}:{number_}: no peer connection")
            target, words = peer, words[1:]
        if words[0] == "script":
            raise BoardError(f"{path}:{number_}: scripts do not nest")
        # argparse reports to stderr and exits, so its message is caught and given as the one error line
        errors = io.StringIO()
        try:
            with contextlib.redirect_stderr(errors):
                args = parser.parse_args(words)
        except SystemExit:
            reason = errors.getvalue().strip().splitlines()[-1:] or [""]
            raise BoardError(f"{path}:{number_}: cannot parse '{raw.strip()}': {reason[0]}") from None
        args.verbose = False
        try:
            run(args, target, board if target is peer else peer, out)
        except (BoardError, ProtocolError, TransportError, ValueError, KeyError, OSError) as error:
            raise BoardError(f"{path}:{number_}: {error}") from None


def main(argv=None):
    parser = commands()
    args = parser.parse_args(argv)
    transports = []
    status = 1
    message = ""

    def out(text):
        print(text, flush=True)

    try:
        timeout = args.reply_timeout_ms and int(args.reply_timeout_ms * 1e6)
        poll = None if args.poll_us is None else int(args.poll_us * 1000)
        log = (lambda text: print(text, file=sys.stderr)) if args.verbose else None
        transport = open_transport(args.socket, args.tcp, args.program, timeout, args.connect_timeout_s)
        transports.append(transport)
        board = Board(Protocol(transport, log=log), args.board_name, poll)
        peer = None
        if args.peer_socket or args.peer_tcp or args.peer_program:
            peer_transport = open_transport(args.peer_socket, args.peer_tcp, args.peer_program, timeout,
                                            args.connect_timeout_s)
            transports.append(peer_transport)
            peer = Board(Protocol(peer_transport, log=log), args.peer_name, poll)
        if args.command == "script":
            run_script(parser, args.file, board, peer, out)
        else:
            run(args, board, peer, out)
        status = 0
    except (BoardError, ProtocolError, TransportError, ValueError, KeyError, OSError) as error:
        message = str(error).replace("\n", " ") or type(error).__name__
        print(f"c2c-host: error: {message}", file=sys.stderr)
    finally:
        for transport in transports:
            transport.close(status, message)
    return status
