#!/usr/bin/env python3
import argparse
import glob
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/top/files.f")
    parser.add_argument("--without", action="append", default=[], help="drop files under this folder")
    parser.add_argument("--keep", action="append", default=[], help="keep this file all the same")
    args = parser.parse_args()
    seen = []
    with open(args.list) as handle:
        for line in handle:
            pattern = line.split("#", 1)[0].strip()
            if not pattern:
                continue
            matches = sorted(glob.glob(pattern, recursive=True))
            if not matches:
                sys.exit(f"tb_sources: nothing matches {pattern}")
            seen += [path for path in matches if path not in seen]
    print(" ".join(path for path in seen
                   if path in args.keep or not any(path.startswith(folder) for folder in args.without)))


if __name__ == "__main__":
    main()
