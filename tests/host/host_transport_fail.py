#!/usr/bin/env python3
import os
import sys
import time

from host_transport_smoke import connect


def main():
    a, b, _ = connect()
    plusargs = dict(arg[1:].split("=", 1) for arg in os.environ.get("HOST_PLUSARGS", "").split() if "=" in arg)
    mode = plusargs.get("fail_mode")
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
