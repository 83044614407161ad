#!/usr/bin/env python3
import host_common
from host_common import MS, c2c_host

from c2c_host import regmap

REVERSED = [7 - p for p in range(8)]


def generation_advanced(before, after):
    return after is not None and after != before


def body(run, given):
    if not given.loop:
        raise RuntimeError("this test needs the looped board (+loop)")
    a = run.a
    a.wait_link_up(1 * MS)
    status = a.status()
    run.check("A is up on its own loop", status["link"]["link_up"] and status["lane_map"] == REVERSED,
              f"link_up {status['link']['link_up']}, names {status['lane_map']}, generation {status['generation']}")

    # a peer register access over a loop reaches the board's own registers
    a.write("SCRATCH", 0)
    a.peer_write(regmap.address("SCRATCH"), 0x100BAC4)
    run.check("peer write over the loop reaches A's own SCRATCH", a.read("SCRATCH") == 0x100BAC4,
              f"{a.read('SCRATCH'):#010x}")

    # without a reset sent, the judgement must not report one
    before = a.read("GENERATION")
    a.link.sleep(1 * MS)
    idle = a.read("GENERATION")
    run.check("GENERATION judgement reports no reset when none was sent", not generation_advanced(before, idle),
              f"generation {before} then {idle} after 1 ms")

    # the remote reset, polled 1 ms apart as a bench host does
    slow = c2c_host.Board(a.link, "A", 1 * MS)
    start = a.now()
    after = slow.remote_reset(timeout_ns=5 * MS, wait_link=False)
    took = (a.now() - start) / 1000
    run.check("remote reset over the loop judged by GENERATION", generation_advanced(before, after),
              f"generation {before} to {after}, seen {took:.0f} us after the request with 1 ms polls")
    control = a.read("CTL_STATUS")
    run.check("the done bit was cleared by A's own core reset", control & 2 == 0,
              f"CTL_STATUS {control:#x} at the first poll, so a wait for done would not end")
    run.check("A's own core was reset", a.read("SCRATCH") == 0, f"SCRATCH {a.read('SCRATCH'):#010x}")
    a.wait_link_up(1 * MS)
    run.check("the loop relinks with no host action", a.link_up(), f"at {run.now_us():.1f} us")


if __name__ == "__main__":
    host_common.main("host_loop_remote_reset", "a remote reset over the looped board", body)
