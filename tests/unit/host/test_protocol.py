#!/usr/bin/env python3
import argparse
import glob
import os
import sys
import tempfile
import threading

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
import fake_board
import program


class CaseError(Exception):
    pass


def number(text):
    return int(text, 0)


def hex_bytes(words):
    if words == ["none"]:
        return None
    return bytes(int(word, 16) for word in words)


# CASE FILES
# A case is a list of calls. Each call names a library operation, and may give the bytes the
# program must send for it, replies that replace the board's own, bytes that reach the program
# later (from the call's start, or stray ones from the program's first ID read after it), the
# outcome, and a silence that the program must keep before reading ID again.
def parse_case(path):
    registers = {}
    refused = set()
    calls = []
    call = None
    for number_of_line, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, args = words[0], words[1:]
        where = f"{os.path.basename(path)}:{number_of_line}"
        try:
            if key == "register":
                registers[number(args[0])] = number(args[1])
            elif key == "refused":
                refused.add(number(args[0]))
            elif key == "call":
                call = {"op": args[0], "args": [number(a) for a in args[1:]], "items": [], "send": None,
                        "answers": [], "late": [], "stray": [], "results": [], "silence": None,
                        "where": where}
                calls.append(call)
            elif call is None:
                raise CaseError(f"{where}: {key} before any call")
            elif key == "item":
                call["items"].append((args[0], [number(a) for a in args[1:]]))
            elif key == "repeat":
                count = number(args[0])
                call["items"].extend([(args[1], [number(a) for a in args[2:]])] * count)
            elif key == "send":
                call["send"] = (call["send"] or b"") + hex_bytes(args)
            elif key == "answer":
                call["answers"].append(hex_bytes(args))
            elif key == "late":
                call["late"].append((number(args[0]) * 1000, hex_bytes(args[1:])))
            elif key == "stray":
                call["stray"].append((number(args[0]) * 1000, hex_bytes(args[1:])))
            elif key == "result":
                call["results"].extend(args)
            elif key == "silence":
                call["silence"] = number(args[0]) * 1000
            else:
                raise CaseError(f"{where}: unknown line {key}")
        except (IndexError, ValueError) as error:
            raise CaseError(f"{where}: cannot read '{line.strip()}': {error}")
    if not calls:
        raise CaseError(f"{path}: no call")
    return registers, refused, calls


def outcome_text(outcome):
    kind, value = outcome
    return f"{value:#010x}" if kind == "value" else kind


def matches(expected, outcome):
    if "|" in expected:
        return any(matches(choice, outcome) for choice in expected.split("|"))
    kind, value = outcome
    if expected in ("ack", "nak", "error"):
        return kind == expected
    return kind == "value" and value == number(expected)


# CHECKS OF THE STREAM
def check_records(board):
    faults = []
    for entry in board.log:
        if entry[0] != "C":
            continue
        payload = entry[2]
        if not 1 <= len(payload) <= 512:
            faults.append(f"command record of {len(payload)} bytes")
        position = 0
        while position < len(payload):
            size = fake_board.COMMAND_BYTES.get(payload[position])
            if size is None:
                faults.append(f"record byte {position} ({payload[position]:#04x}) starts no command")
                break
            if position + size > len(payload):
                faults.append(f"record of {len(payload)} bytes ends inside a command at byte {position}")
                break
            position += size
    return faults


def sent_during(board, first, last):
    return b"".join(entry[2] for entry in board.log[first:last] if entry[0] == "C")


def check_resync(board, call):
    """Every round of ID reads after the call starts at least the silence after the record before
    it, and the first round has at least two ID reads before any other command."""
    records = [entry for entry in board.log[call["first"]:] if entry[0] == "C"]
    id_read = bytes([0x52, 0x00, 0x00])
    rounds = [index for index, entry in enumerate(records)
              if index > 0 and entry[2].startswith(id_read) and not records[index - 1][2].startswith(id_read)]
    if not rounds:
        return [f"{call['where']}: no ID read after the lost count"]
    faults = []
    for index in rounds:
        gap = records[index][1] - records[index - 1][1]
        if gap < call["silence"]:
            faults.append(f"{call['where']}: ID reads {gap / 1000:.1f} us after the record before, "
                          f"{call['silence'] / 1000:.0f} us needed")
    commands = [command for at, command in board.commands if at >= records[rounds[0]][1]]
    id_reads = 0
    for command in commands:
        if command != id_read:
            break
        id_reads += 1
    if id_reads < 2:
        faults.append(f"{call['where']}: {id_reads} ID reads before the next command, at least 2 expected")
    return faults


def run_call(host, board, call):
    op, args = call["op"], call["args"]
    if op == "read":
        return [host.read(args[0])]
    if op == "write":
        return [host.write(args[0], args[1])]
    if op == "reset":
        return [host.reset(args[0])]
    if op == "sleep":
        host.sleep(args[0] * 1000)
        return []
    if op == "batch":
        return host.batch(call["items"])
    raise CaseError(f"{call['where']}: unknown operation {op}")


def run_case(path):
    registers, refused, calls = parse_case(path)
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        socket_path = os.path.join(folder, "board.sock")
        board = fake_board.FakeBoard(socket_path)
        board.registers.update(registers)
        board.refused |= refused
        host = program.connect(socket_path)
        counts = {"values": 0, "errors": 0}
        for call in calls:
            first = len(board.log)
            board.script(call["answers"])
            start = board.now
            for delay, data in call["late"]:
                board.inject(delay, data, start)
            board.on_id_read(call["stray"])
            try:
                outcomes = run_call(host, board, call)
            except Exception as error:
                faults.append(f"{call['where']}: {call['op']} raised {type(error).__name__}: {error}")
                break
            last = len(board.log)
            if call["send"] is not None:
                sent = sent_during(board, first, last)
                if not sent.startswith(call["send"]):
                    faults.append(f"{call['where']}: sent {sent.hex(' ')}, expected {call['send'].hex(' ')} first")
            expected = call["results"]
            if len(expected) == 1 and len(outcomes) > 1:
                expected = expected * len(outcomes)
            if len(expected) != len(outcomes):
                faults.append(f"{call['where']}: {len(outcomes)} outcomes, {len(expected)} expected")
            for index, (want, got) in enumerate(zip(expected, outcomes)):
                if got[0] == "value":
                    counts["values"] += 1
                elif got[0] != "ack":
                    counts["errors"] += 1
                if not matches(want, got):
                    faults.append(f"{call['where']}: outcome {index} is {outcome_text(got)}, expected {want}")
            call["first"] = first
        host.close()
        board.thread.join(5)
        for call in calls:
            if call["silence"] is not None and "first" in call:
                faults += check_resync(board, call)
        faults += check_records(board)
        if board.error:
            faults.append(f"board: {board.error}")
        commands = len(board.commands)
    return faults, commands, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()
    cases = options.cases or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "host", "protocol_*.txt")))
    if not cases:
        print("FAIL protocol: no case")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            faults, commands, counts = run_case(path)
        except (CaseError, OSError) as error:
            faults, commands, counts = [str(error)], 0, {"values": 0, "errors": 0}
        if faults:
            failed += 1
            print(f"FAIL {name}: " + "; ".join(faults[:6]))
        else:
            passed += 1
            print(f"PASS {name}: {commands} commands, {counts['values']} values, {counts['errors']} errors")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
