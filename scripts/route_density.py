#!/usr/bin/env python3
# ============================================================================
# route_density.py  routed wire of a DEF against its track capacity, by bin
# ============================================================================
# Reads the routed NETS of a DEF and the layers' pitch and direction from the
# kit's technology LEF, and sums each layer's wire length in square bins.
# A bin's use is its wire length over its capacity (bin side squared over the
# pitch), so 1.0 is every track of the bin full along its whole length.
# Prints the use of each layer by bin row over a band of y. With --cell-lef
# (the kit's cell LEFs) it also prints the placed cells' area over the
# band's area by bin column, fillers, taps and decaps left out; with
# --cell-lef alone it reads an unrouted DEF too.
#
#   route_density.py --def 6_final.def --lef TECH.lef --bin 6 \
#       --ymin 95 --ymax 150 --layers M4 M6
#
# A DEF with no ROUTED wire in NETS, or a layer that the LEF lacks, stops the
# script with an error.
import argparse
import re
import sys


def read_lef(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers.setdefault(name, {})
            elif words[0] == "END" and name and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION" and "dir" not in layers[name]:
                layers[name]["dir"] = words[1]
            elif name and words[0] == "PITCH" and "pitch" not in layers[name]:
                layers[name]["pitch"] = float(words[-2] if words[-1] == ";" else words[-1])
    return {k: v for k, v in layers.items() if "dir" in v and "pitch" in v}


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, bin_um, layers, need_wire):
    dbu = None
    die = None
    use = {}
    segments = 0
    in_nets = False
    with open(path) as d:
        for line in d:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                nums = [float(x) for x in re.findall(r"-?\d+", line)]
                die = [n / dbu for n in nums[:4]]
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                m = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
                if not m:
                    continue
                layer, rest = m.group(1), m.group(2)
                points = POINT.findall(rest)
                if len(points) < 2:
                    continue
                if layer not in layers:
                    sys.exit(f"route_density: layer {layer} not in the LEF")
                x0, y0 = points[0]
                x1, y1 = points[1]
                x0, y0 = float(x0), float(y0)
                x1 = x0 if x1 == "*" else float(x1)
                y1 = y0 if y1 == "*" else float(y1)
                add_segment(use.setdefault(layer, {}), x0 / dbu, y0 / dbu,
                            x1 / dbu, y1 / dbu, bin_um)
                segments += 1
    if dbu is None or die is None:
        sys.exit("route_density: no UNITS or DIEAREA in the DEF")
    if segments == 0 and need_wire:
        sys.exit("route_density: no routed wire in the DEF's NETS")
    return die, use, segments


def add_segment(grid, x0, y0, x1, y1, b):
    if x0 == x1:
        lo, hi = sorted((y0, y1))
        col = int(x0 // b)
        r = int(lo // b)
        while lo < hi:
            top = min(hi, (r + 1) * b)
            grid[(col, r)] = grid.get((col, r), 0.0) + (top - lo)
            lo = top
            r += 1
    elif y0 == y1:
        lo, hi = sorted((x0, x1))
        row = int(y0 // b)
        c = int(lo // b)
        while lo < hi:
            right = min(hi, (c + 1) * b)
            grid[(c, row)] = grid.get((c, row), 0.0) + (right - lo)
            lo = right
            c += 1


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--lef", required=True)
    ap.add_argument("--bin", type=float, default=4.0)
    ap.add_argument("--ymin", type=float, required=True)
    ap.add_argument("--ymax", type=float, required=True)
    ap.add_argument("--layers", nargs="+", default=[])
    ap.add_argument("--cell-lef", nargs="+", default=[])
    a = ap.parse_args()
    if not a.layers and not a.cell_lef:
        sys.exit("route_density: give --layers, --cell-lef or both")
    layers = read_lef(a.lef)
    for layer in a.layers:
        if layer not in layers:
            sys.exit(f"route_density: layer {layer} not in the LEF")
    die, use, segments = read_def(a.def_path, a.bin, layers, bool(a.layers))
    b = a.bin
    cols = int(die[2] // b) + 1
    rows = [r for r in range(int(die[3] // b) + 1) if a.ymin <= r * b and (r + 1) * b <= a.ymax]
    if not rows:
        sys.exit("route_density: no whole bin row inside the band")
    print(f"route_density: {segments} routed segments, bins of {b:g} um, "
          f"rows y = {rows[0] * b:g} to {(rows[-1] + 1) * b:g} um")
    for layer in a.layers:
        cap = b * b / layers[layer]["pitch"]
        grid = use.get(layer, {})
        values = [grid.get((c, r), 0.0) / cap for r in rows for c in range(cols)]
        over80 = sum(1 for v in values if v > 0.8)
        print(f"{layer} {layers[layer]['dir'].lower():10s} mean {sum(values) / len(values):.2f} "
              f"max {max(values):.2f} bins over 0.80: {over80} of {len(values)}")
        for r in reversed(rows):
            line = " ".join(f"{grid.get((c, r), 0.0) / cap:4.2f}" for c in range(cols))
            print(f"  y {r * b:6.1f} {line}")
    if a.cell_lef:
        density = cell_density(a.def_path, a.cell_lef, b, a.ymin, a.ymax)
        band = (a.ymax - a.ymin) * b
        print(f"cells by column, x from 0 in steps of {b:g} um:")
        print("  " + " ".join(f"{density.get(c, 0.0) / band:4.2f}" for c in range(cols)))


def cell_density(def_path, lefs, b, ymin, ymax):
    size = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    size[macro] = float(words[1]) * float(words[3])
    if not size:
        sys.exit("route_density: no cell sizes in the cell LEFs")
    place = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    area = {}
    dbu = None
    placed = 0
    in_components = False
    with open(def_path) as d:
        for line in d:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                m = place.match(line)
                if not m:
                    continue
                cell = m.group(2)
                if cell not in size or any(k in cell.upper() for k in ("FILL", "TAP", "DECAP")):
                    continue
                x, y = int(m.group(3)) / dbu, int(m.group(4)) / dbu
                if ymin <= y < ymax:
                    area[int(x // b)] = area.get(int(x // b), 0.0) + size[cell]
                    placed += 1
    if placed == 0:
        sys.exit("route_density: no placed cell of the cell LEFs inside the band")
    return area


if __name__ == "__main__":
    main()
