#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a rob netlist and compares it with the chain report."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from gate_netlist import CheckError, write_sources

# bits that the testbench sends through each chain
PATTERN_BITS = 256
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
RESULT = re.compile(r"scan chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches, first at bit (-?\d+)$")


def read_chains(path):
    lengths = {}
    members = {}
    lockups = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) == 10 and words[2] == "length" and words[4] == "lockups":
                lengths[int(words[1])] = int(words[3])
            elif len(words) == 5 and words[2] == "flop":
                members.setdefault(int(words[1]), []).append(words[3].replace("\\", ""))
            elif len(words) == 7 and words[2] == "lockup":
                lockups += 1
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise CheckError(f"{path} does not number its chains from 0")
    for chain, length in lengths.items():
        if len(members.get(chain, [])) != length:
            raise CheckError(f"chain {chain} lists {len(members.get(chain, []))} flops for a length of {length}")
    return lengths, members, lockups


def check_flops(netlist, members):
    """Every chain member must be a rising-edge scan flop, since the testbench counts one bit per edge."""
    masters = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    for chain, names in members.items():
        for name in names:
            master = masters.get(name)
            if master is None or not master.startswith("SDFH"):
                raise CheckError(f"chain {chain} member {name} is {master or 'missing from the netlist'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="sequential cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, reading OUT/files.f")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds")
    args = parser.parse_args()

    try:
        lengths, members, lockups = read_chains(args.chains)
        check_flops(args.netlist, members)
        out = Path(args.out)
        write_sources(args.netlist, args.platform_dir, out, args.models + [args.testbench],
                      kit_sequential=False, include_dirs=[out])
        (out / "scan_chains.svh").write_text(
            f"localparam int PATTERN_BITS = {PATTERN_BITS};\n"
            f"localparam int CHAINS = {len(lengths)};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(lengths[c]) for c in sorted(lengths))}}};\n")
        run = subprocess.run(args.simulate, shell=True, capture_output=True, text=True, timeout=args.time_limit)
        (out / "simulation.log").write_text(run.stdout + run.stderr)
        results = {int(m.group(1)): m for m in map(RESULT.match, run.stdout.splitlines()) if m}
        if run.returncode != 0 or "scan shift done:" not in run.stdout or sorted(results) != sorted(lengths):
            raise CheckError(f"the simulation ended with exit {run.returncode} before its last line, see {out}/simulation.log")
    except subprocess.TimeoutExpired:
        print(f"FAIL scan-shift: could not run: the simulation took over {args.time_limit} s")
        return 1
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL scan-shift: could not run: {error}")
        return 1

    faults = []
    for chain, result in sorted(results.items()):
        length, compared, mismatches, first = (int(result.group(index)) for index in range(2, 6))
        if length != lengths[chain] or compared != PATTERN_BITS or mismatches:
            faults.append(f"chain {chain} {mismatches} of {compared} bits wrong, first at bit {first}")
    shortest, longest = min(lengths.values()), max(lengths.values())
    sizes = f"{shortest}" if shortest == longest else f"{shortest} to {longest}"
    text = (f"{len(lengths)} chains of {sizes} flops with {lockups} lockup latch{'' if lockups == 1 else 'es'}, "
            f"{PATTERN_BITS} bits through each, {Path(args.netlist).name}")
    if faults:
        print(f"FAIL scan-shift: {'; '.join(faults)} ({text})")
        return 1
    print(f"PASS scan-shift: {text}, no bit wrong")
    return 0


if __name__ == "__main__":
    sys.exit(main())
