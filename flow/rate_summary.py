#!/usr/bin/env python3
import argparse
import os
import re
import sys

RATE = re.compile(r"^RATE (\S+) (writes|reads|mixed) into ([AB]): window (\d+\.\d+) Gb/s, "
                  r"end-to-end (\d+\.\d+) Gb/s, (\d+) bytes compared, (\d+) differ$")
POOL = re.compile(r"^POOL (\S+) board ([AB]): all (\d+) memory tags held (\d+\.\d)% of (\d+) core cycles, "
                  r"held with a channel waiting (\d+\.\d)%, no tag for a waiting channel (\d+\.\d)%, "
                  r"most held (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="sim.log of each rate run, in a directory named after its test")
    parser.add_argument("--target", type=float, default=2.9, help="Gb/s that every figure must reach")
    parser.add_argument("--min-bytes", type=int, default=2 << 20, help="bytes each direction must move")
    args = parser.parse_args()

    problems = []
    windows, end_to_ends, sizes = [], [], []
    for path in args.logs:
        # A run with plusargs sits in a directory named test_plusarg, so its lines name the test alone.
        run = os.path.basename(os.path.dirname(os.path.abspath(path)))
        test = run.split("_loop")[0] if run.startswith("loop_") else run
        looped = test.startswith("loop_")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            problems.append(f"{test}: cannot read {path}: {error.strerror}")
            continue

        directions = set()
        boards = set()
        for line in lines:
            if line.startswith("POOL "):
                match = POOL.match(line)
                if not match:
                    problems.append(f"{test}: unparsed line '{line}'")
                    continue
                print(line)
                if match.group(1) != test:
                    problems.append(f"{test}: a POOL line names {match.group(1)}")
                if match.group(2) in boards:
                    problems.append(f"{test}: tag pool of board {match.group(2)} reported twice")
                boards.add(match.group(2))
                continue
            if not line.startswith("RATE "):
                continue
            match = RATE.match(line)
            if not match:
                problems.append(f"{test}: unparsed line '{line}'")
                continue
            name, kind, into, window, end_to_end, size, differ = match.groups()
            window, end_to_end, size, differ = float(window), float(end_to_end), int(size), int(differ)
            print(line)
            if name != test:
                problems.append(f"{test}: a RATE line names {name}")
            if (kind, into) in directions:
                problems.append(f"{test}: {kind} into {into} reported twice")
            directions.add((kind, into))
            windows.append(window)
            end_to_ends.append(end_to_end)
            sizes.append(size)
            if window < args.target or end_to_end < args.target:
                problems.append(f"{test}: {kind} into {into} at {window:.3f} and {end_to_end:.3f} Gb/s "
                                f"against {args.target}")
            if size < args.min_bytes:
                problems.append(f"{test}: {kind} into {into} moved {size} bytes, less than {args.min_bytes}")
            if differ:
                problems.append(f"{test}: {differ} of {size} bytes {kind} into {into} differ")

        # A looped board has one link direction and one tag pool in use.
        if looped:
            if len(directions) != 1:
                problems.append(f"{test}: {len(directions)} directions reported on the loop, one expected")
            if boards != {"A"}:
                problems.append(f"{test}: tag pool of {len(boards)} boards reported on the loop, board A expected")
        else:
            if len(directions) != 2 or len({kind for kind, _ in directions}) != 1:
                problems.append(f"{test}: {len(directions)} directions reported, two of one kind expected")
            if len(boards) != 2:
                problems.append(f"{test}: tag pool of {len(boards)} boards reported, two expected")
        if f"TEST {test} PASSED" not in lines:
            problems.append(f"{test}: no 'TEST {test} PASSED' line")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL rate: {len(problems)} of the checks failed in {len(args.logs)} runs, first: {problems[0]}")
        sys.exit(1)
    print(f"PASS rate: {len(args.logs)} runs, {len(windows)} directions, lowest window {min(windows):.3f} Gb/s, "
          f"lowest end-to-end {min(end_to_ends):.3f} Gb/s, at least {min(sizes)} bytes compared each")


if __name__ == "__main__":
    main()
