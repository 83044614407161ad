#!/usr/bin/env python3
"""Rate matrix: rate runs over traffic, start offset, skew, lane order and seed, and their summary."""
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rate_summary import POOL, RATE  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TARGET_GBPS = 2.9
KILOBYTES = 512
FRAME_PERIOD_NS = 10800                     # a 4 KB frame with its acknowledge beside it
OFFSETS_NS = [0, FRAME_PERIOD_NS // 3, 2 * FRAME_PERIOD_NS // 3]
SKEWS = [0, 16, 32]
LANE_MAPS = ["76543210", "50361472"]        # the board's reversed cable, and one other order
SEEDS = [1, 2, 3]
TRAFFIC = ["top_rate_write", "top_rate_read", "top_both_read", "top_rate_mixed", "loop_rate"]

# The planted run repeats the first write cell with every response held 12 us at the initiator.
# That is longer than a frame period, so it caps each board at one 4 KB tag return per 12 us.
# It must miss the target, and both pool figures of each board must rise over the clean cell:
# the share of cycles with every tag held and the share with a channel waiting for a tag.
PLANTED_DELAY_NS = 12000
PLANTED_HELD_RISE = 25.0
PLANTED_WAIT_RISE = 4.0
RUN_LIMIT_S = 3600


# PLAN
# Every traffic kind runs the nine pairs of start offset and skew. The lane order and the seed
# are spread over those nine so that each kind meets every level of every factor: the second
# lane order where offset and skew indices have an odd sum, seed (offset + 2 skew + kind) mod 3,
# which meets each offset and each skew once per seed. The looped board reads where
# (offset + skew) mod 3 is 0 and writes elsewhere, which gives its reads every offset, skew
# and lane order.
def plan():
    runs = []
    for kind, traffic in enumerate(TRAFFIC):
        for skew in range(3):
            for offset in range(3):
                lanes = (offset + skew) % 2
                seed = SEEDS[(offset + 2 * skew + kind) % 3]
                test = traffic
                if traffic == "loop_rate":
                    test = "loop_rate_read" if (offset + skew) % 3 == 0 else "loop_rate_write"
                runs.append(make_run(len(runs) + 1, test, OFFSETS_NS[offset], SKEWS[skew], lanes, seed))
    planted = make_run(len(runs) + 1, runs[0]["test"], runs[0]["offset"], runs[0]["skew"], runs[0]["lanes"],
                       runs[0]["seed"], planted_of=runs[0]["id"])
    return runs + [planted]


def make_run(number, test, offset, skew, lanes, seed, planted_of=None):
    args = [f"kilobytes={KILOBYTES}", f"skew_blocks={skew}", "skew_bits_random"]
    if offset:
        args += [f"board_offset_ns={offset}", f"channel_offset_ns={offset}"]
    if lanes:
        args.append(f"lane_map={LANE_MAPS[lanes]}")
    if test.startswith("loop_"):
        args.append("loop")
    if planted_of:
        args.append(f"tag_return_delay_ns={PLANTED_DELAY_NS}")
    spec = "+".join([test] + args)
    return {"id": number, "test": test, "offset": offset, "skew": skew, "lanes": lanes, "seed": seed,
            "spec": spec, "dir": re.sub(r"[+=]", "_", spec), "planted_of": planted_of}


# RUNS
def run_one(run, build):
    out = Path(build) / f"{run['dir']}.out"
    env = dict(os.environ, BUILD=str(build), SKIP_BUILD="1", SEED=str(run["seed"]))
    start = time.time()
    with open(out, "w") as handle:
        process = subprocess.Popen(["bash", str(ROOT / "tests/top/run.sh"), run["spec"]], env=env, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=RUN_LIMIT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"FAIL: killed after {RUN_LIMIT_S} s\n")
    took = int(time.time() - start)
    print(f"run {run['id']} ended after {took} s: {run['spec']}", flush=True)
    return took


# SUMMARY
def judge(run, build):
    """The figures of one run and what is wrong with them."""
    path = Path(build) / run["dir"] / "sim.log"
    looped = run["test"].startswith("loop_")
    result = {"window": {}, "end_to_end": {}, "held": {}, "wait": {}, "problems": []}
    problems = result["problems"]
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        problems.append(f"no log {path}: {error.strerror}")
        return result

    for line in lines:
        if line.startswith("RATE "):
            match = RATE.match(line)
            if not match:
                problems.append(f"unparsed line '{line}'")
                continue
            name, _, into, window, end_to_end, size, differ = match.groups()
            if name != run["test"] or into in result["window"]:
                problems.append(f"unexpected line '{line}'")
                continue
            result["window"][into] = float(window)
            result["end_to_end"][into] = float(end_to_end)
            if float(window) < TARGET_GBPS:
                problems.append(f"window into {into} at {float(window):.3f} Gb/s, under {TARGET_GBPS}")
            if int(size) < KILOBYTES * 1024:
                problems.append(f"{size} bytes into {into}, less than {KILOBYTES * 1024}")
            if int(differ):
                problems.append(f"{differ} bytes into {into} differ")
        elif line.startswith("POOL "):
            match = POOL.match(line)
            if not match:
                problems.append(f"unparsed line '{line}'")
                continue
            if match.group(1) != run["test"] or match.group(2) in result["wait"]:
                problems.append(f"unexpected line '{line}'")
                continue
            result["held"][match.group(2)] = float(match.group(4))
            result["wait"][match.group(2)] = float(match.group(7))

    boards = ["A"] if looped else ["A", "B"]
    for board in boards:
        if board not in result["window"]:
            problems.append(f"no RATE line into {board}")
        if board not in result["wait"]:
            problems.append(f"no POOL line of board {board}")
    if f"TEST {run['test']} PASSED" not in lines:
        problems.append(f"no 'TEST {run['test']} PASSED' line")
    return result


def rate(values, board):
    return f"{values[board]:.3f}" if board in values else "-"


def share(values, board):
    return f"{values[board]:.1f}%" if board in values else "-"


def summary(runs, build, times):
    columns = ["run", "traffic", "offset ns", "skew", "lanes", "seed", "window A", "window B", "end-to-end",
               "pool wait A", "pool wait B", "time s", "result"]
    rows = []
    passed = failed = 0
    notes = []
    failures = []
    judged = {}
    lowest = None
    for run in runs:
        result = judge(run, build)
        judged[run["id"]] = result
        problems = result["problems"]
        if run["planted_of"]:
            # a planted run must miss the target and show the late returns in the pool figure
            clean = judged.get(run["planted_of"], {"held": {}, "wait": {}})
            slow = [p for p in problems if "under" in p]
            held = [result["held"].get(b, 0.0) - clean["held"].get(b, 100.0) for b in ("A", "B")]
            wait = [result["wait"].get(b, 0.0) - clean["wait"].get(b, 100.0) for b in ("A", "B")]
            caught = (bool(slow) and min(held) >= PLANTED_HELD_RISE and min(wait) >= PLANTED_WAIT_RISE)
            verdict = "caught" if caught else "NOT CAUGHT"
            note = (f"run {run['id']}, every response held {PLANTED_DELAY_NS} ns: {verdict}, "
                    f"{'; '.join(slow) or 'no window under the target'}, against run {run['planted_of']} "
                    f"every tag held up {held[0]:.1f} and {held[1]:.1f} points (at least {PLANTED_HELD_RISE:.0f}), "
                    f"pool wait up {wait[0]:.1f} and {wait[1]:.1f} points (at least {PLANTED_WAIT_RISE:.0f})")
            notes.append(note)
            if not caught:
                failures.append(note)
            ok = caught
        else:
            ok = not problems
            for problem in problems:
                notes.append(f"run {run['id']}: {problem}")
                failures.append(notes[-1])
            if result["window"]:
                low = min(result["window"].values())
                lowest = low if lowest is None else min(lowest, low)
        end_to_end = min(result["end_to_end"].values()) if result["end_to_end"] else None
        traffic = run["test"] + (" planted" if run["planted_of"] else "")
        rows.append([str(run["id"]), traffic, str(run["offset"]), str(run["skew"]), LANE_MAPS[run["lanes"]],
                     str(run["seed"]), rate(result["window"], "A"), rate(result["window"], "B"),
                     f"{end_to_end:.3f}" if end_to_end is not None else "-", share(result["wait"], "A"),
                     share(result["wait"], "B"), str(times.get(run["id"], "-")),
                     ("PASS" if ok else "FAIL")])
        passed += ok
        failed += not ok

    widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for note in notes:
        print(f"  {note}")
    if failed:
        print(f"FAIL rate matrix: {failed} of {len(runs)} rows failed, first: {failures[0]}")
    else:
        print(f"PASS rate matrix: {passed} rows, lowest window {lowest:.3f} Gb/s against {TARGET_GBPS}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def selected(runs, chosen):
    if not chosen:
        return runs
    wanted = {int(number) for number in chosen.split(",")}
    return [run for run in runs if run["id"] in wanted]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["plan", "run", "summary"])
    parser.add_argument("--build", help="folder of the tb_top build, whose obj/sim every run shares")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--runs", help="comma-separated run numbers, all by default")
    args = parser.parse_args()
    runs = selected(plan(), args.runs)

    if args.action == "plan":
        for run in runs:
            print(f"{run['id']}\t{run['seed']}\t{run['spec']}")
        return
    if not args.build:
        parser.error("--build is needed")
    build = Path(args.build).resolve()

    times = {}
    if args.action == "run":
        if not (build / "obj" / "sim").exists():
            print(f"FAIL rate matrix: no simulator {build}/obj/sim")
            print(f"0 passed, {len(runs)} failed")
            sys.exit(1)
        # old results go first, so that a run that fails to start is never judged by an earlier one
        for run in runs:
            subprocess.run(["rm", "-rf", str(build / run["dir"]), str(build / f"{run['dir']}.out")], check=True)
        start = time.time()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            took = list(pool.map(lambda run: run_one(run, build), runs))
        times = {run["id"]: seconds for run, seconds in zip(runs, took)}
        print(f"{len(runs)} runs took {int(time.time() - start)} s, {args.jobs} at a time")
    sys.exit(0 if summary(runs, build, times) else 1)


if __name__ == "__main__":
    main()
