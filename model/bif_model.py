#!/usr/bin/env python3
# ============================================================================
# bif_model.py  beat-level reference model of Lacewing-BIF
# ============================================================================

import argparse
import sys
import zlib
from dataclasses import dataclass, field, replace

# ============================================================================
# Sizes and register map
# ============================================================================

LINES           = 16
BEAMS           = 32
GROUPS          = 4
GROUP_BEAMS     = 8
FACETS          = 32
MAX_LANES       = 8
LINE_DELAY      = 16

MAX_COLUMNS     = 2048
MAX_FRACTION    = 256
MAX_STAGGER     = 2000
MAX_LANE_START  = 256
MAX_ACCUMULATOR = 65536
CODE_MAX        = 1023
COUNTER_MAX     = 65535
UNITY_GAIN      = 2048

CTRL            = 0x000
STATUS          = 0x004
SWEEP_LEN       = 0x008
SWEEP_MODE      = 0x00C
ACTIVE_LEN      = 0x010
ACTIVE_MODE     = 0x014
PREV_LEN        = 0x018
FACET           = 0x01C
START_IGNORED   = 0x020
UNDERRUN        = 0x024
SWEEP_COUNT     = 0x028
FULL_SCALE_LOW  = 0x02C
FULL_SCALE_HIGH = 0x030
FACET_GAIN      = 0x100
PARTITION       = 0x400
PARTITION_SIZE  = 0x100

COUNTERS = (START_IGNORED, UNDERRUN, SWEEP_COUNT)
FLAG_REGISTERS = {FULL_SCALE_LOW: 0, FULL_SCALE_HIGH: 16}


def facet_gain_address(facet):
    return FACET_GAIN + 4 * facet


def partition_address(group, word):
    return PARTITION + PARTITION_SIZE * group + 4 * word


def beam_gain_word(beam):
    return beam


def stagger_word(beam):
    return 8 + beam


def lane_select_word(lane):
    return 16 + 4 * lane


def lane_start_word(lane):
    return 17 + 4 * lane


def lane_step_word(lane):
    return 18 + 4 * lane


# ============================================================================
# Beat arithmetic
# ============================================================================

def split(pixel, fraction):
    first = (pixel * fraction + 128) >> 8
    return first, pixel - first


def combined_gain(beam_gain, facet_gain):
    return (beam_gain * facet_gain + 1024) >> 11


def code(dose, gain):
    return min(CODE_MAX, (dose * gain + 256) >> 9)


def blend(dose, weight):
    return (dose * weight + 128) >> 8


def seam_weights(start, step, count):
    weights = []
    accumulator = start * 256
    for _ in range(count):
        weights.append(accumulator >> 8)
        accumulator = min(max(accumulator + step, 0), MAX_ACCUMULATOR)
    return weights


def takes_buffered(beam, direction):
    return (beam // GROUP_BEAMS < 2) == (direction == 0)


def beam_line(beam):
    group = beam // GROUP_BEAMS
    return beam % GROUP_BEAMS + GROUP_BEAMS * (group % 2)


def saturate(count):
    return min(count, COUNTER_MAX)


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def full_scale_beams(codes):
    return sum(1 << beam for beam, value in enumerate(codes) if value == CODE_MAX)


# ============================================================================
# Sweep settings
# ============================================================================

@dataclass(frozen=True)
class SweepSettings:
    columns:   int = MAX_COLUMNS
    tail:      int = 2016
    fraction:  int = 128
    direction: int = 0
    first:     int = 0
    flush:     int = 0
    seam:      int = 0

    def length_word(self):
        return (self.tail << 16) | self.columns

    def mode_word(self):
        return (self.fraction
                | self.direction << 12
                | self.first << 13
                | self.flush << 14
                | self.seam << 16)

    def with_length_word(self, value):
        columns = value & 0xFFF
        columns = min(max(columns, 1), MAX_COLUMNS)
        return replace(self, columns=columns, tail=(value >> 16) & 0xFFF)

    def with_mode_word(self, value):
        return replace(self,
                       fraction=min(value & 0x1FF, MAX_FRACTION),
                       direction=(value >> 12) & 1,
                       first=(value >> 13) & 1,
                       flush=(value >> 14) & 1,
                       seam=(value >> 16) & 0xF)


# ============================================================================
# Partition registers
# ============================================================================

@dataclass
class Lane:
    beam:   int = 0
    enable: int = 0
    start:  int = 0
    step:   int = 0


@dataclass
class Partition:
    lane_count:  int
    beam_gains:  list = field(default_factory=lambda: [UNITY_GAIN] * GROUP_BEAMS)
    staggers:    list = field(default_factory=lambda: [0] * GROUP_BEAMS)
    lanes:       list = field(default_factory=list)

    def __post_init__(self):
        if not self.lanes:
            self.lanes = [Lane() for _ in range(self.lane_count)]

    def snapshot(self):
        return Partition(self.lane_count,
                         list(self.beam_gains),
                         list(self.staggers),
                         [replace(lane) for lane in self.lanes])

    def lane_of(self, word):
        lane, offset = divmod(word - 16, 4)
        if word < 16 or lane >= self.lane_count or offset == 3:
            return None, offset
        return self.lanes[lane], offset

    def write(self, word, data):
        data &= 0xFFFF
        if word < 8:
            self.beam_gains[word] = data & 0xFFF
            return
        if word < 16:
            self.staggers[word - 8] = min(data & 0x7FF, MAX_STAGGER)
            return
        lane, offset = self.lane_of(word)
        if lane is None:
            return
        if offset == 0:
            lane.beam = data & 0x7
            lane.enable = (data >> 8) & 1
        elif offset == 1:
            lane.start = min(data & 0x1FF, MAX_LANE_START)
        else:
            lane.step = to_signed16(data)

    def read(self, word):
        if word < 8:
            return self.beam_gains[word]
        if word < 16:
            return self.staggers[word - 8]
        lane, offset = self.lane_of(word)
        if lane is None:
            return 0
        if offset == 0:
            return lane.beam | lane.enable << 8
        if offset == 1:
            return lane.start
        return lane.step & 0xFFFF

    def acting_lane(self, beam):
        for lane in self.lanes:
            if lane.enable and lane.beam == beam:
                return lane
        return None


# ============================================================================
# Formatter
# ============================================================================

class BifModel:

    def __init__(self, seam_lanes=MAX_LANES):
        if not 4 <= seam_lanes <= MAX_LANES:
            raise ValueError("seam_lanes must be 4 to 8")
        self.seam_lanes = seam_lanes
        self.reset()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def reset(self):
        self.enable = 0
        self.pending = 0
        self.staged = SweepSettings()
        self.committed = SweepSettings()
        self.active_length = 0
        self.active_mode = 0
        self.previous_columns = 0
        self.previous_read = 0
        self.facet = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.full_scale = 0
        self.facet_gains = [UNITY_GAIN] * FACETS
        self.partitions = [Partition(self.seam_lanes) for _ in range(GROUPS)]
        self.buffered = []

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    @staticmethod
    def decode(address):
        if not 0 <= address <= 0xFFF:
            raise ValueError(f"address {address:#x} is wider than 12 bits")
        return address & 0xFFC

    def write(self, address, value):
        address = self.decode(address)
        value &= 0xFFFFFFFF

        if address == CTRL:
            self.enable = value & 1
            self.committed = self.staged
            self.pending = 1
        elif address == SWEEP_LEN:
            self.staged = self.staged.with_length_word(value)
        elif address == SWEEP_MODE:
            self.staged = self.staged.with_mode_word(value)
        elif address in self.counters:
            self.counters[address] = 0
        elif address in FLAG_REGISTERS:
            self.full_scale &= ~((value & 0xFFFF) << FLAG_REGISTERS[address])
        elif FACET_GAIN <= address < FACET_GAIN + 4 * FACETS:
            self.facet_gains[(address - FACET_GAIN) // 4] = value & 0xFFF
        elif PARTITION <= address < PARTITION + GROUPS * PARTITION_SIZE:
            group, offset = divmod(address - PARTITION, PARTITION_SIZE)
            self.partitions[group].write(offset // 4, value)

    def read(self, address):
        address = self.decode(address)

        if address == CTRL:
            return self.enable
        if address == STATUS:
            return self.pending << 1
        if address == SWEEP_LEN:
            return self.staged.length_word()
        if address == SWEEP_MODE:
            return self.staged.mode_word()
        if address == ACTIVE_LEN:
            return self.active_length
        if address == ACTIVE_MODE:
            return self.active_mode
        if address == PREV_LEN:
            return self.previous_read
        if address == FACET:
            return self.facet
        if address in self.counters:
            return self.counters[address]
        if address in FLAG_REGISTERS:
            return (self.full_scale >> FLAG_REGISTERS[address]) & 0xFFFF
        if FACET_GAIN <= address < FACET_GAIN + 4 * FACETS:
            return self.facet_gains[(address - FACET_GAIN) // 4]
        if PARTITION <= address < PARTITION + GROUPS * PARTITION_SIZE:
            group, offset = divmod(address - PARTITION, PARTITION_SIZE)
            return self.partitions[group].read(offset // 4)
        return 0

    # ------------------------------------------------------------------------
    # Events counted without a sweep
    # ------------------------------------------------------------------------

    def count_ignored_starts(self, count=1):
        self.counters[START_IGNORED] = saturate(self.counters[START_IGNORED] + count)

    def count_underruns(self, count=1):
        self.counters[UNDERRUN] = saturate(self.counters[UNDERRUN] + count)

    def strobe(self, codes, same_cycle_writes=()):
        """Take one strobe's 32 codes as the flags see them.

        same_cycle_writes take effect at the edge that ends the strobe cycle,
        so a flag that they clear and the codes set stays set.
        """
        for address, value in same_cycle_writes:
            self.write(address, value)
        self.full_scale |= full_scale_beams(codes)

    # ------------------------------------------------------------------------
    # Start request
    # ------------------------------------------------------------------------

    def start(self, facet, pixels=None, same_cycle_writes=()):
        """Offer one start request between sweeps.

        Returns the codes of every beat of the sweep as a list of 32-tuples,
        or None when the request is ignored. same_cycle_writes are register
        writes that complete in the cycle in which the request is decided.
        The full-scale flags take every strobe of the sweep before it returns.
        """
        if not 0 <= facet < FACETS:
            raise ValueError(f"facet {facet} out of range")

        # Acceptance and the sweep's settings see the registers before the
        # same-cycle writes, which then win over the count they meet.
        accepted = bool(self.enable)
        if accepted:
            settings = self.committed
            partitions = [partition.snapshot() for partition in self.partitions]
            facet_gain = self.facet_gains[facet]
            self.pending = 0
            self.counters[SWEEP_COUNT] = saturate(self.counters[SWEEP_COUNT] + 1)
        else:
            self.count_ignored_starts()

        for address, value in same_cycle_writes:
            self.write(address, value)

        if not accepted:
            return None

        self.active_length = settings.length_word()
        self.active_mode = settings.mode_word()
        self.facet = facet
        beats = self.sweep(settings, partitions, facet_gain, pixels)
        for codes in beats:
            self.strobe(codes)
        return beats

    # ------------------------------------------------------------------------
    # Sweep
    # ------------------------------------------------------------------------

    def sweep(self, settings, partitions, facet_gain, pixels):
        columns = settings.columns
        beats = columns + settings.tail

        if settings.flush:
            pixels = [[0] * LINES] * columns
        elif pixels is None or len(pixels) != columns:
            raise ValueError(f"a normal sweep needs exactly {columns} columns")

        # Pass splitter and pass buffer
        previous_columns = self.previous_columns
        previous_shares = self.buffered
        fresh = []
        stored = []
        buffered = []
        for column, values in enumerate(pixels):
            if len(values) != LINES or not all(0 <= pixel <= 255 for pixel in values):
                raise ValueError("a column holds 16 pixels of 8 bits")
            shares = [split(pixel, settings.fraction) for pixel in values]
            fresh.append([first for first, _ in shares])
            stored.append([second for _, second in shares])
            if settings.first or column >= previous_columns:
                buffered.append([0] * LINES)
            else:
                buffered.append(previous_shares[column])

        self.buffered = stored
        self.previous_read = previous_columns
        self.previous_columns = columns

        # Crossbar, line delay, seam lanes and gain, one beam at a time
        outputs = []
        for beam in range(BEAMS):
            group, index = divmod(beam, GROUP_BEAMS)
            partition = partitions[group]
            source = buffered if takes_buffered(beam, settings.direction) else fresh
            line = beam_line(beam)
            delay = LINE_DELAY + partition.staggers[index]
            gain = combined_gain(partition.beam_gains[index], facet_gain)

            weights = None
            lane = partition.acting_lane(index)
            if lane is not None and (settings.seam >> group) & 1:
                weights = seam_weights(lane.start, lane.step, max(beats - delay, 0))

            beam_codes = []
            for beat in range(beats):
                column = beat - delay
                dose = source[column][line] if 0 <= column < columns else 0
                if weights is not None and column >= 0:
                    dose = blend(dose, weights[column])
                beam_codes.append(code(dose, gain))
            outputs.append(beam_codes)

        return [tuple(codes) for codes in zip(*outputs)]


# ============================================================================
# Output packing and checksum
# ============================================================================

def mod_code_word(codes):
    word = 0
    for beam, value in enumerate(codes):
        word |= value << (10 * beam)
    return word


def checksum(beats, value=0):
    for codes in beats:
        value = zlib.crc32(bytes(byte for code_value in codes
                                 for byte in code_value.to_bytes(2, "little")),
                           value)
    return value


# ============================================================================
# Built-in scenario
# ============================================================================

def scenario_pixel(sweep, column, line):
    return (37 * column + 11 * line + 53 * sweep) & 0xFF


def scenario_columns(sweep, columns):
    return [[scenario_pixel(sweep, column, line) for line in range(LINES)]
            for column in range(columns)]


def run_selftest():
    model = BifModel()
    results = []

    # Gains, staggers and seam lanes
    model.write(facet_gain_address(3), 1800)
    model.write(facet_gain_address(4), 2300)
    for beam in range(BEAMS):
        group, index = divmod(beam, GROUP_BEAMS)
        model.write(partition_address(group, beam_gain_word(index)), 1900 + 9 * beam)
        model.write(partition_address(group, stagger_word(index)), 3 * beam)
    for group in range(GROUPS):
        model.write(partition_address(group, lane_select_word(0)), 0x100 | group)
        model.write(partition_address(group, lane_start_word(0)), 0)
        model.write(partition_address(group, lane_step_word(0)), 4000)
        model.write(partition_address(group, lane_select_word(1)), 0x100 | (7 - group))
        model.write(partition_address(group, lane_start_word(1)), 256)
        model.write(partition_address(group, lane_step_word(1)), -3000 & 0xFFFF)

    # Sweeps of one stripe
    #   facet  columns  tail  fraction  direction  first  flush  seam
    plan = [
        (3,     64,      120,  160,      0,         1,     0,     0b0101),
        (4,     48,      120,  100,      1,         0,     0,     0b1010),
        (3,     64,      100,  160,      0,         0,     0,     0b0000),
        (4,     64,      120,  128,      1,         0,     1,     0b1111),
    ]
    for sweep, (facet, columns, tail, fraction, direction, first, flush, seam) in enumerate(plan):
        model.write(SWEEP_LEN, tail << 16 | columns)
        model.write(SWEEP_MODE, fraction | direction << 12 | first << 13
                    | flush << 14 | seam << 16)
        model.write(CTRL, 1)
        pixels = None if flush else scenario_columns(sweep, columns)
        results.append(model.start(facet, pixels))

    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lacewing-BIF reference model")
    parser.add_argument("--selftest", action="store_true",
                        help="run the built-in scenario and print the CRC-32 of "
                             "its codes, two little-endian bytes a code, in beat "
                             "and beam order")
    parser.add_argument("--dump", metavar="FILE",
                        help="write every beat's mod_code in hex to FILE")
    arguments = parser.parse_args(argv)
    if not arguments.selftest:
        parser.print_help()
        return 2

    sweeps = run_selftest()
    total = 0
    for index, beats in enumerate(sweeps):
        print(f"sweep {index}  beats {len(beats):5d}  crc32 {checksum(beats):08x}")
        total = checksum(beats, total)
    print(f"beats {sum(len(beats) for beats in sweeps)}  crc32 {total:08x}")

    if arguments.dump:
        with open(arguments.dump, "w") as dump:
            for beats in sweeps:
                for codes in beats:
                    dump.write(f"{mod_code_word(codes):080x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
