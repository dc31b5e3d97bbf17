#!/usr/bin/env python3
import math
import sys

BEATS = 819
CYCLES_PER_BEAT = 4
TAPS = 64
BUDGET = 140000


def passes(lanes):
    return math.ceil(TAPS / lanes)


def cycles(lanes):
    return passes(lanes) * BEATS * CYCLES_PER_BEAT


def idle_lanes(lanes):
    return passes(lanes) * lanes - TAPS


def main(argv):
    chosen = [int(arg) for arg in argv] or [3, 4, 5, 6]
    print("lanes passes cycles share idle_lanes")
    for lanes in chosen:
        share = round(100 * cycles(lanes) / BUDGET)
        print(f"{lanes} {passes(lanes)} {cycles(lanes)} {share}% {idle_lanes(lanes)}")


if __name__ == "__main__":
    main(sys.argv[1:])
