#!/usr/bin/env python3
# ===========================================================================
# picture_spares.py: spare-group marks for the layout picture
# ===========================================================================
"""Print ImageMagick draw primitives that mark each spare group of a DEF.

The frame is the bounding box of the die outline in a pass of the picture,
given as WxH+X+Y, in the pixels of that pass. With --used, only the groups
that hold a listed spare are marked, or with --unused only the others.
"""
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--frame", required=True)
    parser.add_argument("--pad", type=int, default=4)
    parser.add_argument("--used", help="file of used spare names, one a line")
    parser.add_argument("--unused", action="store_true", help="mark the groups with no used spare")
    args = parser.parse_args()

    frame = re.fullmatch(r"(\d+)x(\d+)\+(\d+)\+(\d+)", args.frame)
    if not frame:
        sys.exit(f"picture_spares: frame {args.frame} is not WxH+X+Y")
    width, height, left, top = (int(value) for value in frame.groups())

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"picture_spares: no units or die area in {args.def_file}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    # Lower left corners of each group's cells
    corners = defaultdict(list)
    pattern = re.compile(r"^\s*- (spare_\d+_\d+)_\S+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text):
        corners[match.group(1)].append((int(match.group(2)), int(match.group(3))))
    if not corners:
        sys.exit(f"picture_spares: no fixed spare cells in {args.def_file}")

    used_groups = set()
    if args.used:
        for name in open(args.used).read().split():
            match = re.match(r"(spare_\d+_\d+)_", name)
            if not match or match.group(1) not in corners:
                sys.exit(f"picture_spares: used spare {name} is in no group of {args.def_file}")
            used_groups.add(match.group(1))
    if args.used or args.unused:
        corners = {group: cells for group, cells in corners.items()
                   if (group in used_groups) != args.unused}

    row = int(0.270 * int(units.group(1)))
    for group in sorted(corners):
        xs = [x for x, _ in corners[group]]
        ys = [y for _, y in corners[group]]
        left_px = left + (min(xs) - x0) / (x1 - x0) * (width - 1)
        right_px = left + (max(xs) + row - x0) / (x1 - x0) * (width - 1)
        top_px = top + (1 - (max(ys) + row - y0) / (y1 - y0)) * (height - 1)
        bottom_px = top + (1 - (min(ys) - y0) / (y1 - y0)) * (height - 1)
        print(f"rectangle {left_px - args.pad:.0f},{top_px - args.pad:.0f} "
              f"{right_px + args.pad:.0f},{bottom_px + args.pad:.0f}")
    print(f"picture_spares: {len(corners)} groups", file=sys.stderr)


if __name__ == "__main__":
    main()
