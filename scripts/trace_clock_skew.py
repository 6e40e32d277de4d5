#!/usr/bin/env python3
"""Spread of clock arrival over each clock's sinks, by mode and corner, from sign-off's timing tables."""

import argparse
import collections
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run (build/signoff/NAME/timing)")
    parser.add_argument("--figure", type=float, help="sign-off's clock_skew_ns, to name the mode and corner that set it")
    arguments = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(arguments.timing, "*", "*", "sta.tsv")))
    if not tables:
        sys.exit("error: no sta.tsv under " + arguments.timing)
    largest = None
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        sinks = collections.defaultdict(list)
        with open(table) as lines:
            for line in lines:
                if not line.startswith("sink\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 4:
                    sys.exit(f"error: short sink line in {table}")
                try:
                    sinks[fields[1]].append((float(fields[3]), fields[2]))
                except ValueError:
                    sys.exit(f"error: unreadable arrival in {table}: {line.strip()}")
        if not sinks:
            sys.exit(f"error: no sink lines in {table}")
        for clock in sorted(sinks):
            arrivals = sorted(sinks[clock])
            spread = arrivals[-1][0] - arrivals[0][0]
            print(f"{mode:5s} {corner:16s} {clock:10s} {len(arrivals):5d} sinks  {arrivals[0][0]:6.3f} to {arrivals[-1][0]:6.3f} ns"
                  f"  spread {spread:.4f} ns")
            print(f"      earliest {arrivals[0][1]}")
            print(f"      latest   {arrivals[-1][1]}")
            if largest is None or spread > largest[0]:
                largest = (spread, mode, corner, clock)
    print(f"largest spread {largest[0]:.4f} ns: mode {largest[1]}, corner {largest[2]}, clock {largest[3]}")
    if arguments.figure is not None and abs(largest[0] - arguments.figure) > 0.0005:
        sys.exit(f"error: the largest spread {largest[0]:.4f} ns is not sign-off's figure {arguments.figure:.4f} ns")


if __name__ == "__main__":
    main()
