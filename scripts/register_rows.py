#!/usr/bin/env python3
"""Names the bits of packed register arrays in a synthesized netlist by row and bit, or back.

usage: register_rows.py [--flat] NETLIST OUT ARRAY=ROWSxWIDTH [ARRAY=ROWSxWIDTH ..]

ARRAY is the full path of a packed array of ROWS rows of WIDTH bits, such as
u_core.u_slot_table.tag_q=188x16. Synthesis names each bit of a packed array by its
place in the whole vector (tag_q[1000]); this script gives it its row and bit
(tag_q[62][8]), in cell and net names alike, as the unpacked declaration of release
1.2's first layout named them. The netlist is otherwise copied as it is. With --flat it
names them back by place (tag_q[62][8] to tag_q[1000]), for the equivalence proofs,
whose guides from synthesis name the bits so.

It fails, and writes nothing, where an array has no bit in the netlist, where a bit
lies past ROWS x WIDTH, where the netlist already names a bit of an array the way the
script is to name it, or where the array's bits are not all there: each array's
registers must all have come through synthesis, or the names would no longer match
the RTL.
"""

import re
import sys


def parse_array(text):
    match = re.fullmatch(r"([A-Za-z0-9_.\[\]]+)=(\d+)x(\d+)", text)
    if not match:
        raise SystemExit(f"register_rows: cannot read '{text}', want ARRAY=ROWSxWIDTH")
    return match.group(1), int(match.group(2)), int(match.group(3))


def name_rows(text, path, rows, width, separator=".", before=r"(?!\[)"):
    """Returns the text with each bit PATH[N] named PATH[N // WIDTH][N % WIDTH], and the set of
    the bits seen. SEPARATOR joins the levels of PATH as the text writes them, and BEFORE is the
    pattern that must follow a bit's index."""
    written = path.replace(".", separator)
    escaped = re.escape(written)
    seen = set()

    def by_row(match):
        index = int(match.group(1))
        if index >= rows * width:
            raise SystemExit(
                f"register_rows: {written}[{index}] lies past {rows} rows of {width} bits"
            )
        seen.add(index)
        return f"{written}[{index // width}][{index % width}]"

    return re.sub(escaped + r"\[(\d+)\]" + before, by_row, text), seen


def name_flat(text, path, rows, width):
    """Returns the text with each bit PATH[R][B] named PATH[R * WIDTH + B], and the set of the
    bits seen."""
    escaped = re.escape(path)
    seen = set()

    def by_place(match):
        row, bit = int(match.group(1)), int(match.group(2))
        if row >= rows or bit >= width:
            raise SystemExit(
                f"register_rows: {path}[{row}][{bit}] lies past {rows} rows of {width} bits"
            )
        seen.add(row * width + bit)
        return f"{path}[{row * width + bit}]"

    return re.sub(escaped + r"\[(\d+)\]\[(\d+)\](?!\[)", by_place, text), seen


def check_all(seen, path, rows, width, where):
    if not seen:
        raise SystemExit(f"register_rows: no bit of {path} in {where}")
    if len(seen) != rows * width:
        raise SystemExit(
            f"register_rows: {len(seen)} of the {rows * width} bits of {path} are in {where}"
        )


def main(argv):
    flat = len(argv) > 1 and argv[1] == "--flat"
    if flat:
        argv = argv[:1] + argv[2:]
    if len(argv) < 4:
        raise SystemExit(__doc__.strip().splitlines()[2])
    netlist, out, specs = argv[1], argv[2], [parse_array(a) for a in argv[3:]]
    with open(netlist) as handle:
        text = handle.read()

    for path, rows, width in specs:
        if flat:
            if re.search(re.escape(path) + r"\[\d+\](?!\[)", text):
                raise SystemExit(f"register_rows: {netlist} names bits of {path} by place already")
            text, seen = name_flat(text, path, rows, width)
            way = "by place"
        else:
            if re.search(re.escape(path) + r"\[\d+\]\[", text):
                raise SystemExit(f"register_rows: {netlist} names bits of {path} by row already")
            text, seen = name_rows(text, path, rows, width)
            way = "by row and bit"
        check_all(seen, path, rows, width, netlist)
        print(f"register_rows: {path}, {rows} rows of {width} bits, named {way}")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
