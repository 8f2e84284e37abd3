"""Sources of a gate-level simulation of rob: a netlist copy that the kit's models cover, and a file list."""

import re
from pathlib import Path

# The kit models only the RVT flavour of each cell. The LVT and SLVT cells have the same function,
# so the copy names them as RVT.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L)(?=[\s(])")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


class CheckError(Exception):
    pass


def write_sources(netlist, platform_dir, out_dir, extra, kit_sequential=True, include_dirs=()):
    """Writes out_dir/netlist.v and out_dir/files.f, and returns the file list's path."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    models = Path(platform_dir) / "verilog" / "stdcell"
    kit = KIT_MODELS + ([KIT_SEQUENTIAL] if kit_sequential else [])
    sources = [models / name for name in kit] + [Path(path) for path in extra]
    missing = [str(path) for path in [Path(netlist)] + sources if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    copy = out_dir / "netlist.v"
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(FLAVOUR.sub("_ASAP7_75t_R", line))
    file_list = out_dir / "files.f"
    lines = [f"+incdir+{Path(path).resolve()}" for path in include_dirs]
    lines += [str(path.resolve()) for path in sources[:len(kit)]]
    lines += [str(copy.resolve())] + [str(Path(path).resolve()) for path in extra]
    file_list.write_text("\n".join(lines) + "\n")
    return file_list
