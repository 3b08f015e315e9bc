"""The 10 um DRC windows that the freeze patch's wires cross, and which of them DRC runs checked.

The patch's wires are those of the nets in touched_nets.txt, read from the ECO database's DEF.
A window is the signoff command's square of 10 um from the die's origin. The checked windows
come from the clipped layouts that each run leaves in OUT/drc/window*.gds, placed by the
extent of their grid straps (M6 runs east to west and M7 north to south over the whole core).
It fails when a window that the patch crosses was not checked.

usage: $PYTHON_EXE eco/freeze/patch_windows.py ECO.def touched_nets.txt OUT [OUT ...]
"""
import glob
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
M6 = (60, 0)
M7 = (70, 0)


def patch_windows(def_file, nets):
    windows = {}
    units = None
    current = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    in_nets = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
            if current not in nets:
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not routed:
                continue
            x = y = None
            corners = []
            for px, py in point.findall(routed.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                corners.append((x, y))
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            for i in range(int(min(xs) / units // WINDOW_UM), int(max(xs) / units // WINDOW_UM) + 1):
                for j in range(int(min(ys) / units // WINDOW_UM), int(max(ys) / units // WINDOW_UM) + 1):
                    windows.setdefault((i, j), set()).add(current)
    if units is None:
        sys.exit(f"patch_windows: no UNITS line in {def_file}")
    return windows


def checked_windows(folders):
    checked = {}
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            sys.exit(f"patch_windows: no window layouts in {folder}/drc")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            boxes = []
            for name, number in (("M6", M6), ("M7", M7)):
                layer = layout.find_layer(*number)
                box = None if layer is None else layout.top_cell().bbox_per_layer(layer)
                if box is None or box.empty():
                    sys.exit(f"patch_windows: {path} has no {name} shape")
                boxes.append(box.to_dtype(layout.dbu))
            key = (int(boxes[1].center().x // WINDOW_UM), int(boxes[0].center().y // WINDOW_UM))
            checked.setdefault(key, []).append(folder)
    return checked


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, net_file = sys.argv[1:3]
    with open(net_file) as stream:
        nets = {line.strip().replace("\\", "") for line in stream if line.strip()}
    crossed = patch_windows(def_file, nets)
    if not crossed:
        sys.exit(f"patch_windows: no wire of the {len(nets)} nets found in {def_file}")
    checked = checked_windows(sys.argv[3:])
    missing = []
    for key in sorted(crossed):
        runs = checked.get(key, [])
        print(f"window x {key[0] * 10:3.0f}-{key[0] * 10 + 10:3.0f} um, y {key[1] * 10:3.0f}-{key[1] * 10 + 10:3.0f} um: "
              f"{len(crossed[key]):3d} patch nets, checked by {', '.join(runs) if runs else 'none'}")
        if not runs:
            missing.append(key)
    print(f"patch_windows: the patch crosses {len(crossed)} windows, {len(crossed) - len(missing)} checked, "
          f"{len(missing)} not")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
