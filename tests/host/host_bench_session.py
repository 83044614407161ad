#!/usr/bin/env python3
import host_common
from host_common import MS, US, c2c_host
import trace_check

from c2c_host import regmap

KB = 1024
LENGTH = 64 * KB
SOURCE_A, TARGET_B = 0x0010000, 0x0200000
SOURCE_B, TARGET_A = 0x0020000, 0x0300000
LAST_4K = 0x10000000 - 4 * KB
SEED_A, SEED_B, SEED_OTHER = 0x1A2B3C4D, 0x55AA0F0F, 0x0BADC0DE
REVERSED = [7 - p for p in range(8)]


# LINK, STATUS AND COUNTERS
def status_and_counters(run):
    for board in (run.a, run.b):
        board.wait_link_up(1 * MS)
        status = board.status()
        run.check(f"{board.name} status", status["id"] == regmap.ID_VALUE and status["link"]["link_up"] and
                  status["link"]["lanes_in_bond"] == 0xFF,
                  f"ID {status['id']:#010x}, link_up {status['link']['link_up']}, lanes in bond "
                  f"{status['link']['lanes_in_bond']:#04x}, generation {status['generation']}")
        run.check(f"{board.name} lane map", status["lane_map"] == REVERSED,
                  f"names {status['lane_map']} on receive lanes 0 to 7, the reversed cable gives {REVERSED}")
        counters = board.counters()
        run.check(f"{board.name} counters", counters["bond_ups"] >= 1 and counters["malformed_frames"] == 0 and
                  counters["ecc_uncorrectable"] == 0,
                  ", ".join(f"{name} {value}" for name, value in counters.items() if value))
        lanes = board.lane_counters()
        run.check(f"{board.name} lane counters", all(not lanes[p]["stale"] and lanes[p]["blocks"] > 0 for p in lanes),
                  "blocks " + " ".join(str(lanes[p]["blocks"]) for p in lanes))


# MEMORY AND DMA
def text(value):
    return "none" if value is None else f"{value:#x}"


def check_range(run, board, address, length, seed, what):
    result = board.mem_check(address, length, seed, base=address)
    return run.check(what, result["words"] == length // 8 and result["differ"] == 0,
                     f"{result['words']} words compared, {result['differ']} bytes differ")


def memory_and_dma(run):
    a, b = run.a, run.b
    a.mem_fill(SOURCE_A, LENGTH, SEED_A)
    b.mem_fill(SOURCE_B, LENGTH, SEED_B)
    b.mem_fill(TARGET_B, LENGTH, SEED_OTHER)
    a.mem_fill(TARGET_A, LENGTH, SEED_OTHER)
    b.mem_fill(LAST_4K, 4 * KB, SEED_OTHER)

    # a destination that no transfer reached must differ
    result = b.mem_check(TARGET_B, 4 * KB, SEED_A, base=TARGET_B)
    run.check("the check reports a destination before its DMA", result["differ"] > 2 * KB,
              f"{result['differ']} of the first {4 * KB} bytes differ, first at {text(result['first_address'])}")

    # B writes A while A writes B; the meter of A gives the rate of its own transfer
    b.dma_program(1, SOURCE_B, TARGET_A, LENGTH)
    b.dma_start(1)
    moved = a.dma(0, SOURCE_A, TARGET_B, LENGTH)
    b.dma_wait(1, 5 * MS)
    window = moved["window_gbps"]
    run.note(f"RATE host_bench_session writes into B: window "
             f"{'none' if window is None else f'{window:.3f} Gb/s'} over {moved['samples']} samples, "
             f"end-to-end {moved['end_to_end_gbps']:.3f} Gb/s, {LENGTH} bytes")
    run.check("meter rate of the 64 KB write", window is not None and 0 < window < 3.2,
              f"window {window} Gb/s, end-to-end {moved['end_to_end_gbps']:.3f} Gb/s")
    check_range(run, b, TARGET_B, LENGTH, SEED_A, "64 KB from A at B, by B's engine")
    check_range(run, a, TARGET_A, LENGTH, SEED_B, "64 KB from B at A, by A's engine")

    # a read of B into A, and a write at the last 4 KB of 256 MB
    a.mem_fill(TARGET_A, 16 * KB, SEED_OTHER)
    a.dma(2, TARGET_A, SOURCE_B, 16 * KB, read=True)
    check_range(run, a, TARGET_A, 16 * KB, SEED_B, "16 KB read of B into A")
    # the last 4 KB are written over the end of a go refused for its length, without a STATUS clear
    a.write("LENGTH", 12, 3)
    a.write("CTRL", 1, 3)
    status = a.dma_status(3)
    run.check("a go with LENGTH 12 ends with done and error", status["done"] and status["error"] and
              not status["busy"], f"STATUS busy {status['busy']} done {status['done']} error {status['error']}")
    a.dma(3, SOURCE_A, LAST_4K, 4 * KB)
    check_range(run, b, LAST_4K, 4 * KB, SEED_A, "4 KB from A at the last 4 KB of B's 256 MB")

    # one inverted byte is found once, at its word
    word_address = TARGET_B + 0x1238
    word = b.mem_read_word(word_address)
    expected = c2c_host.mem_word(SEED_A, TARGET_B, word_address)
    run.check("word read through the engine", word == expected, f"{word:#018x}, pattern {expected:#018x}")
    b.mem_write_word(word_address, word ^ 0xFF << 16)
    result = b.mem_check(TARGET_B, 8 * KB, SEED_A, base=TARGET_B)
    run.check("one inverted byte is reported once at its word", result["differ"] == 1 and
              result["first_address"] == word_address and result["first_xor"] == 0xFF << 16,
              f"{result['differ']} bytes differ in the first 8 KB, first word {text(result['first_address'])} "
              f"(inverted {word_address:#x}), XOR {text(result['first_xor'])}")
    b.mem_write_word(word_address, word)


# CONTROL REQUESTS
def control_requests(run):
    a, b = run.a, run.b
    a.peer_write(regmap.address("SCRATCH"), 0x5CA7C4ED)
    run.check("peer write of B's SCRATCH", b.read("SCRATCH") == 0x5CA7C4ED, f"{b.read('SCRATCH'):#010x}")
    value = b.peer_read(regmap.address("ID"))
    run.check("peer read of A's ID", value == regmap.ID_VALUE, f"{value:#010x}")
    peer = a.peer_counters()
    run.check("B's counters by snapshot", peer["bond_ups"] >= 1, f"bond ups {peer['bond_ups']}")

    # polls 1 ms apart, as a bench host makes them
    slow = c2c_host.Board(a.link, "A", 1 * MS)
    before = a.read("GENERATION")
    start = a.now()
    after = slow.remote_reset(timeout_ns=5 * MS)
    run.check("remote reset of B judged by A's GENERATION", after != before,
              f"generation {before} to {after} in {(a.now() - start) / 1000:.0f} us with 1 ms polls")
    b.wait_link_up(1 * MS)
    run.check("B's core was reset", b.read("SCRATCH") == 0, f"SCRATCH {b.read('SCRATCH'):#010x}")


# PATTERN SESSION, A TO B
def pattern_session(run, through_host):
    a, b = run.a, run.b
    seed = 0x600D
    before = {board.name: board.counters() for board in (a, b)}
    a.load_session(seed, tx=True, backdoor=not through_host)
    b.load_session(seed, tx=False, names=REVERSED, backdoor=True)

    # a wrong word in the checker RAM of receive lane 3 must show as differences on that lane alone
    wrong = c2c_host.lane_pattern(seed, REVERSED[3])[100] ^ 0x01
    b.pattern_load(True, 3, [wrong], first=100, backdoor=True)
    b.arm_checkers(REVERSED)
    a.pattern_mode(True)
    start = b.checkers_read()
    b._poll("five periods on every lane", [regmap.address("CHECK_PERIODS", p) for p in range(8)],
            lambda values: all(values[p] - start[p]["periods"] >= 5 for p in range(8)), 1 * MS)
    a.pattern_stop()
    counts = b.checkers_read()
    b.disarm_checkers()
    for p in range(8):
        c = counts[p]
        if p == 3:
            ok = c["differ"] >= 1 and c["first_index"] == 100 and c["first_xor"] == 0x01
        else:
            ok = c["differ"] == 0 and c["first_index"] is None
        ok = ok and c["periods"] >= 5 and c["missing"] == 0 and c["misrouted"] == 0 and c["bytes"] >= 4 * 63 * 8
        run.check(f"pattern A to B, receive lane {p}{' (wrong word planted)' if p == 3 else ''}", ok,
                  f"{c['periods']} periods, {c['bytes']} bytes compared, {c['differ']} differ, {c['missing']} "
                  f"missing, {c['misrouted']} misrouted, first index {c['first_index']}")
    for board in (a, b):
        board.wait_link_up(1 * MS)
        after = board.counters()
        run.check(f"{board.name}'s malformed and dropped frames over the session",
                  after["malformed_frames"] == before[board.name]["malformed_frames"] and
                  after["dropped_frames"] == before[board.name]["dropped_frames"],
                  f"malformed {after['malformed_frames']}, dropped {after['dropped_frames']}")


# TRACE
def read_raw(run, board, status):
    """The entries again, with plain register reads of the trace registers."""
    pointer = status["write_pointer"]
    indices = list(range(pointer)) if not status["wrapped"] else [(pointer + k) % 8192 for k in range(8192)]
    if not indices:
        return []
    protocol = c2c_host.protocol
    commands = [protocol.write_command(regmap.address("TRACE_READ_ADDR"), indices[0])]
    for _ in indices:
        commands += [protocol.read_command(regmap.address("TRACE_READ_LO")),
                     protocol.read_command(regmap.address("TRACE_READ_HI"))]
    values = [reply.value() for reply in board.link.execute(commands)]
    return [(index, values[1 + 2 * k] | values[2 + 2 * k] << 32) for k, index in enumerate(indices)]


def capture(run, what, arm, act):
    from c2c_host import trace as decoder
    a = run.a
    arm()
    act()
    try:
        a.trace_wait_done(500 * US)
    except c2c_host.BoardError:
        a.trace_stop()
    status = a.trace_status()
    entries = a.trace_read()
    lines = decoder.decode(entries)
    run.note(f"trace of A, {what}: {len(entries)} entries, triggered {status['triggered']} at entry "
             f"{status['trigger_index']}, {len(lines)} decoded lines")
    for line in lines[:10]:
        run.note(f"  {line}")
    raw = read_raw(run, a, status)
    run.check(f"trace {what}: entries read twice agree", raw == entries and len(raw) > 0, f"{len(raw)} entries")
    faults = trace_check.compare(raw, lines)
    run.check(f"trace {what}: decode against the raw entries", not faults and len(lines) > 0, "; ".join(faults[:4]))
    return raw, lines


def trace(run):
    a = run.a
    # every source, triggered at once, 32 entries. Block entries come only from frames, so peer
    # reads make them.
    raw, lines = capture(run, "of every source", lambda: a.trace_arm(trigger="immediate", post_count=32),
                         lambda: [a.peer_read(regmap.address("ID")) for _ in range(6)])
    kinds = {line.split()[2] + " " + line.split()[3] for line in lines if len(line.split()) > 3}
    run.check("trace of every source holds RX and TX blocks and a state", {"RX block", "TX block"} <= kinds and
              any(" state " in line for line in lines), ", ".join(sorted(kinds)))

    # states and headers, triggered by A's own control request (class CTL_REQ in bits [1:0])
    raw, lines = capture(run, "of a peer read", lambda: a.trace_arm(sources=("states", "headers"), trigger="header",
                                                                     post_count=4, match=0x2, mask=0x3),
                         lambda: a.peer_read(regmap.address("GENERATION")))
    headers = [line for line in lines if "TX header CTL_REQ" in line and "register 0x004" in line]
    run.check("the trace holds A's peer read of GENERATION", len(headers) >= 1, headers[0] if headers else "none")

    # the comparison must fail on entries that differ from those decoded
    bad = list(raw)
    index, value = bad[0]
    bad[0] = (index, value ^ 1 << 40)
    faults = trace_check.compare(bad, lines)
    run.check("trace decode comparison fails on a changed timestamp", bool(faults), "; ".join(faults[:1]))


def body(run, given):
    through_host = bool(host_common.plusarg(given, "pattern_through_host", False))
    parts = str(host_common.plusarg(given, "bench_parts", "status,memory,control,pattern,trace")).split(",")
    steps = {"status": status_and_counters, "memory": memory_and_dma, "control": control_requests,
             "pattern": lambda run: pattern_session(run, through_host), "trace": trace}
    for part in parts:
        steps[part](run)


if __name__ == "__main__":
    host_common.main("host_bench_session", "the host program's bench session on the two-board simulation", body)
