import re

CLASSES = ["MEM_REQ", "MEM_RSP", "CTL_REQ", "CTL_RSP"]
KINDS = {0x2: "RX block", 0x3: "TX block", 0x8: "state", 0xA: "lost"}
LINE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(.*)$")


def expected_lines(entries):
    """(index, cycles, kind, fields) of each entry as the interface's trace table gives it, header
    halves paired in order per direction and unpaired halves dropped."""
    lines = []
    first_half = {}
    for index, value in entries:
        kind = value >> 60
        cycles = value >> 32 & 0xFFFFFFF
        payload = value & 0xFFFFFFFF
        if kind in (4, 5):
            first_half[kind & 1] = (index, cycles, payload)
        elif kind in (6, 7):
            first = first_half.pop(kind & 1, None)
            if first is not None:
                header = payload << 32 | first[2]
                fields = {"class": CLASSES[header & 3], "tag": header >> 8 & 0xF, "generation": header >> 12 & 0xFF,
                          "upper": header >> 20 & 0xFFF, "word": header >> 32}
                lines.append((first[0], first[1], "RX header" if kind == 6 else "TX header", fields))
        else:
            fields = {}
            if kind in (2, 3):
                fields = {"type": payload & 0xFF, "control": payload >> 8 & 1}
            elif kind == 8:
                fields = {"locked": payload & 0xFF, "qualified": payload >> 8 & 0xFF, "bond": payload >> 16 & 0xFF}
            elif kind == 0xA:
                fields = {"dropped": payload & 0xFFFF}
            lines.append((index, cycles, KINDS.get(kind, f"type {kind:#x}"), fields))
    return lines


def compare(entries, text_lines):
    """Faults of a decode against the raw entries: a line for every entry, in order, with its index,
    timestamp, kind and fields."""
    expected = expected_lines(entries)
    faults = []
    if len(text_lines) != len(expected):
        faults.append(f"{len(text_lines)} decoded lines for {len(expected)} entries and header pairs")
    for (index, cycles, kind, fields), line in zip(expected, text_lines):
        match = LINE.match(line)
        where = f"entry {index}"
        if not match:
            faults.append(f"{where}: line '{line}' has no index and timestamp")
            continue
        if int(match.group(1)) != index or int(match.group(2)) != cycles:
            faults.append(f"{where} at {cycles}: line gives entry {match.group(1)} at {match.group(2)}")
        text = match.group(3)
        if kind == "state":
            if not text.startswith("state") or f"locked {fields['locked']:02x}" not in text or \
                    f"bond {fields['bond']:02x}" not in text:
                faults.append(f"{where}: state line '{text}'")
        elif kind.endswith("block"):
            if not text.startswith(kind):
                faults.append(f"{where}: '{text}' for a {kind}")
        elif kind.endswith("header"):
            wanted = [kind, fields["class"], f"tag {fields['tag']}", f"generation {fields['generation']}"]
            if fields["class"].startswith("MEM"):
                wanted += [f"beats {fields['upper']}", f"address {fields['word']:#010x}"]
            else:
                wanted += [f"register {fields['upper']:#05x}", f"data {fields['word']:#010x}"]
            missing = [word for word in wanted if word not in text]
            if missing:
                faults.append(f"{where}: header line '{text}' lacks {', '.join(missing)}")
        elif kind == "lost":
            if f"lost {fields['dropped']}" not in text:
                faults.append(f"{where}: lost line '{text}'")
        if len(faults) > 8:
            break
    return faults
