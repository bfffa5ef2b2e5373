#!/usr/bin/env python3
import argparse
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                layer = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = tuple(round(float(word), 4) for word in words[1:5])
                pins[pin]["shapes"].append((layer, numbers))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None or not pins:
        sys.exit(f"compare_lef: FAIL, {path} has no macro, size or pins")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference_macro, reference_size, reference_pins = read_abstract(arguments.reference)
    candidate_macro, candidate_size, candidate_pins = read_abstract(arguments.candidate)
    faults = []
    if reference_macro != candidate_macro:
        faults.append(f"macro {candidate_macro}, not {reference_macro}")
    if reference_size != candidate_size:
        faults.append(f"size {candidate_size}, not {reference_size}")

    # Supply pins carry the grid's straps, which the abstract lists as shapes too; only their
    # presence is compared.
    signal_pins = 0
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            faults.append(f"pin {name} is missing")
            continue
        if name not in reference_pins:
            faults.append(f"pin {name} is new")
            continue
        reference = reference_pins[name]
        candidate = candidate_pins[name]
        if reference["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        for key in ("direction", "use"):
            if reference[key] != candidate[key]:
                faults.append(f"pin {name} {key} {candidate[key]}, not {reference[key]}")
        if sorted(reference["shapes"]) != sorted(candidate["shapes"]):
            faults.append(f"pin {name} shapes {sorted(candidate['shapes'])}, not {sorted(reference['shapes'])}")

    for fault in faults[:20]:
        print(f"compare_lef: {fault}")
    if faults:
        print(f"compare_lef: FAIL, {len(faults)} differences")
        sys.exit(1)
    print(f"compare_lef: PASS, {candidate_macro} {candidate_size[0]} x {candidate_size[1]} um, "
          f"{signal_pins} signal pins on the same layers and shapes, supply pins present")


if __name__ == "__main__":
    main()
