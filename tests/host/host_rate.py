#!/usr/bin/env python3
import os
import re

import host_common
from host_common import MS, c2c_host

from c2c_host import regmap

TARGET_GBPS = 2.9
AGREEMENT = 0.01
# the layout of the testbench's rate runs: each channel's range 4 MB from the next, sources from
# 16 MB and destinations from 128 MB
SOURCE, TARGET, CHANNEL_STRIDE = 0x1000000, 0x8000000, 0x400000
SEED_A, SEED_B, SEED_OTHER = 0x0A11CE50, 0x0B0B0B00, 0x0FF0FF00
TESTBENCH_RATE = re.compile(r"^RATE host_socket writes into ([AB]): window ([0-9.]+) Gb/s")


def testbench_log(socket_path):
    """The log of the simulation that serves socket_path: its standard output, found through
    /proc, because the run gives the program only the socket."""
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            arguments = open(f"/proc/{pid}/cmdline", "rb").read().split(b"\0")
        except OSError:
            continue
        if f"+host_socket_a={socket_path}".encode() in arguments:
            return os.readlink(f"/proc/{pid}/fd/1")
    return None


def testbench_rates(path):
    rates = {}
    for line in open(path, errors="replace"):
        match = TESTBENCH_RATE.match(line)
        if match:
            rates[match.group(1)] = float(match.group(2))
    return rates


def body(run, given):
    kilobytes = int(host_common.plusarg(given, "kilobytes", 2048))
    length = kilobytes << 10
    interval_ns = int(host_common.plusarg(given, "sample_us", 0)) * 1000
    if int(host_common.plusarg(given, "host_rate_kb", 0)) != length >> 10:
        raise RuntimeError(f"the testbench must be run with +host_rate_kb={length >> 10}")
    a, b = run.a, run.b
    a.wait_link_up(1 * MS)
    b.wait_link_up(1 * MS)

    # sources filled, destinations filled with another seed first, both engines at once
    quarter = length // 4
    for channel in range(4):
        offset = channel * CHANNEL_STRIDE
        both(run, "fill", [(a, SOURCE + offset, quarter, SEED_A + channel), (b, SOURCE + offset, quarter, SEED_B + channel)])
        both(run, "fill", [(a, TARGET + offset, quarter, SEED_OTHER), (b, TARGET + offset, quarter, SEED_OTHER)])

    # each board writes the other over all four channels at once, and both meters are sampled
    # until every channel is done
    for board in (a, b):
        for channel in range(4):
            board.dma_program(channel, SOURCE + channel * CHANNEL_STRIDE, TARGET + channel * CHANNEL_STRIDE, quarter)
    first = {board.name: board.meter_sample() for board in (a, b)}
    for channel in range(4):
        a.dma_start(channel)
        b.dma_start(channel)
    samples = {"A": [], "B": []}
    began = a.now()
    while True:
        busy = False
        for board in (a, b):
            samples[board.name].append(board.meter_sample())
            for channel in range(4):
                status = board.dma_status(channel)
                if status["error"]:
                    raise RuntimeError(f"DMA channel {channel} of {board.name} ended with an error")
                busy |= bool(status["busy"]) or not status["done"]
        if not busy:
            break
        if a.now() - began > 100 * MS:
            raise RuntimeError("the transfers did not end within 100 ms")
        if interval_ns:
            a.link.sleep(interval_ns)
    took = (a.now() - began) / 1e6
    run.note(f"{kilobytes} KB each way in {took:.3f} ms, {len(samples['A'])} meter samples a board")

    # the window into each board, from its first sample at a quarter to its last before three quarters
    rates = {}
    for board in (a, b):
        moved = [(s.write_bytes - first[board.name].write_bytes, s) for s in samples[board.name]]
        window = [s for done, s in moved if length / 4 <= done <= 3 * length / 4]
        if len(window) < 2:
            raise RuntimeError(f"fewer than two meter samples of {board.name} inside the window")
        rates[board.name] = c2c_host.rate(window[0], window[-1])[0]
        end_to_end = c2c_host.rate(first[board.name], samples[board.name][-1])[0]
        run.note(f"  into {board.name}: window of {len(window)} samples, {rates[board.name]:.3f} Gb/s; "
                 f"first sample to last {end_to_end:.3f} Gb/s")

    words = {"A": 0, "B": 0}
    differ = {"A": 0, "B": 0}
    for channel in range(4):
        offset = channel * CHANNEL_STRIDE
        results = both(run, "check", [(a, TARGET + offset, quarter, SEED_B + channel),
                                      (b, TARGET + offset, quarter, SEED_A + channel)])
        for board, result in zip((a, b), results):
            words[board.name] += result["MEM_WORDS"]
            differ[board.name] += result["MEM_DIFF_BYTES"]
    for name in ("A", "B"):
        run.check(f"{length >> 10} KB into {name}, by {name}'s engine", words[name] == length // 8 and differ[name] == 0,
                  f"{words[name]} words compared, {differ[name]} bytes differ")

    # the agreement rule must refuse a figure 2% off
    run.check("the 1% rule refuses a testbench figure 2% off", not agree(3.0, 3.0 * 1.02), "3.000 against 3.060")

    log = testbench_log(given.socket_a)
    bench = testbench_rates(log) if log else {}
    for name in ("A", "B"):
        host, tb = rates[name], bench.get(name)
        run.note(f"RATE host_rate writes into {name}: host window {host:.3f} Gb/s, testbench window "
                 f"{'none' if tb is None else f'{tb:.3f} Gb/s'}")
        run.check(f"host window into {name} at least {TARGET_GBPS} Gb/s", host >= TARGET_GBPS, f"{host:.3f} Gb/s")
        run.check(f"host window into {name} within 1% of the testbench's", tb is not None and agree(host, tb),
                  "no RATE line of the testbench" if tb is None else f"{host:.3f} against {tb:.3f} Gb/s")


def agree(host, testbench):
    return abs(host - testbench) <= AGREEMENT * testbench


def both(run, operation, jobs):
    """One engine operation on each board at once, each over its range with the pattern's base at
    the range; the counts of each when both are done."""
    for board, address, length, seed in jobs:
        board.link.writes([(regmap.address(name), value) for name, value in
                           (("MEM_ADDR", address), ("MEM_LENGTH", length), ("MEM_SEED", seed), ("MEM_BASE", address),
                            ("MEM_CTRL", regmap.MEM_OPERATIONS[operation]))])
    results = []
    for board, address, length, seed in jobs:
        board.poll_ns = 50_000
        board._poll(f"end of the memory {operation}", [regmap.address("MEM_STATUS")],
                    lambda values: not values[0] & 1 and values[0] & 2, 40 * MS)
        names = ["MEM_STATUS", "MEM_WORDS", "MEM_DIFF_BYTES"]
        result = board.read_many(names)
        if result["MEM_STATUS"] & 4:
            raise RuntimeError(f"memory {operation} on {board.name} ended with status {result['MEM_STATUS']:#x}")
        results.append(result)
    return results


if __name__ == "__main__":
    host_common.main("host_rate", "2 MB each way from the host program alone, rated by the meter", body)
