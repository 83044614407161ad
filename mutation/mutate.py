#!/usr/bin/env python3
"""Planted-fault checks: draw faults into the committed table, plant them in copies, run their checks."""
import argparse
import csv
import os
import random
import re
import signal
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "mutation" / "faults.tsv"
FAIL_LINE = re.compile(r"^FAIL\b", re.MULTILINE)
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]

# OPERATORS
# Each operator rewrites one line; it applies when its pattern occurs in the line.
RTL_OPERATORS = {
    "eq_to_ne": (re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    "ne_to_eq": (re.compile(r"!=(?!=)"), "=="),
    "and_to_or": (re.compile(r"&&"), "||"),
    "or_to_and": (re.compile(r"\|\|"), "&&"),
    "one_to_zero": (re.compile(r"1'b1"), "1'b0"),
    "zero_to_one": (re.compile(r"1'b0"), "1'b1"),
    "plus_to_minus": (re.compile(r"(?<=\w|\)) \+ 1'b1|(?<=\w|\)) \+ 1\b"), " - 1"),
    "lt_to_le": (re.compile(r" < (?!=)"), " <= "),
    "inc_to_dec": (re.compile(r"(?<=\w|\)) \+ (?=\d+'d1\b)"), " - "),
}
LPF_OPERATORS = {
    "freq_halve": (re.compile(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([0-9.]+)"), None),
    "iotype_cmos": (re.compile(r"IO_TYPE=LVDS"), "IO_TYPE=LVCMOS25"),
}
FLOW_OPERATORS = {
    "drop_lpf": (re.compile(r"--lpf\s+\S+"), ""),
}


def operators_for(path):
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    if path.endswith(".mk") or path.endswith(".ys"):
        return FLOW_OPERATORS
    return RTL_OPERATORS


def apply_operator(line, operator):
    table = {**RTL_OPERATORS, **LPF_OPERATORS, **FLOW_OPERATORS}
    pattern, replacement = table[operator]
    if operator == "freq_halve":
        return pattern.sub(lambda m: m.group(1) + f"{float(m.group(2)) / 2:g}", line, count=1)
    return pattern.sub(replacement, line, count=1)


def eligible(line):
    text = line.strip()
    return text and not text.startswith("//") and not text.startswith("#") and "localparam" not in text


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def locate(row, root):
    """Find the anchor line; the fault follows its text, so a moved line keeps its fault."""
    path = root / row["file"]
    if not path.exists():
        raise SystemExit(f"fault {row['id']}: file {row['file']} is missing")
    lines = path.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise SystemExit(f"fault {row['id']}: anchor found {len(hits)} times in {row['file']}: {row['anchor']!r}")
    return path, lines, hits[0]


SECTION = re.compile(r"^\s*//\s*([A-Z0-9][A-Z0-9 ,/-]*)\s*$")


def section_lines(text, section):
    """Lines under a capitals section comment, up to the next one; the whole file without a section."""
    if section is None:
        return text
    inside = False
    chosen = []
    for line in text:
        heading = SECTION.match(line)
        if heading:
            inside = heading.group(1).strip() == section
            continue
        if inside:
            chosen.append(line)
    if not chosen:
        raise SystemExit(f"no section {section!r}")
    return chosen


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for spec in args.files:
        name, check = spec.split("=", 1)
        name, _, section = name.partition("@")
        text = (ROOT / name).read_text().splitlines()
        candidates = []
        counts = {}
        for line in text:
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        for line in section_lines(text, section or None):
            if not eligible(line) or counts[line.strip()] != 1 or (name, line.strip()) in taken:
                continue
            for operator, (pattern, _) in operators_for(name).items():
                if pattern.search(line):
                    candidates.append((line.strip(), operator))
        if not candidates:
            raise SystemExit(f"no eligible line in {name}")
        anchor, operator = generator.choice(candidates)
        rows.append({"id": str(next_id), "file": name, "anchor": anchor, "operator": operator,
                     "check": check, "status": "open", "note": ""})
        print(f"drew fault {next_id}: {name}: {operator}: {anchor}")
        next_id += 1
    write_table(rows)


def run_one(row, work, timeout):
    copy = work / f"fault{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
    (copy / "build").mkdir()
    path, lines, index = locate(row, copy)
    mutated = apply_operator(lines[index], row["operator"])
    if mutated == lines[index]:
        raise SystemExit(f"fault {row['id']}: operator {row['operator']} does not apply to its line")
    lines[index] = mutated
    path.write_text("".join(lines))
    start = time.time()
    log = copy / "build" / "check.log"
    # The first FAIL line of the check already shows the fault caught, because every suite
    # ends with a failure count and exit status that include it. The rest of the check is
    # stopped then, so a fault that makes many cases wait for their time limits costs only one.
    with open(log, "w") as handle:
        process = subprocess.Popen(row["check"], shell=True, cwd=copy, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        caught = None
        while caught is None:
            try:
                status = process.wait(timeout=2)
                caught = status != 0
            except subprocess.TimeoutExpired:
                if FAIL_LINE.search(log.read_text(errors="replace")):
                    caught = True
                elif time.time() - start > timeout:
                    # a check that hangs on the fault has not shown that it catches it
                    caught = False
                if caught is not None:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
    return caught, time.time() - start


def run(args):
    rows = read_table()
    if not rows:
        print("0 passed, 1 failed")
        raise SystemExit("no faults in the table")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chosen = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] == "equivalent":
            print(f"fault {row['id']}: listed as equivalent ({row['note']}), not run")
            continue
        chosen.append(row)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: run_one(row, work, args.timeout), chosen))
    killed = survived = 0
    for row, (caught, elapsed) in zip(chosen, outcomes):
        if caught:
            killed += 1
            print(f"PASS fault {row['id']} caught by '{row['check']}' ({elapsed:.0f} s): "
                  f"{row['file']}: {row['operator']}")
        else:
            survived += 1
            print(f"FAIL fault {row['id']} not caught by '{row['check']}' ({elapsed:.0f} s): "
                  f"{row['file']}: {row['operator']}: {row['anchor']}")
    print(f"{killed} passed, {survived} failed")
    return 1 if survived or killed == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("files", nargs="+",
                             help="FILE=CHECK_COMMAND or FILE@SECTION=CHECK_COMMAND, one fault drawn per entry; "
                                  "SECTION names a capitals section comment of the file")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", required=True)
    run_parser.add_argument("--timeout", type=int, default=3600)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
