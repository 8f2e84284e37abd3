#!/usr/bin/env python3
"""Runs a rob netlist from unknown registers through reset, and fails on any control output left unknown."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from gate_netlist import CheckError, write_sources

CONTROL_OUTPUTS = ["lnk_rsp_credit", "noc_desc_ready", "noc_rsp_valid", "ring_out_valid", "ring_out_done",
                   "ring_out_write", "scan_out"]
RESULT = re.compile(r"xprop output (\w+): (\d+) samples, (\d+) unknown$")
FIRST = re.compile(r"xprop: (\w+) first unknown at ([\d.]+) ns, (\d+) bits$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, reading OUT/files.f")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds")
    args = parser.parse_args()

    try:
        out = Path(args.out)
        write_sources(args.netlist, args.platform_dir, out, args.models + [args.testbench])
        run = subprocess.run(args.simulate, shell=True, capture_output=True, text=True, timeout=args.time_limit)
        (out / "simulation.log").write_text(run.stdout + run.stderr)
        results = {m.group(1): (int(m.group(2)), int(m.group(3)))
                   for m in map(RESULT.match, run.stdout.splitlines()) if m}
        first = {m.group(1): f", {m.group(3)} bit{'' if m.group(3) == '1' else 's'} from {m.group(2)} ns"
                 for m in map(FIRST.match, run.stdout.splitlines()) if m}
        if run.returncode != 0 or "xprop done:" not in run.stdout or sorted(results) != sorted(CONTROL_OUTPUTS):
            raise CheckError(f"the simulation ended with exit {run.returncode} before its last line, see {out}/simulation.log")
    except subprocess.TimeoutExpired:
        print(f"FAIL xprop: could not run: the simulation took over {args.time_limit} s")
        return 1
    except (CheckError, OSError) as error:
        print(f"FAIL xprop: could not run: {error}")
        return 1

    unknown = [f"{name} in {bad} of {samples} samples{first.get(name, '')}"
               for name, (samples, bad) in results.items() if bad or not samples]
    text = f"{len(CONTROL_OUTPUTS)} control outputs sampled at their clocks' edges after reset, {Path(args.netlist).name}"
    if unknown:
        print(f"FAIL xprop: unknown {'; '.join(unknown)} ({text})")
        return 1
    print(f"PASS xprop: {text}, none unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
