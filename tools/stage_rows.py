#!/usr/bin/env python3
"""Names the bits of packed register arrays by row and bit in gatesyn's inner stages.

usage: stage_rows.py STAGES_DIR ARRAY=ROWSxWIDTH [ARRAY=ROWSxWIDTH ..]

scripts/register_rows.py names the bits of the packed arrays by row and bit in the netlist
(tag_q[62][8] for tag_q[1000]). The stages that `synthesize -stages` writes guide eqcheck
from the RTL to that netlist, so they must name the registers as the netlist does, or the
proof finds no relation between the registers and ends INCONCLUSIVE. This script renames,
in place:
- in the stage netlists (*.v), the flat names of the bits (u_core.u_slot_table.tag_q[1000]);
  the word-level vectors of the RTL (\\u_core/u_slot_table/tag_q [1000]) stay, since the
  reference names them so;
- in ladder.txt, the instance of each register (u_core/u_slot_table/tag_q[1000]$_DFFE_PP_),
  while its source, the RTL's bit, stays.

The hints only guide the proof, which the checker's certificate settles, so a wrong name here
can make the proof slower or inconclusive, never a false EQUIVALENT. The script fails where
ladder.txt or a stage netlist that names an array lacks any of its bits, and where no stage
names it.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from register_rows import check_all, name_rows, parse_array  # noqa: E402


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__.strip().splitlines()[2])
    stages, specs = argv[1], [parse_array(a) for a in argv[2:]]
    ladder = os.path.join(stages, "ladder.txt")
    if not os.path.isfile(ladder):
        raise SystemExit(f"stage_rows: no {ladder}")
    names = sorted(name for name in os.listdir(stages) if name.endswith(".v"))
    if not names:
        raise SystemExit(f"stage_rows: no stage netlist in {stages}")

    texts = {}
    changed = set()
    for name in names + ["ladder.txt"]:
        with open(os.path.join(stages, name)) as handle:
            texts[name] = handle.read()

    for path, rows, width in specs:
        named_in = []
        for name in names:
            text, seen = name_rows(texts[name], path, rows, width)
            if seen:
                check_all(seen, path, rows, width, os.path.join(stages, name))
                texts[name] = text
                changed.add(name)
                named_in.append(name)
        if not named_in:
            raise SystemExit(f"stage_rows: no stage netlist in {stages} names {path}")
        text, seen = name_rows(texts["ladder.txt"], path, rows, width, "/", r"(?=\$)")
        check_all(seen, path, rows, width, ladder)
        texts["ladder.txt"] = text
        changed.add("ladder.txt")
        print(f"stage_rows: {path} named by row and bit in ladder.txt and {', '.join(named_in)}")

    for name in sorted(changed):
        with open(os.path.join(stages, name), "w") as handle:
            handle.write(texts[name])


if __name__ == "__main__":
    main(sys.argv)
