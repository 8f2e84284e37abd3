#!/usr/bin/env python3
"""Reports what an ECO changed between two final DEFs: cells, places, routes and slack."""

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class ReportError(Exception):
    pass


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if section == "components":
                match = COMPONENT.match(joined)
                if match is None:
                    raise ReportError(f"{path}: component not understood: {joined[:100]}")
                name, master, _, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                words = joined.split()
                if len(words) < 2 or words[0] != "-":
                    raise ReportError(f"{path}: net not understood: {joined[:100]}")
                routing = joined.split("+ ROUTED", 1)
                wires = routing[1] if len(routing) > 1 else ""
                nets[words[1].replace("\\", "")] = hashlib.sha256(wires.encode()).hexdigest()
    if not cells or not nets:
        raise ReportError(f"{path} has no components or no nets")
    return cells, nets


def read_slack(path):
    items = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise ReportError(f"{path}: line not understood: {line.strip()}")
            items[words[0]] = float(words[1]) * 1000.0
    if not items:
        raise ReportError(f"{path} holds no slack")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="final DEF of the released layout")
    parser.add_argument("--after", required=True, help="final DEF after the ECO")
    parser.add_argument("--slack-before", required=True)
    parser.add_argument("--slack-after", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        before_cells, before_nets = read_def(args.before)
        after_cells, after_nets = read_def(args.after)
        slack_before = read_slack(args.slack_before)
        slack_after = read_slack(args.slack_after)
    except (OSError, ReportError, ValueError) as error:
        print(f"eco report: {error}", file=sys.stderr)
        return 1

    def logical(cells):
        return {name for name in cells if not PHYSICAL.match(cells[name][0])}

    before_logic = logical(before_cells)
    after_logic = logical(after_cells)
    added = sorted(after_logic - before_logic)
    removed = sorted(before_logic - after_logic)
    kept = sorted(before_logic & after_logic)
    resized = [name for name in kept if before_cells[name][0] != after_cells[name][0]]
    moved = [name for name in kept if before_cells[name][1:] != after_cells[name][1:]]
    fill_before = len(before_cells) - len(before_logic)
    fill_after = len(after_cells) - len(after_logic)
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    rerouted = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name] != after_nets[name])

    lines = [
        "ECO against the released layout",
        f"before: {args.before}",
        f"after:  {args.after}",
        "",
        f"cells added        {len(added)}",
        f"cells removed      {len(removed)}",
        f"cells resized      {len(resized)}",
        f"cells moved        {len(moved)}",
        f"fill and taps      {fill_before} before, {fill_after} after",
        f"nets added         {len(new_nets)}",
        f"nets removed       {len(gone_nets)}",
        f"nets rerouted      {len(rerouted)} of {len(set(before_nets) & set(after_nets))} kept",
        "",
        f"{'item':28} {'before ps':>10} {'after ps':>10} {'change':>8}",
    ]
    for item in sorted(set(slack_before) | set(slack_after)):
        before = slack_before.get(item)
        after = slack_after.get(item)
        change = f"{after - before:+8.1f}" if before is not None and after is not None else "       -"
        lines.append(f"{item:28} {before if before is not None else float('nan'):10.1f} "
                     f"{after if after is not None else float('nan'):10.1f} {change}")
    lines.append("")
    for name in added:
        master, x, y, _ = after_cells[name]
        lines.append(f"added    {name} {master} at {x / args.dbu:.3f} {y / args.dbu:.3f}")
    for name in removed:
        lines.append(f"removed  {name} {before_cells[name][0]}")
    for name in resized:
        lines.append(f"resized  {name} {before_cells[name][0]} -> {after_cells[name][0]}")
    for name in moved:
        _, x0, y0, o0 = before_cells[name]
        _, x1, y1, o1 = after_cells[name]
        lines.append(f"moved    {name} {before_cells[name][0]} from {x0 / args.dbu:.3f} {y0 / args.dbu:.3f} {o0} "
                     f"to {x1 / args.dbu:.3f} {y1 / args.dbu:.3f} {o1}")
    for name in rerouted:
        lines.append(f"rerouted {name}")
    for name in new_nets:
        lines.append(f"new net  {name}")
    for name in gone_nets:
        lines.append(f"net gone {name}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14 + len(set(slack_before) | set(slack_after))]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
