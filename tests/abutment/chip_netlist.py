import re
import sys

INSTANCES = 4
WEST = ("lane_in_data", "lane_in_valid", "scan_in")
EAST = ("lane_out_data", "lane_out_valid", "scan_out")
SHARED = ("rst_n", "scan_en", "test_mode")


def block_ports(netlist, module):
    """{name: (direction, width)} of the module's ports, from its declarations."""
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % module, text, re.M)
    if not start:
        sys.exit("chip_netlist: no module %s in %s" % (module, netlist))
    end = text.index("endmodule", start.end())
    header = text[start.end():end].split(";", 1)
    names = re.findall(r"[\w\\\[\]]+", header[0])
    ports = {}
    for direction, msb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", header[1], re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if sorted(names) != sorted(ports):
        sys.exit("chip_netlist: the port list and the declarations of %s differ" % module)
    return ports


def chip_net(k, name):
    """The chip net on port name of instance k, or the chip port of that name."""
    if name == "clk":
        return "clk_%d" % k
    if name in SHARED:
        return name
    if name in WEST:
        return edge(k, name)
    if name in EAST:
        return edge(k + 1, WEST[EAST.index(name)])
    return "%s_%d" % (name, k)


def edge(k, west):
    """The net on west edge k; edge 0 and edge INSTANCES are the chip's own pins."""
    if k == 0:
        return west
    if k == INSTANCES:
        return EAST[WEST.index(west)]
    return "%s_%d" % (west.replace("_in", ""), k)


def main():
    netlist, module, out = sys.argv[1:4]
    ports = block_ports(netlist, module)
    for name in WEST + EAST + SHARED + ("clk",):
        if name not in ports:
            sys.exit("chip_netlist: %s has no port %s" % (module, name))
    for west, east in zip(WEST, EAST):
        if ports[west][1] != ports[east][1]:
            sys.exit("chip_netlist: %s and %s differ in width" % (west, east))
    results = sorted(name for name in ports if name.startswith("res_"))

    def bus(width):
        return "[%d:0] " % (width - 1) if width > 1 else ""

    # PORTS
    declarations = []
    for k in range(INSTANCES):
        declarations.append("input clk_%d" % k)
    for name in SHARED:
        declarations.append("input %s%s" % (bus(ports[name][1]), name))
    for name in WEST:
        declarations.append("input %s%s" % (bus(ports[name][1]), name))
    for name in EAST:
        declarations.append("output %s%s" % (bus(ports[name][1]), name))
    for k in range(INSTANCES):
        for name in results:
            declarations.append("output %s%s_%d" % (bus(ports[name][1]), name, k))

    lines = ["// Written by tests/abutment/chip_netlist.py from the ports of %s." % module,
             "module %s_chip (" % module]
    lines += ["  %s%s" % (item, "," if n < len(declarations) - 1 else "")
              for n, item in enumerate(declarations)]
    lines.append(");")
    lines.append("")

    # ABUTMENTS
    for k in range(1, INSTANCES):
        for west in WEST:
            lines.append("  wire %s%s_%d;" % (bus(ports[west][1]), west.replace("_in", ""), k))
    lines.append("")

    # INSTANCES
    for k in range(INSTANCES):
        names = ["clk"] + list(SHARED) + list(WEST) + list(EAST) + results
        pins = [("." + name, chip_net(k, name)) for name in names]
        lines.append("  %s u_hbe_%d (" % (module, k))
        lines += ["    %s(%s)%s" % (pin, net, "," if n < len(pins) - 1 else "")
                  for n, (pin, net) in enumerate(pins)]
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
