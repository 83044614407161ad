#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fake_board

LINK_UP = 0xFFFFFF07

# A host test program run against two fake boards instead of the simulation, with the
# plusargs given after it.
with tempfile.TemporaryDirectory() as folder:
    boards = []
    for name in "ab":
        board = fake_board.FakeBoard(os.path.join(folder, name))
        board.registers.update({0x001: 0, 0x002: LINK_UP})
        boards.append(board)
    environment = dict(os.environ, HOST_PLUSARGS=" ".join(sys.argv[2:]))
    status = subprocess.run([sys.executable, sys.argv[1], "--socket-a", os.path.join(folder, "a"),
                             "--socket-b", os.path.join(folder, "b")], env=environment, timeout=600).returncode
    for name, board in zip("AB", boards):
        board.thread.join(5)
        if board.error:
            print(f"FAIL fake board {name}: {board.error}")
            status = status or 1
sys.exit(status)
