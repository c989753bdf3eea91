# ============================================================================
# test_bif_model.py  hand-worked checks of the reference model
# ============================================================================

import pytest

from bif_model import BifModel, main

# Expected codes below are worked by hand from the formulas of Lacewing-BIF
# interface and register map, Beat arithmetic. Unit gains give code 4z.

# ============================================================================
# Helpers
# ============================================================================


def configure(model, columns, tail, fraction=128, direction=0, first=0,
              flush=0, seam=0):
    model.write(0x008, tail << 16 | columns)
    model.write(0x00C, fraction | direction << 12 | first << 13
                | flush << 14 | seam << 16)
    model.write(0x000, 1)


def uniform(columns, pixel):
    return [[pixel] * 16 for _ in range(columns)]


def beam_codes(beats, beam):
    return [codes[beam] for codes in beats]


def partition_write(model, group, word, value):
    model.write(0x400 + 0x100 * group + 4 * word, value)


# ============================================================================
# Splitter
# ============================================================================

@pytest.mark.parametrize("pixel, fraction, first_code, second_code", [
    (0,   128,    0,    0),
    (255, 0,      0, 1020),    # first 0, second 255
    (255, 128,  512,  508),    # (32640 + 128) >> 8 = 128, second 127
    (255, 256, 1020,    0),    # (65280 + 128) >> 8 = 255
    (255, 300, 1020,    0),    # FRACTION clamped to 256
    (200, 300,  800,    0),    # FRACTION clamped to 256
    (1,   128,    4,    0),    # (128 + 128) >> 8 = 1
    (1,   127,    0,    4),    # (127 + 128) >> 8 = 0
    (255, 1,      4, 1016),    # (255 + 128) >> 8 = 1, second 254
])
def test_split_extremes(pixel, fraction, first_code, second_code):
    model = BifModel()

    configure(model, columns=1, tail=16, fraction=fraction, first=1)
    beats = model.start(0, uniform(1, pixel))
    assert beats[16][16] == first_code
    assert beats[16][31] == first_code
    assert beats[16][0] == 0

    configure(model, columns=1, tail=16, fraction=0)
    beats = model.start(0, uniform(1, 0))
    assert beats[16][0] == second_code
    assert beats[16][15] == second_code


# ============================================================================
# Gain and code
# ============================================================================

@pytest.mark.parametrize("beam_gain, facet_gain, pixel, expected", [
    (0,    2048, 255,    0),    # G = 0
    (2048, 2048, 255, 1020),    # G = 2048, (522240 + 256) >> 9
    (4095, 2048, 100,  800),    # G = 4095, (409500 + 256) >> 9
    (4095, 2048, 255, 1023),    # 2040 saturates
    (4095, 4095,  63, 1008),    # G = 8188, (515844 + 256) >> 9
    (4095, 4095,  64, 1023),    # (524032 + 256) >> 9 = 1024 saturates
    (2048,    1, 255,    0),    # G = (2048 + 1024) >> 11 = 1
    (2048,    2, 255,    1),    # G = 2, (510 + 256) >> 9
    (1,       1, 255,    0),    # G = (1 + 1024) >> 11 = 0
    (2048, 1024, 255,  510),    # G = 1024, (261120 + 256) >> 9
    (3000, 3000, 100,  858),    # G = 4395, (439500 + 256) >> 9
    (3,    1024, 255,    1),    # G = (3072 + 1024) >> 11 = 2
    (2048,  256,   1,    1),    # G = 256, (256 + 256) >> 9
])
def test_gain_extremes(beam_gain, facet_gain, pixel, expected):
    model = BifModel()
    partition_write(model, 2, 5, beam_gain)
    model.write(0x100 + 4 * 9, facet_gain)
    configure(model, columns=1, tail=16, fraction=256)

    beats = model.start(9, uniform(1, pixel))
    assert beats[16][21] == expected
    assert model.read(0x01C) == 9


def test_facet_gain_taken_per_sweep():
    model = BifModel()
    model.write(0x100 + 4 * 1, 1024)
    configure(model, columns=1, tail=16, fraction=256)

    # G = (2048 * 1024 + 1024) >> 11 = 1024, so code 2z
    assert model.start(1, uniform(1, 100))[16][16] == 200
    assert model.start(2, uniform(1, 100))[16][16] == 400


# ============================================================================
# Crossbar
# ============================================================================

def crossbar_codes(direction):
    model = BifModel()
    stored = [[10 + line for line in range(16)]]
    fresh = [[100 + line for line in range(16)]]

    configure(model, columns=1, tail=16, fraction=0, first=1)
    model.start(0, stored)
    configure(model, columns=1, tail=16, fraction=256, direction=direction)
    return model.start(0, fresh)[16]


BUFFERED_LOW  = [40, 44, 48, 52, 56, 60, 64, 68]
BUFFERED_HIGH = [72, 76, 80, 84, 88, 92, 96, 100]
FRESH_LOW     = [400, 404, 408, 412, 416, 420, 424, 428]
FRESH_HIGH    = [432, 436, 440, 444, 448, 452, 456, 460]


def test_crossbar_direction_0():
    expected = BUFFERED_LOW + BUFFERED_HIGH + FRESH_LOW + FRESH_HIGH
    assert list(crossbar_codes(0)) == expected


def test_crossbar_direction_1():
    expected = FRESH_LOW + FRESH_HIGH + BUFFERED_LOW + BUFFERED_HIGH
    assert list(crossbar_codes(1)) == expected


# ============================================================================
# Line delay
# ============================================================================

def test_line_delay_by_hand():
    model = BifModel()
    partition_write(model, 2, 8 + 1, 1)
    configure(model, columns=3, tail=17, fraction=256)
    pixels = [[10] * 16, [20] * 16, [30] * 16]

    beats = model.start(0, pixels)
    assert len(beats) == 20
    assert beam_codes(beats, 16) == [0] * 16 + [40, 80, 120, 0]
    assert beam_codes(beats, 17) == [0] * 17 + [40, 80, 120]


def test_short_tail_loses_late_columns():
    model = BifModel()
    partition_write(model, 2, 8 + 0, 2)
    configure(model, columns=4, tail=16, fraction=256)
    pixels = [[10] * 16, [20] * 16, [30] * 16, [40] * 16]

    beats = model.start(0, pixels)
    assert beam_codes(beats, 16) == [0] * 18 + [40, 80]
    assert beam_codes(beats, 17) == [0] * 16 + [40, 80, 120, 160]

    # Next sweep starts blank, without columns 2 and 3
    beats = model.start(0, uniform(4, 50))
    assert beam_codes(beats, 16) == [0] * 18 + [200, 200]


def test_stagger_raised_between_sweeps():
    model = BifModel()
    configure(model, columns=2, tail=20, fraction=256)
    model.start(0, uniform(2, 30))

    partition_write(model, 3, 8 + 7, 4)
    beats = model.start(0, uniform(2, 60))
    assert beam_codes(beats, 31) == [0] * 20 + [240, 240]


# ============================================================================
# Seam lanes
# ============================================================================

def seam_codes(start, step, seam=0b0100):
    model = BifModel()
    partition_write(model, 2, 8 + 3, 1)
    partition_write(model, 2, 16, 0x100 | 3)
    partition_write(model, 2, 17, start)
    partition_write(model, 2, 18, step & 0xFFFF)
    configure(model, columns=6, tail=17, fraction=256, seam=seam)
    return model.start(0, uniform(6, 200))


def test_seam_ramp_rising_to_upper_clamp():
    beats = seam_codes(0, 20000)

    # a = 0, 20000, 40000, 60000, 65536, 65536 and w = 0, 78, 156, 234, 256
    assert beam_codes(beats, 19) == [0] * 17 + [0, 244, 488, 732, 800, 800]
    assert beam_codes(beats, 18) == [0] * 16 + [800] * 6 + [0]


def test_seam_ramp_falling_to_lower_clamp():
    beats = seam_codes(256, -30000)

    # a = 65536, 35536, 5536, 0 and w = 256, 138, 21, 0
    assert beam_codes(beats, 19) == [0] * 17 + [800, 432, 64, 0, 0, 0]


def test_seam_bit_of_another_group():
    beats = seam_codes(0, 20000, seam=0b1011)
    assert beam_codes(beats, 19) == [0] * 17 + [800] * 6


def test_two_lanes_on_one_beam():
    model = BifModel()

    # Lane 0 disabled, lane 1 acts, lane 2 is ignored
    partition_write(model, 1, 16, 0x000 | 3)
    partition_write(model, 1, 17, 0)
    partition_write(model, 1, 20, 0x100 | 3)
    partition_write(model, 1, 21, 128)
    partition_write(model, 1, 24, 0x100 | 3)
    partition_write(model, 1, 25, 0)
    configure(model, columns=3, tail=16, fraction=0, first=1)
    model.start(0, uniform(3, 200))

    # w = 128, (200 * 128 + 128) >> 8 = 100
    configure(model, columns=3, tail=16, fraction=0, seam=0b0010)
    beats = model.start(0, uniform(3, 0))
    assert beam_codes(beats, 11) == [0] * 16 + [400, 400, 400]
    assert beam_codes(beats, 12) == [0] * 16 + [800, 800, 800]


# ============================================================================
# Pass buffer and sweep lengths
# ============================================================================

def test_dr8_long_short_long():
    model = BifModel()

    configure(model, columns=2048, tail=16, first=1)
    beats = model.start(0, uniform(2048, 200))
    assert len(beats) == 2064
    assert model.read(0x018) == 0

    # Second shares 100 from the first sweep, 25 from the second
    configure(model, columns=1024, tail=16)
    beats = model.start(0, uniform(1024, 50))
    assert len(beats) == 1040
    assert beam_codes(beats, 0)[16:] == [400] * 1024
    assert beam_codes(beats, 31)[16:] == [100] * 1024
    assert model.read(0x018) == 2048

    configure(model, columns=2048, tail=16)
    beats = model.start(0, uniform(2048, 0))
    assert beam_codes(beats, 0)[16:] == [100] * 1024 + [0] * 1024
    assert beam_codes(beats, 15)[16:] == [100] * 1024 + [0] * 1024
    assert model.read(0x018) == 1024


def test_first_sweep_reads_zero():
    model = BifModel()
    configure(model, columns=2, tail=16)
    model.start(0, uniform(2, 200))

    configure(model, columns=2, tail=16, first=1)
    beats = model.start(0, uniform(2, 0))
    assert beam_codes(beats, 0) == [0] * 18


def test_flush_sweep():
    model = BifModel()
    configure(model, columns=2, tail=16)
    model.start(0, uniform(2, 200))

    configure(model, columns=2, tail=16, flush=1)
    beats = model.start(0)
    assert beam_codes(beats, 0) == [0] * 16 + [400, 400]
    assert beam_codes(beats, 16) == [0] * 18

    # Flush wrote zero second shares
    configure(model, columns=2, tail=16)
    beats = model.start(0, uniform(2, 0))
    assert beam_codes(beats, 0) == [0] * 18


def test_normal_sweep_needs_every_column():
    model = BifModel()
    configure(model, columns=4, tail=16)
    with pytest.raises(ValueError):
        model.start(0, uniform(3, 0))


# ============================================================================
# Registers
# ============================================================================

def test_dr9_clamps():
    model = BifModel()

    model.write(0x00C, 300)
    assert model.read(0x00C) == 256
    model.write(0x00C, 511)
    assert model.read(0x00C) == 256
    model.write(0x008, 4095 << 16 | 0)
    assert model.read(0x008) == 4095 << 16 | 1
    model.write(0x008, 2049)
    assert model.read(0x008) == 2048
    model.write(0x008, 4095)
    assert model.read(0x008) == 2048

    partition_write(model, 0, 8, 2047)
    assert model.read(0x420) == 2000
    partition_write(model, 0, 9, 2001)
    assert model.read(0x424) == 2000
    partition_write(model, 0, 17, 257)
    assert model.read(0x444) == 256


def test_dr9_stagger_streamed():
    model = BifModel()
    partition_write(model, 2, 8 + 0, 2047)
    configure(model, columns=1, tail=2016, fraction=256)

    beats = model.start(0, uniform(1, 200))
    assert len(beats) == 2017
    assert beam_codes(beats, 16) == [0] * 2016 + [800]


def test_dr9_lane_start_streamed():
    model = BifModel()
    partition_write(model, 2, 16, 0x100 | 0)
    partition_write(model, 2, 17, 300)
    configure(model, columns=1, tail=16, fraction=256, seam=0b0100)

    beats = model.start(0, uniform(1, 200))
    assert beats[16][16] == 800


def test_dr7_staging():
    model = BifModel()
    assert model.read(0x004) == 0

    configure(model, columns=2, tail=16, fraction=256)
    assert model.read(0x004) == 2
    beats = model.start(0, uniform(2, 50))
    assert len(beats) == 18
    assert model.read(0x004) == 0
    assert model.read(0x010) == 16 << 16 | 2
    assert model.read(0x014) == 256

    # New lengths and direction staged, not committed
    model.write(0x008, 16 << 16 | 3)
    beats = model.start(0, uniform(2, 50))
    assert len(beats) == 18
    model.write(0x00C, 256 | 1 << 12)
    beats = model.start(0, uniform(2, 50))
    assert len(beats) == 18
    assert beats[16][16] == 200
    assert beats[16][0] == 0

    model.write(0x000, 1)
    assert model.read(0x004) == 2
    beats = model.start(0, uniform(3, 50))
    assert len(beats) == 19
    assert beats[16][0] == 200
    assert model.read(0x010) == 16 << 16 | 3
    assert model.read(0x014) == 256 | 1 << 12
    assert model.read(0x004) == 0

    # Commit in the cycle of an accepted request
    model.write(0x008, 16 << 16 | 4)
    beats = model.start(0, uniform(3, 50), same_cycle_writes=[(0x000, 1)])
    assert len(beats) == 19
    assert model.read(0x004) == 2
    beats = model.start(0, uniform(4, 50))
    assert len(beats) == 20
    assert model.read(0x004) == 0
    beats = model.start(0, uniform(4, 50))
    assert len(beats) == 20


def test_enable_gates_start():
    model = BifModel()
    model.write(0x000, 0)
    assert model.start(0, uniform(2048, 0)) is None
    assert model.read(0x020) == 1
    assert model.read(0x028) == 0

    configure(model, columns=1, tail=0)
    assert model.start(4, uniform(1, 0)) == [tuple([0] * 32)]
    assert model.read(0x028) == 1
    assert model.read(0x01C) == 4


def test_counters():
    model = BifModel()

    model.count_underruns(70000)
    assert model.read(0x024) == 65535
    model.count_ignored_starts(65534)
    model.start(0)
    model.start(0)
    assert model.read(0x020) == 65535

    model.write(0x024, 0x1234)
    model.write(0x020, 0)
    assert model.read(0x024) == 0
    assert model.read(0x020) == 0

    # Clearing write wins over a count in the same cycle
    model.start(0, same_cycle_writes=[(0x020, 0)])
    assert model.read(0x020) == 0
    configure(model, columns=1, tail=0)
    model.start(0, uniform(1, 0))
    assert model.read(0x028) == 1
    model.start(0, uniform(1, 0), same_cycle_writes=[(0x028, 0)])
    assert model.read(0x028) == 0


def test_core_reset():
    model = BifModel()
    model.write(0x100 + 4 * 7, 100)
    partition_write(model, 3, 2, 300)
    partition_write(model, 3, 10, 5)
    partition_write(model, 3, 16, 0x105)
    partition_write(model, 3, 17, 40)
    partition_write(model, 3, 18, 0x8000)
    configure(model, columns=1, tail=16, fraction=0, direction=1)
    model.start(7, uniform(1, 200))
    model.count_underruns(3)

    model.reset()
    expected = {
        0x000: 0, 0x004: 0, 0x008: 2016 << 16 | 2048, 0x00C: 128,
        0x010: 0, 0x014: 0, 0x018: 0, 0x01C: 0,
        0x020: 0, 0x024: 0, 0x028: 0, 0x02C: 0, 0x030: 0,
        0x11C: 2048, 0x708: 2048, 0x728: 0, 0x740: 0, 0x744: 0, 0x748: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == value, hex(address)

    # ENABLE is clear, and the stored shares read zero
    assert model.start(0, uniform(1, 0)) is None
    configure(model, columns=1, tail=16, fraction=0, direction=1)
    beats = model.start(0, uniform(1, 0))
    assert beats[16][16] == 0
    assert model.read(0x018) == 0


def test_register_map():
    model = BifModel()

    for address in (0x034, 0x0FC, 0x180, 0x3FC, 0x800, 0xFFC):
        model.write(address, 0xFFFFFFFF)
        assert model.read(address) == 0

    model.write(0x10B, 0x1005)
    assert model.read(0x108) == 5

    for address in (0x004, 0x010, 0x014, 0x018, 0x01C):
        model.write(address, 0xFFFFFFFF)
        assert model.read(address) == 0

    model.write(0x003, 1)
    assert model.read(0x000) == 1
    assert model.read(0x00A) == 2016 << 16 | 2048
    model.write(0x000, 0xFFFFFFFE)
    assert model.read(0x000) == 0
    assert model.read(0x004) == 2
    model.write(0x00C, 0xFFFFFFFF)
    assert model.read(0x00C) == 0x000F7100

    partition_write(model, 1, 18, 0x12345)
    assert model.read(0x548) == 0x2345
    partition_write(model, 1, 22, 0xFFFF)
    assert model.read(0x558) == 0xFFFF
    partition_write(model, 1, 16, 0xFFFF)
    assert model.read(0x540) == 0x107
    partition_write(model, 1, 7, 0xFFFF)
    assert model.read(0x51C) == 0xFFF

    for word in (19, 23, 47, 48, 63):
        partition_write(model, 1, word, 0xFFFF)
        assert model.read(0x500 + 4 * word) == 0

    with pytest.raises(ValueError):
        model.write(0x1000, 0)


def test_missing_lanes_read_zero():
    model = BifModel(seam_lanes=4)
    partition_write(model, 0, 28, 0x105)
    assert model.read(0x470) == 0x105
    partition_write(model, 0, 32, 0x105)
    assert model.read(0x480) == 0


# ============================================================================
# Full-scale flags
# ============================================================================

def full_scale_sweep(model, gains, direction=0, pixel=255):
    """One FIRST sweep of constant pixels at FRACTION 256, so that the beams
    of the fresh groups take the pixel and the others zero."""
    for beam, gain in gains.items():
        partition_write(model, beam // 8, beam % 8, gain)
    configure(model, columns=2, tail=16, fraction=256, direction=direction,
              first=1)
    return model.start(0, uniform(2, pixel))


def test_full_scale_below_the_top():
    model = BifModel()

    # Unit gains give 4 * 255 = 1020, and 2053 gives (523515 + 256) >> 9
    beats = full_scale_sweep(model, {16: 2053})
    assert max(beam_codes(beats, 16)) == 1022
    assert max(beam_codes(beats, 17)) == 1020
    assert model.read(0x02C) == 0
    assert model.read(0x030) == 0


def test_full_scale_exact_and_clamped():
    model = BifModel()

    # 2054 gives (523770 + 256) >> 9 = 1023 without the clamp, 4095 gives
    # 2040 clamped to 1023
    beats = full_scale_sweep(model, {16: 2054, 23: 4095})
    assert max(beam_codes(beats, 16)) == 1023
    assert max(beam_codes(beats, 23)) == 1023
    assert model.read(0x030) == 0x0081
    assert model.read(0x02C) == 0


def test_full_scale_beams_15_16_31():
    model = BifModel()

    full_scale_sweep(model, {15: 4095, 16: 4095, 31: 4095})
    assert model.read(0x02C) == 0
    assert model.read(0x030) == 0x8001

    # DIRECTION 1 routes the fresh shares to beams 0 to 15
    full_scale_sweep(model, {}, direction=1)
    assert model.read(0x02C) == 0x8000
    assert model.read(0x030) == 0x8001


def test_full_scale_clear_in_part():
    model = BifModel()
    full_scale_sweep(model, {0: 4095, 7: 4095, 15: 4095}, direction=1)
    full_scale_sweep(model, {16: 4095, 23: 4095, 31: 4095})
    assert model.read(0x02C) == 0x8081
    assert model.read(0x030) == 0x8081

    model.write(0x02C, 0x0081)
    assert model.read(0x02C) == 0x8000
    assert model.read(0x030) == 0x8081

    # Bits 31..16 of the write are not flags
    model.write(0x030, 0xFFFF0000)
    assert model.read(0x030) == 0x8081
    model.write(0x030, 0x12381)
    assert model.read(0x030) == 0x8000
    model.write(0x02C, 0)
    assert model.read(0x02C) == 0x8000

    model.write(0x02C, 0xFFFFFFFF)
    model.write(0x030, 0xFFFF)
    assert model.read(0x02C) == 0
    assert model.read(0x030) == 0


def test_full_scale_stays_until_cleared():
    model = BifModel()
    full_scale_sweep(model, {31: 4095})
    full_scale_sweep(model, {31: 2048})
    assert model.read(0x030) == 0x8000


def test_full_scale_set_wins():
    model = BifModel()
    top = (0,) * 3 + (1023,) + (0,) * 12 + (1023,) + (0,) * 15
    below = (1022,) * 32

    model.strobe(top)
    assert model.read(0x02C) == 0x0008
    assert model.read(0x030) == 0x0001

    # Set and clear at one edge leave the flag set
    model.strobe(top, same_cycle_writes=[(0x02C, 0xFFFF), (0x030, 0x0001)])
    assert model.read(0x02C) == 0x0008
    assert model.read(0x030) == 0x0001

    # A clear meeting a strobe below full scale wins
    model.strobe(below, same_cycle_writes=[(0x02C, 0x0008)])
    assert model.read(0x02C) == 0
    assert model.read(0x030) == 0x0001


def test_full_scale_core_reset():
    model = BifModel()
    full_scale_sweep(model, {15: 4095, 31: 4095}, direction=1)
    full_scale_sweep(model, {})
    assert model.read(0x02C) == 0x8000
    assert model.read(0x030) == 0x8000

    model.reset()
    assert model.read(0x02C) == 0
    assert model.read(0x030) == 0


# ============================================================================
# Command line
# ============================================================================

def test_selftest_entry(tmp_path, capsys):
    dump = tmp_path / "codes.hex"
    assert main(["--selftest", "--dump", str(dump)]) == 0

    lines = capsys.readouterr().out.splitlines()
    beats = int(lines[-1].split()[1])
    assert beats == sum(int(line.split()[3]) for line in lines[:-1])

    words = dump.read_text().split()
    assert len(words) == beats
    assert all(len(word) == 80 for word in words)
