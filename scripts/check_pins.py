#!/usr/bin/env python3
import re
import sys

PAIRS = (
    [(f"lane_out_data[{i}]", f"lane_in_data[{i}]") for i in range(128)]
    + [(f"lane_out_valid[{k}]", f"lane_in_valid[{k}]") for k in range(4)]
    + [(f"scan_out[{i}]", f"scan_in[{i}]") for i in range(8)]
)


def read_lef(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE in the LEF macro")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = shapes
    return outline, pins


def read_def(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError("DEF lacks UNITS, a rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+\s*PORT", entry):
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layer:
                continue
            if not place:
                raise ValueError(f"pin {name.group(1)} has a shape but no placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ("N", "FN", "S", "FS"):
                raise ValueError(f"pin {name.group(1)} has orientation {orient}, which this check does not read")
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            if orient in ("S", "FS"):
                x1, x2 = -x2, -x1
                y1, y2 = -y2, -y1
            if orient in ("FN", "FS"):
                x1, x2 = -x2, -x1
            shapes.append((layer.group(1), ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)))
        pins[name.group(1).replace("\\", "")] = shapes
    return outline, pins


def main():
    if len(sys.argv) != 2:
        print("usage: check_pins.py BLOCK.lef|BLOCK.def")
        return 1
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
        outline, pins = read_def(text) if path.endswith(".def") else read_lef(text)
    except (OSError, ValueError) as error:
        print(f"check_pins: FAIL, cannot read {path}: {error}")
        return 1
    left, bottom, right, _ = outline
    tolerance = 0.0005
    failures = []
    for east, west in PAIRS:
        if east not in pins or west not in pins:
            failures.append(f"{east} or {west} is missing")
            continue
        if len(pins[east]) != 1 or len(pins[west]) != 1:
            failures.append(f"{east} has {len(pins[east])} shapes and {west} has {len(pins[west])}")
            continue
        (east_layer, east_box), (west_layer, west_box) = pins[east][0], pins[west][0]
        if abs(west_box[0] - left) > tolerance:
            failures.append(f"{west} does not touch the west edge")
        if abs(east_box[2] - right) > tolerance:
            failures.append(f"{east} does not touch the east edge")
        if east_layer != west_layer:
            failures.append(f"{east} is on {east_layer}, {west} on {west_layer}")
        east_offset = (east_box[1] - bottom, east_box[3] - bottom)
        west_offset = (west_box[1] - bottom, west_box[3] - bottom)
        if any(abs(a - b) > tolerance for a, b in zip(east_offset, west_offset)):
            failures.append(
                f"{east} spans {east_offset[0]:.3f} to {east_offset[1]:.3f} um, "
                f"{west} {west_offset[0]:.3f} to {west_offset[1]:.3f} um")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_pins: FAIL, {len(failures)} of {len(PAIRS)} pairs")
        return 1
    print(f"check_pins: PASS, {len(PAIRS)} pairs match in layer and offset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
