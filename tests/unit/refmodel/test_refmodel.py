#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import tempfile
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'refmodel'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'refmodel')
MODEL = os.path.join(ROOT, 'refmodel', 'c2c_ref.py')

import c2c_ref as ref  # noqa: E402


def case_lines(name):
    with open(os.path.join(CASES, name)) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith('#')]


def case_fields(name):
    return {words[0]: words[1] for words in case_lines(name)}


def scrambler_vector_mismatches(name):
    """Scramble the vector's payload from reset and list the differences."""
    fields = case_fields(name)
    scrambler = ref.LaneScrambler()
    got = ref.block_payload(scrambler.block(ref.data_block(int(fields['payload'], 16))))
    want = int(fields['scrambled'], 16)
    return [] if got == want else ['scrambled %016x, vector says %016x' % (got, want)]


def random_frames(rng, count):
    frames = []
    for _ in range(count):
        kind = rng.randrange(10)
        gen = rng.randrange(256)
        if kind == 0:
            length = rng.randint(1, 64)
            frames.append((ref.make_header(0, 0, rng.randrange(8), gen, 0, length,
                                           rng.randrange(1 << 25) * 8),
                           [rng.getrandbits(64) for _ in range(length)]))
        elif kind == 1:
            frames.append((ref.make_header(0, 1, rng.randrange(8), gen, 0, rng.randint(1, 512),
                                           rng.randrange(1 << 25) * 8), []))
        elif kind == 2:
            frames.append((ref.make_header(1, 0, rng.randrange(8), gen, rng.randrange(3),
                                           rng.randint(1, 512), rng.randrange(1 << 25) * 8), []))
        elif kind == 3:
            length = rng.randint(1, 40)
            frames.append((ref.make_header(1, 1, rng.randrange(8), gen, 0, length, 0x40),
                           [rng.getrandbits(64) for _ in range(length)]))
        elif kind == 4:
            frames.append((ref.make_header(1, 1, rng.randrange(8), gen, 1, 300, 0x80), []))
        else:
            cls, cmd = rng.choice([(2, 0), (2, 1), (2, 2), (2, 3), (2, 4), (3, 0), (3, 1), (3, 3)])
            frames.append((ref.make_header(cls, cmd, 8, gen, 0, rng.randrange(4096),
                                           rng.getrandbits(32)), []))
    return frames


def link_from_frames(frames, permutation, skew_bits, rows=None, lead=150, mutate=None,
                     idle_rows=0):
    blocks = [ref.idle_block(1)] * (8 * idle_rows)
    blocks += [b for hdr, beats in frames for b in ref.encode_frame(hdr, beats)]
    rows = rows or (len(blocks) // 8 + 2) * 64 // 63 + 128
    tx = ref.tx_lane_bits(ref.tx_rows(blocks, rows))
    if mutate:
        tx = mutate(tx)
    return ref.LinkDecode(ref.wire_lanes(tx, permutation, skew_bits, lead))


def frames_of(link):
    return [(f.hdr, f.beats) for f in link.parser.frames]


# BLOCK CODING

def test_marker_by_hand():
    fields = case_fields('marker_name5_seq3_bond1.txt')
    blk = ref.marker_block(int(fields['name']), int(fields['seq']), int(fields['bond']), 0)
    assert ref.block_to_bits(blk)[:2] == fields['wire_header']
    assert ref.block_payload(blk) == int(fields['payload'], 16), '%016x' % ref.block_payload(blk)
    assert ref.classify(blk) == ('MARKER', (5, 3, 1))


def test_marker_validity():
    good = ref.marker_block(2, 6, 0, 0)
    assert ref.marker_fields(good) == (2, 6, 0)
    for bit in range(2, 66):
        assert ref.marker_fields(good ^ (1 << bit)) is None, bit
    assert ref.marker_fields(good ^ 3) is None
    assert ref.classify(good ^ 1)[0] == 'BADSYNC'


def test_idle_by_hand():
    for words in case_lines('idle_blocks.txt'):
        blk = ref.idle_block(int(words[1]))
        assert ref.block_payload(blk) == int(words[3], 16)
        assert ref.classify(blk) == ('IDLE', int(words[1]))
    bad = ref.ctrl_block(ref.TYPE_IDLE, 0b11)
    assert ref.classify(bad)[0] == 'BADCTRL'
    assert ref.classify(ref.ctrl_block(0x55, 0))[0] == 'BADCTRL'
    assert ref.classify(ref.ctrl_block(ref.TYPE_START, 1 << 40))[0] == 'BADCTRL'


def test_abort_by_hand():
    fields = case_fields('abort_block.txt')
    blk = ref.abort_block()
    assert ref.block_to_bits(blk)[:2] == fields['wire_header']
    assert ref.block_payload(blk) == int(fields['payload'], 16), '%016x' % ref.block_payload(blk)
    assert ref.classify(blk) == ('ABORT', None)
    assert ref.classify(ref.end_block()) == ('END', None)


def test_line_error_never_swaps_end_and_abort():
    # one wire bit error reaches the descrambled payload at bits n, n+39 and n+58
    for blk in (ref.end_block(), ref.abort_block()):
        for n in range(64):
            flipped = blk
            for bit in (n, n + 39, n + 58):
                if bit < 64:
                    flipped ^= 1 << (bit + 2)
            assert ref.classify(flipped)[0] == 'BADCTRL', (ref.classify(blk), n)


def test_sync_header_wire_order():
    assert ref.block_to_bits(ref.data_block(0))[:2] == '01'
    assert ref.block_to_bits(ref.start_block())[:2] == '10'
    assert ref.block_to_bits(ref.data_block(1))[2] == '1'


def test_headers_by_hand():
    for words in case_lines('headers.txt'):
        cls = ref.CLASSES.index(words[0])
        cmd = [c for (k, c), n in ref.COMMANDS.items() if k == cls and n == words[1]][0]
        hdr = ref.make_header(cls, cmd, int(words[3]), int(words[4], 16),
                              ref.STATUSES.index(words[2]), int(words[5], 0), int(words[6], 16))
        assert hdr == int(words[7], 16), '%s %s: %016x' % (words[0], words[1], hdr)
        fields = ref.Frame(hdr, [], 0, 0).fields()
        assert fields['cls'] == words[0] and fields['cmd'] == words[1]


# SCRAMBLER

def test_scrambler_zero_block_by_hand():
    assert scrambler_vector_mismatches('scrambler_zero_block.txt') == []


def test_scrambler_wrong_vector_is_caught():
    mismatches = scrambler_vector_mismatches('scrambler_zero_block_wrong.txt')
    assert len(mismatches) == 1, mismatches


def test_scrambler_stream_generated():
    scrambler = ref.LaneScrambler()
    descrambler = ref.LaneDescrambler()
    for words in case_lines('scrambler_stream.txt'):
        plain = ref.data_block(int(words[1], 16))
        wire = scrambler.block(plain)
        assert ref.block_payload(wire) == int(words[2], 16), words
        assert descrambler.block(wire) == plain


def test_descrambler_self_synchronizes():
    rng = random.Random(5)
    scrambler = ref.LaneScrambler()
    plain = [ref.data_block(rng.getrandbits(64)) for _ in range(6)]
    wire = [scrambler.block(b) for b in plain]
    descrambler = ref.LaneDescrambler(history=rng.getrandbits(58))
    out = [descrambler.block(b) for b in wire]
    assert out[0] != plain[0]
    assert out[1:] == plain[1:]


# STRIPING AND DESKEW

def test_rows_and_markers():
    blocks = [ref.data_block(i) for i in range(1000)]
    rows = ref.tx_rows(blocks, 200)
    assert all(len(r) == 8 for r in rows)
    for number, row in enumerate(rows):
        kinds = [ref.classify(b)[0] for b in row]
        if number % 64 == 0:
            assert [ref.classify(b)[1] for b in row] == [(k, (number // 64) & 7, 1)
                                                         for k in range(8)]
        else:
            assert 'MARKER' not in kinds
    flat = [b for r in rows for b in r if ref.classify(b)[0] == 'DATA']
    assert flat == blocks
    assert ref.classify(rows[199][7]) == ('IDLE', 1)


def generated_capture_failures(name):
    link = ref.LinkDecode(ref.read_capture(os.path.join(CASES, name + '.txt')))
    with tempfile.TemporaryDirectory() as tmp:
        out = os.path.join(tmp, 'frames.txt')
        with open(out, 'w') as handle:
            handle.write('\n'.join(link.report_lines()) + '\n')
        return ref.check(out, os.path.join(CASES, name + '.expect'))


def test_generated_reversed_capture():
    failures = generated_capture_failures('capture_reversed')
    assert failures == [], failures


def test_generated_abort_capture():
    failures = generated_capture_failures('capture_abort')
    assert failures == [], failures


def test_check_catches_wrong_data():
    link = ref.LinkDecode(ref.read_capture(os.path.join(CASES, 'capture_reversed.txt')))
    with tempfile.TemporaryDirectory() as tmp:
        out = os.path.join(tmp, 'frames.txt')
        with open(out, 'w') as handle:
            handle.write('\n'.join(link.report_lines()) + '\n')
        expect = os.path.join(tmp, 'bad.expect')
        with open(os.path.join(CASES, 'capture_reversed.expect')) as handle:
            text = handle.read()
        position = text.index('data=') + 5
        flipped = '0' if text[position] != '0' else '1'
        with open(expect, 'w') as handle:
            handle.write(text[:position] + flipped + text[position + 1:])
        failures = ref.check(out, expect)
    assert len(failures) == 1, failures


def test_permutations_and_skews():
    rng = random.Random(1234)
    perms = [list(range(8)), [7 - i for i in range(8)]]
    while len(perms) < 10:
        p = list(range(8))
        rng.shuffle(p)
        perms.append(p)
    for perm in perms:
        frames = random_frames(rng, 12)
        skew = [rng.randint(0, 32) * 66 + rng.randrange(66) for _ in range(8)]
        link = link_from_frames(frames, perm, skew)
        assert frames_of(link) == frames, perm
        assert len(link.epochs) == 1
        assert link.epochs[0].names == perm
        assert link.epochs[0].restart
        base = min(skew)
        assert link.epochs[0].skew_bits == [s - base for s in skew]
        assert link.parser.malformed == [] and link.errors == []


def test_full_skew_range_edges():
    frames = random_frames(random.Random(9), 6)
    skew = [0, 32 * 66 + 65, 0, 32 * 66, 16 * 66, 0, 1, 32 * 66 + 65]
    link = link_from_frames(frames, [3, 0, 6, 1, 7, 2, 5, 4], skew)
    assert frames_of(link) == frames


def test_square_wave_locks_but_never_bonds():
    frames = random_frames(random.Random(3), 4)

    def square(tx):
        tx = list(tx)
        tx[4] = ('0011' * len(tx[4]))[:len(tx[4])]
        return tx

    link = link_from_frames(frames, list(range(8)), [0] * 8, mutate=square)
    assert ref.lane_lock(link.lane_bits[4]), 'square wave must pass header lock'
    assert link._markers(4) == []
    assert link.epochs == [] and link.parser.frames == []


def test_lane_hold_mid_frame_is_malformed():
    beats = [random.Random(4).getrandbits(64) for _ in range(300)]
    frames = [(ref.make_header(0, 0, 1, 5, 0, 300, 0x1000), beats)]

    def hold(tx):
        tx = list(tx)
        start = (90 + 10) * 66
        tx[2] = tx[2][:start] + '0' * (12 * 66) + tx[2][start + 12 * 66:]
        return tx

    link = link_from_frames(frames, list(range(8)), [0] * 8, mutate=hold, idle_rows=90)
    assert len(link.epochs) == 1
    assert link.parser.frames == []
    reasons = [m[1] for m in link.parser.malformed]
    assert reasons[0] == 'invalid_block', reasons


def test_aborted_frames():
    rng = random.Random(41)
    reply = [rng.getrandbits(64) for _ in range(512)]
    write = [rng.getrandbits(64) for _ in range(30)]
    reply_hdr = ref.make_header(1, 1, 3, 8, 0, 512, 0x40000)
    write_hdr = ref.make_header(0, 0, 2, 8, 0, 30, 0x80000)
    frames = random_frames(rng, 4)
    blocks = [b for hdr, beats in frames[:2] for b in ref.encode_frame(hdr, beats)]
    blocks += ref.encode_frame(reply_hdr, reply, abort_at=100)
    blocks += ref.encode_frame(write_hdr, write, abort_at=0)
    blocks += [b for hdr, beats in frames[2:] for b in ref.encode_frame(hdr, beats)]
    rows = (len(blocks) // 8 + 2) * 64 // 63 + 128
    tx = ref.tx_lane_bits(ref.tx_rows(blocks, rows))
    link = ref.LinkDecode(ref.wire_lanes(tx, [7 - p for p in range(8)],
                                         [0, 66 * 32, 5, 66 * 9 + 3, 0, 700, 1, 66], 120))
    got = [(f.hdr, f.beats, f.aborted) for f in link.parser.frames]
    want = [(h, b, False) for h, b in frames[:2]] + [(reply_hdr, reply[:100], True),
                                                     (write_hdr, [], True)]
    want += [(h, b, False) for h, b in frames[2:]]
    assert got == want
    assert link.parser.malformed == [] and link.errors == []


def test_check_matches_aborted_frames_only_when_told():
    reply_hdr = ref.make_header(1, 1, 3, 8, 0, 4, 0x40)
    blocks = ref.encode_frame(reply_hdr, [1, 2, 3, 4], abort_at=2)
    tx = ref.tx_lane_bits(ref.tx_rows(blocks, 200))
    link = ref.LinkDecode(ref.wire_lanes(tx, list(range(8)), [0] * 8, 100))
    with tempfile.TemporaryDirectory() as tmp:
        out = os.path.join(tmp, 'frames.txt')
        with open(out, 'w') as handle:
            handle.write('\n'.join(link.report_lines()) + '\n')
        results = []
        for line in ('expect MEM_RSP READ_REPLY len=4 aborted=1 data=%016x%016x' % (1, 2),
                     'expect MEM_RSP READ_REPLY len=4',
                     'frame MEM_RSP READ_REPLY tag=3 gen=8 len=4 addr=0x40 abort=2 data=%s'
                     % ''.join('%016x' % b for b in (1, 2, 3, 4))):
            expect = os.path.join(tmp, 'x.expect')
            with open(expect, 'w') as handle:
                handle.write(line + '\n')
            results.append(len(ref.check(out, expect)))
    assert results == [0, 1, 0], results


def test_tx_restart_starts_new_epoch():
    frames_a = random_frames(random.Random(6), 3)
    frames_b = random_frames(random.Random(7), 3)
    rows_a = ref.tx_rows([b for h, d in frames_a for b in ref.encode_frame(h, d)], 150)
    rows_b = ref.tx_rows([b for h, d in frames_b for b in ref.encode_frame(h, d)], 150)
    tx = [a + b for a, b in zip(ref.tx_lane_bits(rows_a), ref.tx_lane_bits(rows_b))]
    link = ref.LinkDecode(ref.wire_lanes(tx, [1, 0, 3, 2, 5, 4, 7, 6], [0, 66, 5, 0, 0, 700, 0, 9],
                                         100))
    assert len(link.epochs) == 2 and all(e.restart for e in link.epochs)
    assert frames_of(link) == frames_a + frames_b


def test_tx_start_with_idle_before_the_marker_row():
    frames_a = random_frames(random.Random(16), 3)
    frames_b = random_frames(random.Random(17), 3)
    lanes = []
    for part in (frames_a, frames_b):
        rows = [[ref.idle_block(0)] * 8] * 5
        rows += ref.tx_rows([b for h, d in part for b in ref.encode_frame(h, d)], 140)
        lanes.append(ref.tx_lane_bits(rows))
    tx = [a + b for a, b in zip(*lanes)]
    link = ref.LinkDecode(ref.wire_lanes(tx, [7 - p for p in range(8)], [0, 2112, 5, 0, 66, 700, 0, 9],
                                         100))
    assert len(link.epochs) == 2 and all(e.restart for e in link.epochs)
    assert frames_of(link) == frames_a + frames_b
    assert link.errors == [], link.errors[:3]


def test_malformed_rules():
    s, e = ref.start_block(), ref.end_block()
    d = ref.data_block
    write2 = ref.make_header(0, 0, 1, 0, 0, 2, 0x100)
    cases = [
        ('start_in_frame', [s, d(write2), d(1), s, d(ref.make_header(0, 1, 2, 0, 0, 4, 0)), e]),
        ('data_outside', [d(5)]),
        ('end_outside', [e]),
        ('end_before_header', [s, e]),
        ('beat_count', [s, d(write2), d(1), e]),
        ('bad_length', [s, d(ref.make_header(0, 1, 2, 0, 0, 0, 0)), e]),
        ('unknown_command', [s, d(ref.make_header(3, 2, 7, 0, 0, 0, 0)), e]),
        ('invalid_block', [s, d(write2), d(1), ref.ctrl_block(0x33, 0), d(2), e]),
        ('end_outside', [ref.abort_block()]),
        ('end_before_header', [s, ref.abort_block()]),
        ('abort_without_payload', [s, d(ref.make_header(0, 1, 2, 0, 0, 4, 0)), ref.abort_block()]),
        ('beat_count', [s, d(write2), d(1), d(2), d(3), ref.abort_block()]),
        ('bad_length', [s, d(ref.make_header(0, 0, 2, 0, 0, 0, 0)), ref.abort_block()]),
    ]
    for reason, blocks in cases:
        parser = ref.FrameParser()
        for k, b in enumerate(blocks):
            parser.block(b, k, 0)
        assert [m[1] for m in parser.malformed] == [reason], (reason, parser.malformed)
    parser = ref.FrameParser()
    for k, b in enumerate([s, d(write2), d(1), d(2) & ~3, d(3), e]):
        parser.block(b, k, 0)
    assert [m[1] for m in parser.malformed] == ['invalid_block']
    parser = ref.FrameParser()
    too_long = ref.make_header(0, 1, 2, 0, 0, 513, 0)
    for k, b in enumerate([s, d(too_long), e, s, d(write2), d(1), d(2), e]):
        parser.block(b, k, 0)
    assert [m[1] for m in parser.malformed] == ['bad_length']
    assert len(parser.frames) == 1
    parser = ref.FrameParser()
    error_reply = ref.make_header(1, 1, 3, 0, 1, 512, 0)
    for k, b in enumerate([s, d(error_reply), e]):
        parser.block(b, k, 0)
    assert len(parser.frames) == 1 and parser.malformed == []


def test_malformed_reasons_option():
    s, e = ref.start_block(), ref.end_block()
    read = ref.make_header(0, 1, 2, 0, 0, 4, 0x40)
    blocks = [s, ref.data_block(read), ref.abort_block(), s, ref.data_block(read), s,
              ref.data_block(read), e]
    tx = ref.tx_lane_bits(ref.tx_rows(blocks, 200))
    link = ref.LinkDecode(ref.wire_lanes(tx, list(range(8)), [0] * 8, 100))
    assert [m[1] for m in link.parser.malformed] == ['abort_without_payload', 'start_in_frame']
    with tempfile.TemporaryDirectory() as tmp:
        out = os.path.join(tmp, 'frames.txt')
        with open(out, 'w') as handle:
            handle.write('\n'.join(link.report_lines()) + '\n')
        expect = os.path.join(tmp, 'x.expect')
        results = []
        for line in ('option malformed=2', 'option malformed=2 malformed-reasons=abort_without_payload',
                     'option malformed=2 malformed-reasons=abort_without_payload,start_in_frame'):
            with open(expect, 'w') as handle:
                handle.write(line + '\n')
            results.append(ref.check(out, expect))
    assert [len(r) for r in results] == [0, 1, 0], results
    assert 'start_in_frame' in results[1][0]


def test_command_line():
    with tempfile.TemporaryDirectory() as tmp:
        spec = os.path.join(tmp, 'spec.txt')
        with open(spec, 'w') as handle:
            handle.write('frame MEM_REQ WRITE tag=2 gen=9 len=2 addr=0x0fffffe0 '
                         'data=00112233445566778899aabbccddeeff\n')
            handle.write('frame CTL_REQ REG_READ tag=8 gen=9 reg=0x002\n')
            handle.write('frame MEM_RSP READ_REPLY tag=1 gen=9 len=3 addr=0x00000100 abort=1 '
                         'data=000000000000000a000000000000000b000000000000000c\n')
        capture = os.path.join(tmp, 'capture.txt')
        result = subprocess.run([sys.executable, MODEL, 'encode', spec, '-o', capture,
                                 '--perm', '7,6,5,4,3,2,1,0', '--skew',
                                 '0,2112,66,100,0,5,1000,2000', '--seed', '3'])
        assert result.returncode == 0
        frames = os.path.join(tmp, 'frames.txt')
        result = subprocess.run([sys.executable, MODEL, 'run', capture, spec, '-o', frames],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stdout + result.stderr
        wrong = os.path.join(tmp, 'wrong.txt')
        with open(wrong, 'w') as handle:
            handle.write('expect MEM_REQ WRITE addr=0x0fffffe8\n')
        result = subprocess.run([sys.executable, MODEL, 'check', frames, wrong],
                                capture_output=True, text=True)
        assert result.returncode == 1 and 'FAIL' in result.stdout
        broken = os.path.join(tmp, 'broken.txt')
        with open(broken, 'w') as handle:
            handle.write('lane 0 bits 0101\n')
        result = subprocess.run([sys.executable, MODEL, 'decode', broken],
                                capture_output=True, text=True)
        assert result.returncode == 2 and 'need 0 to 7' in result.stderr


# PATTERN PERIODS AND THE PAYLOAD CHECKER

def lane_patterns(base):
    return {k: ref.seeded_pattern(base + k) for k in range(8)}


def pattern_rows(first, count, before=(), after=(), patterns=None, extra_periods=2):
    """Rows with marker periods first to first+count-1 flagged, frames before and after them."""
    before = [b for hdr, beats in before for b in ref.encode_frame(hdr, beats)]
    after = [b for hdr, beats in after for b in ref.encode_frame(hdr, beats)]
    fill = first * 63 * 8 - len(before)
    assert fill >= 0
    blocks = before + [ref.idle_block(1)] * fill + after
    rows = (first + count + extra_periods) * 64

    def flagged(k):
        return first <= k < first + count

    return ref.tx_rows(blocks, rows, flagged=flagged, patterns=patterns)


REVERSED = [7 - p for p in range(8)]
SKEW = [0, 32 * 66 + 65, 5, 66 * 9 + 3, 17, 700, 1, 66]


def pattern_capture(count=16, first=2, before=(), after=(), mutate=None, lead=150, seed=300,
                    extra_periods=2):
    patterns = lane_patterns(seed)
    rows = pattern_rows(first, count, before, after, patterns, extra_periods)
    tx = ref.tx_lane_bits(rows)
    if mutate:
        tx = mutate(tx)
    return ref.wire_lanes(tx, REVERSED, SKEW, lead), patterns


def checker_of(lanes, patterns, lane, name=None, start=0):
    name = REVERSED[lane] if name is None else name
    return ref.predict_checker(lanes[lane], patterns[name], name, start)


def lane_marker_bits(skew_bits, lead, lane, period):
    """First wire bit of marker row period on RX lane lane of a capture from pattern_capture."""
    return lead + skew_bits[lane] + period * 64 * 66


def test_flagged_marker_by_hand():
    fields = case_fields('marker_flagged_name5_seq3_bond1.txt')
    blk = ref.marker_block(int(fields['name']), int(fields['seq']), int(fields['bond']),
                           int(fields['flag']))
    assert ref.block_to_bits(blk)[:2] == fields['wire_header']
    assert ref.block_payload(blk) == int(fields['payload'], 16), '%016x' % ref.block_payload(blk)
    assert ref.classify(blk) == ('MARKER', (5, 3, 1))
    assert ref.marker_flag(blk) == 1
    assert ref.marker_flag(ref.marker_block(5, 3, 1)) == 0


def test_pattern_flag_sits_under_the_complement():
    flagged = ref.marker_block(2, 6, 1, 1)
    assert ref.marker_fields(flagged ^ (1 << (11 + 2))) is None
    assert ref.marker_fields(flagged ^ (1 << (19 + 2))) is None
    both = flagged ^ (1 << (11 + 2)) ^ (1 << (19 + 2))
    assert ref.marker_fields(both) == (2, 6, 1) and ref.marker_flag(both) == 0


def test_pattern_words_match_the_testbench_rule():
    for words in case_lines('pattern_words.txt'):
        assert ref.pattern_word(int(words[0]), int(words[1])) == int(words[2], 16), words


def test_pattern_session_decodes_and_checks():
    rng = random.Random(21)
    before, after = random_frames(rng, 5), random_frames(rng, 5)
    lanes, patterns = pattern_capture(16, 2, before, after)
    link = ref.LinkDecode(lanes, patterns)
    assert link.errors == [], link.errors[:3]
    assert frames_of(link) == before + after
    assert len(link.periods) == 16
    assert [p['seq'] for p in link.periods] == [(2 + k) & 7 for k in range(16)]
    assert all(p['rows'] == 63 and p['words'] == 63 * 8 and p['wrong'] == 0 for p in link.periods)
    for lane in range(8):
        counts = checker_of(lanes, patterns, lane)
        assert counts.fields() == {'periods': '16', 'misrouted': '0', 'bytes': str(16 * 63 * 8),
                                   'differ': '0', 'missing': '0', 'first': 'none'}, counts.fields()
        assert not counts.open


def test_pattern_period_with_a_wrong_word_or_no_pattern_is_an_error():
    lanes, patterns = pattern_capture(3)
    wrong = dict(patterns)
    wrong[4] = list(patterns[4])
    wrong[4][2 * 63 + 10] ^= 1 << 33
    link = ref.LinkDecode(lanes, wrong)
    assert len(link.errors) == 1 and 'pattern word 136 of lane name 4' in link.errors[0], link.errors
    link = ref.LinkDecode(lanes)
    assert len(link.errors) == 3 and all('no TX pattern' in e for e in link.errors)


def test_frame_open_at_a_pattern_period_is_an_error():
    patterns = lane_patterns(5)
    rows = ref.tx_rows([], 4 * 64, flagged=lambda k: k == 1, patterns=patterns)
    hdr = ref.make_header(0, 0, 1, 2, 0, 2, 0x100)
    rows[63] = [ref.idle_block(1)] * 6 + [ref.start_block(), ref.data_block(hdr)]
    link = ref.LinkDecode(ref.wire_lanes(ref.tx_lane_bits(rows), REVERSED, SKEW, 100), patterns)
    assert any('frame is open at the pattern period' in e for e in link.errors), link.errors
    # the encoder refuses to flag a marker row while a frame is open
    try:
        ref.tx_rows([ref.start_block()], 2 * 64, flagged=lambda k: k == 1, patterns=patterns)
        refused = False
    except ValueError:
        refused = True
    assert refused


def test_marker_row_with_mixed_flags_is_an_error():
    patterns = lane_patterns(6)
    rows = ref.tx_rows([], 4 * 64, flagged=lambda k: k == 1, patterns=patterns)
    rows[64][3] = ref.marker_block(3, 1, 1, 0)
    link = ref.LinkDecode(ref.wire_lanes(ref.tx_lane_bits(rows), REVERSED, SKEW, 100), patterns)
    assert any('pattern flags' in e for e in link.errors), link.errors


def flip_wire(lanes, lane, position):
    bits = list(lanes[lane])
    bits[position] = '1' if bits[position] == '0' else '0'
    out = list(lanes)
    out[lane] = ''.join(bits)
    return out


def payload_bit_position(lane, period, block, bit, lead=150):
    """Wire bit of payload bit bit in block block after marker row period on RX lane lane."""
    return lane_marker_bits(SKEW, lead, lane, period) + (block + 1) * 66 + 2 + bit


def test_line_error_inside_a_period_makes_three_bytes_differ():
    lanes, patterns = pattern_capture(4)
    lane = 3
    # marker row 3 has sequence count 3; block n = 20 after it, payload bit 4
    hit = flip_wire(lanes, lane, payload_bit_position(lane, 3, 20, 4))
    counts = checker_of(hit, patterns, lane)
    assert counts.differ == 3, counts.fields()
    assert counts.first == (3 * 63 + 20, (1 << 4) | (1 << 43) | (1 << 62)), counts.fields()
    assert counts.bytes == 4 * 63 * 8 and counts.missing == 0
    # bit 30 spills bits 69 and 88 into the next block
    hit = flip_wire(lanes, lane, payload_bit_position(lane, 3, 20, 30))
    counts = checker_of(hit, patterns, lane)
    assert counts.differ == 3 and counts.first == (3 * 63 + 20, 1 << 30), counts.fields()
    for other in range(8):
        if other != lane:
            assert checker_of(hit, patterns, other).differ == 0


def test_line_error_at_a_period_end_makes_fewer_bytes_differ():
    lanes, patterns = pattern_capture(4)
    lane = 6
    # last block of the period (n = 62): bit 10 keeps 10 and 49, 68 lands in the marker
    hit = flip_wire(lanes, lane, payload_bit_position(lane, 2, 62, 10))
    counts = checker_of(hit, patterns, lane)
    assert counts.differ == 2 and counts.first == (2 * 63 + 62, (1 << 10) | (1 << 49)), \
        counts.fields()
    # bit 40 keeps only itself; 79 and 98 land in the marker
    hit = flip_wire(lanes, lane, payload_bit_position(lane, 2, 62, 40))
    counts = checker_of(hit, patterns, lane)
    assert counts.differ == 1, counts.fields()
    # the marker is then invalid, so the next period is not checked
    assert counts.periods == 3, counts.fields()


def test_byte_count_case_catches_a_wrong_model():
    # planted fault: a model that counts one byte per differing word
    right = ref.differing_bytes
    ref.differing_bytes = lambda word: 1 if word else 0
    try:
        test_line_error_inside_a_period_makes_three_bytes_differ()
        caught = False
    except AssertionError:
        caught = True
    finally:
        ref.differing_bytes = right
    assert caught, 'the byte-count case passed on a model that counts words'


def test_header_error_counts_a_missing_block():
    lanes, patterns = pattern_capture(4)
    lane = 1
    hit = flip_wire(lanes, lane, lane_marker_bits(SKEW, 150, lane, 4) + 9 * 66 + 1)
    counts = checker_of(hit, patterns, lane)
    assert counts.missing == 1 and counts.differ == 0, counts.fields()
    assert counts.bytes == (4 * 63 - 1) * 8 and counts.periods == 4


def test_misrouted_periods_compare_nothing():
    lanes, patterns = pattern_capture(5)
    counts = checker_of(lanes, patterns, 2, name=2)
    assert counts.fields() == {'periods': '0', 'misrouted': '5', 'bytes': '0', 'differ': '0',
                               'missing': '0', 'first': 'none'}, counts.fields()


def test_wrong_checker_pattern_counts_every_byte():
    lanes, patterns = pattern_capture(2)
    counts = ref.predict_checker(lanes[0], patterns[6], 7)
    assert counts.periods == 2 and counts.bytes == 2 * 63 * 8
    assert counts.first is not None and counts.first[0] == 2 * 63
    assert counts.differ > 2 * 63 * 6


def test_lane_drop_counts_missing_and_resumes_at_a_flagged_marker():
    lane = 5
    start = lane_marker_bits(SKEW, 150, lane, 5) + 30 * 66
    lanes, patterns = pattern_capture(12)
    dropped = list(lanes)
    bits = lanes[lane]
    dropped[lane] = bits[:start] + '0' * (40 * 66) + bits[start + 40 * 66:]
    counts = checker_of(dropped, patterns, lane)
    assert counts.differ == 0 and not counts.open
    assert counts.bytes // 8 + counts.missing == 63 * counts.periods
    # period 3 (marker row 5) is cut after 29 blocks, and lock returns too late for marker
    # row 7, so periods 4 and 5 are not seen
    assert counts.missing == 34, counts.fields()
    assert counts.periods == 12 - 2, counts.fields()
    assert [entry[1] for entry in counts.log] == [(2 + k) & 7 for k in range(12) if k not in (4, 5)]
    # the lane's restart is predicted from the bit where the drop ends
    late = checker_of(dropped, patterns, lane, start=start + 40 * 66)
    assert late.periods == 6 and late.missing == 0, late.fields()


def test_tx_restart_in_a_period_ends_it_early():
    patterns = lane_patterns(9)
    rows_a = ref.tx_rows([], 4 * 64 + 20, flagged=lambda k: k >= 2, patterns=patterns)
    rows_b = ref.tx_rows([], 3 * 64, flagged=lambda k: k == 1, patterns=patterns)
    rows_b = [[ref.idle_block(0)] * 8] * 3 + rows_b
    tx = [a + b for a, b in zip(ref.tx_lane_bits(rows_a), ref.tx_lane_bits(rows_b))]
    lanes = ref.wire_lanes(tx, REVERSED, SKEW, 150)
    for lane in range(8):
        counts = checker_of(lanes, patterns, lane)
        assert counts.periods == 4 and counts.differ == 0, counts.fields()
        # 19 blocks of the cut period arrived, the other 44 are missing
        assert counts.bytes == (3 * 63 + 19) * 8 and counts.missing == 44, counts.fields()
    link = ref.LinkDecode(lanes, patterns)
    assert link.errors == [] and len(link.epochs) == 2 and len(link.periods) == 4


def test_qualification_rules():
    q = ref.Qualify()
    marker = (3, 1, 1)
    q.block(False, 'MARKER', marker)
    assert q.state == 'MARKER1'
    for _ in range(63):
        q.block(False, 'DATA', None)
    q.block(False, 'MARKER', (3, 2, 1))
    assert q.qualified
    for _ in range(3):
        q.block(True, 'BADSYNC', None)
    assert q.qualified
    q.block(True, 'BADSYNC', None)
    assert q.state == 'LOCKED'
    q = ref.Qualify()
    q.block(False, 'MARKER', marker)
    for _ in range(63):
        q.block(False, 'DATA', None)
    q.block(False, 'MARKER', (3, 2, 1))
    for _ in range(10):
        q.block(False, 'DATA', None)
    q.block(False, 'MARKER', (3, 3, 1))
    assert q.state == 'MARKER1'
    q = ref.Qualify()
    q.block(False, 'MARKER', marker)
    q.block(False, 'BADCTRL', None)
    assert q.state == 'LOCKED'


def test_open_period_and_counter_widths():
    lanes, patterns = pattern_capture(3, extra_periods=0)
    cut = [b[:len(b) - 40 * 66] for b in lanes]
    counts = checker_of(cut, patterns, 0)
    assert counts.open
    counts = ref.CheckerCounts()
    counts.bytes = (1 << 48) + 8
    counts.differ = 1 << 33
    counts.periods = 5
    assert counts.fields()['bytes'] == '8' and counts.fields()['differ'] == str((1 << 32) - 1)


def pattern_expect(tmp, lanes, patterns, readings, extra=()):
    capture = os.path.join(tmp, 'capture.txt')
    ref.write_capture(capture, lanes)
    expect = os.path.join(tmp, 'session.expect')
    with open(expect, 'w') as handle:
        for k in range(8):
            handle.write('pattern tx lane=%d seed=%d\n' % (k, 300 + k))
            handle.write('pattern rx lane=%d seed=%d name=%d\n' % (k, 300 + REVERSED[k],
                                                                    REVERSED[k]))
        for line in readings + list(extra):
            handle.write(line + '\n')
    return capture, expect


def run_model(capture, expect, tmp):
    return subprocess.run([sys.executable, MODEL, 'run', capture, expect, '-o',
                           os.path.join(tmp, 'frames.txt')], capture_output=True, text=True)


def test_command_line_checks_checker_readings():
    lanes, patterns = pattern_capture(4)
    lane = 2
    position = payload_bit_position(lane, 3, 7, 2)
    hit = flip_wire(lanes, lane, position)
    good = ['checker lane=%d periods=4 misrouted=0 bytes=2016 differ=0 missing=0 first=none' % p
            for p in range(8) if p != lane]
    first = '%d:%016x' % (3 * 63 + 7, (1 << 2) | (1 << 41) | (1 << 60))
    good.append('checker lane=%d periods=4 bytes=2016 differ=3 missing=0 first=%s' % (lane, first))
    options = ['option min-pattern-periods=4 max-pattern-periods=4', 'flip lane=%d bit=%d'
               % (lane, position)]
    with tempfile.TemporaryDirectory() as tmp:
        capture, expect = pattern_expect(tmp, hit, patterns, good, options)
        result = run_model(capture, expect, tmp)
        assert result.returncode == 0, result.stdout + result.stderr
        # one count off, the flip left out of the TX check, or too few periods: each fails
        for change in ((good[-1], good[-1].replace('differ=3', 'differ=2')),
                       (options[1], ''),
                       (options[0], 'option min-pattern-periods=5')):
            bad = [line.replace(*change) if line == change[0] else line for line in good + options]
            capture, expect = pattern_expect(tmp, hit, patterns, bad)
            result = run_model(capture, expect, tmp)
            assert result.returncode == 1 and 'FAIL' in result.stdout, (change, result.stdout)


def test_partial_reading_and_restart_choices():
    lanes, patterns = pattern_capture(6)
    full = checker_of(lanes, patterns, 4)
    assert full.periods == 6
    prediction = dict(full.fields(), open='0')
    partial = {'lane': '4', 'partial': '1', 'periods': '3', 'misrouted': '0',
               'bytes': str((2 * 63 + 10) * 8), 'differ': '0', 'missing': '0'}
    assert ref.reading_misses(partial, prediction) == ''
    partial['missing'] = '60'
    assert 'blocks accounted' in ref.reading_misses(partial, prediction)
    partial = dict(partial, missing='0', differ='1')
    assert 'differ' in ref.reading_misses(partial, prediction)
    setup = {'checkers': [{'lane': '4', 'from': '9000'}], 'rx': {4: patterns[3]}, 'names': {4: 3}}
    lines = ref.checker_lines(lanes, setup)
    assert len(lines) == 3 and all(line.startswith('predict 0 lane=4') for line in lines)


TESTS = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith('test_')]


def main():
    if sys.argv[1:2] == ['--vector']:
        # positive check of any scrambler vector file, for showing a failure on a bad one
        mismatches = scrambler_vector_mismatches(sys.argv[2])
        print('\n'.join(mismatches))
        print('%d passed, %d failed' % (int(not mismatches), int(bool(mismatches))))
        return 1 if mismatches else 0
    selected = sys.argv[1:]
    passed = failed = 0
    for name, fn in TESTS:
        if selected and name not in selected:
            continue
        try:
            fn()
            print('PASS %s' % name)
            passed += 1
        except Exception:
            print('FAIL %s' % name)
            traceback.print_exc(limit=3)
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
