#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_compare.py    Clock arrivals of one estimate against another
# ------------------------------------------------------------------------------
"""Compare two dumps of scripts/clock_figures.tcl (CLOCK_DUMP).

    python3 scripts/clock_compare.py REFERENCE ESTIMATE

Each dump has one line a pin: clock, name, arrival in ns. The core clock's
register and SRAM pins found in both are compared: correlation, means,
standard deviation of the difference, and the spread of each.
"""
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected clock, name and arrival")
            arrivals[(fields[0], fields[1])] = float(fields[2])
    return arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, estimate = load(sys.argv[1]), load(sys.argv[2])
    keys = [key for key in reference if key in estimate and key[0] != "ring_clk"]
    if len(keys) < 2:
        sys.exit("fewer than two core-clock pins in both dumps")
    xs = [reference[key] for key in keys]
    ys = [estimate[key] for key in keys]
    correlation = statistics.correlation(xs, ys)
    difference = statistics.pstdev([y - x for x, y in zip(xs, ys)])
    print(f"pins {len(keys)}  correlation {correlation:.3f}  "
          f"mean {statistics.mean(xs):.3f} / {statistics.mean(ys):.3f} ns  "
          f"sd of difference {difference:.3f} ns  "
          f"spread {max(xs) - min(xs):.3f} / {max(ys) - min(ys):.3f} ns")


if __name__ == "__main__":
    main()
