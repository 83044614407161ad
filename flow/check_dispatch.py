#!/usr/bin/env python3
"""Check that every test call in the top-level dispatch chains runs in a fork of its own."""
import argparse
import glob
import re
import sys

DISPATCH = re.compile(r'^\s*(?:else\s+)?if\s*\(\s*\w*name\s*==\s*"(\w+)"\s*\)\s*(.*?)\s*$')
LAST_BRANCH = re.compile(r"^\s*else\s+(.*?)\s*$")
FORKED = re.compile(r"^fork\s+\w+\s*\(.*\)\s*;\s*join$")


def check(path):
    problems = []
    in_chain = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"], 0
    calls = 0
    for number, line in enumerate(lines, 1):
        match = DISPATCH.match(line)
        if match:
            in_chain = True
            calls += 1
            if not FORKED.match(match.group(2)):
                problems.append(f"{path}:{number}: test {match.group(1)} is called outside a fork: {line.strip()}")
            continue
        last = LAST_BRANCH.match(line) if in_chain else None
        if last and last.group(1):
            calls += 1
            if not FORKED.match(last.group(1)):
                problems.append(f"{path}:{number}: last branch is called outside a fork: {line.strip()}")
        in_chain = False
    return problems, calls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    files = args.files or sorted(glob.glob("tests/top/*.svh"))
    if not files:
        print("FAIL dispatch: no test files")
        print("0 passed, 1 failed")
        return 1

    problems = []
    calls = 0
    for path in files:
        found, count = check(path)
        problems += found
        calls += count
    for problem in problems:
        print(f"FAIL dispatch: {problem}")
    if calls == 0:
        print(f"FAIL dispatch: no dispatch line in {len(files)} files")
        problems.append("none")
    else:
        print(f"{calls} dispatch lines in {len(files)} files, {len(problems)} outside a fork")
    print(f"{0 if problems else 1} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
