#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = "tb/dbf_tb.sv"
SCRIPT = "scripts/generate_bench.py"
INSTANCE_LINE = "  dbf dut (\n"


def bench_text(top):
    with open(os.path.join(ROOT, SOURCE)) as file:
        lines = file.readlines()
    matches = [number for number, line in enumerate(lines) if line == INSTANCE_LINE]
    if len(matches) != 1:
        raise SystemExit(f"generate_bench: {SOURCE} has {len(matches)} lines '{INSTANCE_LINE.strip()}', expected one")
    lines[matches[0]] = f"  {top} dut (\n"
    return f"// generated from {SOURCE} by {SCRIPT} with {top} as the device under test\n" + "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=f"Write the testbench of a derivative top from {SOURCE}.")
    parser.add_argument("--top", default="dbf8", help="module of the device under test (default: dbf8)")
    parser.add_argument("--check", action="store_true", help="compare with the file in the work tree, write nothing")
    arguments = parser.parse_args()
    if arguments.top == "dbf":
        parser.error(f"dbf is the top of {SOURCE} itself")

    target = f"tb/{arguments.top}_tb.sv"
    text = bench_text(arguments.top)
    path = os.path.join(ROOT, target)

    if arguments.check:
        current = None
        if os.path.exists(path):
            with open(path) as file:
                current = file.read()
        if current == text:
            print(f"{target} is current")
            return 0
        print(f"{target} {'is missing' if current is None else 'differs from what the script writes'}; "
              f"run python3 {SCRIPT} --top {arguments.top} and commit the result")
        return 1

    with open(path, "w") as file:
        file.write(text)
    print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
