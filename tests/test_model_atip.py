"""ATIP CRC-14, biphase frames and the atip_tag rule of the reference model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from berneray_model.atip import (AtipDecoder, AtipEncoder, AtipTagger, bcd_time_advance,  # noqa: E402
                                 crc14, crc14_equations, data_bits, efm_frame_of_channel_bit)

# c13 and c0 as written in the specification's XOR table
C13_TERMS = [22, 21, 20, 18, 17, 10, 9, 7, 6, 5, 1]
C0_TERMS = [23, 22, 21, 19, 18, 11, 10, 8, 7, 6, 2, 0]


def test_xor_form_matches_the_serial_crc():
    equations = crc14_equations()
    assert equations[13] == C13_TERMS
    assert equations[0] == C0_TERMS
    rng = random.Random(1)
    for _ in range(200):
        bits = [rng.randrange(2) for _ in range(24)]
        value = 0
        for j in range(14):
            parity = 0
            for i in equations[j]:
                parity ^= bits[23 - i]
            value |= parity << j
        assert value == crc14(bits)


def test_crc_detects_every_single_and_double_bit_error():
    bits = data_bits((0x01, 0x23, 0x45))
    reference = crc14(bits)
    for i in range(24):
        for j in range(i, 24):
            flipped = list(bits)
            flipped[i] ^= 1
            if j != i:
                flipped[j] ^= 1
            assert crc14(flipped) != reference


def test_bcd_time_advance():
    assert bcd_time_advance((0x00, 0x59, 0x74)) == (0x01, 0x00, 0x00)
    assert bcd_time_advance((0x99, 0x59, 0x74)) == (0x00, 0x00, 0x00)
    assert bcd_time_advance((0x97, 0x27, 0x09), 2) == (0x97, 0x27, 0x11)


def test_biphase_round_trip_and_crc_error():
    encoder = AtipEncoder()
    times = [(0x00, 0x10, 0x71), (0x00, 0x10, 0x72), (0x00, 0x10, 0x73), (0x00, 0x10, 0x74),
             (0x00, 0x11, 0x00)]
    starts = [encoder.encode_frame(t, corrupt_crc=(k == 3)) for k, t in enumerate(times)]
    frames = AtipDecoder().frames(encoder.levels)
    assert [f.start for f in frames] == starts[1:]
    assert [f.crc_ok for f in frames] == [1, 1, 0, 1]
    assert [f.time for f in frames][:2] == times[1:3]


def test_biphase_violation_fails_the_frame():
    encoder = AtipEncoder()
    for k in range(4):
        encoder.encode_frame((0x00, 0x00, k))
    levels = list(encoder.levels)
    levels[1 + 2 * 84 + 30] ^= 1
    levels[1 + 2 * 84 + 31] ^= 1
    frames = AtipDecoder().frames(levels)
    assert [f.crc_ok for f in frames] == [1, 0, 1]


def test_flywheel_inserts_a_missing_sync_and_loses_lock_after_the_limit():
    encoder = AtipEncoder()
    for k in range(10):
        encoder.encode_frame((0x00, 0x01, k))
    levels = list(encoder.levels)
    levels[1 + 84 * 3] ^= 1
    frames = AtipDecoder().frames(levels)
    assert [f.inserted for f in frames] == [0, 0, 1, 0, 0, 0, 0, 0, 0]
    assert all(f.crc_ok for f in frames)

    levels = list(encoder.levels)
    for k in (3, 4, 5):
        levels[1 + 84 * k] ^= 1
    frames = AtipDecoder(syncs_to_lock=2, miss_limit=2).frames(levels)
    assert [(f.start - 1) // 84 for f in frames] == [1, 2, 3, 4, 7, 8, 9]
    assert [f.inserted for f in frames] == [0, 0, 1, 1, 0, 0, 0]


def test_tag_index_and_time_advance():
    tagger = AtipTagger()
    assert tagger.frame_start() == (0, 0, 0, 0, 0)
    tagger.boundary(1, (0x00, 0x02, 0x74))
    assert tagger.realigned == 0
    for index in range(98):
        assert tagger.frame_start() == (0x00, 0x03, 0x00, 1, index)
    assert tagger.frame_start() == (0x00, 0x03, 0x01, 1, 0)


def test_good_time_in_the_upper_half_waits_for_the_wrap():
    tagger = AtipTagger()
    tagger.boundary(1, (0x00, 0x04, 0x0F))
    for _ in range(97):
        tagger.frame_start()
    tagger.boundary(1, (0x00, 0x04, 0x10))
    assert tagger.realigned == 0
    assert tagger.frame_start() == (0x00, 0x04, 0x10, 1, 97)
    assert tagger.frame_start() == (0x00, 0x04, 0x11, 1, 0)


def test_tag_is_invalid_before_a_good_time_and_while_unlocked():
    tagger = AtipTagger()
    tagger.boundary(0, (0x00, 0x02, 0x00))
    assert tagger.crc_errors == 1
    assert tagger.frame_start()[3] == 0
    tagger.boundary(1, (0x00, 0x02, 0x01))
    assert tagger.frame_start()[3] == 1
    assert tagger.frame_start(locked=False)[3] == 0
    assert tagger.frame_start(locked=True)[3] == 0


def test_far_boundary_realigns_the_index():
    tagger = AtipTagger()
    tagger.boundary(1, (0x00, 0x05, 0x00))
    for _ in range(10):
        tagger.frame_start()
    tagger.boundary(1, (0x00, 0x05, 0x01))
    assert tagger.realigned == 1
    assert tagger.frame_start() == (0x00, 0x05, 0x02, 1, 0)

    for _ in range(60):
        tagger.frame_start()
    tagger.boundary(0, (0, 0, 0))
    assert tagger.realigned == 1
    assert tagger.frame_start() == (0x00, 0x05, 0x03, 1, 0)


def test_special_information_frames_do_not_set_the_time():
    tagger = AtipTagger()
    tagger.boundary(1, (0x80 | 0x01, 0x80, 0x80))
    assert tagger.time_seen is False
    assert tagger.frame_start()[3] == 0


def test_first_boundary_aligns_a_near_index():
    tagger = AtipTagger()
    tagger.frame_start()
    tagger.boundary(1, (0x00, 0x06, 0x00))
    assert tagger.realigned == 0
    assert tagger.frame_start() == (0x00, 0x06, 0x01, 1, 0)


def test_frame_started_late_belongs_to_the_new_atip_frame():
    tagger = AtipTagger()
    for _ in range(48):
        tagger.frame_start()
    tagger.boundary(1, (0x00, 0x07, 0x00), started_late=True)
    assert tagger.frame_start() == (0x00, 0x07, 0x01, 1, 1)
    for index in range(2, 98):
        assert tagger.frame_start()[4] == index
    tagger.boundary(1, (0x00, 0x07, 0x01), started_late=True)
    assert tagger.realigned == 0
    assert tagger.frame_start() == (0x00, 0x07, 0x02, 1, 0)


def test_efm_relock_waits_for_the_next_boundary():
    tagger = AtipTagger()
    tagger.boundary(1, (0x00, 0x08, 0x00))
    for _ in range(20):
        tagger.frame_start()
    assert tagger.frame_start(efm_locked=False)[3] == 0
    for _ in range(5):
        assert tagger.frame_start()[3] == 0
    tagger.boundary(1, (0x00, 0x08, 0x01))
    assert tagger.realigned == 0
    assert tagger.frame_start() == (0x00, 0x08, 0x02, 1, 0)


def timeline(phase):
    encoder = AtipEncoder()
    time = (0x00, 0x20, 0x00)
    for _ in range(7):
        encoder.encode_frame(time)
        time = bcd_time_advance(time)
    frames = AtipDecoder().frames(encoder.levels)
    assert len(frames) == 6
    boundaries = {}
    for frame in frames:
        boundaries[efm_frame_of_channel_bit(frame.start + 84, phase=phase)] = frame
    tagger = AtipTagger()
    tags = []
    for e in range(max(boundaries) + 1):
        if e in boundaries:
            tagger.boundary(boundaries[e].crc_ok, boundaries[e].time)
        tags.append(tagger.frame_start())
    return boundaries, tags


def test_disc_timeline_from_channel_levels():
    for phase in (0.4, 7.0, 60.0):
        boundaries, tags = timeline(phase)
        first = min(boundaries)
        assert [b - first for b in sorted(boundaries)] == [98 * k for k in range(6)]
        start_index = 0
        start_time = boundaries[first].time
        if start_index < 49:
            start_time = bcd_time_advance(start_time)
        for e in range(first, len(tags)):
            position = start_index + e - first
            assert tags[e][4] == position % 98
            assert tags[e][:3] == bcd_time_advance(start_time, position // 98)
            assert tags[e][3] == 1
