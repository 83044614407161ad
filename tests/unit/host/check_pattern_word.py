#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import program

SEEDS = [0x00000000, 0x00000001, 0xFFFFFFFF, 0x80000000, 0x6A09E667, 0x12345678, 6100, 6200, 61]
BYTE_BASES = [0x0000000, 0x0000008, 0x0010000, 0x1000000, 0x8000000, 0xFFFF000, 0xFFFFFF8]


def vectors():
    """(seed, base, address) in bytes: edges, addresses below their base, and random ones."""
    picks = random.Random(1303)
    cases = []
    for seed in SEEDS:
        for base in BYTE_BASES:
            for address in (base, base + 8, base - 8, 0x0000000, 0xFFFFFF8, 0x00FFFF8, base ^ 0x8000000):
                cases.append((seed, base, address % (1 << 28)))
    for _ in range(2000):
        cases.append((picks.getrandbits(32), picks.getrandbits(25) << 3, picks.getrandbits(25) << 3))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--work", default=None)
    options = parser.parse_args()
    package = os.path.join(options.root, "rtl", "board", "c2c_board_pkg.sv")
    cases = vectors()
    with tempfile.TemporaryDirectory(dir=options.work) as work:
        vector_file = os.path.join(work, "vectors.txt")
        word_file = os.path.join(work, "words.txt")
        with open(vector_file, "w") as out:
            for seed, base, address in cases:
                out.write(f"{seed:08x} {base >> 3:07x} {address >> 3:07x}\n")
        binary = os.path.join(work, "tb.vvp")
        build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "tb_pattern_word", package,
                                os.path.join(HERE, "tb_pattern_word.sv")], capture_output=True, text=True)
        if build.returncode:
            print(build.stdout + build.stderr)
            print("FAIL pattern word: the board package does not build in iverilog")
            return 1
        run = subprocess.run(["vvp", "-n", binary, f"+vectors={vector_file}", f"+words={word_file}"],
                             capture_output=True, text=True, timeout=300)
        lines = open(word_file).read().split("\n") if os.path.exists(word_file) else []
        lines = [line for line in lines if line.strip()]
        if run.returncode or len(lines) != len(cases):
            print(run.stdout + run.stderr)
            print(f"FAIL pattern word: the RTL gave {len(lines)} words for {len(cases)} vectors")
            return 1
    try:
        ours = lambda seed, base, address: program.mem_word(seed, base, address, os.path.join(options.root, "host"))
        ours(0, 0, 0)
    except Exception as error:
        print(f"FAIL pattern word: the program's copy cannot be called: {type(error).__name__}: {error}")
        return 1
    differ = []
    for (seed, base, address), line in zip(cases, lines):
        rtl = int(line.split()[3], 16)
        mine = ours(seed, base, address)
        if rtl != mine:
            differ.append(f"seed {seed:#010x} base {base:#09x} address {address:#09x}: RTL {rtl:016x}, "
                          f"program {mine:016x}")
    for text in differ[:5]:
        print(f"FAIL pattern word: {text}")
    if differ:
        print(f"FAIL pattern word: {len(differ)} of {len(cases)} words differ")
        return 1
    print(f"PASS pattern word: {len(cases)} words of the program equal c2c_mem_pattern_word "
          f"({len(SEEDS)} edge seeds, {len(BYTE_BASES)} edge bases, 2000 random)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
