#!/usr/bin/env python3
"""Runs rob from unknown registers through reset, and fails on any control output left unknown or any
register read that does not return 0."""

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
READ = re.compile(r"xprop read (\w+) at ([\d.]+) ns: reply (\d), data (\w+)$")


def write_rtl_sources(sources, out_dir):
    """Writes out_dir/files.f for a simulation of the RTL, and returns its path."""
    out_dir.mkdir(parents=True, exist_ok=True)
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    return file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", nargs="+", help="RTL sources, in order")
    parser.add_argument("--platform-dir", help="the kit's cell models, for a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, reading OUT/files.f")
    parser.add_argument("--reads", type=int, default=0, help="register reads that the testbench must report")
    parser.add_argument("--name", default="xprop", help="the check's name in its verdict")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds")
    args = parser.parse_args()
    if args.netlist and not args.platform_dir:
        parser.error("a netlist needs --platform-dir")
    name = args.name

    try:
        out = Path(args.out)
        if args.netlist:
            write_sources(args.netlist, args.platform_dir, out, args.models + [args.testbench])
        else:
            write_rtl_sources(args.models + args.rtl + [args.testbench], out)
        run = subprocess.run(args.simulate, shell=True, capture_output=True, text=True, timeout=args.time_limit)
        (out / "simulation.log").write_text(run.stdout + run.stderr)
        results = {m.group(1): (int(m.group(2)), int(m.group(3)))
                   for m in map(RESULT.match, run.stdout.splitlines()) if m}
        first = {m.group(1): f", {m.group(3)} bit{'' if m.group(3) == '1' else 's'} from {m.group(2)} ns"
                 for m in map(FIRST.match, run.stdout.splitlines()) if m}
        reads = [m.groups() for m in map(READ.match, run.stdout.splitlines()) if m]
        if run.returncode != 0 or "xprop done:" not in run.stdout or sorted(results) != sorted(CONTROL_OUTPUTS):
            raise CheckError(f"the simulation ended with exit {run.returncode} before its last line, see {out}/simulation.log")
        if len(reads) != args.reads:
            raise CheckError(f"the testbench reported {len(reads)} register reads, not {args.reads}, see {out}/simulation.log")
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: could not run: the simulation took over {args.time_limit} s")
        return 1
    except (CheckError, OSError) as error:
        print(f"FAIL {name}: could not run: {error}")
        return 1

    unknown = [f"{output} in {bad} of {samples} samples{first.get(output, '')}"
               for output, (samples, bad) in results.items() if bad or not samples]
    faults = [f"unknown {'; '.join(unknown)}"] if unknown else []
    for register, time, reply, data in reads:
        if reply != "1":
            faults.append(f"no reply to the read of {register} at {time} ns")
        elif data != "0" * 8:
            faults.append(f"{register} read {data} at {time} ns, not 0")
    design = Path(args.netlist).name if args.netlist else "RTL"
    text = f"{len(CONTROL_OUTPUTS)} control outputs sampled at their clocks' edges after reset"
    verdict = "none unknown"
    if args.reads:
        text += f" and {args.reads} register reads"
        verdict += ", every read 0"
    text += f", {design}"
    if faults:
        print(f"FAIL {name}: {'; '.join(faults)} ({text})")
        return 1
    print(f"PASS {name}: {text}, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
