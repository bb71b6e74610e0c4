#!/usr/bin/env python3
# vector files of the extra testbench (tb/dbf_extra_tb.sv) in tests/cases, beside the cases of the main testbench

import argparse
import os
import sys

import dbf_model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, "tests", "cases")


# cases

def long_packet():
    stream = gen_cases.Stream(202)
    generator = stream.random
    stream.configure(gen_cases.random_calibration(generator), gen_cases.random_phase_steps(generator), 6, 0,
                     {0: gen_cases.random_matrix(generator)})
    words = gen_cases.bin_words(gen_cases.random_samples(generator))
    stream.data(words, start_of_frame=True)

    # 4,095 entries from entry 2047 take the index up to 6,141. Only entry 2047 exists, so matrix 0
    # must be unchanged and the second frame must repeat the first.
    stream.steering(2047, (gen_cases.random_matrix(generator) * 8)[:4095])
    stream.data(words, start_of_frame=True)
    return stream.beats


def data_after_reset():
    stream = gen_cases.Stream(201)
    generator = stream.random
    stream.configure(gen_cases.random_calibration(generator), gen_cases.random_phase_steps(generator), 6, 0,
                     {0: gen_cases.random_matrix(generator)})
    stream.data(gen_cases.bin_words(gen_cases.random_samples(generator)), start_of_frame=True)
    stream.data(gen_cases.bin_words(gen_cases.random_samples(generator))[:200], last=False)

    # reset in mid-bin, then data without the start-of-frame mark, which must be dropped up to the next frame
    stream.data(gen_cases.bin_words(gen_cases.random_samples(generator))[:100], reset_gap=4)

    # the frame runs at the reset values, whose output shift of 0 would saturate full-scale samples
    stream.data(gen_cases.bin_words(gen_cases.random_samples(generator, -32, 31)), start_of_frame=True)
    return stream.beats


# output rounding at -32768
# beam 0 of chosen cells sums to a value whose shifted form is negative, with
# low 16 bits 0x7fff and the rounding bit set, so rounding carries to -32768

COARSE_CHANNELS = 8
COARSE_WEIGHT = 127
FINE_CHANNEL = 15


def broadcast(sample):
    return dbf_model.calibrate(dbf_model.cordic(sample, 0), dbf_model.RESET_CALIBRATION)


def clip(value):
    return max(-2048, min(2047, value))


def preimage(target):
    for distance in range(4):
        for dx in range(-distance, distance + 1):
            for dy in range(-distance, distance + 1):
                sample = (clip(target[0] + dx), clip(target[1] + dy))
                if broadcast(sample) == target:
                    return sample
    return None


def rounding_target(generator, kind, shift):
    half = 1 << (shift - 1)
    if kind == "carry":
        scaled, round_bit = -32769 - 65536 * generator.randint(0, max(0, 14 >> (shift - 1))), 1
    elif kind == "floor":
        scaled, round_bit = -32769, 0
    elif kind == "least":
        scaled, round_bit = -32768, 1
    elif kind == "top":
        scaled, round_bit = 32767, 1
    else:
        scaled, round_bit = generator.randint(-40000, 40000), generator.randint(0, 1)
    return (scaled << shift) + round_bit * half + generator.randrange(half)


def cell_samples(generator, targets):
    for _ in range(1000):
        coarse = [tuple(clip(round(target / (COARSE_WEIGHT * COARSE_CHANNELS)) + generator.randint(-300, 300))
                        for target in targets)
                  for _ in range(COARSE_CHANNELS - 1)]
        partial = [sum(broadcast(sample)[part] for sample in coarse) for part in range(2)]
        last = tuple(clip(round(targets[part] / COARSE_WEIGHT) - partial[part] + generator.randint(-8, 8))
                     for part in range(2))
        coarse.append(last)
        total = [partial[part] + broadcast(last)[part] for part in range(2)]
        fine = tuple(targets[part] - COARSE_WEIGHT * total[part] for part in range(2))
        if max(abs(value) for value in fine) > 2000:
            continue
        sample = preimage(fine)
        if sample is not None:
            return coarse, sample
    raise dbf_model.ModelError(f"no samples found for beam sums {targets}")


def output_rounding():
    stream = gen_cases.Stream(204)
    generator = stream.random
    matrix = gen_cases.random_matrix(generator)
    for channel in range(16):
        weight = COARSE_WEIGHT if channel < COARSE_CHANNELS else 1 if channel == FINE_CHANNEL else 0
        matrix[channel] = (weight, 0)
    stream.steering(0, matrix)

    kinds = [("carry", "carry"), ("carry", "other"), ("other", "carry"), ("carry", "floor"),
             ("least", "carry"), ("carry", "top"), ("top", "least"), ("floor", "carry")]
    for shift in range(1, 6):
        samples = gen_cases.random_samples(generator)
        for doppler in range(64):
            kind = kinds[doppler % len(kinds)] if doppler < 48 else ("other", "other")
            targets = [rounding_target(generator, kind[part], shift) for part in range(2)]
            coarse, fine = cell_samples(generator, targets)
            for channel in range(COARSE_CHANNELS):
                samples[channel][doppler] = coarse[channel]
            for channel in range(COARSE_CHANNELS, 16):
                samples[channel][doppler] = (0, 0)
            samples[FINE_CHANNEL][doppler] = fine
        stream.output_shift(shift)
        stream.data(gen_cases.bin_words(samples), start_of_frame=True)
    return stream.beats


CASE_BUILDERS = {
    "long_packet": long_packet,
    "data_after_reset": data_after_reset,
    "output_rounding": output_rounding,
}


def write_case(name, beats):
    segments = dbf_model.run(beats)
    for number, segment in enumerate(segments[1:], 1):
        if not segment:
            raise dbf_model.ModelError(f"{name}: segment {number} has no output, so it cannot be resynchronized")

    folder = os.path.join(FOLDER, name)
    os.makedirs(folder, exist_ok=True)
    dbf_model.write_input_file(os.path.join(folder, "in.hex"), beats)
    dbf_model.write_output_file(os.path.join(folder, "out.hex"), segments)
    with open(os.path.join(folder, "README"), "w") as file:
        file.write(f"Generated by model/gen_extra.py, regenerate with python3 model/gen_extra.py {name} from the project root.\n")

    outputs = sum(len(segment) for segment in segments)
    print(f"{name}: {len(beats)} beats in, {outputs} beats out, {len(segments)} segments")


def main():
    parser = argparse.ArgumentParser(description="Write the extra testbench's vector files into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASE_BUILDERS)}")

    for name in arguments.names or CASE_BUILDERS:
        write_case(name, CASE_BUILDERS[name]())
    return 0


if __name__ == "__main__":
    sys.exit(main())
