#!/usr/bin/env python3
"""Generates the net table of Correlation run 1 (capacitance, resistance and Elmore delay in two SPEF files)."""

import argparse
import collections
import sys


def plain(name):
    return name.replace("\\", "")


def read_nets(file_name, drivers):
    """{driver pin: net} for the nets whose driver is listed."""
    names = {}
    found = {}
    with open(file_name) as spef:
        section = None
        net = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                net = {"name": plain(names.get(fields[1], fields[1])), "total": float(fields[2]),
                       "coupling": 0.0, "resistors": [], "node_caps": collections.Counter(),
                       "driver": None, "loads": []}
                part = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                    section = None
                continue
            if section != "net":
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
                continue
            if fields[0] == "*END":
                if net["driver"] in drivers:
                    found[net["driver"]] = net
                section = None
                continue
            if part == "*CONN" and fields[0] in ("*I", "*P"):
                pin = node_name(fields[1], names)
                if fields[2] == "O" or (fields[0] == "*P" and fields[2] == "I"):
                    net["driver"] = pin
                else:
                    net["loads"].append(pin)
            elif part == "*CAP":
                if len(fields) == 3:
                    net["node_caps"][node_name(fields[1], names)] += float(fields[2])
                else:
                    net["coupling"] += float(fields[3])
                    for node in fields[1:3]:
                        node = node_name(node, names)
                        if node.startswith(net["name"] + ":") or node in net["loads"] or node == net["driver"]:
                            net["node_caps"][node] += float(fields[3])
            elif part == "*RES":
                net["resistors"].append((node_name(fields[1], names), node_name(fields[2], names),
                                         float(fields[3])))
    return found


def node_name(token, names):
    head, colon, tail = token.partition(":")
    return plain(names.get(head, head)) + colon + tail


def elmore(net):
    """Elmore delay in ps from the driver to each load, on the wire alone (SPEF holds no pin capacitance)."""
    neighbours = collections.defaultdict(list)
    for first, second, ohms in net["resistors"]:
        neighbours[first].append((second, ohms))
        neighbours[second].append((first, ohms))
    caps = dict(net["node_caps"])
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += caps.get(node, 0.0)
        up, _ = parent[node]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        # ohms times pF gives ps
        delay[node] = delay[up] + ohms * downstream[node]
    return {load: delay.get(load) for load in net["loads"]}


def net_totals(file_name):
    """{net: total capacitance in fF} of every net in the file."""
    names = {}
    totals = {}
    in_map = False
    with open(file_name) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            fields = line.split()
            if in_map:
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                totals[plain(names.get(fields[1], fields[1]))] = float(fields[2]) * 1e3
    return totals


def print_totals(flow_file, signoff_file):
    flow = net_totals(flow_file)
    signoff = net_totals(signoff_file)
    common = [net for net in flow if net in signoff]
    ratios = sorted(flow[net] / signoff[net] for net in common if signoff[net] > 1.0)
    if not ratios:
        sys.exit("no net in both files")
    print(f"nets {len(flow)} in the flow's file, {len(signoff)} in sign-off's, {len(common)} in both")
    print(f"capacitance of those nets: {sum(flow[net] for net in common):.0f} fF in the flow's, "
          f"{sum(signoff[net] for net in common):.0f} fF in sign-off's")
    print(f"flow's over sign-off's on the {len(ratios)} nets over 1 fF: 5% {ratios[len(ratios) // 20]:.3f}, "
          f"median {ratios[len(ratios) // 2]:.3f}, 95% {ratios[len(ratios) * 19 // 20]:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF")
    parser.add_argument("--pins", required=True, help="lines of 'driver load label', pins as instance:pin")
    parser.add_argument("--totals", action="store_true", help="also every net's capacitance in both")
    arguments = parser.parse_args()

    wanted = []
    for line in open(arguments.pins):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            wanted.append((fields[0], fields[1], " ".join(fields[2:])))
    drivers = {driver for driver, _, _ in wanted}
    first = read_nets(arguments.flow, drivers)
    second = read_nets(arguments.signoff, drivers)

    header = ["Net", "C flow", "C sign-off", "Cc flow", "Cc sign-off", "R flow", "R sign-off", "Elmore flow",
              "Elmore sign-off"]
    rows = []
    for driver, load, label in wanted:
        if driver not in first or driver not in second:
            sys.exit(f"no net driven by {driver} in one of the files")
        row = [label]
        one, two = first[driver], second[driver]
        delays = [elmore(net).get(load) for net in (one, two)]
        if None in delays:
            sys.exit(f"{load} is no load of the net driven by {driver} in one of the files")
        row += [f"{one['total'] * 1e3:.2f}", f"{two['total'] * 1e3:.2f}", f"{one['coupling'] * 1e3:.2f}",
                f"{two['coupling'] * 1e3:.2f}", f"{sum(r for _, _, r in one['resistors']):.0f}",
                f"{sum(r for _, _, r in two['resistors']):.0f}", f"{delays[0]:.1f}", f"{delays[1]:.1f}"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    if arguments.totals:
        print_totals(arguments.flow, arguments.signoff)


if __name__ == "__main__":
    main()
