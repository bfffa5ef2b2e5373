import csv
import sys

GROUPS = ["abutment_0", "abutment_1", "abutment_2", "chip_west", "chip_reset", "chip_east",
          "chip_results", "whole_chip"]
SCAN_HOPS = ["scan_hop_%d" % chain for chain in range(8)]
ABUTMENTS = GROUPS[:3]
CHECKS = ["setup", "hold"]
FIELDS = ["run", "mode", "corner", "offset", "group", "check", "slack", "startpoint", "endpoint"]
BEYOND = 3
TOLERANCE = 0.05


def fail(message):
    print("abutment: " + message)
    print("ABUTMENT FAIL")
    sys.exit(1)


def read_table(path):
    """{(offset, group, check): slack} of one session, and its run, mode and corner."""
    try:
        handle = open(path)
    except OSError as error:
        fail("no table %s (%s)" % (path, error.strerror))
    with handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != FIELDS:
        fail("%s has no header line" % path)
    if len(rows) < 2:
        fail("%s has no rows" % path)
    session = tuple(rows[1][:3])
    slacks = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(FIELDS) or tuple(row[:3]) != session:
            fail("%s line %d is not a row of %s" % (path, number, " ".join(session)))
        if row[4] not in GROUPS + SCAN_HOPS or row[5] not in CHECKS:
            fail("%s line %d names an unknown group or check" % (path, number))
        if row[6] == "none":
            fail("%s line %d: %s has no %s path" % (path, number, row[4], row[5]))
        try:
            slacks[(row[3], row[4], row[5])] = float(row[6])
        except ValueError:
            fail("%s line %d has no slack" % (path, number))
    for group in GROUPS + SCAN_HOPS:
        for check in CHECKS:
            if ("0", group, check) not in slacks:
                fail("%s has no %s %s row at equal clock arrivals" % (path, group, check))
    return session, slacks


def worst(slacks, offset, check):
    values = [slacks.get((offset, group, check)) for group in ABUTMENTS]
    if None in values:
        return None
    return min(values)


def offsets(path, slacks):
    """The late and early offset limits of one session, each confirmed by its two runs."""
    limits = {}
    for direction, check in (("late", "hold"), ("early", "setup")):
        found = sorted({int(offset.split("_")[1]) for offset, _, _ in slacks
                        if offset.startswith(direction + "_")})
        if len(found) != 2 or found[1] != found[0] + BEYOND:
            fail("%s has no %s offset pair %d ps apart" % (path, direction, BEYOND))
        limit, beyond = found
        base = worst(slacks, "0", check)
        at_limit = worst(slacks, "%s_%d" % (direction, limit), check)
        past = worst(slacks, "%s_%d" % (direction, beyond), check)
        if at_limit is None or past is None:
            fail("%s lacks an abutment row of the %s offsets" % (path, direction))
        if abs(base - limit - at_limit) > TOLERANCE or abs(base - beyond - past) > TOLERANCE:
            fail("%s: the %s offset did not move the %s slack by the offset" % (path, direction, check))
        other = [worst(slacks, "%s_%d" % (direction, limit), name) for name in CHECKS]
        if min(other) < 0:
            fail("%s: abutment slack below zero at the %s limit of %d ps" % (path, direction, limit))
        if past >= 0:
            fail("%s: %s slack still met %d ps past the %s limit" % (path, check, BEYOND, direction))
        limits[direction] = (limit, at_limit, past)
    return limits


def main():
    sessions = {}
    for path in sys.argv[1:]:
        session, slacks = read_table(path)
        if session in sessions:
            fail("two tables of %s" % " ".join(session))
        sessions[session] = (path, slacks)

    # SLACKS AT EQUAL CLOCK ARRIVALS
    print("abutment: worst slack in ps, setup / hold, with every instance clk pin at 0 ps (ideal chip clock net)")
    print("%-6s %-6s %-6s " % ("mode", "corner", "run") + " ".join("%-16s" % g for g in GROUPS))
    negative = []
    for session in sorted(sessions):
        run, mode, corner = session
        path, slacks = sessions[session]
        cells = []
        for group in GROUPS:
            setup, hold = (slacks[("0", group, check)] for check in CHECKS)
            cells.append("%-16s" % ("%.2f / %.2f" % (setup, hold)))
            for check, slack in zip(CHECKS, (setup, hold)):
                if slack < 0:
                    negative.append("%s %s %s %s %s %.2f" % (run, mode, corner, group, check, slack))
        print("%-6s %-6s %-6s " % (mode, corner, run) + " ".join(cells))

    # SCAN HOPS
    print("abutment: scan hops by chain, worst of the three abutments, setup / hold in ps")
    print("%-6s %-6s %-6s " % ("mode", "corner", "run") + " ".join("%-16s" % "chain %d" % chain for chain in range(8)))
    for session in sorted(sessions):
        run, mode, corner = session
        path, slacks = sessions[session]
        cells = []
        for group in SCAN_HOPS:
            setup, hold = (slacks[("0", group, check)] for check in CHECKS)
            cells.append("%-16s" % ("%.2f / %.2f" % (setup, hold)))
            for check, slack in zip(CHECKS, (setup, hold)):
                if slack < 0:
                    negative.append("%s %s %s %s %s %.2f" % (run, mode, corner, group, check, slack))
        print("%-6s %-6s %-6s " % (mode, corner, run) + " ".join(cells))

    # CLOCK OFFSETS BETWEEN NEIGHBOURS
    print("abutment: largest clk offset between neighbours, east later / east earlier, in ps "
          "(abutment slack at the limit; %d ps past it)" % BEYOND)
    budget = {}
    for session in sorted(sessions):
        run, mode, corner = session
        path, slacks = sessions[session]
        limits = offsets(path, slacks)
        late, early = limits["late"], limits["early"]
        print("%-6s %-6s %-6s late %4d (hold %.2f; %.2f)  early %4d (setup %.2f; %.2f)"
              % (mode, corner, run, late[0], late[1], late[2], early[0], early[1], early[2]))
        for direction in limits:
            key = (run, direction)
            budget[key] = min(budget.get(key, limits[direction][0]), limits[direction][0])

    if negative:
        fail("negative slack at equal clk arrivals: " + "; ".join(negative))
    for run in sorted({run for run, _ in budget}):
        print("abutment: %s skew budget between instances: east clk up to %d ps later, up to %d ps earlier"
              % (run, budget[(run, "late")], budget[(run, "early")]))
    print("ABUTMENT PASS (%d sessions)" % len(sessions))


if __name__ == "__main__":
    main()
