#!/usr/bin/env python3
"""Join the top's SPEF and the lanes' SPEF into one SPEF of the flat design.

A net that crosses a lane's edge stands in both files: in the top's as a net
that ends on the lane instance's pin, and in the lane's as the net of its
port. Read separately with read_spef -path, neither half can be annotated,
because the hierarchical pin has no leaf cell, so the timer takes such a net
as a wire without capacitance. Here the two halves become one net, named as
the top names it, and the pin becomes an internal node joining them.

usage: stitch_spef.py TOP.spef LANE.spef LANE_INSTANCE... -o FLAT.spef
"""

import argparse
import re
import sys

JOIN_BASE = 900000


class Spef:
    """Header, name map and the nets of one SPEF, net by net."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        with open(path) as stream:
            section = "header"
            for line in stream:
                if line.startswith("*D_NET"):
                    break
                text = line.rstrip("\n")
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if section == "header":
                    if text.strip():
                        self.header.append(text)
                elif section == "names" and text.strip():
                    key, name = text.split(None, 1)
                    self.names[key] = name
                elif section == "ports" and text.strip():
                    self.ports.append(text)

    def nets(self):
        """Each D_NET as (name key, total, conn lines, cap lines, res lines)."""
        with open(self.path) as stream:
            net = None
            for line in stream:
                text = line.rstrip("\n")
                if text.startswith("*D_NET"):
                    words = text.split()
                    net = [words[1], float(words[2]), [], [], []]
                    part = None
                elif net is None:
                    continue
                elif text.startswith("*CONN"):
                    part = 2
                elif text.startswith("*CAP"):
                    part = 3
                elif text.startswith("*RES"):
                    part = 4
                elif text.startswith("*END"):
                    yield net
                    net = None
                elif text.strip() and part is not None:
                    net[part].append(text)


def unit_lines(header):
    return [line for line in header if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("lane")
    parser.add_argument("instances", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    lane = Spef(args.lane)
    if unit_lines(top.header) != unit_lines(lane.header):
        sys.exit(f"stitch_spef: units differ between {args.top} and {args.lane}")
    for line in top.header + lane.header:
        if line.split()[0] in ("*DIVIDER", "*DELIMITER") and line.split()[1] not in ("/", ":"):
            sys.exit(f"stitch_spef: {line} is not supported")

    # Lane instances as the top's name map keys them
    lane_keys = {}
    for key, name in top.names.items():
        if name in args.instances:
            lane_keys[key] = name
    missing = set(args.instances) - set(lane_keys.values())
    if missing:
        sys.exit(f"stitch_spef: {sorted(missing)} not in {args.top}")
    lane_offset = {}
    top_top = max(int(key[1:]) for key in top.names)
    lane_top = max(int(key[1:]) for key in lane.names)
    for number, key in enumerate(sorted(lane_keys, key=lambda k: lane_keys[k])):
        lane_offset[key] = top_top + 1 + number * (lane_top + 1)

    # First pass over the top: the join node of every lane pin
    joins = {}
    boundary = 0
    for net_key, total, conn, caps, resistors in top.nets():
        index = JOIN_BASE
        for line in conn:
            words = line.split()
            if words[0] != "*I":
                continue
            instance, pin = words[1].rsplit(":", 1)
            if instance in lane_keys:
                joins[(instance, pin)] = f"{net_key}:{index}"
                index += 1
        if index > JOIN_BASE:
            boundary += 1

    # Lane nets that carry a port, kept until the top net that meets them
    lane_port_nets = {}
    for net in lane.nets():
        for line in net[2]:
            words = line.split()
            if words[0] == "*P":
                if words[1] in lane_port_nets:
                    sys.exit(f"stitch_spef: lane port {words[1]} on two nets")
                lane_port_nets[words[1]] = net

    lane_port_names = set(lane_port_nets)
    for line in lane.ports:
        lane_port_names.add(line.split()[0])
    name_pattern = re.compile(r"\*(\d+)")

    # A joined lane net's own nodes move into the top net's numbering, above
    # the join nodes, because the flat design knows only the top's name.
    joined_nets = {}
    for (instance, pin), node in joins.items():
        if pin in lane_port_nets:
            joined_nets[(instance, lane_port_nets[pin][0])] = node.rsplit(":", 1)[0]

    def lane_token(token, instance, port_net_key):
        """A node or pin name of the lane's file, as it reads in the flat design."""
        if token.startswith("*"):
            net, colon, rest = token.partition(":")
            if colon and (instance, net) in joined_nets and rest.isdigit():
                return f"{joined_nets[(instance, net)]}:{2 * JOIN_BASE + int(rest)}"
            return name_pattern.sub(lambda m: f"*{int(m.group(1)) + lane_offset[instance]}", token, count=1)
        if token in lane_port_names:
            if (instance, token) in joins:
                return joins[(instance, token)]
            return f"*{int(port_net_key[token][1:]) + lane_offset[instance]}:{JOIN_BASE}"
        return token

    port_net_key = {port: net[0] for port, net in lane_port_nets.items()}

    def top_token(token):
        if ":" in token and token.startswith("*"):
            instance, pin = token.rsplit(":", 1)
            if instance in lane_keys:
                if (instance, pin) not in joins:
                    sys.exit(f"stitch_spef: {token} of the top meets no join")
                return joins[(instance, pin)]
        return token

    def write_net(stream, key, total, conn, caps, resistors):
        stream.write(f"*D_NET {key} {total:.6g}\n*CONN\n")
        stream.writelines(line + "\n" for line in conn)
        stream.write("*CAP\n")
        for number, nodes in enumerate(caps, 1):
            stream.write(f"{number} {' '.join(nodes)}\n")
        stream.write("*RES\n")
        for number, nodes in enumerate(resistors, 1):
            stream.write(f"{number} {' '.join(nodes)}\n")
        stream.write("*END\n\n")

    def lane_parts(net, instance):
        key, total, conn, caps, resistors = net
        pins = []
        for line in conn:
            words = line.split()
            if words[0] == "*P":
                continue
            words[1] = lane_token(words[1], instance, port_net_key)
            pins.append(" ".join(words))
        cap_rows = [[lane_token(word, instance, port_net_key) for word in line.split()[1:]] for line in caps]
        res_rows = [[lane_token(word, instance, port_net_key) for word in line.split()[1:]] for line in resistors]
        return total, pins, cap_rows, res_rows

    with open(args.output, "w") as stream:
        for line in top.header:
            stream.write(line + "\n")
        stream.write("\n*NAME_MAP\n")
        for key, name in top.names.items():
            stream.write(f"{key} {name}\n")
        for instance, offset in lane_offset.items():
            prefix = lane_keys[instance]
            for key, name in lane.names.items():
                stream.write(f"*{int(key[1:]) + offset} {prefix}/{name}\n")
        stream.write("\n*PORTS\n")
        stream.writelines(line + "\n" for line in top.ports)
        stream.write("\n")

        joined = set()
        for net_key, total, conn, caps, resistors in top.nets():
            pins = []
            cap_rows = [[top_token(word) for word in line.split()[1:]] for line in caps]
            res_rows = [[top_token(word) for word in line.split()[1:]] for line in resistors]
            for line in conn:
                words = line.split()
                if words[0] == "*I":
                    instance, pin = words[1].rsplit(":", 1)
                    if instance in lane_keys:
                        if pin in lane_port_nets:
                            part_total, part_pins, part_caps, part_res = lane_parts(lane_port_nets[pin], instance)
                            total += part_total
                            pins.extend(part_pins)
                            cap_rows.extend(part_caps)
                            res_rows.extend(part_res)
                            joined.add((instance, pin))
                        continue
                pins.append(line)
            write_net(stream, net_key, total, pins, cap_rows, res_rows)

        lane_nets = list(lane.nets())
        for instance in lane_offset:
            for net in lane_nets:
                ports = [line.split()[1] for line in net[2] if line.split()[0] == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                total, pins, cap_rows, res_rows = lane_parts(net, instance)
                key = f"*{int(net[0][1:]) + lane_offset[instance]}"
                write_net(stream, key, total, pins, cap_rows, res_rows)

    print(f"stitch_spef: {len(lane_offset)} lanes, {boundary} top nets across a lane edge, "
          f"{len(joined)} lane port nets joined, {args.output}")


if __name__ == "__main__":
    main()
