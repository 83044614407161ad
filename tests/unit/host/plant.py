#!/usr/bin/env python3
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


def read_case(path):
    """A planted fault: the file, the text replaced, its replacement and the text the check must print."""
    case = {"file": None, "replace": None, "with": None, "expect": None, "check": None}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.rstrip("\n").partition(" ")
        if key not in case or case[key] is not None:
            raise ValueError(f"{path}: line '{line.strip()}' is not one of {', '.join(case)} or comes twice")
        case[key] = value
    missing = [key for key, value in case.items() if value is None]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return case


def plant(case, work):
    """A copy of rtl/ and host/ under work with the case's one replacement made."""
    for folder in ("rtl", "host"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder),
                        ignore=shutil.ignore_patterns("__pycache__"))
    target = os.path.join(work, case["file"])
    text = open(target).read()
    if text.count(case["replace"]) != 1:
        raise ValueError(f"'{case['replace']}' occurs {text.count(case['replace'])} times in {case['file']}, "
                         f"once expected")
    open(target, "w").write(text.replace(case["replace"], case["with"]))


if __name__ == "__main__":
    try:
        plant(read_case(sys.argv[1]), sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"cannot plant {sys.argv[1]}: {error}")
        sys.exit(1)
