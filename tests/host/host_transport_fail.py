#!/usr/bin/env python3
import argparse
import os
import sys
import time

from host_transport_smoke import Board


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--socket-a", required=True)
    parser.add_argument("--socket-b", required=True)
    parser.add_argument("--loop", action="store_true")
    args = parser.parse_args()
    plusargs = dict(arg[1:].split("=", 1) for arg in os.environ.get("HOST_PLUSARGS", "").split() if "=" in arg)
    mode = plusargs.get("fail_mode")
    a = Board("A", args.socket_a)
    b = Board("B", args.socket_b)
    print(f"board A ID {a.read(0):08x}, failing by {mode}")

    if mode == "status":
        a.quit(2, "status 2 on purpose")
        b.quit(0, "")
        return 0
    if mode == "exit":
        a.quit(0, "")
        b.quit(0, "")
        return 3
    if mode == "hang":
        while True:
            time.sleep(1)
    if mode == "disconnect":
        a.stream.close()
        b.stream.close()
        return 0
    print(f"unknown +fail_mode={mode}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
