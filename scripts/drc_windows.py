#!/usr/bin/env python3
# Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER...
# Lists the windows that each sign-off drc run checked, by the 10 um grid cell
# of the smallest layer box in each window's GDS, and the overlap of the runs.
import glob
import re
import sys

import klayout.db as db


def windows(folder):
    found = []
    for path in sorted(glob.glob(f"{folder}/window*.gds"), key=lambda p: int(re.search(r"window(\d+)", p).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        smallest = None
        for layer in layout.layer_indexes():
            box = db.Region(top.begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
            if not box.empty() and (smallest is None or box.area() < smallest.area()):
                smallest = box
        if smallest is None:
            sys.exit(f"drc_windows: {path} holds no shape")
        found.append((int(smallest.center().x // 10) * 10, int(smallest.center().y // 10) * 10))
    if not found:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    return found


def main():
    runs = {folder: windows(folder) for folder in sys.argv[1:]}
    for folder, found in runs.items():
        cells = sorted(set(found))
        print(f"{folder}: {len(found)} windows in {len(cells)} grid cells")
        print("  " + " ".join(f"{x},{y}" for x, y in cells))
    every = set().union(*(set(found) for found in runs.values()))
    print(f"{len(every)} grid cells in all")


if __name__ == "__main__":
    main()
