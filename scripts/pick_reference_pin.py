#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    mean = None
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] == "# mean":
                mean = float(fields[1])
            else:
                arrivals[fields[0]] = float(fields[1])
    if mean is None or not arrivals:
        raise ValueError(f"{path} has no mean or no register")
    return mean, arrivals


def main():
    parser = argparse.ArgumentParser(description="Pick the register clock pin nearest the mean arrival at every corner.")
    parser.add_argument("tables", nargs="+", help="CORNER=ARRIVAL_TABLE")
    options = parser.parse_args()

    corners = []
    for entry in options.tables:
        corner, _, path = entry.partition("=")
        if not path:
            raise ValueError(f"'{entry}' is not CORNER=ARRIVAL_TABLE")
        corners.append((corner, *read_table(path)))

    # Ties go to the first name, so the pick repeats exactly.
    common = set.intersection(*(set(arrivals) for _, _, arrivals in corners))
    if not common:
        raise ValueError("no register clock pin is timed at every corner")
    ranked = sorted((max(abs(arrivals[pin] - mean) for _, mean, arrivals in corners), pin) for pin in common)
    gap, pin = ranked[0]

    print(f"pin\t{pin}")
    print(f"gap\t{gap:.2f}")
    for corner, mean, arrivals in corners:
        print(f"mean\t{corner}\t{mean:.1f}\t{arrivals[pin]:.1f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"pick_reference_pin: {error}")
