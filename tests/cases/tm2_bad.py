# TopMetal2 spacing bad case

import os
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
LAYER = (134, 0)

# Pairs of lines in um: left end, length, lower width, gap, upper width
# Only the first and the last pair break the rule, with a wide line 4 um from
# its neighbour over 100 um. The others are far enough apart, side by side for
# too short a run, or both narrow.
PAIRS = [
    (0, 100, 10, 4, 10),
    (200, 100, 10, 6, 10),
    (400, 40, 10, 3, 10),
    (600, 100, 3, 3, 3),
    (800, 100, 10, 4, 3),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tm2_bad.py GDS")
    path = sys.argv[1]

    # Draw each pair, the lower line on y = 0
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    shapes = top.shapes(layout.layer(*LAYER))
    for left, length, lower, gap, upper in PAIRS:
        shapes.insert(db.DBox(left, 0, left + length, lower))
        shapes.insert(db.DBox(left, lower + gap, left + length, lower + gap + upper))

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    layout.write(path)
    print(f"Wrote {path}: {len(PAIRS)} pairs of TopMetal2 lines on {LAYER[0]}/{LAYER[1]}")


if __name__ == "__main__":
    main()
