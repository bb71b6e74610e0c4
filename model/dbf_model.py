#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import sys

CHANNELS = 16
DOPPLER_BINS = 64
BEAMS = 32
MATRICES = 4
BIN_BEATS = 512
STEERING_ENTRIES = MATRICES * BEAMS * CHANNELS

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_GAIN = 1.6467602
RESET_CALIBRATION = (9949, 0)

TARGET_CALIBRATION = 0
TARGET_PHASE_STEP = 1
TARGET_OUTPUT_SHIFT = 2
TARGET_MATRIX_SELECT = 3
TARGET_STEERING = 4
TARGET_ENTRIES = {0: CHANNELS, 1: 4, 2: 1, 3: 1, 4: STEERING_ENTRIES}

# rounding and saturation events, read by the case generator to show coverage
events = collections.Counter()


class ModelError(Exception):
    pass


@dataclasses.dataclass
class InputBeat:
    data: int
    last: bool = False
    user: int = 0
    gap: int = 0
    reset: bool = False


@dataclasses.dataclass
class OutputBeat:
    data: int
    last: bool
    user: bool


@dataclasses.dataclass
class Registers:
    calibration: list = dataclasses.field(default_factory=lambda: [RESET_CALIBRATION] * CHANNELS)
    phase_steps: list = dataclasses.field(default_factory=lambda: [0] * 4)
    output_shift: int = 0
    matrix_select: int = 0


@dataclasses.dataclass
class RangeBin:
    beats: list
    first_of_frame: bool
    matrix_select: int
    output_shift: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"{name} = {value} does not fit in {bits} bits")


# sample path

def beat_samples(data):
    return [(signed(data >> offset, 12), signed(data >> (offset + 12), 12)) for offset in (0, 24)]


def rotation_angle(phase_step, doppler):
    signed_doppler = doppler if doppler < DOPPLER_BINS // 2 else doppler - DOPPLER_BINS
    return phase_step * signed_doppler % 4096


def quadrant_step(sample, angle):
    i, q = sample
    quadrant = ((angle + 512) >> 10) % 4
    residual = (angle + 512) % 1024 - 512
    x, y = [(i, q), (-q, i), (-i, -q), (q, -i)][quadrant]
    check_width(x, 13, "quadrant x")
    check_width(y, 13, "quadrant y")
    return x, y, residual


def cordic_stages(x, y, residual):
    X, Y, Z = 8 * x, 8 * y, 16 * residual
    stages = [(X, Y, Z)]
    for i, step in enumerate(ANGLE_TABLE):
        if Z >= 0:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - step
        else:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + step
        stages.append((X, Y, Z))
    return stages


def cordic(sample, angle):
    x, y, residual = quadrant_step(sample, angle)
    stages = cordic_stages(x, y, residual)
    for X, Y, Z in stages:
        check_width(X, 17, "CORDIC X")
        check_width(Y, 17, "CORDIC Y")
        check_width(Z, 16, "CORDIC Z")
    X, Y, _ = stages[-1]
    return X >> 3, Y >> 3


def calibrate(rotated, coefficient):
    X, Y = rotated
    ci, cq = coefficient
    result = []
    for product in (X * ci - Y * cq, X * cq + Y * ci):
        if product & 0x3FFF == 0x2000:
            events["calibration tie"] += 1
        value = (product + 8192) >> 14
        if value > 2047:
            events["calibration saturates high"] += 1
        if value < -2048:
            events["calibration saturates low"] += 1
        result.append(saturate(value, 12))
    return tuple(result)


def lane_product(sample, coefficient):
    si, sq = sample
    ai, aq = coefficient
    product = (si * ai - sq * aq, si * aq + sq * ai)
    for component in product:
        check_width(component, 21, "lane product")
    return product


def beam_sum(samples, coefficients):
    total_i = total_q = 0
    for sample, coefficient in zip(samples, coefficients):
        product_i, product_q = lane_product(sample, coefficient)
        total_i += product_i
        total_q += product_q
        check_width(total_i, 25, "accumulator")
        check_width(total_q, 25, "accumulator")
    return total_i, total_q


def output_scale(value, shift):
    rounding = 1 << (shift - 1) if shift else 0
    if shift and value & ((1 << shift) - 1) == rounding:
        events["output tie"] += 1
    scaled = (value + rounding) >> shift
    if scaled > 32767:
        events["output saturates high"] += 1
    if scaled < -32768:
        events["output saturates low"] += 1
    return saturate(scaled, 16)


def pack_result(result):
    i, q = result
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


# steering store

def steering_index(matrix, beam, channel):
    return 512 * matrix + 16 * beam + channel


def steering_coefficient(steering, matrix, beam, channel):
    coefficient = steering[steering_index(matrix, beam, channel)]
    if coefficient is None:
        raise ModelError(f"steering coefficient (matrix {matrix}, beam {beam}, channel {channel}) read before it was written")
    return coefficient


# one range bin through the pipeline

def broadcast_samples(range_bin, registers, doppler):
    samples = []
    for channel in range(CHANNELS):
        beat = 32 * channel + (doppler >> 1)
        if beat < len(range_bin.beats):
            sample = beat_samples(range_bin.beats[beat])[doppler & 1]
        else:
            sample = (0, 0)
        angle = rotation_angle(registers.phase_steps[channel >> 2], doppler)
        samples.append(calibrate(cordic(sample, angle), registers.calibration[channel]))
    return samples


def process_bin(range_bin, registers, steering):
    output = []
    for doppler in range(DOPPLER_BINS):
        samples = broadcast_samples(range_bin, registers, doppler)
        for beam in range(BEAMS):
            coefficients = [steering_coefficient(steering, range_bin.matrix_select, beam, channel)
                            for channel in range(CHANNELS)]
            total = beam_sum(samples, coefficients)
            result = [output_scale(component, range_bin.output_shift) for component in total]
            first = range_bin.first_of_frame and doppler == 0 and beam == 0
            output.append(OutputBeat(pack_result(result), beam == BEAMS - 1, first))
    return output


# input stream, configuration and bin rules

class Dbf:
    def __init__(self):
        self.steering = [None] * STEERING_ENTRIES
        self.bin_log = []
        self.reset()

    def reset(self):
        self.registers = Registers()
        self.output = []
        self.waiting_for_frame = True
        self.dropping = False
        self.bin_beats = []
        self.bin_first = False
        self.frame_select = 0
        self.frame_shift = 0
        self.in_packet = False
        self.packet_target = 0
        self.packet_index = 0
        self.packet_remaining = 0

    def beat(self, beat):
        if beat.user & 1:
            self.configuration_beat(beat.data, beat.last)
        else:
            self.in_packet = False
            self.data_beat(beat.data, beat.last, bool(beat.user & 2))

    # configuration packets

    def configuration_beat(self, data, last):
        if not self.in_packet:
            self.end_bin()
            self.dropping = False
            self.packet_target = data & 0xF
            self.packet_index = (data >> 4) & 0x7FF
            self.packet_remaining = (data >> 16) & 0xFFF
            self.in_packet = not last
            return

        if self.packet_remaining > 0 and self.packet_target in TARGET_ENTRIES:
            if self.packet_target == TARGET_STEERING:
                for field in range(min(3, self.packet_remaining)):
                    self.write_entry(self.packet_target, self.packet_index, (data >> (16 * field)) & 0xFFFF)
                    self.packet_index += 1
                self.packet_remaining -= min(3, self.packet_remaining)
            else:
                self.write_entry(self.packet_target, self.packet_index, data)
                self.packet_index += 1
                self.packet_remaining -= 1
        if last:
            self.in_packet = False

    def write_entry(self, target, index, value):
        if index >= TARGET_ENTRIES[target]:
            return
        registers = self.registers
        if target == TARGET_CALIBRATION:
            registers.calibration[index] = (signed(value, 16), signed(value >> 16, 16))
        elif target == TARGET_PHASE_STEP:
            registers.phase_steps[index] = value & 0xFFF
        elif target == TARGET_OUTPUT_SHIFT:
            registers.output_shift = value & 0xF
        elif target == TARGET_MATRIX_SELECT:
            registers.matrix_select = value & 0x3
        else:
            self.steering[index] = (signed(value, 8), signed(value >> 8, 8))

    # data beats and bins

    def data_beat(self, data, last, start_of_frame):
        if start_of_frame:
            self.end_bin()
            self.waiting_for_frame = False
            self.dropping = False
            self.frame_select = self.registers.matrix_select
            self.frame_shift = self.registers.output_shift
            self.bin_first = True
        elif self.waiting_for_frame:
            return
        elif self.dropping:
            self.dropping = not last
            return

        self.bin_beats.append(data)
        if last:
            self.end_bin()
        elif len(self.bin_beats) == BIN_BEATS:
            self.end_bin()
            self.dropping = True

    def end_bin(self):
        if not self.bin_beats:
            return
        range_bin = RangeBin(self.bin_beats, self.bin_first, self.frame_select, self.frame_shift)
        self.bin_log.append(range_bin)
        self.output += process_bin(range_bin, self.registers, self.steering)
        self.bin_beats = []
        self.bin_first = False


def run(beats, model=None):
    """Return the expected output beats, one list for each stretch between resets."""
    model = model or Dbf()
    segments = []
    for beat in beats:
        if beat.reset:
            segments.append(model.output)
            model.reset()
        model.beat(beat)
    segments.append(model.output)
    return segments


# vector files

def encode_input(beat):
    return (beat.data & (1 << 48) - 1
            | int(beat.last) << 48
            | (beat.user & 3) << 49
            | (beat.gap & 0xFFFF) << 64
            | int(beat.reset) << 80)


def decode_input(word):
    return InputBeat(data=word & (1 << 48) - 1,
                     last=bool(word >> 48 & 1),
                     user=word >> 49 & 3,
                     gap=word >> 64 & 0xFFFF,
                     reset=bool(word >> 80 & 1))


def encode_output(beat, segment_start):
    return beat.data | int(beat.last) << 32 | int(beat.user) << 33 | int(segment_start) << 34


def read_input_file(path):
    with open(path) as file:
        words = [int(line, 16) for line in file if line.strip()]
    if words[0] != len(words) - 1:
        raise ModelError(f"{path}: count {words[0]} but {len(words) - 1} beats")
    return [decode_input(word) for word in words[1:]]


def write_input_file(path, beats):
    with open(path, "w") as file:
        file.write(f"{len(beats):021x}\n")
        for beat in beats:
            file.write(f"{encode_input(beat):021x}\n")


def output_words(segments):
    words = []
    for number, segment in enumerate(segments):
        for position, beat in enumerate(segment):
            words.append(encode_output(beat, number > 0 and position == 0))
    return words


def write_output_file(path, segments):
    words = output_words(segments)
    with open(path, "w") as file:
        file.write(f"{len(words):09x}\n")
        for word in words:
            file.write(f"{word:09x}\n")


def main():
    parser = argparse.ArgumentParser(description="Expected output of dbf for an input vector file.")
    parser.add_argument("input", help="in.hex")
    parser.add_argument("output", nargs="?", help="out.hex to write (default: standard output)")
    arguments = parser.parse_args()

    segments = run(read_input_file(arguments.input))
    if arguments.output:
        write_output_file(arguments.output, segments)
    else:
        for word in output_words(segments):
            print(f"{word:09x}")


if __name__ == "__main__":
    sys.exit(main())
