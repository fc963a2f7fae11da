# TopMetal2 wide-line spacing

import argparse
import os
import sys
import time

import klayout.db as db

WIDE_LINE_UM = 5.0
SPACING_UM = 5.0
PARALLEL_RUN_UM = 50.0
SEARCH_UM = 20.0
LAYER_NAME = "TopMetal2"
START = time.time()


def progress(text):
    print(f"[{time.time() - START:5.1f} s] {text}", flush=True)


def cannot_run(text):
    print(f"FAIL setup: {text}")
    print("RESULT FAIL (the check could not run)")
    sys.exit(1)


def drawing_layer(layer_map):
    # Take the drawn shapes of the layer from the kit's map
    # Net, special-net and pin shapes share one datatype there.
    if not os.path.isfile(layer_map):
        cannot_run(f"{layer_map} is missing")
    found = set()
    with open(layer_map) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == LAYER_NAME and "NET" in words[1].split(","):
                found.add((int(words[2]), int(words[3])))
    if len(found) != 1:
        cannot_run(f"expected one drawn {LAYER_NAME} layer in {layer_map}, found {sorted(found)}")
    return found.pop()


def check_level(name, path, layer):
    if not os.path.isfile(path):
        cannot_run(f"{path} is missing")
    progress(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        cannot_run(f"{path} has {len(top_cells)} top cells, expected one")
    top = top_cells[0]
    index = layout.find_layer(*layer)
    if index is None:
        progress(f"{name}: no {LAYER_NAME} shapes on {layer[0]}/{layer[1]}")
        return {"name": name, "lines": 0, "wide": 0, "closest": None, "misses": []}

    # Collect every shape of the layer, flattened and merged
    progress(f"{name}: collecting {LAYER_NAME} {layer[0]}/{layer[1]} in {top.name}")
    dbu = layout.dbu
    drawn = db.Region(top.begin_shapes_rec(index))
    drawn.merge()

    # Keep the parts of lines at least the wide width across
    half = int(round(WIDE_LINE_UM / 2 / dbu))
    wide = drawn.sized(-half).sized(half) & drawn

    # Measure wide lines against all lines where they run side by side
    # Shielding is off because every wide line also stands in the other
    # region and would hide its neighbours.
    run = int(round(PARALLEL_RUN_UM / dbu)) + 1
    pairs = wide.separation_check(drawn, int(round(SEARCH_UM / dbu)), False, db.Region.Euclidian,
                                  None, run, None, False)
    # Each pair of wide lines is found from both sides, so keep one
    misses = set()
    closest = None
    for pair in pairs.each():
        distance = pair.distance() * dbu
        if distance <= 0:
            continue
        closest = distance if closest is None else min(closest, distance)
        if distance < SPACING_UM - dbu / 2:
            box = pair.bbox()
            misses.add((round(distance, 3), box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    misses = sorted(misses)
    progress(f"{name}: {drawn.count()} lines, {wide.count()} wide, {len(misses)} spacing misses")
    return {"name": name, "lines": drawn.count(), "wide": wide.count(), "closest": closest, "misses": misses}


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("levels", nargs="+", help="NAME=GDS for each level")
    arguments = parser.parse_args()

    layer = drawing_layer(arguments.map)
    progress(f"{LAYER_NAME} is {layer[0]}/{layer[1]} in {arguments.map}")
    results = []
    for level in arguments.levels:
        if "=" not in level:
            cannot_run(f"level {level} is not NAME=GDS")
        name, path = level.split("=", 1)
        results.append(check_level(name, path, layer))

    # Write the misses and the table
    lines = [f"{LAYER_NAME} lines of {WIDE_LINE_UM} um or wider, side by side for over {PARALLEL_RUN_UM} um,"
             f" keep {SPACING_UM} um apart", ""]
    lines.append(f"{'level':<10} {'lines':>7} {'wide':>6} {'closest (um)':>13} {'misses':>7}  result")
    failures = 0
    for result in results:
        closest = "none" if result["closest"] is None else f"{result['closest']:.3f}"
        verdict = "FAIL" if result["misses"] else "PASS"
        if result["misses"]:
            failures += 1
        lines.append(f"{result['name']:<10} {result['lines']:>7} {result['wide']:>6} {closest:>13}"
                     f" {len(result['misses']):>7}  {verdict}")
    for result in results:
        for distance, left, bottom, right, top in result["misses"][:20]:
            lines.append(f"FAIL {result['name']}: {distance:.3f} um between ({left:.2f}, {bottom:.2f})"
                         f" and ({right:.2f}, {top:.2f})")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("")
    print("\n".join(lines))
    if failures:
        print(f"RESULT FAIL ({failures} of {len(results)} levels with spacing misses)")
        sys.exit(1)
    print("RESULT PASS")


if __name__ == "__main__":
    main()
