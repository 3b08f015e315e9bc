"""Count the distinct layout windows that one or more signoff DRC runs checked.

The signoff command runs its deck on a drawn sample of the die's windows and
writes each window's clipped layout to OUT/drc/windowN.gds. Several runs with
--seed draw different samples; this prints how many distinct windows they
covered together. A window is known by the extent of its M6 shapes (the grid's
straps run east to west over the whole core, macros included) in y and of its
M7 shapes (north to south) in x.

usage: $PYTHON_EXE flow/drc_windows.py OUT [OUT ...]
"""
import glob
import sys

import klayout.db as db

M6 = (60, 0)
M7 = (70, 0)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    windows = {}
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window layouts in {folder}/drc")
        for path in files:
            layout = db.Layout()
            layout.read(path)
            boxes = []
            for name, number in (("M6", M6), ("M7", M7)):
                layer = layout.find_layer(*number)
                box = None if layer is None else layout.top_cell().bbox_per_layer(layer)
                if box is None or box.empty():
                    raise SystemExit(f"drc_windows: {path} has no {name} shape")
                boxes.append(box.to_dtype(layout.dbu))
            centre = db.DPoint(boxes[1].center().x, boxes[0].center().y)
            key = (round(centre.x / 5) * 5, round(centre.y / 5) * 5)
            windows.setdefault(key, set()).add(folder)
        print(f"drc_windows: {folder}: {len(files)} windows")
    print(f"drc_windows: {len(windows)} distinct windows over {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()
