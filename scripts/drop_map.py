#!/usr/bin/env python3
"""Worst static drop per tile of the die, from sign-off's voltage file of one rail."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is VSS, so the drop is the rise")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=5)
    parser.add_argument("--width", type=float, default=358.344)
    parser.add_argument("--height", type=float, default=224.1)
    args = parser.parse_args()

    worst = [[None] * args.columns for _ in range(args.rows)]
    count = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            column = min(int(x / args.width * args.columns), args.columns - 1)
            line = min(int(y / args.height * args.rows), args.rows - 1)
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if not count:
        print(f"{args.voltages}: no voltages read", file=sys.stderr)
        return 1

    tile_x = args.width / args.columns
    tile_y = args.height / args.rows
    print(f"worst drop in mV per {tile_x:.1f} x {tile_y:.1f} um tile, north at the top, {count} points")
    for line in reversed(range(args.rows)):
        cells = ["   -" if value is None else f"{value * 1000:4.1f}" for value in worst[line]]
        print(f"y {line * tile_y:5.1f}  " + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
