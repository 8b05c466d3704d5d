"""ATIP registers, their write rule and the programmable ATIP check of the reference model."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from berneray_model.atip import (FIXED_CHECK, SYNC_AFTER_HIGH, SYNC_AFTER_LOW, AtipCheck,  # noqa: E402
                                 AtipDecoder, AtipEncoder, bcd_time_advance, crc14, data_bits)
from berneray_model.registers import RegisterFile  # noqa: E402

# The specification's table of check bits, d23 first sent and c13 first sent
CHECK_TABLE = {
    13: [22, 21, 20, 18, 17, 10, 9, 7, 6, 5, 1],
    12: [21, 20, 19, 17, 16, 9, 8, 6, 5, 4, 0],
    11: [22, 21, 19, 17, 16, 15, 10, 9, 8, 6, 4, 3, 1],
    10: [23, 21, 20, 18, 16, 15, 14, 9, 8, 7, 5, 3, 2, 0],
    9: [21, 19, 18, 15, 14, 13, 10, 9, 8, 5, 4, 2],
    8: [20, 18, 17, 14, 13, 12, 9, 8, 7, 4, 3, 1],
    7: [19, 17, 16, 13, 12, 11, 8, 7, 6, 3, 2, 0],
    6: [22, 21, 20, 17, 16, 15, 12, 11, 9, 2],
    5: [21, 20, 19, 16, 15, 14, 11, 10, 8, 1],
    4: [23, 20, 19, 18, 15, 14, 13, 10, 9, 7, 0],
    3: [23, 21, 20, 19, 14, 13, 12, 10, 8, 7, 5, 1],
    2: [22, 20, 19, 18, 13, 12, 11, 9, 7, 6, 4, 0],
    1: [23, 22, 20, 19, 12, 11, 9, 8, 7, 3, 1],
    0: [23, 22, 21, 19, 18, 11, 10, 8, 7, 6, 2, 0],
}

ATIP_WRITABLE = range(0x07, 0x0D)
OTHER_SETTING = AtipCheck(generator=0x2C1B, check_mask=0x1234, sync=0xB8)


def table_check(bits):
    value = 0
    for j, terms in CHECK_TABLE.items():
        parity = 0
        for i in terms:
            parity ^= bits[23 - i]
        value |= parity << j
    return value


def fixed_parallel_passes(bits, received):
    return table_check(bits) == received ^ 0x3FFF


def program(registers, setting, custom=1):
    registers.write(0x07, custom)
    registers.write(0x08, setting.generator & 0xFF)
    registers.write(0x09, setting.generator >> 8)
    registers.write(0x0A, setting.check_mask & 0xFF)
    registers.write(0x0B, setting.check_mask >> 8)
    registers.write(0x0C, setting.sync)


def disc(setting, frames=10, corrupt=()):
    encoder = AtipEncoder(setting)
    time = (0x00, 0x30, 0x10)
    for k in range(frames):
        encoder.encode_frame(time, corrupt_crc=(k in corrupt))
        time = bcd_time_advance(time)
    return encoder.levels


def test_reset_values_and_revision():
    registers = RegisterFile()
    expected = {0x00: 0xB5, 0x01: 0x0F, 0x07: 0x00, 0x08: 0x95, 0x09: 0x14, 0x0A: 0xFF, 0x0B: 0x3F,
                0x0C: 0xE8, 0x0D: 0x02, 0x0E: 0x00, 0x0F: 0x00}
    assert {address: registers.read(address) for address in expected} == expected
    assert registers.atip_check() == AtipCheck(0x1495, 0x3FFF, 0xE8)


def test_writes_land_only_while_every_channel_is_held():
    for running in range(4):
        registers = RegisterFile()
        assert registers.write(0x01, 0x0F & ~(1 << running))
        for address in ATIP_WRITABLE:
            before = registers.read(address)
            assert not registers.write(address, before ^ 0x01)
            assert registers.read(address) == before
        assert registers.write(0x01, 0x0F)
        for address in ATIP_WRITABLE:
            before = registers.read(address)
            assert registers.write(address, before ^ 0x01)
            assert registers.read(address) == before ^ 0x01


def test_channel_reset_bits_above_the_four_channels_do_not_open_the_registers():
    registers = RegisterFile()
    registers.write(0x01, 0xF7)
    assert registers.read(0x01) == 0x07
    assert not registers.write(0x0C, 0x55)
    assert registers.read(0x0C) == 0xE8


def test_high_bytes_keep_six_bits_and_control_keeps_one():
    registers = RegisterFile()
    registers.write(0x09, 0xFF)
    registers.write(0x0B, 0xC0)
    registers.write(0x07, 0xFE)
    assert registers.read(0x09) == 0x3F
    assert registers.read(0x0B) == 0x00
    assert registers.read(0x07) == 0x00
    assert registers.atip_generator == 0x3F95
    assert registers.atip_check_mask == 0x00FF


def test_revision_is_read_only():
    registers = RegisterFile()
    assert not registers.write(0x0D, 0x00)
    assert registers.read(0x0D) == 0x02


def test_addresses_outside_the_model_are_refused():
    registers = RegisterFile()
    with pytest.raises(KeyError):
        registers.read(0x03)
    with pytest.raises(KeyError):
        registers.write(0x11, 0x05)


def test_fixed_check_holds_until_custom_is_set():
    registers = RegisterFile()
    program(registers, OTHER_SETTING, custom=0)
    assert registers.atip_check() == FIXED_CHECK
    registers.write(0x07, 1)
    assert registers.atip_check() == OTHER_SETTING


def test_fixed_setting_sync_patterns():
    assert FIXED_CHECK.sync_after(0) == SYNC_AFTER_LOW
    assert FIXED_CHECK.sync_after(1) == SYNC_AFTER_HIGH


def test_reset_values_with_custom_equal_the_fixed_parallel_check():
    registers = RegisterFile()
    registers.write(0x07, 1)
    check = registers.atip_check()
    rng = random.Random(7)
    for _ in range(3000):
        bits = [rng.randrange(2) for _ in range(24)]
        good = table_check(bits) ^ 0x3FFF
        for received in (good, good ^ (1 << rng.randrange(14)), rng.randrange(1 << 14)):
            assert check.passes(bits, received) == fixed_parallel_passes(bits, received)


def test_programmed_disc_passes_only_with_its_own_setting():
    levels = disc(OTHER_SETTING, corrupt=(6,))
    registers = RegisterFile()
    program(registers, OTHER_SETTING)
    frames = AtipDecoder(check_setting=registers.atip_check()).frames(levels)
    assert [frame.crc_ok for frame in frames] == [1, 1, 1, 1, 1, 0, 1, 1, 1]
    assert frames[0].time == (0x00, 0x30, 0x11)

    assert AtipDecoder(check_setting=FIXED_CHECK).frames(levels) == []


def test_wrong_mask_fails_every_frame_but_keeps_lock():
    setting = AtipCheck(generator=0x1495, check_mask=0x1234, sync=0xE8)
    levels = disc(setting)
    frames = AtipDecoder(check_setting=FIXED_CHECK).frames(levels)
    assert len(frames) == 9
    assert not any(frame.crc_ok for frame in frames)


def test_zero_generator_passes_exactly_the_frames_whose_check_bits_equal_the_mask():
    setting = AtipCheck(generator=0x0000, check_mask=0x0A5A, sync=0xE8)
    rng = random.Random(3)
    for _ in range(500):
        bits = [rng.randrange(2) for _ in range(24)]
        assert crc14(bits, 0) == 0
        received = rng.randrange(1 << 14)
        assert setting.passes(bits, received) == (received == 0x0A5A)
        assert setting.passes(bits, 0x0A5A)

    frames = AtipDecoder(check_setting=setting).frames(disc(setting, corrupt=(3,)))
    assert [frame.crc_ok for frame in frames] == [1, 1, 0, 1, 1, 1, 1, 1, 1]


def serial_with_start(bits, generator, start):
    register = start
    for bit in bits:
        feedback = ((register >> 13) & 1) ^ bit
        register = (register << 1) & 0x3FFF
        if feedback:
            register ^= generator
    return register


def test_mask_covers_a_non_zero_start_value():
    rng = random.Random(11)
    generator = 0x2C1B
    start = 0x2ABC
    final_xor = 0x0F0F
    mask = serial_with_start([0] * 24, generator, start) ^ final_xor
    setting = AtipCheck(generator=generator, check_mask=mask, sync=0xE8)
    for _ in range(500):
        bits = [rng.randrange(2) for _ in range(24)]
        sent = serial_with_start(bits, generator, start) ^ final_xor
        assert setting.passes(bits, sent)
        assert not setting.passes(bits, sent ^ (1 << rng.randrange(14)))


def test_one_time_value_through_both_settings():
    bits = data_bits((0x12, 0x34, 0x56))
    fixed = FIXED_CHECK.check_bits(bits)
    assert fixed == table_check(bits) ^ 0x3FFF
    assert OTHER_SETTING.check_bits(bits) == crc14(bits, 0x2C1B) ^ 0x1234
    assert fixed != OTHER_SETTING.check_bits(bits)
