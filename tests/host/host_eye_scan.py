#!/usr/bin/env python3
import os
import shutil
import re
import subprocess
import sys
import tempfile

import host_common
from host_common import MS, ROOT, c2c_host

from c2c_host import eyescan

UI_PS = 2500
MIN_WIDTH = 27


def model_eyes():
    """B's eyes as the testbench sets them with +eye_spread: offsets and windows in ps."""
    text = open(os.path.join(ROOT, "tests", "top", "top_eye_common.svh")).read()
    offsets = re.search(r"eye_spread_offsets\s*\[8\]\s*=\s*'\{([^}]*)\}", text)
    window = re.search(r"cable_ab\.set_eye\(p,\s*eye_spread_offsets\[p\],\s*(\d+)\)", text)
    if not offsets or not window:
        raise RuntimeError("the eye spread of the testbench cannot be read from top_eye_common.svh")
    return [int(value) for value in offsets.group(1).split(",")], int(window.group(1))


def fails(offset, window, step_ps, tap):
    position = (offset + tap * step_ps) % UI_PS or UI_PS
    return position > UI_PS - window


def longest_run(passing, first, last):
    best, start = None, None
    for tap in range(first, last + 2):
        ok = tap <= last and passing[tap]
        if ok and start is None:
            start = tap
        if not ok and start is not None:
            if best is None or tap - start > best[1] - best[0] + 1:
                best = (start, tap - 1)
            start = None
    return best


def check_list(path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "calibration.py"), "check", path],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def body(run, given):
    full = bool(host_common.plusarg(given, "eye_full", False))
    # The short window is the narrowest (31 taps) in which lanes get centres, and every lane ends
    # in a passing tap, so the link returns as the program's scan requires.
    first = 0 if full else int(host_common.plusarg(given, "eye_first", 60))
    last = 127 if full else int(host_common.plusarg(given, "eye_last", 90))
    step_ps = int(host_common.plusarg(given, "delayf_step_ps", 25))
    if not host_common.plusarg(given, "eye_spread", False):
        raise RuntimeError("the testbench must be run with +eye_spread")
    offsets, window = model_eyes()
    a, b = run.a, run.b

    # B scans its receive lanes, A sends the patterns; loads by backdoor unless asked through the host
    through_host = bool(host_common.plusarg(given, "pattern_through_host", False))
    result = eyescan.eye_scan(b, a, n=1, first=first, last=last, seed=6200, backdoor=not through_host,
                              log=run.note)
    for line in result.text().splitlines():
        run.note(line)
    run.check("eye scan of B ended", not result.aborted, result.aborted or
              f"{result.voids} void readings, {result.took_ns / 1000:.1f} us")

    # each lane against the model's eye, away from the model's edges, and its centre
    for p in range(8):
        model = [not fails(offsets[p], window, step_ps, t) for t in range(128)]
        near_edge = [t for t in range(first, last + 1)
                     if (t > 0 and model[t - 1] != model[t]) or (t < 127 and model[t + 1] != model[t])]
        wrong = [t for t in range(first, last + 1)
                 if result.read[t] and result.passing[p][t] != model[t] and t not in near_edge]
        expected_run = longest_run(model, first, last)
        if expected_run is None:
            expected = ("closed", None)
        elif expected_run[1] - expected_run[0] + 1 < MIN_WIDTH:
            expected = ("narrow", None)
        else:
            expected = ("centred", (expected_run[0] + expected_run[1]) // 2)
        got = (result.report[p], result.tap[p])
        # a run that ends at a model edge may gain or lose that tap, so the centre may move by one
        centre_ok = got[0] == expected[0] and (expected[1] is None or abs(got[1] - expected[1]) <= 1)
        run.check(f"lane {p} eye against the model", not wrong and centre_ok,
                  f"found failing {result.failing_text(p)}, model run {expected_run}, report {got[0]} tap {got[1]}, "
                  f"expected {expected[0]} {expected[1]}" + (f", {len(wrong)} taps off the model: {wrong[:6]}"
                                                              if wrong else ""))

    # the comparison must fail against eyes a quarter of the UI away from the lane model's
    moved = 0
    for p in range(8):
        shifted = [not fails(offsets[p] + UI_PS // 4, window, step_ps, t) for t in range(128)]
        moved += sum(1 for t in range(first, last + 1) if result.read[t] and result.passing[p][t] != shifted[t])
    run.check("the map comparison fails against eyes moved by a quarter UI", moved > 0,
              f"{moved} taps differ from the moved eyes")

    # the calibration list, and the check of the list on a bad one
    folder = tempfile.mkdtemp(prefix="c2c_eye.")
    path = os.path.join(folder, "board_b.txt")
    taps = result.taps()
    eyescan.write_calibration(path, "board_b", taps, "taps from the host program's eye scan of board B")
    status, text = check_list(path)
    run.check("calibration list passes flow/calibration.py check", status == 0 and text.startswith("PASS"), text)
    run.note(open(path).read().strip().replace("\n", " | "))
    # the release packs an image with this list and reads its taps back
    keep = os.environ.get("C2C_EYE_LIST")
    if keep:
        shutil.copyfile(path, keep)
        run.note(f"calibration list kept as {keep}")
    bad = os.path.join(folder, "board_b_bad.txt")
    with open(bad, "w") as handle:
        handle.write(open(path).read().replace(f"lane 5 {taps[5]}", "lane 5 128"))
    status, text = check_list(bad)
    run.check("a list with tap 128 fails the check", status == 1 and "FAIL" in text, text.splitlines()[0])

    try:
        b.wait_link_up(1 * MS)
        a.wait_link_up(1 * MS)
    except c2c_host.BoardError as error:
        run.note(str(error))
    states = [board.read("LINK_STATUS") for board in (a, b)]
    run.check("the link returns at the chosen taps", all(state & 4 for state in states),
              f"taps {taps}, LINK_STATUS of A {states[0]:#010x}, of B {states[1]:#010x}")


if __name__ == "__main__":
    host_common.main("host_eye_scan", "the host program's eye scan of B against the lane model's eyes", body)
