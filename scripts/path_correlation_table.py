#!/usr/bin/env python3
"""Generates the path tables of Correlation run 1 (flow against sign-off, split by part of each path)."""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
DRIVER = re.compile(rf"^\s*\d+\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)")
LOAD = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)")
EDGE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+clock \S+ \((rise|fall) edge\)")
VALUE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                   r"library setup time|library hold time|input external delay|output external delay)")
SLACK = re.compile(rf"^\s+({NUMBER})\s+slack")


def parse_path(lines):
    path = {"start": None, "launch_edge": 0.0, "capture_edge": 0.0, "launch": 0.0, "external": 0.0,
            "cell": 0.0, "wire": 0.0, "capture": 0.0, "uncertainty": 0.0, "crpr": 0.0, "check": 0.0,
            "slack": None, "end_pin": None, "launch_pins": [], "capture_pins": []}
    section = "launch"
    edge = 0.0
    last_time = 0.0
    for line in lines:
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
            continue
        match = EDGE.match(line)
        if match:
            edge = float(match.group(2))
            last_time = edge
            if section == "launch":
                path["launch_edge"] = edge
            else:
                section = "capture"
                path["capture_edge"] = edge
            continue
        if "data arrival time" in line and section == "data":
            section = "arrived"
            continue
        match = VALUE.match(line)
        if match:
            delay = float(match.group(1))
            kind = match.group(3)
            if kind == "input external delay":
                path["launch"] = last_time - edge
                path["external"] = delay
                section = "data"
            elif kind == "clock uncertainty":
                path["uncertainty"] = delay
            elif kind == "clock reconvergence pessimism":
                path["crpr"] = delay
            else:
                path["check"] = delay
            continue
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
            break
        driver = DRIVER.match(line)
        load = LOAD.match(line)
        if not driver and not load:
            continue
        if driver:
            delay, time, pin = float(driver.group(3)), float(driver.group(4)), driver.group(5)
        else:
            delay, time, pin = float(load.group(2)), float(load.group(3)), load.group(4)
        if section == "launch":
            path["launch_pins"].append((pin, time - edge))
            # the startpoint's clock pin ends the launch clock, and its arc opens the data path
            if pin.startswith(path["start"] + "/") or pin == path["start"]:
                section = "data"
                if load:
                    path["launch"] = time - edge
                else:
                    path["launch"] = last_time - edge
                    path["cell"] += delay
            last_time = time
            continue
        if section == "data":
            path["cell" if driver else "wire"] += delay
            path["end_pin"] = pin
        elif section == "capture":
            path["capture"] = time - edge
            path["capture_pins"].append((pin, time - edge))
        last_time = time
    return path


def split_clock(path):
    """Launch and capture latency at the last pin that both clock paths pass."""
    capture = dict(path["capture_pins"])
    common = None
    for pin, time in path["launch_pins"]:
        if pin not in capture:
            break
        common = pin
    if common is None:
        return 0.0, 0.0
    return dict(path["launch_pins"])[common], capture[common]


def read_report(file_name):
    paths = {}
    block = []
    for line in open(file_name):
        if line.startswith("Startpoint:") and block:
            path = parse_path(block)
            if path["slack"] is not None:
                paths.setdefault(path["end_pin"], path)
            block = []
        block.append(line)
    if block:
        path = parse_path(block)
        if path["slack"] is not None:
            paths.setdefault(path["end_pin"], path)
    return paths


def read_signoff(file_name, side):
    slacks = {}
    for line in open(file_name):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            pin = fields[5]
            slack = float(fields[4]) * 1000
            if pin not in slacks or slack < slacks[pin]:
                slacks[pin] = slack
    return slacks


def short(name):
    name = name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("/D", "").replace("/SI", ".SI")
    for prefix in ("u_core.u_", "u_"):
        if name.startswith(prefix):
            return name[len(prefix):]
    return name


def read_endpoints(file_name):
    slacks = {}
    for line in open(file_name):
        slack, pin = line.split(None, 1)
        slacks[pin.strip()] = float(slack)
    return slacks


def print_spread(flow_file, other_file, signoff):
    """Sign-off's slack less the flow's at every endpoint within 20, 50 and 100 ps of failing in the flow."""
    flow = read_endpoints(flow_file)
    other = read_endpoints(other_file)
    header = ["Flow slack", "Endpoints", "Least", "Most", "Mean", "Flow optimistic", "Least, parasitics alone"]
    rows = []
    for limit in (20, 50, 100):
        pins = [pin for pin in flow if flow[pin] < limit and pin in signoff]
        if not pins:
            sys.exit(f"no endpoint under {limit} ps")
        changes = [signoff[pin] - flow[pin] for pin in pins]
        alone = [other[pin] - flow[pin] for pin in pins if pin in other]
        rows.append([f"under {limit} ps", str(len(pins)), f"{min(changes):+.1f}", f"{max(changes):+.1f}",
                     f"{sum(changes) / len(changes):+.1f}", str(sum(change < 0 for change in changes)),
                     f"{min(alone):+.1f}"])
    print()
    print_table(header, rows)


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="report on the flow's parasitics")
    parser.add_argument("--signoff-spef", required=True, help="report on sign-off's parasitics")
    parser.add_argument("--signoff-tsv", required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--endpoints", required=True, help="endpoints, one pin a line, worst first")
    parser.add_argument("--side", choices=["setup", "hold"], required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--detail", action="store_true", help="also the parts of the first path")
    parser.add_argument("--spread", nargs=2, metavar=("FLOW", "SIGNOFF_SPEF"),
                        help="every endpoint's slack on the flow's and on sign-off's parasitics, 'slack pin' lines")
    arguments = parser.parse_args()

    flow = read_report(arguments.flow)
    other = read_report(arguments.signoff_spef)
    signoff = read_signoff(arguments.signoff_tsv, "max" if arguments.side == "setup" else "min")
    names = [line.strip() for line in open(arguments.endpoints) if line.strip()][:arguments.count]

    # Every share is in ps of slack, positive where sign-off's slack is the larger.
    sign = 1 if arguments.side == "setup" else -1
    header = ["#", "Endpoint", "Start", "Flow", "Sign-off", "Diff", "Root", "Launch", "Capture", "Cells",
              "Wires", "Check", "Timer"]
    rows = []
    details = []
    for number, pin in enumerate(names, 1):
        if pin not in flow or pin not in other or pin not in signoff:
            sys.exit(f"no path to {pin} in one of the reports")
        first, second = flow[pin], other[pin]
        for path in (first, second):
            arrival = path["launch_edge"] + path["launch"] + path["external"] + path["cell"] + path["wire"]
            required = path["capture_edge"] + path["capture"] + path["uncertainty"] + path["crpr"] + path["check"]
            if abs(sign * (required - arrival) - path["slack"]) > 0.05:
                sys.exit(f"{pin}: the parts give {sign * (required - arrival):.3f} against {path['slack']:.3f}")

        def change(*keys):
            return sum(second[key] - first[key] for key in keys)

        first_root = split_clock(first)
        second_root = split_clock(second)
        launch_root = second_root[0] - first_root[0]
        capture_root = second_root[1] - first_root[1]
        root = sign * (capture_root - launch_root + change("crpr"))
        launch = -sign * (change("launch", "external") - launch_root)
        capture = sign * (change("capture") - capture_root)
        cells = -sign * change("cell")
        wires = -sign * change("wire")
        check = sign * change("check", "uncertainty")
        timer = signoff[pin] - second["slack"]
        start = first["start"]
        start = "port " + start if "." not in start else short(start)
        rows.append([str(number), short(pin), start, f"{first['slack']:.1f}", f"{signoff[pin]:.1f}",
                     f"{signoff[pin] - first['slack']:+.1f}", f"{root:+.1f}", f"{launch:+.1f}", f"{capture:+.1f}",
                     f"{cells:+.1f}", f"{wires:+.1f}", f"{check:+.1f}", f"{timer:+.1f}"])
        details.append((pin, first, second))
    print_table(header, rows)
    if arguments.detail:
        detail_table(*details[0])
    if arguments.spread:
        print_spread(*arguments.spread, signoff)


def detail_table(pin, first, second):
    """Parts of one path in ps, on the flow's parasitics and on sign-off's."""
    columns = []
    for path in (first, second):
        launch_root, capture_root = split_clock(path)
        arrival = path["launch_edge"] + path["launch"] + path["external"] + path["cell"] + path["wire"]
        columns.append([path["launch"], launch_root, path["external"], path["cell"], path["wire"], arrival,
                        path["capture"], capture_root, path["crpr"], path["uncertainty"], path["check"],
                        path["slack"]])
    labels = ["launch clock latency", "of it, to the common pin", "input delay", "data path cells",
              "data path wires", "data arrival", "capture clock latency", "of it, to the common pin",
              "reconvergence credit", "uncertainty", "setup or hold time", "slack"]
    rows = [[label, f"{columns[0][index]:.1f}", f"{columns[1][index]:.1f}"] for index, label in enumerate(labels)]
    print()
    print_table([short(pin) + " (ps)", "flow's parasitics", "sign-off's parasitics"], rows)


if __name__ == "__main__":
    main()
