#!/usr/bin/env python3
import argparse
import pathlib
import sys

NAMING = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SCALES = {"C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
          "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                line = line.rstrip("\n")
                fields = line.split()
                if section == "net":
                    net.append(line)
                    if fields and fields[0] == "*END":
                        self.nets.append(net)
                        section = "nets"
                    continue
                if not fields:
                    continue
                if fields[0] == "*NAME_MAP":
                    section = "names"
                elif fields[0] == "*PORTS":
                    section = "ports"
                elif fields[0] == "*D_NET":
                    if len(fields) != 3:
                        raise SpefError("%s line %d: unparsed net header: %s" % (self.path, number, line))
                    net = [line]
                    section = "net"
                elif section == "header":
                    self.header.append(line)
                elif section == "names":
                    if len(fields) != 2 or not fields[0].startswith("*"):
                        raise SpefError("%s line %d: unparsed name map line: %s" % (self.path, number, line))
                    self.names[fields[0]] = fields[1]
                elif section == "ports":
                    self.ports.append(line)
                else:
                    raise SpefError("%s line %d: unparsed line: %s" % (self.path, number, line))
        if section == "net":
            raise SpefError("%s ends inside a net" % self.path)
        if not self.nets:
            raise SpefError("%s holds no nets" % self.path)

    def setting(self, key):
        for line in self.header:
            if line.split()[0] == key:
                return " ".join(line.split()[1:])
        return None

    def unit(self, key):
        """The size of one unit of capacitance or resistance, in farad or ohm."""
        fields = (self.setting("*" + key) or "").split()
        if len(fields) != 2 or fields[1].upper() not in SCALES[key]:
            raise SpefError("%s: unparsed *%s %s" % (self.path, key, " ".join(fields)))
        return float(fields[0]) * SCALES[key][fields[1].upper()]


def sections(net):
    """Splits a net's lines into {section: lines} after its *D_NET line."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in net[1:-1]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in parts:
            current = fields[0]
        elif current is None:
            raise SpefError("unparsed net line: %s" % line)
        else:
            parts[current].append(fields)
    return parts


class Placement:
    """Renames the partition's names into one placement of it."""

    def __init__(self, instance_index, name, offset):
        self.instance_index = instance_index
        self.name = name
        self.offset = offset

    def mapped(self, token):
        if token.startswith("*"):
            return "*%d" % (int(token[1:]) + self.offset)
        return "%s/%s" % (self.name, token)

    def node(self, token):
        # A node without a delimiter is a partition port, which is now the placement's pin.
        if ":" not in token:
            return "%s:%s" % (self.instance_index, token)
        prefix, suffix = token.rsplit(":", 1)
        return "%s:%s" % (self.mapped(prefix), suffix)


def rename_elements(lines, placement, node_count, scale):
    """CAP or RES lines of a partition net with their nodes renamed, numbered on from the count
    and their values scaled to the top's unit."""
    renamed = []
    for fields in lines:
        if len(fields) not in (3, 4):
            raise SpefError("unparsed element: %s" % " ".join(fields))
        nodes = [placement.node(token) for token in fields[1:-1]]
        value = fields[-1] if scale == 1.0 else "%.6g" % (float(fields[-1]) * scale)
        renamed.append([str(node_count + len(renamed) + 1)] + nodes + [value])
    return renamed


def write_net(output, name, total, parts):
    output.write("*D_NET %s %s\n*CONN\n" % (name, total))
    for fields in parts["*CONN"]:
        output.write(" ".join(fields) + "\n")
    for section in ("*CAP", "*RES"):
        if parts[section]:
            output.write(section + "\n")
            for fields in parts[section]:
                output.write(" ".join(fields) + "\n")
    output.write("*END\n\n")


def merge(top_path, lane_path, out_path, cell):
    """Writes one SPEF for the flat netlist and gives the pins joined in each placement.

    The partition's SPEF ends at its ports and the top's at the partition pins, so a timer
    that reads both keeps each boundary net's parasitics on the half that holds its driver.
    Each top net that reaches a partition pin therefore takes in the partition's port net,
    joined at the pin, and every other partition net is renamed into its placement."""
    top = Spef(top_path)
    lane = Spef(lane_path)
    for key in NAMING:
        if top.setting(key) != lane.setting(key):
            raise SpefError("%s differs: %s in the top, %s in the partition" % (key, top.setting(key), lane.setting(key)))
    # The partition's values are written in the top's units, which may differ (an estimate's do).
    scale = {"*CAP": lane.unit("C_UNIT") / top.unit("C_UNIT"), "*RES": lane.unit("R_UNIT") / top.unit("R_UNIT")}

    # Placements are the top's instances of the partition cell, named in its connections.
    placements = {}
    offset = max((int(index[1:]) for index in top.names), default=0)
    lane_span = max((int(index[1:]) for index in lane.names), default=0)
    for net in top.nets:
        for fields in sections(net)["*CONN"]:
            if fields[0] == "*I" and fields[-2:] == ["*D", cell]:
                index = fields[1].rsplit(":", 1)[0]
                if index not in placements:
                    name = top.names.get(index, index)
                    placements[index] = Placement(index, name, offset + len(placements) * lane_span)
    if not placements:
        raise SpefError("%s connects to no %s pin" % (top_path, cell))

    # Port nets of the partition, by port
    port_nets = {}
    for position, net in enumerate(lane.nets):
        for fields in sections(net)["*CONN"]:
            if fields[0] == "*P":
                port_nets[fields[1]] = position

    names = list(top.names.items())
    for placement in sorted(placements.values(), key=lambda item: item.offset):
        names += [(placement.mapped(index), "%s/%s" % (placement.name, name)) for index, name in lane.names.items()]

    joined = {index: set() for index in placements}
    with open(out_path, "w") as output:
        for line in top.header:
            output.write(line + "\n")
        # An estimate's SPEF writes names in full and has no name map, and a timer rejects an empty one.
        if names:
            output.write("\n*NAME_MAP\n")
            for index, name in names:
                output.write("%s %s\n" % (index, name))
        if top.ports:
            output.write("\n*PORTS\n")
            for line in top.ports:
                output.write(line + "\n")
        output.write("\n")

        # TOP NETS
        for net in top.nets:
            header = net[0].split()
            parts = sections(net)
            total = float(header[2])
            conn = []
            for fields in parts["*CONN"]:
                index = fields[1].rsplit(":", 1)[0] if fields[0] == "*I" else None
                if index not in placements or fields[-2:] != ["*D", cell]:
                    conn.append(fields)
                    continue
                placement = placements[index]
                port = fields[1].rsplit(":", 1)[1]
                if port not in port_nets:
                    # A port with no net inside the partition has nothing to join.
                    continue
                joined[index].add(port)
                inner = lane.nets[port_nets[port]]
                inner_parts = sections(inner)
                total += float(inner[0].split()[2]) * scale["*CAP"]
                for inner_fields in inner_parts["*CONN"]:
                    if inner_fields[0] == "*I":
                        conn.append(["*I", placement.node(inner_fields[1])] + inner_fields[2:])
                for section in ("*CAP", "*RES"):
                    parts[section] += rename_elements(inner_parts[section], placement, len(parts[section]), scale[section])
            parts["*CONN"] = conn
            write_net(output, header[1], "%.6g" % total, parts)

        # PARTITION NETS
        for placement in sorted(placements.values(), key=lambda item: item.offset):
            for position, net in enumerate(lane.nets):
                header = net[0].split()
                parts = sections(net)
                ports = [fields[1] for fields in parts["*CONN"] if fields[0] == "*P"]
                if any(port in joined[placement.instance_index] for port in ports):
                    continue
                renamed = {"*CONN": [], "*CAP": [], "*RES": []}
                for fields in parts["*CONN"]:
                    if fields[0] == "*I":
                        renamed["*CONN"].append(["*I", placement.node(fields[1])] + fields[2:])
                for section in ("*CAP", "*RES"):
                    renamed[section] = rename_elements(parts[section], placement, 0, scale[section])
                total = header[2] if scale["*CAP"] == 1.0 else "%.6g" % (float(header[2]) * scale["*CAP"])
                write_net(output, placement.mapped(header[1]), total, renamed)

    return {placement.name: len(joined[index]) for index, placement in placements.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top, with the partition as a cell")
    parser.add_argument("--lane", required=True, help="SPEF of the partition")
    parser.add_argument("--cell", default="mpa_lane")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    try:
        joined = merge(options.top, options.lane, partial, options.cell)
    except (SpefError, OSError, ValueError) as error:
        print("flat_spef: FAIL %s" % error)
        partial.unlink(missing_ok=True)
        sys.exit(1)
    partial.replace(out)
    for name, count in sorted(joined.items()):
        print("flat_spef: %s joined at %d pins" % (name, count))


if __name__ == "__main__":
    main()
