#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stitch_spef.py : one SPEF for the block with its tiles, for flat timing
# ----------------------------------------------------------------------------
# The block's SPEF ends each net at a tile's pin, and the tile's SPEF starts
# its port nets at the port. Read apart, the timer finds no wire on either
# side of the boundary (the driver's net and the load's net lie on different
# sides). This script writes one SPEF in which each net that crosses a tile's
# edge is one network: the block's part and the tile's part meet at a node
# where the tile's pin was. Tile names take the instance as a prefix.
#
# Coupling capacitance is grounded on the net's own node, as the timer does
# by default when it reads a SPEF. Both files must come from the same corner
# (the same capacitance unit).
#
# Usage: stitch_spef.py --top TOP.spef --tile TILE.spef --inst u_tile0 ... --out OUT.spef
# Exit 1, with the reason, on anything that it cannot read or join.

import argparse
import re
import sys


class CannotStitch(Exception):
    pass


class Spef:
    """One SPEF file: header lines, name map, ports and nets."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = []          # list of dicts: name, conn, cap, res
        self.divider = "/"
        self.c_unit = None
        self.design = None
        self.read()

    def name(self, token):
        """A name map reference, expanded; other tokens as they stand."""
        if token.startswith("*"):
            key = token[1:]
            if key not in self.names:
                raise CannotStitch(f"{self.path}: unknown name {token}")
            return escaped(self.names[key], self.divider)
        return escaped(token, self.divider)

    def node(self, token):
        """A node: *N:pin, *N:index, *N (a port in a name map) or a port."""
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            return self.name(head), tail
        return self.name(token), None

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise CannotStitch(f"cannot read {self.path}: {error}")
        section = "header"
        net = None
        part = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if section != "nets" and key in ("*NAME_MAP", "*PORTS"):
                    section = {"*NAME_MAP": "names", "*PORTS": "ports"}[key]
                    continue
                if section != "nets" and key == "*D_NET":
                    section = "nets"
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key == "*DIVIDER":
                        self.divider = words[1]
                    if key == "*DESIGN":
                        self.design = words[1].strip('"')
                    if key == "*C_UNIT":
                        self.c_unit = " ".join(words[1:])
                    continue
                if section == "names":
                    if len(words) != 2 or not key.startswith("*"):
                        raise CannotStitch(f"{self.path}:{number}: unparsed name map line")
                    self.names[key[1:]] = words[1]
                    continue
                if section == "ports":
                    self.ports[self.name(key)] = words[1]
                    continue
                # nets
                if key == "*D_NET":
                    net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": [], "line": number}
                    part = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    part = key[1:].lower()
                elif key == "*END":
                    if net is None:
                        raise CannotStitch(f"{self.path}:{number}: *END outside a net")
                    self.nets.append(net)
                    net = None
                elif net is not None and part == "conn":
                    if key not in ("*I", "*P") or len(words) < 3:
                        raise CannotStitch(f"{self.path}:{number}: unparsed connection")
                    net["conn"].append((key, self.node(words[1]), words[2:]))
                elif net is not None and part == "cap":
                    if len(words) == 3:
                        net["cap"].append((self.node(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                    else:
                        raise CannotStitch(f"{self.path}:{number}: unparsed capacitance")
                elif net is not None and part == "res":
                    if len(words) != 4:
                        raise CannotStitch(f"{self.path}:{number}: unparsed resistance")
                    net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                else:
                    raise CannotStitch(f"{self.path}:{number}: unparsed line")
        if net is not None:
            raise CannotStitch(f"{self.path}: net {net['name']} has no *END")
        if not self.nets:
            raise CannotStitch(f"{self.path}: no nets")
        if self.c_unit is None:
            raise CannotStitch(f"{self.path}: no *C_UNIT")


def own_node(net, first, second):
    """The node of a capacitance entry that lies on the net itself.

    A coupling capacitance names a node of its own net and one of another.
    """
    own = {node for _, node, _ in net["conn"]}

    def on_net(node):
        return node is not None and (node in own or (node[0] == net["name"] and node[1] is not None))

    if on_net(first):
        return first
    if on_net(second):
        return second
    raise CannotStitch(f"net {net['name']}: capacitance at {node_text(first)} lies on no node of the net")


def node_text(node):
    name, tail = node
    return name if tail is None else f"{name}:{tail}"


def escaped(name, divider):
    """A flat name with each hierarchy character in it escaped.

    The files divide by '|', so a '/' in their names is part of the name.
    The output divides by '/', which the timer reads as the boundary of the
    tile instance alone.
    """
    if divider == "/":
        return name
    return re.sub(r"(?<!\\)/", r"\\/", name).replace(divider, "/")


def stitch(top_path, tile_path, instances, out_path, top_design="ddm_top", tile_design="ddm_tile"):
    top = Spef(top_path)
    tile = Spef(tile_path)
    for spef, design in ((top, top_design), (tile, tile_design)):
        if spef.design != design:
            raise CannotStitch(f"{spef.path} is of design {spef.design}, not {design}")
    if top.c_unit != tile.c_unit:
        raise CannotStitch(f"capacitance units differ ({top.c_unit} and {tile.c_unit}): not one corner")
    if top.divider != tile.divider:
        raise CannotStitch(f"dividers differ ({top.divider} and {tile.divider})")
    if not tile.ports:
        raise CannotStitch(f"{tile_path}: no *PORTS, not a tile's SPEF")

    # The tile's net for each port
    port_net = {}
    for index, net in enumerate(tile.nets):
        for kind, node, _ in net["conn"]:
            if kind == "*P":
                port_net[node[0]] = index
    for net in tile.nets:
        ports = [node[0] for kind, node, _ in net["conn"] if kind == "*P"]
        if len(ports) > 1:
            raise CannotStitch(f"{tile_path}: net {net['name']} has {len(ports)} ports, which one junction cannot join")
    missing = sorted(set(tile.ports) - set(port_net))
    if missing:
        raise CannotStitch(f"{tile_path}: no net for tile port {missing[0]} ({len(missing)} ports)")

    def tile_part(net, instance, net_name, offset, junction):
        """The tile net's connections, capacitances and resistances, renamed."""
        own = net["name"]

        def rename(node):
            name, tail = node
            if tail is None:
                if name in tile.ports:
                    return junction
                raise CannotStitch(f"{tile_path}: node {name} in net {own} is neither a pin nor a port")
            if name == own and tail.isdigit():
                return (net_name, str(int(tail) + offset))
            return (f"{instance}/{name}", tail)

        conn = [(kind, rename(node), rest) for kind, node, rest in net["conn"] if kind == "*I"]
        caps = [(rename(own_node(net, first, second)), value) for first, second, value in net["cap"]]
        res = [(rename(a), rename(b), value) for a, b, value in net["res"]]
        return conn, caps, res

    used_ports = {instance: set() for instance in instances}
    out_nets = []
    offsets = {instance: 1000000 * (number + 1) for number, instance in enumerate(instances)}

    # Block nets, with the tile nets that they reach
    for net in top.nets:
        name = net["name"]
        conn, caps, res = [], [], []
        junctions = {}
        for kind, node, rest in net["conn"]:
            if kind == "*I" and node[0] in offsets and node[1] is not None:
                instance, port = node[0], node[1]
                if port not in port_net:
                    raise CannotStitch(f"net {name}: tile pin {instance}:{port} has no port net in {tile_path}")
                junction = (name, str(offsets[instance] + 999999))
                junctions[node] = junction
                used_ports[instance].add(port)
                part = tile_part(tile.nets[port_net[port]], instance, name, offsets[instance], junction)
                conn += part[0]
                caps += part[1]
                res += part[2]
            else:
                conn.append((kind, node, rest))
        for first, second, value in net["cap"]:
            node = own_node(net, first, second)
            caps.append((junctions.get(node, node), value))
        for a, b, value in net["res"]:
            res.append((junctions.get(a, a), junctions.get(b, b), value))
        out_nets.append((name, conn, caps, res))

    # Tile nets that stay inside, and port nets that the block leaves open
    for instance in instances:
        for index, net in enumerate(tile.nets):
            ports = [node[0] for kind, node, _ in net["conn"] if kind == "*P"]
            if ports and any(port in used_ports[instance] for port in ports):
                continue
            name = f"{instance}/{net['name']}"
            junction = (name, "999999")
            conn, caps, res = tile_part(net, instance, name, 0, junction)
            out_nets.append((name, conn, caps, res))

    with open(out_path, "w") as out:
        for line in top.header:
            out.write(("*DIVIDER /" if line.startswith("*DIVIDER") else line) + "\n")
        out.write("\n*PORTS\n")
        for port, direction in top.ports.items():
            out.write(f"{port} {direction}\n")
        for name, conn, caps, res in out_nets:
            total = sum(value for _, value in caps)
            out.write(f"\n*D_NET {name} {total:g}\n*CONN\n")
            for kind, node, rest in conn:
                out.write(f"{kind} {node_text(node)} {' '.join(rest)}\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps, 1):
                out.write(f"{number} {node_text(node)} {value:g}\n")
            out.write("*RES\n")
            for number, (a, b, value) in enumerate(res, 1):
                out.write(f"{number} {node_text(a)} {node_text(b)} {value:g}\n")
            out.write("*END\n")
    joined = sum(len(ports) for ports in used_ports.values())
    print(f"NOTE stitched {len(out_nets)} nets, {joined} tile pins joined to block nets, "
          f"{len(instances)} tiles of {len(tile.ports)} ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--inst", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        stitch(arguments.top, arguments.tile, arguments.inst, arguments.out)
    except (CannotStitch, ValueError) as error:
        print(f"FAIL stitch: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
