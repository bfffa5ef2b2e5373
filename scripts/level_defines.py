#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Defines that give a bench the level's top and the model's iteration count.")
    parser.add_argument("design", help="the level's design file")
    parser.add_argument("out", help="the define file to write")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        top = design["top"]
        defines = design["bench"].get("defines") or {}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"level_defines: cannot read the top and bench of {args.design}: {error}")
        return 1

    # HBE_LEVEL names the module that the bench instantiates; the bench's own defines, such as
    # HBE_ITERATIONS, reach the model as sign-off's bench gets them.
    lines = [f"// Written by scripts/level_defines.py from {args.design}.", f"`define HBE_LEVEL {top}"]
    lines += [f"`define {name} {value}" for name, value in sorted(defines.items())]
    text = "\n".join(lines) + "\n"
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                return 0
    except OSError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
