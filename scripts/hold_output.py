#!/usr/bin/env python3
"""Copies a netlist with one instance replaced by a tie cell that holds its output net."""

import argparse
import re
import sys

TIE = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}
OUTPUT_PINS = ("Y", "QN", "Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--value", choices=sorted(TIE), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*)(\w+)\s+" + re.escape(args.instance) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"hold output: {len(matches)} instances named {args.instance} in {args.netlist}", file=sys.stderr)
        return 1
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
    outputs = [pins[pin] for pin in OUTPUT_PINS if pin in pins]
    if len(outputs) != 1:
        print(f"hold output: {args.instance} has no single output pin", file=sys.stderr)
        return 1
    cell, pin = TIE[args.value]
    tie = f"{match.group(1)}{cell} {args.instance} (.{pin}({outputs[0]}));"
    with open(args.out, "w") as out:
        out.write(text[:match.start()] + tie + text[match.end():])
    print(f"hold output: {args.instance} ({match.group(2)}) holds {outputs[0]} at {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
