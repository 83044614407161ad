#!/usr/bin/env python3
import argparse
import os
import random
import sys

# LINK SHAPE
LANES = 8
BLOCK_BITS = 66
MARKER_ROWS = 64
MAX_SKEW = 32
MAX_BEATS = 512
PERIOD_BLOCKS = 63
PATTERN_WORDS = 504

# SYNC HEADERS, blk[0] first on the wire
SYNC_DATA = 0b10
SYNC_CTRL = 0b01

# CONTROL BLOCK TYPES
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_END = 0x87
TYPE_MARKER = 0x4B
MARKER_SIG = 0xC2C5A
ABORT_BODY = (1 << 56) - 1      # END body that aborts the frame

# LOCK RULES
LOCK_GOOD_HEADERS = 64
LOCK_LOSS_BAD = 16
QUALIFY_LOSS_BAD = 4

MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1
SCRAMBLER_RESET = MASK58

CLASSES = ['MEM_REQ', 'MEM_RSP', 'CTL_REQ', 'CTL_RSP']
COMMANDS = {
    (0, 0): 'WRITE', (0, 1): 'READ',
    (1, 0): 'WRITE_ACK', (1, 1): 'READ_REPLY',
    (2, 0): 'REG_WRITE', (2, 1): 'REG_READ', (2, 2): 'REINIT', (2, 3): 'SNAPSHOT',
    (2, 4): 'REMOTE_RESET',
    (3, 0): 'REG_WRITE_ACK', (3, 1): 'REG_READ_DATA', (3, 3): 'SNAPSHOT_DONE',
}
STATUSES = ['OK', 'TARGET_ERROR', 'BAD_REQUEST', 'RESERVED']


class CaptureError(Exception):
    pass


# BLOCK CODING

def ctrl_block(block_type, body):
    return (((body & ((1 << 56) - 1)) << 8 | block_type) << 2) | SYNC_CTRL


def data_block(payload):
    return ((payload & MASK64) << 2) | SYNC_DATA


def idle_block(rx_bond):
    bond = rx_bond & 1
    return ctrl_block(TYPE_IDLE, bond | ((bond ^ 1) << 1))


def start_block():
    return ctrl_block(TYPE_START, 0)


def end_block():
    return ctrl_block(TYPE_END, 0)


def abort_block():
    return ctrl_block(TYPE_END, ABORT_BODY)


def marker_block(name, seq, rx_bond, flag=0):
    info = ((rx_bond & 1) << 7) | ((seq & 7) << 4) | ((flag & 1) << 3) | (name & 7)
    body = (info | ((~info & 0xFF) << 8) | (MARKER_SIG << 16)
            | ((~MARKER_SIG & 0xFFFFF) << 36))
    return ctrl_block(TYPE_MARKER, body)


def block_payload(blk):
    return (blk >> 2) & MASK64


def marker_fields(blk):
    """Return (name, seq, rx_bond) of a valid marker, flagged or not, else None."""
    if blk & 3 != SYNC_CTRL:
        return None
    pl = block_payload(blk)
    if pl & 0xFF != TYPE_MARKER:
        return None
    info = (pl >> 8) & 0xFF
    if (pl >> 16) & 0xFF != (~info & 0xFF):
        return None
    if (pl >> 24) & 0xFFFFF != MARKER_SIG or (pl >> 44) & 0xFFFFF != (~MARKER_SIG & 0xFFFFF):
        return None
    return info & 7, (info >> 4) & 7, info >> 7


def marker_flag(blk):
    """The pattern flag pl[11] of a block, meaningful only for a valid marker."""
    return (block_payload(blk) >> 11) & 1


def classify(blk):
    """Return (kind, detail) for an unscrambled block.

    kind is DATA, IDLE, START, END, ABORT, MARKER, BADCTRL or BADSYNC; detail is the
    payload for DATA, the bond bit for IDLE and (name, seq, bond) for MARKER.
    """
    sync = blk & 3
    pl = block_payload(blk)
    if sync == SYNC_DATA:
        return 'DATA', pl
    if sync != SYNC_CTRL:
        return 'BADSYNC', None
    block_type = pl & 0xFF
    body = pl >> 8
    if block_type == TYPE_IDLE:
        if (body >> 2) == 0 and ((body >> 1) & 1) == ((body & 1) ^ 1):
            return 'IDLE', body & 1
        return 'BADCTRL', None
    if block_type == TYPE_START and body == 0:
        return 'START', None
    if block_type == TYPE_END and body == 0:
        return 'END', None
    if block_type == TYPE_END and body == ABORT_BODY:
        return 'ABORT', None
    if block_type == TYPE_MARKER:
        fields = marker_fields(blk)
        if fields is not None:
            return 'MARKER', fields
    return 'BADCTRL', None


# SCRAMBLER
# The history holds the last 58 scrambled bits with bit k = s[n-58+k], so the
# oldest bit sits at bit 0 and the newest at bit 57.

def scramble_payload(history, payload):
    z = history & MASK58
    for start in (0, 39):
        width = min(39, 64 - start)
        mask = (1 << width) - 1
        tap39 = (z >> (19 + start)) & mask
        tap58 = (z >> start) & mask
        z |= (((payload >> start) & mask) ^ tap39 ^ tap58) << (58 + start)
    return (z >> 58) & MASK64, z >> 64


def descramble_payload(history, scrambled):
    z = (history & MASK58) | ((scrambled & MASK64) << 58)
    return ((z >> 58) ^ (z >> 19) ^ z) & MASK64, z >> 64


class LaneScrambler:
    def __init__(self):
        self.history = SCRAMBLER_RESET

    def restart(self):
        self.history = SCRAMBLER_RESET

    def block(self, blk):
        scrambled, self.history = scramble_payload(self.history, block_payload(blk))
        return (scrambled << 2) | (blk & 3)


class LaneDescrambler:
    def __init__(self, history=SCRAMBLER_RESET):
        self.history = history

    def block(self, blk):
        plain, self.history = descramble_payload(self.history, block_payload(blk))
        return (plain << 2) | (blk & 3)


def block_to_bits(blk):
    return format(blk & ((1 << BLOCK_BITS) - 1), '066b')[::-1]


def bits_to_block(bits):
    return int(bits[::-1], 2)


# FRAMES

def make_header(cls, cmd, tag=0, gen=0, status=0, length=0, addr=0):
    return ((cls & 3) | ((cmd & 15) << 2) | ((status & 3) << 6) | ((tag & 15) << 8)
            | ((gen & 0xFF) << 12) | ((length & 0xFFF) << 20) | ((addr & 0xFFFFFFFF) << 32))


def header_fields(hdr):
    return {
        'cls': hdr & 3, 'cmd': (hdr >> 2) & 15, 'status': (hdr >> 6) & 3,
        'tag': (hdr >> 8) & 15, 'gen': (hdr >> 12) & 0xFF,
        'len': (hdr >> 20) & 0xFFF, 'addr': hdr >> 32,
    }


def data_beats_expected(hdr):
    """Data beats that follow a header, or None for an unknown class or command."""
    f = header_fields(hdr)
    if (f['cls'], f['cmd']) not in COMMANDS:
        return None
    if f['cls'] == 0 and f['cmd'] == 0:
        return f['len']
    if f['cls'] == 1 and f['cmd'] == 1:
        return f['len'] if f['status'] == 0 else 0
    return 0


def length_checked(hdr):
    f = header_fields(hdr)
    return (f['cls'] == 0 and f['cmd'] in (0, 1)) or (f['cls'] == 1 and f['cmd'] in (0, 1))


def encode_frame(hdr, beats=(), abort_at=None):
    """Blocks of a frame; with abort_at, beat abort_at and the rest are replaced by one ABORT."""
    if abort_at is None:
        return [start_block(), data_block(hdr)] + [data_block(b) for b in beats] + [end_block()]
    return ([start_block(), data_block(hdr)] + [data_block(b) for b in beats[:abort_at]]
            + [abort_block()])


class Frame:
    def __init__(self, hdr, beats, position, epoch, aborted=False):
        self.hdr = hdr
        self.beats = list(beats)
        self.position = position
        self.epoch = epoch
        self.confirmed = True
        self.aborted = aborted

    def fields(self):
        f = header_fields(self.hdr)
        out = {
            'cls': CLASSES[f['cls']],
            'cmd': COMMANDS.get((f['cls'], f['cmd']), 'CMD%d' % f['cmd']),
            'tag': '%d' % f['tag'], 'gen': '%d' % f['gen'], 'status': STATUSES[f['status']],
            'hdr': '0x%016x' % self.hdr,
        }
        if f['cls'] < 2:
            out['len'] = '%d' % f['len']
            out['addr'] = '0x%08x' % f['addr']
        else:
            out['reg'] = '0x%03x' % f['len']
            out['value'] = '0x%08x' % f['addr']
        out['data'] = ''.join('%016x' % b for b in self.beats)
        return out

    def line(self, index):
        f = self.fields()
        keys = ['tag', 'gen', 'status'] + (['len', 'addr'] if 'len' in f else ['reg', 'value'])
        text = 'frame %d %s %s ' % (index, f['cls'], f['cmd'])
        text += ' '.join('%s=%s' % (k, f[k]) for k in keys)
        text += ' hdr=%s epoch=%d at=%d confirmed=%d' % (f['hdr'], self.epoch, self.position,
                                                         int(self.confirmed))
        if self.aborted:
            text += ' aborted=1'
        if f['data']:
            text += ' data=' + f['data']
        return text


class FrameParser:
    """Frame state machine over the bonded block stream."""

    def __init__(self):
        self.frames = []
        self.malformed = []     # (position, reason, hdr or None)
        self.truncated = []
        self.state = 'OUT'
        self.hdr = None
        self.beats = []
        self.start_position = 0
        self.epoch = 0

    def _bad(self, position, reason, discard=True):
        self.malformed.append((position, reason, self.hdr))
        self.state = 'DISCARD' if discard else 'OUT'
        self.hdr = None
        self.beats = []

    def link_break(self, position):
        if self.state != 'OUT':
            self.truncated.append((position, 'link', self.hdr))
        self.state = 'OUT'
        self.hdr = None
        self.beats = []

    def block(self, blk, position, epoch):
        kind, detail = classify(blk)
        if kind in ('IDLE', 'MARKER'):
            return
        if self.state == 'DISCARD':
            # rest of a dropped frame, up to its END or the next START
            if kind in ('END', 'ABORT'):
                self.state = 'OUT'
                return
            if kind != 'START':
                return
            self.state = 'OUT'
        if kind in ('BADSYNC', 'BADCTRL'):
            if self.state != 'OUT':
                self._bad(position, 'invalid_block')
            return
        if kind == 'START':
            if self.state != 'OUT':
                self._bad(position, 'start_in_frame')
            self.state = 'HDR'
            self.start_position = position
            self.epoch = epoch
            return
        if kind == 'DATA':
            if self.state == 'OUT':
                self.malformed.append((position, 'data_outside', None))
            elif self.state == 'HDR':
                self.hdr = detail
                self.beats = []
                self.state = 'BODY'
            else:
                self.beats.append(detail)
            return
        # END or ABORT
        if self.state == 'OUT':
            self.malformed.append((position, 'end_outside', None))
            return
        if self.state == 'HDR':
            self._bad(position, 'end_before_header', discard=False)
            return
        expected = data_beats_expected(self.hdr)
        if expected is None:
            self._bad(position, 'unknown_command', discard=False)
            return
        if length_checked(self.hdr):
            length = header_fields(self.hdr)['len']
            if length == 0 or length > MAX_BEATS:
                self._bad(position, 'bad_length', discard=False)
                return
        aborted = kind == 'ABORT'
        if aborted and expected == 0:
            self._bad(position, 'abort_without_payload', discard=False)
            return
        if len(self.beats) > expected or (len(self.beats) < expected and not aborted):
            self._bad(position, 'beat_count', discard=False)
            return
        self.frames.append(Frame(self.hdr, self.beats, self.start_position, self.epoch, aborted))
        self.state = 'OUT'
        self.hdr = None
        self.beats = []


# TRANSMIT SIDE

def tx_rows(frame_blocks, rows, rx_bond=1, start_row=0, start_seq=0, flagged=None,
            patterns=None):
    """Cut a bonded block stream into rows, with a marker row every 64 rows and IDLE fill.

    Returns a list of rows of eight unscrambled blocks. Row 0 of a restart is a
    marker row with sequence count 0. flagged(k) says whether marker row k (counted
    from start_row) starts a pattern period, whose rows carry word (seq x 63 + n) of
    patterns[lane]; frame blocks wait for the next unflagged period.
    """
    out = []
    pending = list(frame_blocks)
    position = 0
    seq = start_seq
    pattern_seq = None
    in_frame = False
    for row in range(start_row, start_row + rows):
        if row % MARKER_ROWS == 0:
            flag = int(bool(flagged and flagged((row - start_row) // MARKER_ROWS)))
            if flag and in_frame:
                raise ValueError('a frame is open at the flagged marker row %d' % row)
            out.append([marker_block(lane, seq, rx_bond, flag) for lane in range(LANES)])
            pattern_seq = seq if flag else None
            seq = (seq + 1) & 7
            continue
        if pattern_seq is not None:
            n = row % MARKER_ROWS - 1
            out.append([data_block(patterns[lane][pattern_seq * PERIOD_BLOCKS + n])
                        for lane in range(LANES)])
            continue
        line = []
        for _ in range(LANES):
            if position < len(pending):
                kind = classify(pending[position])[0]
                if kind == 'START':
                    in_frame = True
                elif kind in ('END', 'ABORT'):
                    in_frame = False
                line.append(pending[position])
                position += 1
            else:
                line.append(idle_block(rx_bond))
        out.append(line)
    if position < len(pending):
        raise ValueError('frames need more than %d rows' % rows)
    return out


def tx_lane_bits(rows):
    """Scramble each TX lane from reset and return its wire bits."""
    lanes = []
    for lane in range(LANES):
        scrambler = LaneScrambler()
        lanes.append(''.join(block_to_bits(scrambler.block(row[lane])) for row in rows))
    return lanes


def wire_lanes(tx_bits, permutation, skew_bits, lead_bits=0, fill='0'):
    """Return RX lane bits: RX lane p carries TX lane permutation[p], delayed by skew_bits[p]."""
    rx = []
    for p in range(LANES):
        rx.append(fill * (lead_bits + skew_bits[p]) + tx_bits[permutation[p]])
    length = min(len(b) for b in rx)
    return [b[:length] for b in rx]


# RECEIVE SIDE

class LaneBlock:
    __slots__ = ('position', 'blk', 'sync_bad', 'restart', 'segment', 'trusted')

    def __init__(self, position, blk, sync_bad, restart, segment, trusted):
        self.position = position
        self.blk = blk
        self.sync_bad = sync_bad
        self.restart = restart
        self.segment = segment
        self.trusted = trusted


def lane_lock(bits):
    """Find locked segments as (first block bit, last block bit) pairs by the lock rules."""
    return [(first, last) for first, last, _ in lane_lock_ends(bits)]


def lane_lock_ends(bits):
    """Locked segments as (first block bit, last block bit, lock lost at the last block)."""
    segments = []
    length = len(bits)
    i = 0
    while i + BLOCK_BITS <= length:
        runs = [0] * BLOCK_BITS
        locked_at = None
        while i + 1 < length:
            offset = i % BLOCK_BITS
            if bits[i] != bits[i + 1]:
                runs[offset] += 1
                if runs[offset] >= LOCK_GOOD_HEADERS:
                    locked_at = i
                    break
            else:
                runs[offset] = 0
            i += 1
        if locked_at is None:
            break
        first = locked_at - (LOCK_GOOD_HEADERS - 1) * BLOCK_BITS
        position = locked_at + BLOCK_BITS
        bad = 0
        window = 0
        while position + BLOCK_BITS <= length:
            if bits[position] == bits[position + 1]:
                bad += 1
            window += 1
            if bad >= LOCK_LOSS_BAD:
                break
            if window == LOCK_GOOD_HEADERS:
                window = 0
                bad = 0
            position += BLOCK_BITS
        if position + BLOCK_BITS > length:
            segments.append((first, position - BLOCK_BITS, False))
            break
        segments.append((first, position, True))
        i = position + 1
    return segments


def lane_blocks(bits):
    """Lock, descramble and return the lane's blocks, with TX restarts found by their marker."""
    blocks = []
    for segment, (first, last) in enumerate(lane_lock(bits)):
        if first >= 58:
            history = int(bits[first - 58:first][::-1], 2)
            trusted = True
        else:
            history = SCRAMBLER_RESET
            trusted = False
        for position in range(first, last + 1, BLOCK_BITS):
            raw = bits_to_block(bits[position:position + BLOCK_BITS])
            plain, next_history = descramble_payload(history, block_payload(raw))
            blk = (plain << 2) | (raw & 3)
            # A TX restart shows as a control block that is valid only from the reset
            # scrambler state; the lane may send IDLE before its first marker row.
            restart = history == SCRAMBLER_RESET and classify(blk)[0] in ('IDLE', 'MARKER')
            if classify(blk)[0] == 'BADCTRL':
                fresh, _ = descramble_payload(SCRAMBLER_RESET, block_payload(raw))
                fresh_blk = (fresh << 2) | SYNC_CTRL
                if classify(fresh_blk)[0] in ('IDLE', 'MARKER'):
                    blk = fresh_blk
                    restart = True
            blocks.append(LaneBlock(position, blk, (raw & 3) in (0, 3), restart, segment,
                                    trusted or restart))
            history = next_history
            trusted = True
    return blocks


class Epoch:
    def __init__(self):
        self.groups = []        # per marker row, list of lane block indices by RX lane
        self.names = None
        self.start_seq = 0
        self.restart = False


class LinkDecode:
    """Deskew by markers and decode one direction of the link."""

    def __init__(self, lane_bits, tx_patterns=None, exempt=None):
        if len(lane_bits) != LANES:
            raise CaptureError('capture has %d lanes, expected %d' % (len(lane_bits), LANES))
        self.lane_bits = lane_bits
        self.lanes = [lane_blocks(b) for b in lane_bits]
        self.tx_patterns = tx_patterns or {}     # TX lane name -> 504 words
        self.exempt = exempt or []              # (RX lane, first bit, last bit) of known faults
        self.periods = []                       # flagged marker rows and what their rows held
        self.errors = []
        self.epochs = []
        self.bond_bits = []     # (position, value) changes of the peer rx_bond bit
        self.parser = FrameParser()
        self.rows_decoded = 0
        self._group_markers()
        self._build_epochs()
        self._decode_frames()

    def _markers(self, lane):
        out = []
        for index, block in enumerate(self.lanes[lane]):
            if not block.trusted:
                continue
            fields = marker_fields(block.blk)
            if fields is not None:
                out.append((block.position, index, fields))
        return out

    def _group_markers(self):
        window = (MAX_SKEW + 1) * BLOCK_BITS
        per_lane = [self._markers(lane) for lane in range(LANES)]
        used = [set() for _ in range(LANES)]
        flat = sorted((m[0], lane, k) for lane in range(LANES) for k, m in enumerate(per_lane[lane]))
        self.groups = []
        for position, lane, k in flat:
            if k in used[lane]:
                continue
            seq = per_lane[lane][k][2][1]
            chosen = [None] * LANES
            for other in range(LANES):
                best = None
                for j, (pos, index, fields) in enumerate(per_lane[other]):
                    if j in used[other] or fields[1] != seq:
                        continue
                    if pos < position or pos - position > window:
                        continue
                    if best is None or pos < per_lane[other][best][0]:
                        best = j
                chosen[other] = best
            if any(c is None for c in chosen):
                used[lane].add(k)
                continue
            names = [per_lane[p][chosen[p]][2][0] for p in range(LANES)]
            if sorted(names) != list(range(LANES)):
                self.errors.append('marker row at %d has lane names %s' % (position, names))
                used[lane].add(k)
                continue
            for p in range(LANES):
                used[p].add(chosen[p])
            self.groups.append({
                'index': [per_lane[p][chosen[p]][1] for p in range(LANES)],
                'position': [per_lane[p][chosen[p]][0] for p in range(LANES)],
                'names': names, 'seq': seq,
                'bond': [per_lane[p][chosen[p]][2][2] for p in range(LANES)],
                'flags': [marker_flag(self.lanes[p][per_lane[p][chosen[p]][1]].blk)
                          for p in range(LANES)],
                'restart': all(self._restarted(p, per_lane[p][chosen[p]][1])
                               for p in range(LANES)),
            })
        self.groups.sort(key=lambda g: min(g['position']))

    def _restarted(self, lane, index):
        """True when the lane restarted at or up to 63 blocks before this marker."""
        blocks = self.lanes[lane]
        for k in range(index, max(-1, index - MARKER_ROWS), -1):
            if blocks[k].segment != blocks[index].segment:
                break
            if blocks[k].restart:
                return True
        return False

    def _follows(self, previous, group):
        for p in range(LANES):
            a = self.lanes[p][previous['index'][p]]
            b_index = group['index'][p]
            if b_index != previous['index'][p] + MARKER_ROWS:
                return False
            if self.lanes[p][b_index].segment != a.segment:
                return False
        return group['names'] == previous['names'] and group['seq'] == (previous['seq'] + 1) & 7

    def _build_epochs(self):
        epoch = None
        for group in self.groups:
            if epoch is not None and self._follows(epoch.groups[-1], group) and not group['restart']:
                epoch.groups.append(group)
                continue
            epoch = Epoch()
            epoch.groups.append(group)
            epoch.names = group['names']
            epoch.start_seq = group['seq']
            epoch.restart = group['restart']
            self.epochs.append(epoch)
        for epoch in self.epochs:
            first = epoch.groups[0]['position']
            base = min(first)
            epoch.skew_bits = [pos - base for pos in first]

    def _row_blocks(self, epoch, group, row):
        """Blocks of one row in bond order, or None past the end of a lane's segment."""
        out = [None] * LANES
        for p in range(LANES):
            index = group['index'][p] + row
            lane = self.lanes[p]
            if index >= len(lane) or lane[index].segment != lane[group['index'][p]].segment:
                return None
            out[epoch.names[p]] = lane[index]
        return out

    def _exempt(self, lane, position):
        """A block whose bits or descrambler history meet a known lane fault."""
        return any(p == lane and position - 58 <= last and position + BLOCK_BITS > first
                   for p, first, last in self.exempt)

    def _pattern_row(self, period, row, blocks):
        for name, block in enumerate(blocks):
            rx_lane = period['names'].index(name)
            if self._exempt(rx_lane, block.position):
                period['exempt'] += 1
                continue
            kind, detail = classify(block.blk)
            if kind != 'DATA':
                period['wrong'] += 1
                self.errors.append('%s block at %d in the pattern period of %d, lane name %d'
                                   % (kind, block.position, period['at'], name))
                continue
            pattern = self.tx_patterns.get(name)
            if pattern is None:
                continue
            index = period['seq'] * PERIOD_BLOCKS + row - 1
            if detail != pattern[index]:
                period['wrong'] += 1
                self.errors.append('pattern word %d of lane name %d at %d is %016x, expected %016x'
                                   % (index, name, block.position, detail, pattern[index]))
            else:
                period['words'] += 1

    def _decode_frames(self):
        last_bond = None
        for number, epoch in enumerate(self.epochs):
            for g, group in enumerate(epoch.groups):
                final = g == len(epoch.groups) - 1
                flag = group['flags'][0]
                period = None
                if any(f != flag for f in group['flags']):
                    self.errors.append('marker row at %d has pattern flags %s'
                                       % (min(group['position']), group['flags']))
                    flag = 0
                if flag:
                    period = {'at': min(group['position']), 'seq': group['seq'], 'rows': 0,
                              'words': 0, 'wrong': 0, 'exempt': 0, 'names': epoch.names}
                    self.periods.append(period)
                    if self.parser.state != 'OUT':
                        self.errors.append('a frame is open at the pattern period of %d'
                                           % period['at'])
                    if len(self.tx_patterns) != LANES:
                        self.errors.append('pattern period at %d with no TX pattern to check it'
                                           % period['at'])
                for row in range(MARKER_ROWS):
                    blocks = self._row_blocks(epoch, group, row)
                    if blocks is None:
                        break
                    # past the last marker row, a marker means the TX restarted
                    if final and row and any(marker_fields(b.blk) or b.restart for b in blocks):
                        break
                    self.rows_decoded += 1
                    if row and period is not None:
                        # the bond passes nothing of a pattern period to the framer
                        period['rows'] += 1
                        self._pattern_row(period, row, blocks)
                        continue
                    for name, block in enumerate(blocks):
                        kind, detail = classify(block.blk)
                        if row == 0:
                            continue
                        if kind == 'MARKER':
                            self.errors.append('marker outside a marker row at %d, lane name %d'
                                               % (block.position, name))
                        elif kind in ('BADSYNC', 'BADCTRL'):
                            self.errors.append('invalid block at %d, lane name %d'
                                               % (block.position, name))
                        if kind in ('IDLE', 'MARKER'):
                            bond = detail if kind == 'IDLE' else detail[2]
                            if bond != last_bond:
                                self.bond_bits.append((block.position, bond))
                                last_bond = bond
                        count_before = len(self.parser.frames)
                        self.parser.block(block.blk, block.position, number)
                        if final and len(self.parser.frames) > count_before:
                            self.parser.frames[-1].confirmed = False
                    if row == 0:
                        bond = group['bond'][0]
                        if any(b != bond for b in group['bond']):
                            self.errors.append('marker row at %d disagrees on the bond bit'
                                               % min(group['position']))
                        if bond != last_bond:
                            self.bond_bits.append((min(group['position']), bond))
                            last_bond = bond
            self.parser.link_break(epoch.groups[-1]['position'][0])

    def report_lines(self):
        lines = ['# c2c reference model decode']
        for number, epoch in enumerate(self.epochs):
            lines.append('epoch %d markers=%d start_seq=%d tx_start=%d at=%d lanes=%s skew=%s' % (
                number, len(epoch.groups), epoch.start_seq, int(epoch.restart),
                min(epoch.groups[0]['position']),
                ','.join(str(n) for n in epoch.names),
                ','.join('%.2f' % (s / BLOCK_BITS) for s in epoch.skew_bits)))
        for position, value in self.bond_bits:
            lines.append('bond at=%d value=%d' % (position, value))
        for index, frame in enumerate(self.parser.frames):
            lines.append(frame.line(index))
        for index, (position, reason, hdr) in enumerate(self.parser.malformed):
            lines.append('malformed %d reason=%s at=%d hdr=%s' % (
                index, reason, position, 'none' if hdr is None else '0x%016x' % hdr))
        for index, (position, reason, hdr) in enumerate(self.parser.truncated):
            lines.append('truncated %d reason=%s at=%d' % (index, reason, position))
        for index, period in enumerate(self.periods):
            lines.append('pattern %d at=%d seq=%d rows=%d words=%d wrong=%d exempt=%d' % (
                index, period['at'], period['seq'], period['rows'], period['words'],
                period['wrong'], period['exempt']))
        for text in self.errors:
            lines.append('error ' + text)
        lines.append('summary epochs=%d rows=%d frames=%d malformed=%d truncated=%d errors=%d '
                     'pattern_periods=%d' % (
                         len(self.epochs), self.rows_decoded, len(self.parser.frames),
                         len(self.parser.malformed), len(self.parser.truncated), len(self.errors),
                         len(self.periods)))
        return lines


# PAYLOAD CHECKER

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


def pattern_word(seed, index):
    """Word index of the pattern that the testbench loads from seed (its memory fill rule)."""
    x = (seed * 0x9E3779B97F4A7C15 + index * 0xBF58476D1CE4E5B9) & MASK64
    x ^= x >> 29
    x = (x * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 32)


def seeded_pattern(seed):
    return [pattern_word(seed, i) for i in range(PATTERN_WORDS)]


def differing_bytes(word):
    return sum(1 for k in range(8) if (word >> (8 * k)) & 0xFF)


class Qualify:
    """Lane qualification of the RX PCS, from header lock on."""

    def __init__(self):
        self.state = 'LOCKED'
        self.name = self.seq = None
        self.count = 0
        self.bad_run = 0

    @property
    def qualified(self):
        return self.state == 'QUALIFIED'

    def _marker1(self, fields):
        self.state = 'MARKER1'
        self.name, self.seq = fields[0], fields[1]
        self.count = 0

    def block(self, sync_bad, kind, fields):
        self.bad_run = self.bad_run + 1 if sync_bad else 0
        if self.state == 'LOCKED':
            if fields is not None:
                self._marker1(fields)
            return
        self.count += 1
        due = self.count == MARKER_ROWS
        matches = (fields is not None and due and fields[0] == self.name
                   and fields[1] == (self.seq + 1) & 7)
        if self.state == 'MARKER1':
            if matches:
                self.state = 'QUALIFIED'
                self.seq = fields[1]
                self.count = 0
            elif fields is not None:
                self._marker1(fields)
            elif sync_bad or kind == 'BADCTRL' or due:
                self.state = 'LOCKED'
            return
        if matches:
            self.seq = fields[1]
            self.count = 0
        elif fields is not None:
            self._marker1(fields)
        elif due or self.bad_run >= QUALIFY_LOSS_BAD:
            self.state = 'LOCKED'


class CheckerCounts:
    def __init__(self):
        self.periods = 0
        self.misrouted = 0
        self.bytes = 0
        self.differ = 0
        self.missing = 0
        self.first = None           # (word index, XOR of received and expected)
        self.open = False           # a checked period still runs where the capture ends
        self.log = []               # (marker position, seq, name, 'checked' or 'misrouted')

    def fields(self):
        first = 'none' if self.first is None else '%d:%016x' % self.first
        return {'periods': str(min(self.periods, MASK32)),
                'misrouted': str(min(self.misrouted, MASK32)),
                'bytes': str(self.bytes & MASK48), 'differ': str(min(self.differ, MASK32)),
                'missing': str(min(self.missing, MASK32)), 'first': first}


def predict_checker(bits, pattern, name, start=0):
    """Counts of the checker of one receive lane, armed with name and pattern before bit start.

    The lane is taken to be hunting for header lock from bit start, as after arming on a
    locked lane the blocks before the first flagged marker do not count.
    """
    counts = CheckerCounts()
    for first, last, lost in lane_lock_ends(bits[start:]):
        first += start
        last += start
        # the block that completes lock and the next one are not written
        entry = first + (LOCK_GOOD_HEADERS + 1) * BLOCK_BITS
        if entry > last:
            continue
        history = int(bits[entry - 58:entry][::-1], 2)
        qualify = Qualify()
        period = None               # [seq, blocks seen] of a checked period
        for position in range(entry, last + 1, BLOCK_BITS):
            raw = bits_to_block(bits[position:position + BLOCK_BITS])
            plain, history = descramble_payload(history, block_payload(raw))
            sync = raw & 3
            blk = (plain << 2) | sync
            fields = marker_fields(blk)
            was_qualified = qualify.qualified
            qualify.block(sync in (0, 3), classify(blk)[0], fields)
            if fields is not None:
                if period is not None:
                    counts.missing += PERIOD_BLOCKS - period[1]
                    period = None
                if marker_flag(blk):
                    if fields[0] == name:
                        counts.periods += 1
                        period = [fields[1], 0]
                        counts.log.append((position, fields[1], fields[0], 'checked'))
                    else:
                        counts.misrouted += 1
                        counts.log.append((position, fields[1], fields[0], 'misrouted'))
                continue
            if period is not None:
                index = period[0] * PERIOD_BLOCKS + period[1]
                if sync == SYNC_DATA:
                    xor = plain ^ pattern[index]
                    counts.bytes += 8
                    if xor:
                        counts.differ += differing_bytes(xor)
                        if counts.first is None:
                            counts.first = (index, xor)
                else:
                    counts.missing += 1
                period[1] += 1
                if period[1] == PERIOD_BLOCKS:
                    period = None
            if period is not None and was_qualified and not qualify.qualified:
                counts.missing += PERIOD_BLOCKS - period[1]
                period = None
        if period is not None:
            if lost:
                counts.missing += PERIOD_BLOCKS - period[1]
            else:
                counts.open = True
    return counts


def read_pattern_setup(expect_path):
    """Patterns, names, line faults and checker readings that an expectation file gives."""
    setup = {'tx': {}, 'rx': {}, 'names': {}, 'flips': [], 'exempt': [], 'checkers': []}
    base = os.path.dirname(os.path.abspath(expect_path))
    with open(expect_path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0] not in ('pattern', 'flip', 'fault', 'checker'):
                continue
            where = '%s:%d' % (expect_path, number)
            if words[0] == 'pattern':
                if len(words) < 2 or words[1] not in ('tx', 'rx'):
                    raise CaptureError('%s: pattern line needs tx or rx' % where)
                fields = parse_fields(words[2:])
                lane = int(fields['lane'])
                if 'seed' in fields:
                    words_list = seeded_pattern(int(fields['seed'], 0))
                elif 'file' in fields:
                    words_list = read_pattern_file(os.path.join(base, fields['file']))
                else:
                    raise CaptureError('%s: pattern line needs seed= or file=' % where)
                setup[words[1]][lane] = words_list
                if words[1] == 'rx':
                    setup['names'][lane] = int(fields['name'])
            elif words[0] == 'flip':
                fields = parse_fields(words[1:])
                setup['flips'].append((int(fields['lane']), int(fields['bit'])))
            elif words[0] == 'fault':
                fields = parse_fields(words[1:])
                setup['exempt'].append((int(fields['lane']), int(fields['from']), int(fields['to'])))
            else:
                fields = parse_fields(words[1:])
                lane = int(fields['lane'])
                setup['checkers'].append(fields)
    for fields in setup['checkers']:
        if int(fields['lane']) not in setup['rx']:
            raise CaptureError('%s: checker of lane %s has no rx pattern line'
                               % (expect_path, fields['lane']))
    return setup


def read_pattern_file(path):
    words = []
    with open(path) as handle:
        for raw in handle:
            text = raw.split('#')[0].strip()
            if text:
                words.append(int(text, 16) & MASK64)
    if len(words) < PATTERN_WORDS:
        raise CaptureError('%s holds %d words, a pattern needs %d' % (path, len(words),
                                                                      PATTERN_WORDS))
    return words[:PATTERN_WORDS]


def unflip(lane_bits, flips):
    """The lane bits as sent, with the bits that the lane model flipped put back."""
    lanes = [list(b) for b in lane_bits]
    for lane, position in flips:
        if position >= len(lanes[lane]):
            raise CaptureError('flip at bit %d of lane %d is past the capture' % (position, lane))
        lanes[lane][position] = '1' if lanes[lane][position] == '0' else '0'
    return [''.join(b) for b in lanes]


# A lane reset ends within a few blocks of the capture bit that the testbench records,
# so a checker that restarts is predicted from each start and may match either.
RESTART_SLACK = 2 * BLOCK_BITS


def checker_lines(lane_bits, setup):
    """One 'predict' line per checker reading, or several where its start is not exact."""
    lines = []
    for number, fields in enumerate(setup['checkers']):
        lane = int(fields['lane'])
        starts = [0]
        if 'from' in fields:
            start = int(fields['from'])
            starts = sorted({max(0, start - RESTART_SLACK), start, start + RESTART_SLACK})
        for start in starts:
            counts = predict_checker(lane_bits[lane], setup['rx'][lane], setup['names'][lane], start)
            text = ' '.join('%s=%s' % item for item in counts.fields().items())
            lines.append('predict %d lane=%d start=%d %s open=%d log=%s' % (
                number, lane, start, text, int(counts.open),
                ','.join('%d:%d:%s' % (seq, name, kind[0]) for _, seq, name, kind in counts.log)
                or 'none'))
    return lines


# FILE FORMATS

def hex_to_bits(nbits, text):
    value = ''.join(format(int(c, 16), '04b') for c in text)
    if len(value) < nbits:
        raise CaptureError('hex lane line holds %d bits, header says %d' % (len(value), nbits))
    return value[:nbits]


def read_capture(path):
    lanes = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith('#'):
                continue
            words = line.split()
            if words[0] != 'lane' or len(words) < 3:
                raise CaptureError('%s:%d: not a lane line' % (path, number))
            lane = int(words[1])
            form = words[2]
            if form == 'bits':
                bits = ''.join(words[3:])
                if set(bits) - {'0', '1'}:
                    raise CaptureError('%s:%d: bit string holds other characters' % (path, number))
            elif form == 'hex':
                bits = hex_to_bits(int(words[3]), ''.join(words[4:]))
            elif form == 'blocks':
                bits = ''.join(block_to_bits(int(w, 16)) for w in words[3:])
            else:
                raise CaptureError('%s:%d: unknown lane format %s' % (path, number, form))
            if lane in lanes or not 0 <= lane < LANES:
                raise CaptureError('%s:%d: lane %d repeated or out of range' % (path, number, lane))
            lanes[lane] = bits
    if sorted(lanes) != list(range(LANES)):
        raise CaptureError('%s: lanes %s present, need 0 to 7' % (path, sorted(lanes)))
    return [lanes[p] for p in range(LANES)]


def write_capture(path, lane_bits, comment=''):
    with open(path, 'w') as handle:
        handle.write('# c2c lane capture %s\n' % comment)
        for p, bits in enumerate(lane_bits):
            handle.write('lane %d bits %s\n' % (p, bits))


def parse_fields(words):
    fields = {}
    for word in words:
        if '=' not in word:
            raise CaptureError('field without a value: %s' % word)
        key, value = word.split('=', 1)
        fields[key] = value
    return fields


def read_frames(path, with_patterns=False):
    """Read a decode report back into dictionaries."""
    frames, malformed, errors, epochs, truncated = [], [], [], [], []
    periods, predictions = [], []
    summary = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'frame':
                f = parse_fields(words[4:])
                f['cls'], f['cmd'] = words[2], words[3]
                frames.append(f)
            elif words[0] == 'malformed':
                malformed.append(parse_fields(words[2:]))
            elif words[0] == 'truncated':
                truncated.append(parse_fields(words[2:]))
            elif words[0] == 'error':
                errors.append(' '.join(words[1:]))
            elif words[0] == 'epoch':
                epochs.append(parse_fields(words[2:]))
            elif words[0] == 'summary':
                summary = parse_fields(words[1:])
            elif words[0] == 'bond':
                continue
            elif words[0] == 'pattern':
                periods.append(parse_fields(words[2:]))
            elif words[0] == 'predict':
                fields = parse_fields(words[2:])
                fields['number'] = int(words[1])
                predictions.append(fields)
            else:
                raise CaptureError('unparsed line in %s: %s' % (path, raw.strip()[:80]))
    if summary is None:
        raise CaptureError('%s has no summary line' % path)
    if with_patterns:
        return frames, malformed, truncated, errors, epochs, periods, predictions
    return frames, malformed, truncated, errors, epochs


def normal(key, value):
    if key in ('addr', 'value', 'reg', 'hdr'):
        return int(value, 16)
    if key in ('tag', 'gen', 'len'):
        return int(value, 0)
    if key == 'data':
        return value.lower()
    return value


def check(frames_path, expect_path):
    """Compare a decode report with the expected transactions. Returns a list of failures."""
    frames, malformed, truncated, errors, epochs, periods, predictions = read_frames(
        frames_path, with_patterns=True)
    failures = []
    expects = []
    readings = []
    options = {'malformed': '0', 'errors': '0', 'truncated': 'any', 'min-epochs': '1',
               'max-epochs': 'any', 'duplicates': '0', 'min-malformed': '0',
               'min-pattern-periods': '0', 'max-pattern-periods': 'any',
               'malformed-reasons': 'any'}
    with open(expect_path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] in ('expect', 'frame') and len(words) >= 3:
                fields = parse_fields(words[3:])
                # an encoder line with abort=K expects the frame aborted after K beats
                if 'abort' in fields:
                    kept = int(fields.pop('abort'))
                    fields['aborted'] = '1'
                    if 'data' in fields:
                        fields['data'] = fields['data'][:16 * kept]
                expects.append((number, words[1], words[2], fields))
            elif words[0] == 'checker':
                readings.append((number, parse_fields(words[1:])))
            elif words[0] in ('pattern', 'flip', 'fault'):
                continue
            elif words[0] == 'option':
                for key, value in parse_fields(words[1:]).items():
                    if key not in options and key not in ('lanes', 'skew', 'tx-start', 'frames'):
                        raise CaptureError('%s:%d: unknown option %s' % (expect_path, number, key))
                    options[key] = value
            else:
                raise CaptureError('%s:%d: unparsed line' % (expect_path, number))

    # expected frames in order
    cursor = 0
    for number, cls, cmd, fields in expects:
        found = None
        for k in range(cursor, len(frames)):
            f = frames[k]
            if f['cls'] != cls or f['cmd'] != cmd:
                continue
            # a frame is aborted only where the expectation says so
            if f.get('aborted', '0') != fields.get('aborted', '0'):
                continue
            if all(value == '*' or normal(key, f.get(key, '')) == normal(key, value)
                   for key, value in fields.items()):
                found = k
                break
        if found is None:
            failures.append('expected frame of line %d not found in order: %s %s %s' % (
                number, cls, cmd, ' '.join('%s=%s' % (k, v[:40]) for k, v in fields.items())))
        else:
            cursor = found + 1

    def limit(name, count):
        allowed = options[name]
        if allowed == 'any':
            return
        if count > int(allowed):
            failures.append('%d %s seen, at most %s allowed' % (count, name, allowed))

    limit('malformed', len(malformed))
    if options['malformed-reasons'] != 'any':
        allowed = options['malformed-reasons'].split(',')
        for m in malformed:
            if m['reason'] not in allowed:
                failures.append('malformed frame at %s for %s, only %s allowed' % (
                    m['at'], m['reason'], options['malformed-reasons']))
    if len(malformed) < int(options['min-malformed']):
        failures.append('%d malformed frames seen, at least %s expected' % (
            len(malformed), options['min-malformed']))
    limit('errors', len(errors))
    limit('truncated', len(truncated))
    if len(epochs) < int(options['min-epochs']):
        failures.append('%d bonded epochs decoded, at least %s needed' % (len(epochs),
                                                                          options['min-epochs']))
    if options['max-epochs'] != 'any' and len(epochs) > int(options['max-epochs']):
        failures.append('%d bonded epochs decoded, at most %s allowed' % (len(epochs),
                                                                          options['max-epochs']))
    if 'frames' in options and len(frames) != int(options['frames']):
        failures.append('%d frames decoded, %s expected' % (len(frames), options['frames']))
    if 'lanes' in options:
        for e in epochs:
            if e['lanes'] != options['lanes']:
                failures.append('lane names %s seen, %s expected' % (e['lanes'], options['lanes']))
    if 'skew' in options:
        want = [float(s) for s in options['skew'].split(',')]
        base = min(want)
        want = [w - base for w in want]
        for e in epochs:
            got = [float(s) for s in e['skew'].split(',')]
            if any(abs(a - b) > 1.0 for a, b in zip(got, want)):
                failures.append('skew %s seen, %s expected' % (e['skew'], options['skew']))
    if options.get('tx-start') == '1' and (not epochs or epochs[0]['tx_start'] != '1'):
        failures.append('first epoch does not begin with a TX start from the reset scrambler state')

    # pattern periods and the checker readings against the model's prediction
    if len(periods) < int(options['min-pattern-periods']):
        failures.append('%d pattern periods decoded, at least %s expected' % (
            len(periods), options['min-pattern-periods']))
    if options['max-pattern-periods'] != 'any' and len(periods) > int(options['max-pattern-periods']):
        failures.append('%d pattern periods decoded, at most %s allowed' % (
            len(periods), options['max-pattern-periods']))
    for number, (line, reading) in enumerate(readings):
        choices = [p for p in predictions if p['number'] == number]
        if not choices:
            failures.append('checker reading of line %d has no prediction; decode with the '
                            'expectation file' % line)
            continue
        misses = [reading_misses(reading, p) for p in choices]
        if all(misses):
            failures.append('checker of lane %s, line %d: %s' % (reading['lane'], line,
                                                                 '; or '.join(misses)))

    # a write seen twice in one generation is a replay
    if options['duplicates'] != 'any':
        seen = {}
        duplicates = 0
        for f in frames:
            if f['cls'] != 'MEM_REQ':
                continue
            key = (f['hdr'], f.get('data', ''))
            if key in seen:
                duplicates += 1
            seen[key] = True
        if duplicates > int(options['duplicates']):
            failures.append('%d repeated request frames (same header and data)' % duplicates)
    return failures


CHECKER_KEYS = ('periods', 'misrouted', 'bytes', 'differ', 'missing', 'first')


def reading_misses(reading, prediction):
    """What of a checker reading differs from one prediction, or '' when it matches."""
    partial = reading.get('partial') == '1'
    if prediction['open'] != '0' and not partial:
        return 'the capture ends inside a checked period'
    missed = []
    if partial:
        # disarmed during the session: the reading is a prefix of the predicted periods
        got = {k: int(reading[k]) for k in ('periods', 'misrouted', 'bytes', 'differ', 'missing')}
        for key in ('periods', 'misrouted', 'bytes', 'differ'):
            if got[key] > int(prediction[key]):
                missed.append('%s=%d above the predicted %s' % (key, got[key], prediction[key]))
        blocks = got['bytes'] // 8 + got['missing']
        if not PERIOD_BLOCKS * max(0, got['periods'] - 1) <= blocks <= PERIOD_BLOCKS * got['periods']:
            missed.append('%d blocks accounted in %d periods' % (blocks, got['periods']))
        if reading.get('first', 'none') != 'none' and reading['first'] != prediction['first']:
            missed.append('first=%s, predicted %s' % (reading['first'], prediction['first']))
        return ', '.join(missed)
    for key in CHECKER_KEYS:
        if key not in reading:
            continue
        if reading[key].lower() != prediction[key]:
            missed.append('%s=%s, predicted %s' % (key, reading[key], prediction[key]))
    return ', '.join(missed)


def read_frame_spec(path):
    """Frame list for the encoder: lines 'frame CLS CMD key=value ...'."""
    frames = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] not in ('frame', 'expect') or len(words) < 3:
                raise CaptureError('%s:%d: not a frame line' % (path, number))
            cls = CLASSES.index(words[1])
            cmd = [c for (k, c), name in COMMANDS.items() if k == cls and name == words[2]]
            if not cmd:
                raise CaptureError('%s:%d: unknown command %s' % (path, number, words[2]))
            f = parse_fields(words[3:])
            length = int(f.get('len', f.get('reg', '0')), 0)
            addr = int(f.get('addr', f.get('value', '0')), 16)
            hdr = make_header(cls, cmd[0], int(f.get('tag', '0')), int(f.get('gen', '0')),
                              STATUSES.index(f.get('status', 'OK')), length, addr)
            data = f.get('data', '')
            beats = [int(data[i:i + 16], 16) for i in range(0, len(data), 16)]
            abort_at = int(f['abort']) if 'abort' in f else None
            frames.append((hdr, beats, abort_at))
    return frames


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog='c2c_ref.py')
    sub = parser.add_subparsers(dest='verb', required=True)
    p = sub.add_parser('decode', help='decode a lane capture into a frame list')
    p.add_argument('capture')
    p.add_argument('-o', '--output')
    p.add_argument('--expect-file', help='take patterns, line faults and checkers from it')
    p = sub.add_parser('check', help='compare a frame list with expected transactions')
    p.add_argument('frames')
    p.add_argument('expect')
    p = sub.add_parser('run', help='decode a capture and check it')
    p.add_argument('capture')
    p.add_argument('expect')
    p.add_argument('-o', '--output')
    p = sub.add_parser('encode', help='make a lane capture from a frame list')
    p.add_argument('spec')
    p.add_argument('-o', '--output', required=True)
    p.add_argument('--perm', default='0,1,2,3,4,5,6,7')
    p.add_argument('--skew', default='0,0,0,0,0,0,0,0', help='bits per RX lane')
    p.add_argument('--rows', type=int, default=0)
    p.add_argument('--lead', type=int, default=200)
    p.add_argument('--seed', type=int)
    args = parser.parse_args(argv)

    try:
        if args.verb in ('decode', 'run'):
            captured = read_capture(args.capture)
            expect_path = args.expect if args.verb == 'run' else args.expect_file
            if expect_path:
                setup = read_pattern_setup(expect_path)
                link = LinkDecode(unflip(captured, setup['flips']), setup['tx'], setup['exempt'])
                lines = link.report_lines() + checker_lines(captured, setup)
            else:
                link = LinkDecode(captured)
                lines = link.report_lines()
            output = args.output or (None if args.verb == 'run' else '-')
            if output == '-':
                print('\n'.join(lines))
            elif output:
                with open(output, 'w') as handle:
                    handle.write('\n'.join(lines) + '\n')
            if args.verb == 'decode':
                return 0
            frames_path = output
            if not frames_path or frames_path == '-':
                frames_path = args.capture + '.frames'
                with open(frames_path, 'w') as handle:
                    handle.write('\n'.join(lines) + '\n')
            failures = check(frames_path, args.expect)
        elif args.verb == 'check':
            failures = check(args.frames, args.expect)
        else:
            frames = read_frame_spec(args.spec)
            blocks = [b for hdr, beats, abort_at in frames for b in encode_frame(hdr, beats, abort_at)]
            rows = args.rows or (len(blocks) // LANES + 2) * MARKER_ROWS // 63 + 2 * MARKER_ROWS
            tx = tx_lane_bits(tx_rows(blocks, rows))
            permutation = [int(x) for x in args.perm.split(',')]
            skew = [int(x) for x in args.skew.split(',')]
            if sorted(permutation) != list(range(LANES)) or len(skew) != LANES:
                raise CaptureError('--perm must be a permutation of 0..7 and --skew eight values')
            fill = '0'
            if args.seed is not None:
                rng = random.Random(args.seed)
                fill = None
                rx = []
                for p in range(LANES):
                    lead = ''.join(rng.choice('01') for _ in range(args.lead + skew[p]))
                    rx.append(lead + tx[permutation[p]])
                length = min(len(b) for b in rx)
                rx = [b[:length] for b in rx]
            if fill is not None:
                rx = wire_lanes(tx, permutation, skew, args.lead, fill)
            write_capture(args.output, rx, 'encoded by c2c_ref.py')
            return 0
    except (CaptureError, OSError, ValueError) as error:
        print('c2c_ref: %s' % error, file=sys.stderr)
        return 2

    for text in failures:
        print('FAIL %s' % text)
    print('check %s: %d failures' % ('passed' if not failures else 'failed', len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
