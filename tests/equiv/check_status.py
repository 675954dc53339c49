#!/usr/bin/env python3
# Verdict of a unit proof

import argparse
import re
import sys


def counts(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not match:
        return None
    pairs = re.findall(r"Unproven \$equiv \S+: \\(\S+?)_gold(?: \[(\d+)\])? \\\S+_gate", text)
    return int(match.group(1)), int(match.group(2)), [(name, int(index or 0)) for name, index in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("status")
    args = parser.parse_args()

    step = counts(args.status)
    if step is None:
        print("FAILED\tno equivalence status")
        return 1
    total = step[0] + step[1]
    if step[1] == 0:
        print("PROVED\t%d pairs" % total)
        return 0
    print("UNDECIDED\t%d of %d pairs open (%s)" % (step[1], total, step[2][0][0] if step[2] else "unnamed"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
