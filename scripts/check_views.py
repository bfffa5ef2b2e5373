#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = ["port", "direction", "edge", "late", "early"]
GROUPS = ("lane_in_data[", "lane_in_valid[", "lane_out_data[", "lane_out_valid[", "res_", "rst_n")


def write_wrapper(liberty, netlist):
    with open(liberty) as handle:
        text = handle.read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell:
        raise ValueError(f"{liberty} has no cell")
    widths = {}
    directions = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        name, direction = match.groups()
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        if bit:
            widths[base] = max(widths.get(base, 0), int(bit.group(2)) + 1)
        else:
            widths.setdefault(base, 0)
        directions[base] = direction
    if not directions:
        raise ValueError(f"{liberty} has no pin")
    lines = [f"module {cell.group(1)}_wrapper ({', '.join(directions)});"]
    for base, direction in directions.items():
        width = f"[{widths[base] - 1}:0] " if widths[base] else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in directions)
    lines.append(f"  {cell.group(1)} u_block ({connections});")
    lines.append("endmodule")
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_views: {len(directions)} ports of {cell.group(1)} written to {netlist}")


def read_table(path, held=None):
    timing = {}
    ports = set()
    with open(path) as handle:
        if handle.readline().split() != HEADER:
            raise ValueError(f"{path} does not start with the port table header")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            port, direction, edge, late, early = fields
            ports.add(port)
            for column, value in (("late", late), ("early", early)):
                if value == "held" and held is not None:
                    held.add(port)
                elif value != "none":
                    timing[(port, direction, edge, column)] = float(value)
    return ports, timing


def compare(block_table, model_table, tolerance):
    block_ports, block = read_table(block_table)
    model_ports, model = read_table(model_table)
    failures = []
    for port in sorted(block_ports ^ model_ports):
        failures.append(f"{port} is in only one of the two tables")
    for prefix in GROUPS:
        if not any(port.startswith(prefix) for port in block_ports):
            failures.append(f"no port {prefix}* in {block_table}")
    compared = 0
    worst = (0.0, "none")
    for key in sorted(set(block) | set(model)):
        port, _, edge, column = key
        name = f"{port} {edge} {'setup or latest' if column == 'late' else 'hold or earliest'}"
        if key not in model:
            failures.append(f"{name}: the block is timed, the model has no arc")
            continue
        if key not in block:
            failures.append(f"{name}: the model has an arc, the block has no path")
            continue
        difference = model[key] - block[key]
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > tolerance:
            failures.append(f"{name}: model {model[key]:.2f} ps, block {block[key]:.2f} ps ({difference:+.2f})")
    if compared == 0:
        failures.append("no value compared")
    print(f"check_views: {model_table} against {block_table}: {compared} values of "
          f"{len(block_ports)} ports, largest difference {worst[0]:+.2f} ps at {worst[1]}")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    return not failures

SDC_GROUPS = GROUPS + ("scan_in[", "scan_out[")
SDC_MARKER = "check_handoff_sdc: "
SDC_MESSAGE = re.compile(r"warning|error|not found|ignored|unknown|invalid", re.I)


# The warnings and errors of read_sdc in a session log
def read_session(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith(SDC_MARKER + "reading ")]
    ends = [number for number, line in enumerate(lines) if line.startswith(SDC_MARKER + "read ")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{path} does not show one read_sdc")
    if not any(line.startswith(SDC_MARKER) and " ports of " in line for line in lines[ends[0]:]):
        raise ValueError(f"{path} has no port table line")
    return [line for line in lines[starts[0] + 1:ends[0]] if SDC_MESSAGE.search(line)]


# The unconstrained endpoints of a session log, as (kind, name), where kind is a cell or "port"
def read_unconstrained(path):
    endpoints = []
    count = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith(SDC_MARKER + "unconstrained\t"):
                fields = line.split("\t")
                if len(fields) != 3:
                    raise ValueError(f"{path}: cannot read '{line}'")
                endpoints.append((fields[1], fields[2]))
            match = re.fullmatch(re.escape(SDC_MARKER) + r"\w+, (\d+) unconstrained endpoints", line)
            if match:
                count = int(match.group(1))
    if count is None or count != len(endpoints):
        raise ValueError(f"{path} has no count of unconstrained endpoints, or it differs from the list")
    return endpoints


# Scan flops and ports must be timed. Anything else unconstrained is counted by kind.
# In shift mode the scan enable deselects every scan flop's D pin, and the SRAM read registers'
# D pins have no launch at all, because the SRAM clocks are gated off through shift. Those D pins
# are counted apart. The scan input, and so any scan flop left without a clock, still fails.
def check_unconstrained(path, label, shift):
    failures = []
    kinds = {}
    for kind, name in read_unconstrained(path):
        if shift and kind.startswith("SDFH") and name.endswith("/D"):
            kind = f"{kind} D in shift"
        kinds[kind] = kinds.get(kind, 0) + 1
        if kind == "port" or (kind.startswith("SDFH") and not kind.endswith(" D in shift")):
            failures.append(f"{label}: {name} ({kind}) is unconstrained")
    summary = ", ".join(f"{count} on {kind}" for kind, count in sorted(kinds.items())) or "none"
    return failures, summary


def compare_sdc(folder, case, tolerance):
    failures = []
    for side in ("signoff", "handoff"):
        label = f"{side.replace('off', '-off')} SDC"
        for message in read_session(f"{folder}/{case}_{side}.log"):
            failures.append(f"{label}: {message.strip()}")
        unconstrained, summary = check_unconstrained(f"{folder}/{case}_{side}.log", label, case.startswith("shift"))
        failures.extend(unconstrained)
        print(f"check_views: {case.replace('_', ' ')}: unconstrained endpoints with the {label}: {summary}")
    signoff_held, handoff_held = set(), set()
    signoff_ports, signoff = read_table(f"{folder}/{case}_signoff.tsv", signoff_held)
    handoff_ports, handoff = read_table(f"{folder}/{case}_handoff.tsv", handoff_held)
    for port in sorted(signoff_ports ^ handoff_ports):
        failures.append(f"{port} is in only one of the two tables")
    # A port held by case analysis in the sign-off SDC may be free in the hand-off SDC only if
    # nothing times it there.
    for port in sorted(handoff_held - signoff_held):
        failures.append(f"{port} is held in the hand-off SDC only")
    for port in sorted(signoff_held - handoff_held):
        if any(key[0] == port for key in handoff):
            failures.append(f"{port} is held in the sign-off SDC but timed with the hand-off SDC")
        else:
            print(f"check_views: {case.replace('_', ' ')}: {port} held in the sign-off SDC, free and untimed in the hand-off SDC")
    for prefix in SDC_GROUPS:
        for side, table in (("sign-off", signoff), ("hand-off", handoff)):
            if not any(port.startswith(prefix) for port, _, _, _ in table):
                failures.append(f"no timed port {prefix}* in the {side} table")
    compared = 0
    worst = (0.0, "none")
    for key in sorted(set(signoff) | set(handoff)):
        port, _, edge, column = key
        name = f"{port} {edge} {'setup' if column == 'late' else 'hold'}"
        if key not in handoff:
            failures.append(f"{name}: timed with the sign-off SDC only")
            continue
        if key not in signoff:
            failures.append(f"{name}: timed with the hand-off SDC only")
            continue
        difference = handoff[key] - signoff[key]
        compared += 1
        if compared == 1 or abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > tolerance:
            failures.append(f"{name}: hand-off {handoff[key]:.3f} ps, sign-off {signoff[key]:.3f} ps ({difference:+.3f})")
    if compared == 0:
        failures.append("no slack compared")
    print(f"check_views: {case.replace('_', ' ')}: {compared} slacks of {len(signoff_ports)} ports, "
          f"largest difference {worst[0]:+.3f} ps at {worst[1]}")
    for failure in failures[:20]:
        print(f"FAIL: {case} {failure}")
    if len(failures) > 20:
        print(f"FAIL: {case} {len(failures) - 20} more")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a netlist that holds one instance of the model")
    wrapper.add_argument("liberty")
    wrapper.add_argument("netlist")
    check = commands.add_parser("compare", help="the model's port timing against the block's")
    check.add_argument("block_table")
    check.add_argument("model_table")
    check.add_argument("--tolerance", type=float, default=10.0, help="ps")
    sdc = commands.add_parser("sdc", help="port slacks with the hand-off SDC against the sign-off SDC")
    sdc.add_argument("folder", help="holds CASE_signoff.tsv, CASE_handoff.tsv and their logs")
    sdc.add_argument("cases", nargs="+", help="MODE_CORNER")
    sdc.add_argument("--tolerance", type=float, default=1.0, help="ps")
    options = parser.parse_args()

    try:
        if options.command == "wrapper":
            write_wrapper(options.liberty, options.netlist)
            return 0
        if options.command == "sdc":
            results = [compare_sdc(options.folder, case, options.tolerance) for case in options.cases]
            passed = all(results)
            print(f"check_views: {'PASS' if passed else 'FAIL'}, hand-off SDC against sign-off SDC in "
                  f"{sum(results)} of {len(results)} modes and corners within {options.tolerance:g} ps")
            return 0 if passed else 1
        passed = compare(options.block_table, options.model_table, options.tolerance)
    except (OSError, ValueError) as error:
        print(f"check_views: FAIL, {error}")
        return 1
    print(f"check_views: PASS within {options.tolerance:g} ps" if passed else "check_views: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
