#!/usr/bin/env python3
# ------------------------------------------------------------------
#  merge_liberty.py : join Liberty files into one library
# ------------------------------------------------------------------
"""Usage: merge_liberty.py OUT NAME IN...

Yosys merges several -liberty files for ABC by itself, but with the
ASAP7 groups that merge drops the inverters and buffers and ABC's
sizing then crashes. One file, made here, avoids it.
"""

import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Return the header and the text of every top-level cell group."""
    start = re.search(r"^\s*cell\s*\(", text, re.M)
    if start is None:
        raise SystemExit("merge_liberty: no cell in input")
    header = text[:start.start()]
    cells = []
    position = start.start()
    while True:
        match = re.compile(r"^\s*cell\s*\(", re.M).search(text, position)
        if match is None:
            break
        depth = 0
        index = text.index("{", match.end())
        quoted = False
        while True:
            char = text[index]
            if char == '"':
                quoted = not quoted
            elif not quoted and char == "{":
                depth += 1
            elif not quoted and char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        cells.append(text[match.start():index + 1])
        position = index + 1
    return header, cells


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    out, name, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    header = None
    cells = []
    for path in inputs:
        file_header, file_cells = cell_groups(read_text(path))
        if header is None:
            header = re.sub(r"library\s*\(\s*[^)]*\)", "library (%s)" % name,
                            file_header, count=1)
        cells.extend(file_cells)
    with open(out, "w") as handle:
        handle.write(header)
        handle.write("\n".join(cells))
        handle.write("\n}\n")
    print("merge_liberty: %d cells from %d files" % (len(cells), len(inputs)))


if __name__ == "__main__":
    main()
