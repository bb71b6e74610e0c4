#!/usr/bin/env python3
# vector files for $readmemh, with the beat count on line 0
#
# in.hex, 21 hex digits a beat:
#   47:0 tdata, 48 tlast, 50:49 tuser, 79:64 gap, 80 reset flag, other bits zero
#   gap is the number of cycles with tvalid low before the beat is offered. On a beat with
#   the reset flag, the testbench waits until every earlier beat is accepted, holds rst_n
#   low for gap cycles and offers the beat in the first cycle after the release.
#
# out.hex, 9 hex digits a beat:
#   31:0 tdata, 32 tlast, 33 tuser, 34 segment start, 35 zero
#   segment start marks the first beat expected after a beat with the reset flag, so the
#   first segment has none. Beats before a reset are checked as a prefix of their segment,
#   and checking resumes at the next segment start.

import argparse
import os
import random
import sys

import dbf_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CYCLES_PER_BIN = 64 * 64


class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []

    def add(self, data, last=False, user=0, gap=0, reset=False):
        self.beats.append(dbf_model.InputBeat(data, last, user, gap, reset))

    # configuration packets

    def packet(self, target, start, words, length=None, last=True, reset_gap=0):
        length = len(words) if length is None else length
        header = target | start << 4 | length << 16
        self.add(header, last=last and not words, user=1, gap=reset_gap, reset=bool(reset_gap))
        for number, word in enumerate(words):
            self.add(word, last=last and number == len(words) - 1, user=1)

    def calibration(self, coefficients, start=0, **options):
        words = [(ci & 0xFFFF) | (cq & 0xFFFF) << 16 for ci, cq in coefficients]
        self.packet(dbf_model.TARGET_CALIBRATION, start, words, **options)

    def phase_steps(self, steps, start=0, **options):
        self.packet(dbf_model.TARGET_PHASE_STEP, start, list(steps), **options)

    def output_shift(self, shift, **options):
        self.packet(dbf_model.TARGET_OUTPUT_SHIFT, 0, [shift], **options)

    def matrix_select(self, matrix, **options):
        self.packet(dbf_model.TARGET_MATRIX_SELECT, 0, [matrix], **options)

    def steering(self, start, coefficients, **options):
        fields = [(ai & 0xFF) | (aq & 0xFF) << 8 for ai, aq in coefficients]
        options.setdefault("length", len(fields))
        # fields past the length are filled with noise, which must not be written
        while len(fields) % 3:
            fields.append(self.random.getrandbits(16))
        words = [fields[n] | fields[n + 1] << 16 | fields[n + 2] << 32 for n in range(0, len(fields), 3)]
        self.packet(dbf_model.TARGET_STEERING, start, words, **options)

    def configure(self, calibration, phase_steps, shift, select, matrices):
        self.calibration(calibration)
        self.phase_steps(phase_steps)
        self.output_shift(shift)
        self.matrix_select(select)
        for matrix in sorted(matrices):
            self.steering(512 * matrix, matrices[matrix])

    # data beats

    def data(self, words, start_of_frame=False, last=True, first_gap=0, reset_gap=0, gaps=0.0):
        for number, word in enumerate(words):
            if number == 0:
                gap = reset_gap or first_gap
            elif self.random.random() < gaps:
                gap = self.random.randint(1, 6)
            else:
                gap = 0
            self.add(word,
                     last=last and number == len(words) - 1,
                     user=2 if start_of_frame and number == 0 else 0,
                     gap=gap,
                     reset=bool(reset_gap) and number == 0)


# data and coefficient sets

def data_word(first, second):
    return ((first[0] & 0xFFF) | (first[1] & 0xFFF) << 12
            | (second[0] & 0xFFF) << 24 | (second[1] & 0xFFF) << 36)


def bin_words(samples):
    return [data_word(samples[channel][2 * p], samples[channel][2 * p + 1])
            for channel in range(16) for p in range(32)]


def random_samples(generator, low=-2048, high=2047):
    return [[(generator.randint(low, high), generator.randint(low, high)) for _ in range(64)]
            for _ in range(16)]


def random_words(generator, count):
    return [generator.getrandbits(48) for _ in range(count)]


def random_matrix(generator):
    return [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(512)]


def random_calibration(generator):
    coefficients = []
    for _ in range(16):
        if generator.random() < 0.25:
            coefficients.append((generator.randint(-32768, 32767), generator.randint(-32768, 32767)))
        else:
            coefficients.append((generator.randint(-12000, 12000), generator.randint(-12000, 12000)))
    return coefficients


def random_phase_steps(generator):
    return [generator.randint(0, 4095) for _ in range(4)]


def varied_samples(generator):
    samples = []
    for channel in range(16):
        kind = channel % 4
        if kind == 0:
            samples.append([(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(64)])
        elif kind == 1:
            samples.append([(generator.randint(-16, 15), generator.randint(-16, 15)) for _ in range(64)])
        elif kind == 2:
            samples.append([(-2048, -2048) if d % 3 else (2047, -2048) for d in range(64)])
        else:
            samples.append([(d * 64 - 2048, 2047 - d * 64) for d in range(64)])
    return samples


def extreme_value(generator, choices, low, high):
    if generator.random() < 0.6:
        return generator.choice(choices)
    return generator.randint(low, high)


# cases

def workload():
    stream = Stream(101)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 5, 2,
                     {2: random_matrix(generator)})

    for number in range(4):
        stream.data(bin_words(random_samples(generator)), start_of_frame=number == 0)

    # the gap covers the drain of the last two bins (about 16,500 cycles at 4 lanes) and
    # leaves more than 7,000 idle cycles before the next frame
    for number in range(2):
        stream.data(bin_words(random_samples(generator)), start_of_frame=number == 0,
                    first_gap=24000 if number == 0 else 0)
    return stream.beats


def stall():
    stream = Stream(102)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 1,
                     {1: random_matrix(generator)})

    stream.data(bin_words(random_samples(generator)), start_of_frame=True, gaps=0.05)
    stream.data(bin_words(varied_samples(generator)), first_gap=4500, gaps=0.05)

    stream.calibration(random_calibration(generator))
    stream.phase_steps(random_phase_steps(generator))
    stream.data(bin_words(random_samples(generator)), gaps=0.05)
    stream.data(bin_words(varied_samples(generator)), gaps=0.05)
    return stream.beats


def frame_change():
    stream = Stream(103)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 5, 0,
                     {0: random_matrix(generator), 3: random_matrix(generator)})

    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    stream.data(bin_words(random_samples(generator)))

    stream.output_shift(8)
    stream.matrix_select(3)
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)

    # changed inside a frame, so never applied
    stream.output_shift(2)
    stream.matrix_select(0)
    stream.data(bin_words(random_samples(generator)))
    return stream.beats


def bin_rules():
    stream = Stream(104)
    generator = stream.random
    stream.data(random_words(generator, 20), last=True)
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 1,
                     {1: random_matrix(generator), 2: random_matrix(generator)})
    stream.data(random_words(generator, 9), last=True)

    # short bins
    stream.data(bin_words(random_samples(generator))[:511], start_of_frame=True, gaps=0.05)
    stream.data(bin_words(random_samples(generator))[:37])

    # long bin, 88 beats dropped up to its TLAST
    stream.data(bin_words(random_samples(generator)) + random_words(generator, 88))

    # bin ended by a configuration header, then a second packet straight after
    stream.data(bin_words(random_samples(generator))[:200], last=False)
    stream.calibration(random_calibration(generator)[:3], start=5)
    stream.phase_steps(random_phase_steps(generator))

    # bin ended by the start of the next frame
    stream.data(bin_words(random_samples(generator))[:300], last=False)

    # last bin of a frame with 512 beats and no TLAST, then 5 dropped beats and a new frame
    stream.data(bin_words(random_samples(generator)), start_of_frame=True, last=False)
    stream.data(random_words(generator, 5), last=False)
    stream.data(bin_words(random_samples(generator))[:64], start_of_frame=True)

    # one-beat frame straight after a matrix change
    stream.matrix_select(2)
    stream.data(random_words(generator, 1), start_of_frame=True)
    stream.data(bin_words(random_samples(generator))[:40])
    return stream.beats


def reset():
    stream = Stream(105)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 1,
                     {0: random_matrix(generator), 1: random_matrix(generator)})
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    stream.data(bin_words(random_samples(generator))[:300], last=False)

    # reset in mid-bin, then a bin at the reset values (calibration 9949, phase 0, shift 0, matrix 0)
    stream.data(bin_words(random_samples(generator, -32, 31)), start_of_frame=True, reset_gap=4)
    stream.data(bin_words(random_samples(generator)), first_gap=6000)

    # second reset while the last bin is still leaving
    stream.data(random_words(generator, 50), first_gap=2000, last=False)
    stream.calibration(random_calibration(generator), reset_gap=3)
    stream.phase_steps(random_phase_steps(generator))
    stream.output_shift(4)
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    return stream.beats


def rewrite():
    stream = Stream(106)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 3,
                     {3: random_matrix(generator)})
    words = bin_words(random_samples(generator))
    stream.data(words, start_of_frame=True)

    # one beam, whose last beat carries one entry and two fields of noise
    stream.steering(dbf_model.steering_index(3, 13, 0), random_matrix(generator)[:16])
    stream.data(words, start_of_frame=True)

    # one coefficient inside a macro word shared with other lanes
    stream.steering(dbf_model.steering_index(3, 6, 9), [(-77, 101)])
    stream.data(words, start_of_frame=True)
    return stream.beats


def extremes():
    stream = Stream(107)
    generator = stream.random
    calibration = [(-32768, 0), (32767, 0), (0, -32768), (-32768, -32768),
                   (8192, 0), (0, 8192), (-8192, 0), (9949, 0),
                   (16384, 0), (-16384, 8192), (32767, 32767), (-9949, 0)]
    calibration += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)]
    matrix = [(extreme_value(generator, (-128, 127, -127, -1, 0, 1), -128, 127),
               extreme_value(generator, (-128, 127, -127, -1, 0, 1), -128, 127)) for _ in range(512)]

    # frame 2 broadcasts (-2048, -2048) on channel 0 of even cells and zero on the other
    # channels, so a beam sum is 2048 (AQ - AI), -2048 (AQ + AI) and can be a shift 15 tie
    tie_coefficients = [(-8, 0), (8, 0), (-24, 0), (24, 0), (0, 8), (0, -8), (-128, 127), (127, -128),
                        (-128, -128), (4, 4), (-4, 12), (1, 0)]
    tie_matrix = []
    for beam in range(32):
        for channel in range(16):
            if channel == 0:
                tie_matrix.append(tie_coefficients[beam % len(tie_coefficients)])
            else:
                tie_matrix.append((generator.randint(-128, 127), generator.randint(-128, 127)))

    stream.configure(calibration, [512, 511, 1025, 4095], 0, 0, {0: matrix, 1: tie_matrix})
    samples = [[(extreme_value(generator, (-2048, 2047, -2047, -1, 0, 1), -2048, 2047),
                 extreme_value(generator, (-2048, 2047, -2047, -1, 0, 1), -2048, 2047)) for _ in range(64)]
               for _ in range(16)]
    samples[3] = [(-2048, -2048)] * 64
    stream.data(bin_words(samples), start_of_frame=True)

    stream.calibration([(-32768, 0)] + [(0, 0)] * 15)
    stream.phase_steps([0])
    stream.output_shift(15)
    stream.matrix_select(1)
    samples = random_samples(generator)
    samples[0] = [(2047, 2047) if d % 2 == 0 else (generator.randint(-300, 300), 0) for d in range(64)]
    stream.data(bin_words(samples), start_of_frame=True)

    stream.calibration(calibration)
    stream.phase_steps([2048, 1023, 3072, 2049])
    stream.output_shift(8)
    stream.matrix_select(0)
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)

    # beams 0 to 3 sum to 65535 in I or Q at shift 1, which rounds to 32768 and must saturate
    for beam, coefficient in enumerate([(-32, 1), (-32, 1), (-1, -32), (-1, -32)]):
        stream.steering(dbf_model.steering_index(1, beam, 0), [coefficient])
    stream.calibration([(9949, 0)] + [(0, 0)] * 15)
    stream.phase_steps([0, 0, 0, 0])
    stream.output_shift(1)
    stream.matrix_select(1)
    samples = [[(0, 0)] * 64 for _ in range(16)]
    samples[0] = [(-2048, 0)] * 64
    stream.data(bin_words(samples), start_of_frame=True)
    return stream.beats


def malformed():
    stream = Stream(108)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 2,
                     {0: random_matrix(generator), 2: random_matrix(generator)})

    # extra beats, short packet
    stream.phase_steps([100, 200, 300, 400], length=2)
    stream.calibration(random_calibration(generator)[:3], start=4, length=6)

    # unknown targets, chosen to alias real ones under a 2-bit or 3-bit decode
    stream.packet(8, 0, random_words(generator, 3))
    stream.packet(12, dbf_model.steering_index(2, 5, 0), random_words(generator, 2))
    stream.packet(5, 0, random_words(generator, 1))
    stream.packet(15, 0, random_words(generator, 2))

    # entries past the end, which a wrapping index would write to entry 0 and up
    stream.calibration(random_calibration(generator)[:4], start=14)
    stream.phase_steps([1111, 2222, 3333], start=3)
    stream.packet(dbf_model.TARGET_OUTPUT_SHIFT, 1, [15])
    stream.packet(dbf_model.TARGET_MATRIX_SELECT, 2047, [3])

    # header with TLAST, then a packet whose header must not be taken as data
    stream.packet(dbf_model.TARGET_CALIBRATION, 0, [], length=3)
    stream.output_shift(7)

    # a data beat ends the packet, and it starts the frame
    stream.phase_steps([777], start=2, length=2, last=False)
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)

    stream.steering(2047, [(55, -66), (11, 22), (33, 44)])
    stream.packet(dbf_model.TARGET_MATRIX_SELECT, 0, [0, 3, 1], length=1)
    stream.packet(dbf_model.TARGET_OUTPUT_SHIFT, 0, [15, 15], length=0)
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    return stream.beats


def reload_stall():
    stream = Stream(109)
    generator = stream.random
    stream.configure(random_calibration(generator), random_phase_steps(generator), 6, 1,
                     {1: random_matrix(generator)})
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    stream.data(bin_words(random_samples(generator)))

    stream.steering(512, random_matrix(generator))
    stream.data(bin_words(random_samples(generator)), start_of_frame=True)
    return stream.beats


CASE_BUILDERS = {
    "workload": workload,
    "stall": stall,
    "frame_change": frame_change,
    "bin_rules": bin_rules,
    "reset": reset,
    "rewrite": rewrite,
    "extremes": extremes,
    "malformed": malformed,
    "reload_stall": reload_stall,
}


# approximate cycle count at 8 lanes, with the output never stalled

class Timeline(dbf_model.Dbf):
    def __init__(self):
        self.cycle = 0
        self.finish = []
        super().__init__()

    def reset(self):
        super().reset()
        self.finish = []

    def beat(self, beat):
        self.cycle += beat.gap + 1
        super().beat(beat)

    def configuration_beat(self, data, last):
        header = not self.in_packet
        super().configuration_beat(data, last)
        if header and self.finish:
            self.cycle = max(self.cycle, self.finish[-1])
        elif not header and self.packet_target == dbf_model.TARGET_STEERING:
            self.cycle += 2

    def data_beat(self, data, last, start_of_frame):
        ended = len(self.finish) + (1 if start_of_frame and self.bin_beats else 0)
        starting = start_of_frame or not (self.bin_beats or self.waiting_for_frame or self.dropping)
        if starting and ended >= 2:
            self.cycle = max(self.cycle, self.finish[ended - 2])
        super().data_beat(data, last, start_of_frame)

    def end_bin(self):
        if self.bin_beats:
            start = max([self.cycle] + self.finish[-1:])
            self.finish.append(start + CYCLES_PER_BIN)
        super().end_bin()

    def cycles(self):
        return max([self.cycle] + self.finish)


def write_case(name, beats):
    dbf_model.events.clear()
    model = Timeline()
    segments = dbf_model.run(beats, model)
    for number, segment in enumerate(segments[1:], 1):
        if not segment:
            raise dbf_model.ModelError(f"{name}: segment {number} has no output, so it cannot be resynchronized")

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    dbf_model.write_input_file(os.path.join(folder, "in.hex"), beats)
    dbf_model.write_output_file(os.path.join(folder, "out.hex"), segments)
    with open(os.path.join(folder, "README"), "w") as file:
        file.write(f"Generated by model/gen_cases.py, regenerate with python3 model/gen_cases.py {name} from the project root.\n")

    outputs = sum(len(segment) for segment in segments)
    events = ", ".join(f"{key} {count}" for key, count in sorted(dbf_model.events.items()))
    print(f"{name}: {len(beats)} beats in, {outputs} beats out, {len(model.bin_log)} bins, "
          f"{len(segments)} segments, about {model.cycles()} cycles")
    print(f"  {events}")
    return dbf_model.events


def main():
    parser = argparse.ArgumentParser(description="Write the bench's vector files into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASE_BUILDERS)}")

    for name in arguments.names or CASE_BUILDERS:
        events = write_case(name, CASE_BUILDERS[name]())
        if name == "extremes":
            wanted = ["calibration tie", "calibration saturates high", "calibration saturates low",
                      "output tie", "output saturates high", "output saturates low"]
            missing = [event for event in wanted if not events[event]]
            if missing:
                raise dbf_model.ModelError(f"extremes does not reach: {', '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
