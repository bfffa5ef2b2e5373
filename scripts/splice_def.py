import argparse
import re
import sys


def net_entries(lines):
    """Yields (name, first line, last line) of each entry in the NETS section."""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            return
        if start is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"splice: line {number + 1} starts no net: {line.strip()}")
            start = number
            name = match.group(1)
        if line.rstrip().endswith(";"):
            yield name, start, number
            start = None
    raise SystemExit("splice: no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF with the listed nets unrouted")
    parser.add_argument("routed", help="DEF in which the listed nets are routed")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    routed_lines = open(args.routed).read().splitlines(keepends=True)
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in names:
            routed[name] = routed_lines[first:last + 1]
    missing = names - set(routed)
    if missing:
        raise SystemExit(f"splice: {len(missing)} nets not in {args.routed}, such as {sorted(missing)[0]}")
    unrouted = [name for name, entry in routed.items() if not any("ROUTED" in line for line in entry)]
    if unrouted:
        raise SystemExit(f"splice: {len(unrouted)} nets have no wires in {args.routed}, such as {unrouted[0]}")

    edited_lines = open(args.edited).read().splitlines(keepends=True)
    output = []
    done = set()
    position = 0
    for name, first, last in net_entries(edited_lines):
        if name not in names:
            continue
        output.extend(edited_lines[position:first])
        output.extend(routed[name])
        position = last + 1
        done.add(name)
    output.extend(edited_lines[position:])
    if done != names:
        raise SystemExit(f"splice: {len(names - done)} nets not in {args.edited}")
    open(args.output, "w").writelines(output)
    print(f"splice: {len(done)} nets routed into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
