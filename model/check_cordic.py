#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import random
import sys

import dbf_model

ERROR_BOUND_LSB = 5
MAGNITUDE_BOUND = 4771
RANDOM_INPUTS = 300


def test_inputs():
    extremes = (-2048, -2047, -1024, -1, 0, 1, 1023, 2047)
    inputs = [(i, q) for i in extremes for q in extremes]
    generator = random.Random(4096)
    inputs += [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(RANDOM_INPUTS)]
    return inputs


def apply_fault(fault):
    if fault == "table":
        table = list(dbf_model.ANGLE_TABLE)
        table[3] += 8
        dbf_model.ANGLE_TABLE = tuple(table)


def check_angles(job):
    angles, fault = job
    apply_fault(fault)
    worst_error = (0.0, None)
    worst_magnitude = (0.0, None)
    width_faults = []
    for angle in angles:
        theta = 2 * math.pi * angle / 4096
        cosine, sine = math.cos(theta), math.sin(theta)
        for sample in test_inputs():
            i, q = sample
            x, y, residual = dbf_model.quadrant_step(sample, angle)
            stages = dbf_model.cordic_stages(x, y, residual)
            for X, Y, Z in stages:
                if not (-65536 <= X < 65536 and -65536 <= Y < 65536 and -32768 <= Z < 32768):
                    width_faults.append((sample, angle, X, Y, Z))
            X, Y = stages[-1][0] >> 3, stages[-1][1] >> 3

            exact_x = dbf_model.CORDIC_GAIN * (i * cosine - q * sine)
            exact_y = dbf_model.CORDIC_GAIN * (i * sine + q * cosine)
            error = max(abs(X - exact_x), abs(Y - exact_y))
            if error > worst_error[0]:
                worst_error = (error, (sample, angle, X, Y))
            magnitude = math.hypot(X, Y)
            if magnitude > worst_magnitude[0]:
                worst_magnitude = (magnitude, (sample, angle, X, Y))
    return worst_error, worst_magnitude, width_faults[:5], len(width_faults)


def main():
    parser = argparse.ArgumentParser(description="Hold the model's CORDIC to the specification's error and width bounds.")
    parser.add_argument("--fault", choices=["table"], help="perturb the angle table, to see the check fail")
    parser.add_argument("--bound", type=float, default=ERROR_BOUND_LSB, help="component error bound in LSB")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    jobs = [(range(start, 4096, arguments.jobs * 4), arguments.fault) for start in range(arguments.jobs * 4)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(check_angles, jobs)

    worst_error = max((result[0] for result in results), key=lambda item: item[0])
    worst_magnitude = max((result[1] for result in results), key=lambda item: item[0])
    width_count = sum(result[3] for result in results)
    width_examples = [example for result in results for example in result[2]][:5]

    count = 4096 * len(test_inputs())
    print(f"rotations checked: {count} (4096 angles x {len(test_inputs())} inputs)")
    error, (sample, angle, X, Y) = worst_error
    print(f"worst component error: {error:.3f} LSB at input {sample}, angle {angle}, result ({X}, {Y}), bound {arguments.bound:g}")
    magnitude, (sample, angle, X, Y) = worst_magnitude
    print(f"largest magnitude: {magnitude:.2f} at input {sample}, angle {angle}, bound {MAGNITUDE_BOUND}")
    print(f"register width faults: {width_count}")
    for example in width_examples:
        print(f"  input {example[0]}, angle {example[1]}: X {example[2]}, Y {example[3]}, Z {example[4]}")

    passed = error <= arguments.bound and magnitude < MAGNITUDE_BOUND and width_count == 0
    print("CORDIC CHECK PASS" if passed else "CORDIC CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
