# ===========================================================================
# drc_windows.py: design-rule windows drawn by sign-off runs
# ===========================================================================
import argparse
import glob
import os
import statistics
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--windows", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
parser.add_argument("--out", required=True, help="table of drawn windows")
parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, each as NAME=FOLDER")
arguments = parser.parse_args()

width, height = arguments.die
columns, rows = arguments.windows
pitch_x = width / columns
pitch_y = height / rows


# A window's cut holds the full-height straps and boundary as well, so its
# place is the median centre of the layers that the cut keeps small
def window_of(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() > 2 * pitch_x or box.height() > 2 * pitch_y:
            continue
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        return None
    return int(statistics.median(xs) // pitch_x), int(statistics.median(ys) // pitch_y)


drawn = {}
failed = False
with open(arguments.out, "w") as table:
    table.write("run,window,column,row\n")
    for entry in arguments.runs:
        name, _, folder = entry.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"DRC WINDOWS FAIL {name}: no window cuts in {folder}")
            failed = True
            continue
        places = set()
        for path in files:
            place = window_of(path)
            if place is None or not (0 <= place[0] < columns and 0 <= place[1] < rows):
                print(f"DRC WINDOWS FAIL {name}: {path} lies on no window")
                failed = True
                continue
            places.add(place)
            table.write(f"{name},{os.path.basename(path)},{place[0]},{place[1]}\n")
        if len(places) != len(files):
            print(f"DRC WINDOWS FAIL {name}: {len(files)} cuts on {len(places)} windows")
            failed = True
        for place in places:
            drawn[place] = drawn.get(place, 0) + 1
        print(f"{name}: {len(places)} windows, {len(drawn)} of {columns * rows} drawn so far")

# Map of the die, north row first: the number of runs that drew each window
for row in reversed(range(rows)):
    print("".join(str(min(drawn.get((column, row), 0), 9)) if drawn.get((column, row)) else "."
                  for column in range(columns)))
print(f"drawn {len(drawn)} of {columns * rows} windows")
sys.exit(1 if failed else 0)
