#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"ir currents: FAIL, {message}")
    sys.exit(1)


def read_rows(path, header):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as file:
        reader = csv.reader(file)
        first = next(reader, None)
        if first != header:
            fail(f"{path} starts with {first}, not {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path} line {number} has {len(row)} fields: {row}")
            yield number, row


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: '{text}' is not a number")


# WORST POINT AND THE MACRO'S TERMINAL
def voltages(path, net, macro):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst = None
    macro_point = None
    count = 0
    for line, (instance, terminal, layer, x, y, volts) in read_rows(path, header):
        if terminal != net:
            fail(f"{path} line {line} names terminal {terminal}, not {net}")
        volts = number(path, line, volts)
        point = (instance, number(path, line, x), number(path, line, y), volts)
        # VDD drops from the supply and VSS rises from ground.
        if worst is None or (volts < worst[3] if net == "VDD" else volts > worst[3]):
            worst = point
        if instance == macro:
            macro_point = point
        count += 1
    if count == 0:
        fail(f"{path} has no rows")
    if macro_point is None:
        fail(f"{path} has no terminal of {macro}")
    return worst, macro_point


# CURRENT BY LAYER AND VIA LAYER
# A segment with both ends on one layer is a wire; one between two layers is a via.
def currents(path, centre, window):
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    largest = defaultdict(float)
    near = defaultdict(float)
    segments = defaultdict(int)
    for line, (layer0, x0, y0, layer1, _x1, _y1, current) in read_rows(path, header):
        key = layer0 if layer0 == layer1 else f"{layer0}-{layer1}"
        amps = abs(number(path, line, current))
        segments[key] += 1
        largest[key] = max(largest[key], amps)
        if abs(number(path, line, x0) - centre[0]) <= window and abs(number(path, line, y0) - centre[1]) <= window:
            near[key] = max(near[key], amps)
    if not segments:
        fail(f"{path} has no rows")
    return segments, largest, near


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path, help="the sign-off command's ir folder of a run")
    parser.add_argument("--macro", default="u_power_profile/u_sram/ram")
    parser.add_argument("--window", type=float, default=20.0, help="um each way from the macro's supply point")
    parser.add_argument("--supply", type=float, default=0.63)
    args = parser.parse_args()

    lines = []
    for net in ("VDD", "VSS"):
        worst, macro = voltages(args.ir_dir / f"{net}.voltage.csv", net, args.macro)
        drop = (args.supply - worst[3]) if net == "VDD" else worst[3]
        macro_drop = (args.supply - macro[3]) if net == "VDD" else macro[3]
        lines.append(f"{net}: worst {drop * 1e3:.2f} mV ({100 * drop / args.supply:.2f}%) at {worst[0]} "
                     f"({worst[1]:.1f}, {worst[2]:.1f}) um; {args.macro} {macro_drop * 1e3:.2f} mV at "
                     f"({macro[1]:.1f}, {macro[2]:.1f}) um")
        segments, largest, near = currents(args.ir_dir / f"{net}.current.csv", macro[1:3], args.window)
        lines.append(f"  {'layer':8s} {'segments':>9s} {'largest mA':>11s} {'near macro mA':>14s}")
        for key in sorted(segments, key=lambda name: (name.count("-"), [int(part[1:]) for part in name.split("-")])):
            lines.append(f"  {key:8s} {segments[key]:9d} {largest[key] * 1e3:11.3f} {near.get(key, 0.0) * 1e3:14.3f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
