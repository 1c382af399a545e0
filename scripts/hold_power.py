#!/usr/bin/env python3
"""Power of a level's hold buffers from a sign-off power report.

Usage: hold_power.py INSTANCES_TSV [INSTANCES_TSV ...]

INSTANCES_TSV is build/signoff/RUN/power/instances.tsv of a sign-off run
(instance, cell, internal_w, switching_w, leakage_w, total_w). Hold buffers
are the cells that the timing repair names hold<N>. For each file it prints
the count and power of the hold buffers, the level's total and their share.
A file without the header, a line that can't be read or a file without
instances is an error (exit 1).
"""
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD = re.compile(r"(^|/)hold\d+$")


def main(paths):
    if not paths:
        sys.stderr.write(__doc__)
        return 1
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle]
        except OSError as error:
            sys.stderr.write(f"{error}\n")
            return 1
        if not lines or lines[0].split("\t") != HEADER:
            sys.stderr.write(f"{path}: not a power report of instances\n")
            return 1
        total = hold = 0.0
        count = instances = 0
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(HEADER):
                sys.stderr.write(f"{path}:{number}: unread line\n")
                return 1
            try:
                power = float(fields[5])
            except ValueError:
                sys.stderr.write(f"{path}:{number}: unread power {fields[5]!r}\n")
                return 1
            instances += 1
            total += power
            if HOLD.search(fields[0]):
                count += 1
                hold += power
        if not instances:
            sys.stderr.write(f"{path}: no instances\n")
            return 1
        print(f"{path}: {count} hold buffers, {hold * 1e3:.2f} mW of {total * 1e3:.2f} mW "
              f"({100 * hold / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
