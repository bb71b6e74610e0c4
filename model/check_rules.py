#!/usr/bin/env python3
import argparse
import random
import sys

import dbf_model
from dbf_model import InputBeat

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def loaded_model():
    model = dbf_model.Dbf()
    generator = random.Random(7)
    model.steering = [(generator.randint(-128, 127), generator.randint(-128, 127))
                      for _ in range(dbf_model.STEERING_ENTRIES)]
    return model


def data(count, start_of_frame=False, last=True, base=1):
    return [InputBeat(base + number, last=last and number == count - 1,
                      user=2 if start_of_frame and number == 0 else 0)
            for number in range(count)]


def packet(target, start, words, length=None, last=True):
    length = len(words) if length is None else length
    beats = [InputBeat(target | start << 4 | length << 16, last=last and not words, user=1)]
    beats += [InputBeat(word, last=last and number == len(words) - 1, user=1) for number, word in enumerate(words)]
    return beats


def feed(model, beats):
    for beat in beats:
        model.beat(beat)


def bin_lengths(model):
    return [len(range_bin.beats) for range_bin in model.bin_log]


# bin rules

def test_drop_before_frame():
    model = loaded_model()
    feed(model, data(5) + packet(2, 0, [3]) + data(3) + data(11, start_of_frame=True, base=100))
    expect(bin_lengths(model) == [11], f"data before the first start of frame: bins {bin_lengths(model)}")
    expect(model.bin_log[0].beats[0] == 100, "start-of-frame beat is beat 0 of its bin")


def test_long_bin():
    model = loaded_model()
    feed(model, data(600, start_of_frame=True) + data(3, base=1000))
    expect(bin_lengths(model) == [512, 3], f"600-beat bin: bins {bin_lengths(model)}")
    expect(model.bin_log[1].beats == [1000, 1001, 1002], "beats after the dropped TLAST start a bin")
    expect(not model.bin_log[1].first_of_frame, "second bin is not first of frame")


def test_full_bin_then_frame():
    model = loaded_model()
    feed(model, data(512, start_of_frame=True, last=False) + data(2, last=False, base=5000)
         + data(2, start_of_frame=True, base=7000))
    expect(bin_lengths(model) == [512, 2], f"512 beats without TLAST, then a frame: bins {bin_lengths(model)}")
    expect(model.bin_log[1].beats == [7000, 7001], "dropping stops at a start of frame, which is stored")
    expect(model.bin_log[1].first_of_frame, "new frame's bin is first of frame")


def test_drop_ends_at_header():
    model = loaded_model()
    feed(model, data(512, start_of_frame=True, last=False) + data(2, last=False)
         + packet(1, 0, [5]) + data(4, base=300))
    expect(bin_lengths(model) == [512, 4], f"dropping ended by a header: bins {bin_lengths(model)}")


def test_header_ends_bin():
    model = loaded_model()
    feed(model, data(10, start_of_frame=True, last=False) + packet(1, 0, [5]) + packet(1, 1, [6]) + data(5))
    expect(bin_lengths(model) == [10, 5], f"header inside a bin: bins {bin_lengths(model)}")
    expect(model.registers.phase_steps[:2] == [5, 6], "back-to-back packets both applied")


def test_frame_ends_bin():
    model = loaded_model()
    feed(model, data(10, start_of_frame=True, last=False) + data(5, start_of_frame=True))
    expect(bin_lengths(model) == [10, 5], f"start of frame inside a bin: bins {bin_lengths(model)}")
    expect([range_bin.first_of_frame for range_bin in model.bin_log] == [True, True], "both bins first of frame")


def test_no_empty_bins():
    model = loaded_model()
    feed(model, data(3, start_of_frame=True) + packet(0, 0, [], length=2) + data(4, start_of_frame=True)
         + data(512, last=False) + data(1, start_of_frame=True))
    expect(bin_lengths(model) == [3, 4, 512, 1], f"events on empty bins: bins {bin_lengths(model)}")


def test_frame_values():
    model = loaded_model()
    feed(model, packet(2, 0, [3]) + packet(3, 0, [1]) + data(4, start_of_frame=True)
         + packet(2, 0, [9]) + packet(3, 0, [2]) + data(4) + data(4, start_of_frame=True))
    tags = [(range_bin.output_shift, range_bin.matrix_select) for range_bin in model.bin_log]
    expect(tags == [(3, 1), (3, 1), (9, 2)], f"frame values taken at the start of frame: {tags}")


# configuration packets

def test_malformed_packets():
    model = loaded_model()
    steering_before = list(model.steering)
    feed(model, packet(1, 0, [10, 20, 30, 40], length=2))
    expect(model.registers.phase_steps == [10, 20, 0, 0], f"extra beats: {model.registers.phase_steps}")

    feed(model, packet(0, 4, [1, 2], length=5) + packet(1, 2, [33]))
    calibration = model.registers.calibration
    expect(calibration[4:7] == [(1, 0), (2, 0), dbf_model.RESET_CALIBRATION], "short packet")
    expect(model.registers.phase_steps[2] == 33, "header after a short packet")

    registers_before = repr(model.registers)
    for target in (5, 8, 12, 15):
        feed(model, packet(target, 0, [0xFFFF_FFFF_FFFF] * 3))
    expect(repr(model.registers) == registers_before, "unknown target changed a register")
    expect(model.steering == steering_before, "unknown target changed the steering store")

    feed(model, packet(0, 14, [0x0003_0001, 0x0004_0002, 7, 8]))
    calibration = model.registers.calibration
    expect(calibration[14:] == [(1, 3), (2, 4)] and calibration[0] == dbf_model.RESET_CALIBRATION,
           "calibration index past the end")
    feed(model, packet(4, 2047, [0x0303_0202_0101]))
    expect(model.steering[2047] == (1, 1) and model.steering[:2] == steering_before[:2],
           "steering index past the end")
    feed(model, packet(2, 1, [15]) + packet(3, 2047, [3]))
    expect(model.registers.output_shift == 0 and model.registers.matrix_select == 0, "start index past the end")

    feed(model, packet(0, 0, [], length=3) + packet(2, 0, [6]))
    expect(model.registers.output_shift == 6 and model.registers.calibration[0] == dbf_model.RESET_CALIBRATION,
           "header with TLAST")

    feed(model, packet(1, 0, [44], length=3, last=False) + data(2, start_of_frame=True, base=900)
         + packet(1, 1, [55]))
    expect(model.registers.phase_steps[:2] == [44, 55], "packet ended by a data beat, next beat a header")
    expect(bin_lengths(model) == [2] and model.bin_log[0].beats == [900, 901], "ending data beat stored")


def test_steering_fields():
    model = loaded_model()
    before = model.steering[103:106]
    feed(model, packet(4, 100, [0x80FF_7F01_0102], length=3))
    expect(model.steering[100:103] == [(2, 1), (1, 127), (-1, -128)], f"steering fields: {model.steering[100:103]}")

    feed(model, packet(4, 103, [0x80FF_7F01_0304], length=1))
    expect(model.steering[103] == (4, 3) and model.steering[104:106] == before[1:],
           f"steering length in entries: {model.steering[103:106]}")


def test_reset():
    model = loaded_model()
    feed(model, packet(0, 0, [0x1234_5678] * 16) + packet(1, 0, [1, 2, 3, 4]) + packet(2, 0, [5])
         + packet(3, 0, [3]) + packet(4, 0, [0xFFFF_FFFF_FFFF]) + data(8, start_of_frame=True, last=False)
         + packet(1, 0, [9, 9], last=False))
    steering = list(model.steering)
    expect(bin_lengths(model) == [8], f"bin before reset: bins {bin_lengths(model)}")
    model.reset()
    expect(repr(model.registers) == repr(dbf_model.Registers()), "registers back to reset values")
    expect(model.steering == steering, "steering kept through reset")
    feed(model, [InputBeat(2)] + data(3))
    expect(model.registers.phase_steps == [0] * 4, "cut packet not completed after reset")
    expect(bin_lengths(model) == [8], "data dropped after reset until a start of frame")


# output

def test_output_order():
    model = loaded_model()
    feed(model, data(100, start_of_frame=True) + data(3))
    output = model.output
    expect(len(output) == 2 * 64 * 32, f"every bin gives 64 cells: {len(output)} beats")
    expect([n for n, beat in enumerate(output) if beat.last] == list(range(31, len(output), 32)), "TLAST on beam 31")
    expect([n for n, beat in enumerate(output) if beat.user] == [0], "TUSER on the first beat of a frame only")


def test_zero_completion():
    generator = random.Random(11)
    words = [generator.getrandbits(48) for _ in range(100)]
    short = loaded_model()
    feed(short, [InputBeat(word, last=n == 99, user=2 if n == 0 else 0) for n, word in enumerate(words)])
    full = loaded_model()
    words += [0] * 412
    feed(full, [InputBeat(word, last=n == 511, user=2 if n == 0 else 0) for n, word in enumerate(words)])
    expect(short.output == full.output, "short bin reads as completed with zero samples")


def test_arithmetic():
    expect(dbf_model.rotation_angle(1, 63) == 4095, "signed Doppler index")
    expect(dbf_model.rotation_angle(4095, 31) == 4065, "angle wraps modulo 4096")
    expect(dbf_model.quadrant_step((5, 7), 512) == (-7, 5, -512), "quadrant step at 512")
    expect(dbf_model.quadrant_step((5, 7), 511) == (5, 7, 511), "quadrant step at 511")
    rotated = dbf_model.cordic((1000, -500), 0)
    unit = dbf_model.calibrate(rotated, dbf_model.RESET_CALIBRATION)
    expect(abs(unit[0] - 1000) <= 2 and abs(unit[1] + 500) <= 2, f"reset calibration has unit gain: {unit}")
    expect(dbf_model.calibrate((3, -3), (8192, 0)) == (2, -1), "calibration rounds half up")
    expect(dbf_model.calibrate((4000, 0), (-32768, 0)) == (-2048, 0), "calibration saturates")
    expect([dbf_model.output_scale(value, 1) for value in (3, -3, 1, -1)] == [2, -1, 1, 0], "output rounds half up")
    expect(dbf_model.output_scale(-(1 << 24), 0) == -32768, "output saturates low")
    expect(dbf_model.output_scale((1 << 24) - 1, 8) == 32767, "output saturates high")
    expect(dbf_model.output_scale(16384, 15) == 1 and dbf_model.output_scale(-16384, 15) == 0, "shift 15 ties")
    expect(dbf_model.pack_result((-1, 2)) == 0x0002FFFF, "I in 15:0, Q in 31:16")


def main():
    parser = argparse.ArgumentParser(description="Check the model's bin, configuration and output rules on short streams.")
    parser.add_argument("--fault", choices=["bin-length"], help="shorten the bin length, to see the check fail")
    arguments = parser.parse_args()
    if arguments.fault == "bin-length":
        dbf_model.BIN_BEATS = 511

    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} rule groups, {len(failures)} failures")
    print("RULES CHECK PASS" if not failures else "RULES CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
