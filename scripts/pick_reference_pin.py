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
    parser = argparse.ArgumentParser(description="Pick the register clock pin nearest the mean arrival of one corner.")
    parser.add_argument("table", help="CORNER=ARRIVAL_TABLE")
    options = parser.parse_args()

    corner, _, path = options.table.partition("=")
    if not corner or not path:
        raise ValueError(f"'{options.table}' is not CORNER=ARRIVAL_TABLE")
    mean, arrivals = read_table(path)

    # Ties go to the first name, as in sign-off's own pick.
    gap, pin = min((abs(arrival - mean), pin) for pin, arrival in arrivals.items())

    print(f"corner\t{corner}")
    print(f"pin\t{pin}")
    print(f"gap\t{gap:.6f}")
    print(f"mean\t{mean:.6f}\t{arrivals[pin]:.6f}\t{len(arrivals)}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"pick_reference_pin: {error}")
