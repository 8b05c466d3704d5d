"""ATIP: CRC-14, biphase-mark frames, sync flywheel and the time tag of every EFM frame."""

import math
from dataclasses import dataclass

# CRC conventions taken as an assumption until checked against ECMA-394 clause 4.3
CRC_POLYNOMIAL = (1 << 14) | (1 << 12) | (1 << 10) | (1 << 7) | (1 << 4) | (1 << 2) | 1
CRC_INVERTED = True
CRC_MASK = 0x3FFF

SYNC_AFTER_LOW = (1, 1, 1, 0, 1, 0, 0, 0)
SYNC_AFTER_HIGH = (0, 0, 0, 1, 0, 1, 1, 1)
FRAME_CELLS = 42
FRAME_CHANNEL_BITS = 84
EFM_FRAMES_PER_ATIP_FRAME = 98


def crc14(data_bits, generator=CRC_POLYNOMIAL & CRC_MASK):
    """Check bits c13..c0 (bit 13 of the result first) of 24 data bits d23 first, before inversion.

    The generator gives the coefficients of x^13 down to x^0, with x^14 implied, and the register
    starts at zero, as in the chip's bit-serial register.
    """
    register = 0
    for bit in data_bits:
        feedback = ((register >> 13) & 1) ^ bit
        register = (register << 1) & CRC_MASK
        if feedback:
            register ^= generator & CRC_MASK
    return register


def cells_value(cells):
    """An 8-cell pattern as a byte, the first cell in bit 7."""
    return sum(cell << (7 - i) for i, cell in enumerate(cells))


@dataclass(frozen=True)
class AtipCheck:
    """One setting of the ATIP check: generator, mask on the received check bits, sync pattern.

    The disc carries the recomputed check bits XOR the mask, so a frame passes when its received
    check bits XOR the mask equal the recomputed ones. The sync is the pattern after a low level,
    and the one after a high level is its complement. The defaults are release 1.0's fixed check.
    """

    generator: int = CRC_POLYNOMIAL & CRC_MASK
    check_mask: int = CRC_MASK if CRC_INVERTED else 0
    sync: int = cells_value(SYNC_AFTER_LOW)

    def sync_after(self, level):
        cells = tuple((self.sync >> (7 - i)) & 1 for i in range(8))
        return tuple(1 - cell for cell in cells) if level else cells

    def check_bits(self, data):
        return crc14(data, self.generator) ^ self.check_mask

    def passes(self, data, received):
        return crc14(data, self.generator) == received ^ self.check_mask


FIXED_CHECK = AtipCheck()


def crc14_equations():
    """For each check bit j, the data bits d_i whose XOR gives it (weight-1 data vectors)."""
    equations = {j: [] for j in range(14)}
    for i in range(24):
        vector = [0] * 24
        vector[23 - i] = 1
        check = crc14(vector)
        for j in range(14):
            if (check >> j) & 1:
                equations[j].append(i)
    return {j: sorted(terms, reverse=True) for j, terms in equations.items()}


def bcd(value):
    return (value // 10) << 4 | value % 10


def from_bcd(byte):
    return (byte >> 4) * 10 + (byte & 0x0F)


def bcd_time_advance(time, frames=1):
    """Advance (minute, second, frame) BCD by ATIP frames; minute 99 wraps to 00."""
    minute, second, frame = (from_bcd(v) for v in time)
    total = (minute * 60 + second) * 75 + frame + frames
    total %= 100 * 60 * 75
    minute, rest = divmod(total, 60 * 75)
    second, frame = divmod(rest, 75)
    return bcd(minute), bcd(second), bcd(frame)


def data_bits(time):
    bits = []
    for byte in time:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return bits


def frame_bits(time, corrupt_crc=False, check_setting=FIXED_CHECK):
    """The 38 data and CRC bits of one ATIP frame as sent on the disc."""
    bits = data_bits(time)
    check = check_setting.check_bits(bits)
    if corrupt_crc:
        check ^= 1
    return bits + [(check >> (13 - i)) & 1 for i in range(14)]


def is_time(time):
    return (time[1] & 0x80) == 0 and (time[2] & 0x80) == 0


class AtipEncoder:
    """Biphase-mark channel levels, two per ATIP bit cell."""

    def __init__(self, check_setting=FIXED_CHECK):
        self.check_setting = check_setting
        self.level = 0
        self.levels = [0]

    def encode_frame(self, time, corrupt_crc=False):
        start = len(self.levels)
        sync = self.check_setting.sync_after(self.level)
        self.levels.extend(sync)
        self.level = sync[-1]
        for bit in frame_bits(time, corrupt_crc, self.check_setting):
            self.level ^= 1
            self.levels.append(self.level)
            if bit:
                self.level ^= 1
            self.levels.append(self.level)
        return start


@dataclass
class AtipFrame:
    start: int
    inserted: int
    crc_ok: int
    time: tuple


class AtipDecoder:
    """Sync search with a flywheel over channel levels, biphase decoding and the CRC check.

    A sync is the 8-level pattern that differs from the level before it. A sync found while hunting
    starts verification, and `syncs_to_lock` syncs exactly 84 channel bits apart give lock; the
    frame at the last of them is the first locked frame. While locked, a missing sync at the
    expected position is inserted; after `miss_limit` inserted frames in a row the next missing
    sync drops the lock. A biphase violation inside the data fails the frame like a CRC error.
    """

    def __init__(self, syncs_to_lock=2, miss_limit=2, check_setting=FIXED_CHECK):
        self.syncs_to_lock = syncs_to_lock
        self.miss_limit = miss_limit
        self.check_setting = check_setting

    def _is_sync(self, levels, position):
        window = tuple(levels[position:position + 8])
        if position == 0 or len(window) < 8:
            return False
        return window == self.check_setting.sync_after(levels[position - 1])

    def _read(self, levels, start, inserted):
        bits = []
        good = True
        previous = levels[start + 7]
        for cell in range(FRAME_CELLS - 4):
            first = levels[start + 8 + 2 * cell]
            second = levels[start + 9 + 2 * cell]
            if first == previous:
                good = False
            bits.append(int(first != second))
            previous = second
        data = bits[:24]
        received = 0
        for bit in bits[24:]:
            received = (received << 1) | bit
        passed = self.check_setting.passes(data, received)
        time = tuple(sum(data[8 * k + i] << (7 - i) for i in range(8)) for k in range(3))
        return AtipFrame(start, inserted, int(good and passed), time)

    def _next_sync(self, levels, first, last):
        for position in range(first, min(last, len(levels) - 8) + 1):
            if self._is_sync(levels, position):
                return position
        return None

    def frames(self, levels):
        """Every locked ATIP frame; its boundary is start + 84 channel bits."""
        result = []
        position = 1
        state = "hunt"
        count = 0
        misses = 0
        while True:
            if state == "hunt":
                found = self._next_sync(levels, position, len(levels))
                if found is None:
                    break
                position = found
                count = 1
                if count < self.syncs_to_lock:
                    state = "verify"
                    continue
                state = "lock"
                start = found
                inserted = 0
            elif state == "verify":
                found = self._next_sync(levels, position + 1, position + FRAME_CHANNEL_BITS)
                if found is None:
                    position += FRAME_CHANNEL_BITS + 1
                    state = "hunt"
                    if position > len(levels):
                        break
                    continue
                if found != position + FRAME_CHANNEL_BITS:
                    position = found
                    count = 1
                    continue
                position = found
                count += 1
                if count < self.syncs_to_lock:
                    continue
                state = "lock"
                misses = 0
                start = found
                inserted = 0
            else:
                start = position
                if self._is_sync(levels, start):
                    inserted = 0
                    misses = 0
                elif misses >= self.miss_limit:
                    state = "hunt"
                    continue
                else:
                    inserted = 1
                    misses += 1
            if start + FRAME_CHANNEL_BITS > len(levels):
                break
            result.append(self._read(levels, start, inserted))
            position = start + FRAME_CHANNEL_BITS
        return result


class AtipTagger:
    """The atip_tag of every EFM frame, from frame_starts and ATIP frame boundaries.

    The next index and time always describe the EFM frame whose frame_start comes next, and a
    frame_start returns them as its tag before they advance (97 wraps to 0 and adds one ATIP frame).
    Every locked ATIP frame boundary predicts index 0 for the next EFM frame, or 1 when a frame
    started within one centre half period before the boundary (started_late): the boundary comes
    that late after the ATIP frame's end on the disc, so that frame belongs to the new ATIP frame.
    While the tag is valid the index is kept instead when it lies within 2 of 0 (97, 98 or 99 EFM
    frames in an ATIP frame), and moving it is a realignment. A CRC-good time T belongs to the ATIP
    frame that just ended, so the next EFM frame gets T plus one ATIP frame when its index is in the
    lower half (the wrap has happened) and T itself in the upper half (the wrap is still to come).
    Without a good time, a move from the upper half to the start counts as the wrap it replaces.
    The tag is valid while ATIP and the EFM front end are locked and a good time has been applied
    since both were last gained.
    """

    HALF = 49
    TOLERANCE = 2

    def __init__(self):
        self.next_index = 0
        self.next_time = (0, 0, 0)
        self.time_seen = False
        self.realigned = 0
        self.crc_errors = 0

    def _lock(self, locked, efm_locked):
        if not (locked and efm_locked):
            self.time_seen = False
        return locked and efm_locked and self.time_seen

    def frame_start(self, locked=True, efm_locked=True):
        valid = self._lock(locked, efm_locked)
        tag = (*self.next_time, int(valid), self.next_index)
        if self.next_index == EFM_FRAMES_PER_ATIP_FRAME - 1:
            self.next_index = 0
            self.next_time = bcd_time_advance(self.next_time)
        else:
            self.next_index += 1
        self.realigned = 0
        return tag

    def boundary(self, crc_ok, time, locked=True, efm_locked=True, started_late=False):
        if not crc_ok:
            self.crc_errors += 1
        valid = self._lock(locked, efm_locked)
        good = bool(crc_ok and is_time(time))
        index = self.next_index
        near = index <= self.TOLERANCE or index >= EFM_FRAMES_PER_ATIP_FRAME - self.TOLERANCE
        index_after = index if (near and valid) else int(started_late)
        if good:
            time_after = bcd_time_advance(time) if index_after < self.HALF else tuple(time)
        elif index_after != index and index >= self.HALF:
            time_after = bcd_time_advance(self.next_time)
        else:
            time_after = self.next_time
        self.next_index = index_after
        self.next_time = time_after
        self.realigned = int(valid and not near)
        if good and locked and efm_locked:
            self.time_seen = True


def efm_frame_of_channel_bit(channel_bit, phase=0.0, speed_ratio=7 / 6):
    """First EFM frame_start at or after an ATIP channel bit; 7/6 EFM frames per channel bit."""
    return math.ceil(channel_bit * speed_ratio + phase)
