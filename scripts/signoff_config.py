#!/usr/bin/env python3
"""Reads a sign-off configuration together with the files that it includes.

    signoff_config.py design signoff/NAME.toml         the design file that it names
    signoff_config.py sdc signoff/NAME.toml MODE...    the SDC of each mode, in the order asked
    signoff_config.py chip signoff/NAME.toml           the func period and the budgets outside four
                                                       abutted instances, in ps (see chip())

Included files add up as the sign-off command reads them, so a mode may stand in any of them.
A mode with no SDC, or with more than one, is an error.
"""
import sys
import tomllib


def tables(path):
    """The configuration and every file that it includes, depth first."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = [config]
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        found += tables(name)
    return found


def only(found, path, table, name, field):
    """The field of the one func-mode entry of [[timing.TABLE]] with this name."""
    values = [entry[field] for config in found for entry in config.get("timing", {}).get(table, [])
              if entry.get("name") == name and "func" in entry.get("modes", ["func"]) and field in entry]
    if len(values) != 1:
        sys.exit(f"signoff_config: {path} gives {len(values)} func {field} of {table} {name}")
    return values[0]


def picoseconds(value):
    return f"{round(value * 1000, 3):g}"


def chip(found, path):
    """The func clock's period, the lanes' budget outside the abutted instances and the outside
    budget of rst_n and res_*. A lane's outside budget is what the period leaves after the setup
    uncertainty and the block's own side of the lane (lane_in_*), as in the block's SDCs:
    888 - 27 - 356 = 505 ps. rst_n's budget in the limits is already the outside one."""
    period = only(found, path, "clock", "clk", "period_ns")
    uncertainty = only(found, path, "clock", "clk", "uncertainty_ns")[1]
    lane = only(found, path, "port", "lane_in_*", "input_ns")[1]
    reset = only(found, path, "port", "rst_n", "input_ns")[1]
    return " ".join(picoseconds(value) for value in (period, period - uncertainty - lane, reset))


def main(args):
    if len(args) < 2 or args[0] not in ("design", "sdc", "chip") or (args[0] == "sdc") != (len(args) > 2):
        sys.exit(__doc__.strip())
    what, path, modes = args[0], args[1], args[2:]
    found = tables(path)
    if what == "design":
        designs = [config["design"] for config in found if "design" in config]
        if len(designs) != 1:
            sys.exit(f"signoff_config: {path} names {len(designs)} design files")
        print(designs[0])
        return
    if what == "chip":
        print(chip(found, path))
        return
    sdcs = []
    for mode in modes:
        files = [sdc for config in found for entry in config.get("mode", []) if entry.get("name") == mode
                 for sdc in entry.get("sdc", [])]
        if len(files) != 1:
            sys.exit(f"signoff_config: {path} names {len(files)} SDC files for mode {mode}")
        sdcs += files
    print(" ".join(sdcs))


if __name__ == "__main__":
    main(sys.argv[1:])
