import re
import sys

from chip_netlist import EAST, INSTANCES, WEST, chip_net

PORT = re.compile(r"^(\w+)(\[\d+\])?$")


def read_nets(path, inner):
    """Copies every net of the block without a port to inner; returns the header lines, the
    name map and {port: (net number, [lines])} of the port nets."""
    header, names, ports = [], {}, {}
    section, net, lines = "header", None, []
    with open(path) as spef, open(inner, "w") as out:
        for line in spef:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                header.append(line)
                out.write(line)
                continue
            if section == "map":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
                else:
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                net, lines = line.split()[1], [line]
                continue
            if net is None:
                out.write(line)
                continue
            lines.append(line)
            if line.startswith("*END"):
                port = [fields[1] for fields in map(str.split, lines) if fields[:1] == ["*P"]]
                if port:
                    ports[port[0]] = (net, lines)
                else:
                    out.writelines(lines)
                net = None
    return header, names, ports


def join(chip, pieces, names, chip_ports):
    """One D_NET of chip net chip from its pieces [(k, net number, lines)]."""
    nodes, total, conn, caps, ress = {}, 0.0, [], [], []
    if chip in chip_ports:
        conn.append("*P %s %s\n" % (chip, chip_ports[chip]))

    def node(k, number, name, port):
        if name == port:
            return chip if chip in chip_ports else "%s:0" % chip
        if name.startswith(number + ":"):
            return nodes.setdefault((k, name), "%s:%d" % (chip, len(nodes) + 1))
        instance, pin = name.rsplit(":", 1)
        return "u_hbe_%d/%s:%s" % (k, names.get(instance, instance), pin)

    for k, number, port, lines in pieces:
        section = None
        local = set()
        for line in lines:
            fields = line.split()
            if fields[0] == "*D_NET":
                total += float(fields[2])
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*I":
                local.add(fields[1])
                pin = node(k, number, fields[1], port)
                conn.append(" ".join(["*I", pin] + fields[2:]) + "\n")
            elif fields[0] == "*P" or fields[0] == "*END":
                continue
            elif section == "*CAP":
                # A coupling cap to another net is taken to ground at its own node, as the
                # timing session does with a cap that is not kept as coupling.
                ends = [name for name in fields[1:-1]
                        if name == port or name.startswith(number + ":") or name in local]
                if ends:
                    caps.append((node(k, number, ends[0], port), fields[-1]))
            elif section == "*RES":
                ress.append((node(k, number, fields[1], port), node(k, number, fields[2], port), fields[3]))
    text = ["*D_NET %s %g\n" % (chip, total), "*CONN\n"] + conn + ["*CAP\n"]
    text += ["%d %s %s\n" % (n + 1, name, value) for n, (name, value) in enumerate(caps)]
    text += ["*RES\n"] + ["%d %s %s %s\n" % (n + 1, a, b, value) for n, (a, b, value) in enumerate(ress)]
    return text + ["*END\n\n"]


def header_design(header):
    for line in header:
        if line.startswith("*DESIGN "):
            return line.split('"')[1]
    sys.exit("chip_spef: the block SPEF has no *DESIGN line")


def main():
    block, inner, chip = sys.argv[1:4]
    header, names, ports = read_nets(block, inner)
    pieces, chip_ports = {}, {}
    for port, (number, lines) in ports.items():
        match = PORT.match(port)
        if not match:
            sys.exit("chip_spef: port %s of %s has no plain name" % (port, block))
        base, bit = match.group(1), match.group(2) or ""
        direction = [fields[2] for fields in map(str.split, lines) if fields[:1] == ["*P"]][0]
        for k in range(INSTANCES):
            name = chip_net(k, base)
            # Every net but an abutment is on a port of the chip.
            if not ((base in WEST and k > 0) or (base in EAST and k < INSTANCES - 1)):
                chip_ports[name + bit] = direction
            pieces.setdefault(name + bit, []).append((k, number, port, lines))
    with open(chip, "w") as out:
        for line in header:
            if line.startswith("*DESIGN "):
                line = '*DESIGN "%s_chip"\n' % header_design(header)
            if line.startswith("*NAME_MAP"):
                break
            out.write(line)
        out.write("\n")
        for name in sorted(pieces):
            out.writelines(join(name, pieces[name], names, chip_ports))
    print("chip_spef: %d chip nets from %d port nets of the block" % (len(pieces), len(ports)))


if __name__ == "__main__":
    main()
