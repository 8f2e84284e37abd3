#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a rob netlist."""

import argparse
import re
import sys

SHARE_LIMIT = 0.32
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Taps, fillers and decaps are physical only and not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")


class CheckError(Exception):
    pass


def count_cells(path):
    cells = {"R": 0, "L": 0, "SL": 0}
    modules = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                modules += line.lstrip().startswith("module ")
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL.match(master):
                cells[flavour.group(1)] += 1
            elif not flavour and not MACRO.match(master):
                raise CheckError(f"{path}:{number}: no flavour in master {master}")
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, not one flat netlist")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    try:
        cells = count_cells(args.netlist)
        total = sum(cells.values())
        if total == 0:
            raise CheckError(f"{args.netlist} holds no standard cells")
    except (CheckError, OSError) as error:
        print(f"FAIL vt-share: could not run: {error}")
        return 1
    share = cells["SL"] / total
    text = (f"{cells['SL']} SLVT of {total} standard cells, {share:.1%} (limit {SHARE_LIMIT:.0%}), "
            f"with {cells['L']} LVT and {cells['R']} RVT, {args.netlist.split('/')[-1]}")
    print(f"{'PASS' if share <= SHARE_LIMIT else 'FAIL'} vt-share: {text}")
    return 0 if share <= SHARE_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
